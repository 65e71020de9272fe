# times in ps, loads in fF

# clocks
# Both clocks shift at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is timed as an input with half of the shift period (port budgets below), so its paths to the scan
# flip-flops' SE pins, the clock gates' test enables and the tiles' scan_en pins have setup and hold checks

# clock domain crossings
# The chains never cross between the domains, and the functional crossings keep the bound of the func mode scaled to
# the shift period, since register port data are held stable while a synchronized level crosses.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# same bound for the completion level and the read data returned to the register port
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the clocks have no phase relation, so hold between them has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# same for the crossings into the register port
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# asynchronous resets
# Each reset pin feeds only the first stage of a two-flop synchronizer in its own domain. The pin is given its
# domain's clock with no delay, so that the bound below starts there, and the wire is bounded to one period of that
# clock. Hold is not checked because the pin may change at any time.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# rst_n reaches only its synchronizer, within one clk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no timing relation to clk
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n reaches only its synchronizer, within one cfg_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no timing relation to cfg_clk
set_false_path -hold -from [get_ports cfg_rst_n]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their own delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# port budgets, half the period on every port, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

set core_inputs [get_ports {nbr_valid nbr_data[*] wgt_valid wgt_data[*] res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {nbr_ready wgt_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set config_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_input_delay {*}$config_clock -max 5000 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set_output_delay {*}$config_clock -max 5000 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs

# scan_en also shifts chain 8, whose flip-flops are clocked by cfg_clk, and the crossing exceptions above leave its
# hold there unchecked against clk alone
set_input_delay {*}$config_clock -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$config_clock -min 0 -add_delay [get_ports scan_en]
