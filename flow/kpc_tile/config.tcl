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
set synth_keep_registers 0

# floorplan
set core_margin 1.08
set macro_lefs {}
set macro_libs {}
set macro_gds {}

# routing layers
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.80

# clock tree
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# repair after the tree
# Setup keeps 20 ps for the move back to RVT and for the step from estimated to extracted wires. Hold keeps 10 ps,
# because paths inside a tile time up to 6 ps worse in the whole engine than alone.
set setup_margin 20
set hold_margin 10

# routing and later stages
set stage_threads 6
set route_adjustment 0.25
# Fill comes in every flavor, because each gap takes the implant of the cells beside it.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Vt recovery
# Cells move back to RVT while extracted setup slack at the slow corner stays above this margin.
set recover_margin 10
