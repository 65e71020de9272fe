# times in ps, loads in fF

# clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held low in functional use. In mode views, in which the hand-off timing models are written, it is timed
# like any other input, and neither of the implementation flow's settings below applies.
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The implementation flow reads this file with SDC_MODE unset and leaves scan_en free, so that the shift paths get
# hold repair. Its setup to the flip-flops, the clock gates and the tiles is timed in sign-off's shift mode, where
# scan_en has half of the 10 ns period as its budget, so the flow does not time it at clk.
if {![info exists ::env(SDC_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# The tile's timing view folds its own clock tree and input paths into one hold constraint at its clk pin, and the
# view carries no on-chip variation derate: written at SS with every derate set back to 1, it is the same byte for
# byte. The top's derate so never reaches the tile's own clock and input paths. The flat timing check of the whole
# engine read scan_in[4] into the first scan flip-flop of u_tile4 at -2.4 ps of hold at SS, where this view read
# +4.9 ps. The implementation flow therefore repairs hold at each tile's clock pin against 10 ps more uncertainty,
# about 5% of the tile's own clock latency at SS (258 ps on average, 274 ps at most). Sign-off times the modes
# without it.
if {![info exists ::env(SDC_MODE)]} {
  set_clock_uncertainty -hold 18 [get_pins u_tile*/clk]
}

# clock domain crossings
# The register port holds address, write data and read data stable while a request or completion level crosses
# through a two-flop synchronizer, so a bound of one core period on every path between the domains lets the data
# settle before the synchronized level is seen.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# same bound for the completion level and the read data returned to the register port
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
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
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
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

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# neighbor stream
set_input_delay {*}$core_clock -max 610 [get_ports {nbr_valid nbr_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {nbr_valid nbr_data[*]}]
set_output_delay {*}$core_clock -max 610 [get_ports nbr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports nbr_ready]

# weight load
set_input_delay {*}$core_clock -max 420 [get_ports {wgt_valid wgt_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {wgt_valid wgt_data[*]}]
set_output_delay {*}$core_clock -max 420 [get_ports wgt_ready]
set_output_delay {*}$core_clock -min 0 [get_ports wgt_ready]

# results
set_input_delay {*}$core_clock -max 375 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 375 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data[*]}]

# register port
set_input_delay {*}$config_clock -max 5000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config_clock -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$config_clock -max 5000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config_clock -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan, at half the period of the clock of each chain
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 468.75 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 468.75 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$config_clock -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$config_clock -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[8]}]
