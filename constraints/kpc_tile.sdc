# Modes come from SDC_MODE: func holds scan_en at 0, shift times scan_en as an input with the clock at 10 ns, and
# the implementation flow leaves it unset, so scan_en stays free and shift paths get hold repair. The hand-off timing
# views are written in mode views, which has no port drivers because write_timing_model adds the clock driver's delay
# to every arc.
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
  set port_delay 5000.0
} else {
  set clk_period 937.5
  set port_delay 550.0
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan
if {$sdc_mode eq "func"} {
  # scan_en is tied low by the top in functional use
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # scan_en is an input like the others, with half of the 10 ns shift period, so its paths to every scan flip-flop's
  # SE pin and to every clock gate's test enable are timed for setup and hold
} elseif {$sdc_mode eq "flow"} {
  # scan_en switches only in shift mode, whose clock is 10 ns, so the flow gives its fanout ten core cycles and
  # keeps the hold check on the launch edge
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
# In mode views scan_en is an input like the others, so the views' arcs at scan_en carry no multicycle.

# port drivers and loads
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# spine ports
# Every input is registered at its pin and every output leaves from a flip-flop, so the spine keeps the larger share
# of the period for its memory read and reduction adder.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_delay $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
