set design_name kpc_tile
set clock_port clk
set clock_period 937.5

# synthesis
set synth_blackboxes {}
set synth_params {}
set synth_rtl_blocks {}
set synth_block_params {}
set synth_args {}
# The adder map's ripple full adders and the speed script left the partial-sum adds 685 ps short before placement.
# Without the map, the platform's abc_area script, which maps for delay despite its name, met the clock with 48 ps
# to spare for 6% more area.
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set synth_adder_map 0

# floorplan
set core_utilization 0.58
set core_aspect 0.5
set core_margin 1.08
set macro_lefs {}
set macro_libs {}

# routing layers
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.80
