set design_name kpc_engine
set clock_port clk
set clock_period 937.5

# synthesis
# The tiles and the SRAM macros are kept as black boxes, so the netlist holds only the top's own logic.
set synth_blackboxes {kpc_tile fakeram_256x128 fakeregfile_128x64}
set synth_params {}
set synth_rtl_blocks {kpc_tile}
set synth_block_params {kpc_tile LANES}
set synth_args {}
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
# The full-adder map gives ripple carries, which the correlation and reduction adders cannot afford, so ABC maps them.
set synth_adder_map 0
# The four spine columns repeat the pipeline registers that feed them, and flat synthesis would merge them into one
# copy that drives every column.
set synth_keep_registers 1

# hardened tile views
# They come from the tile's abstract target, or from TILE_VIEWS where another set is wanted.
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
} else {
  set tile_views build/kpc_tile/abstract
}

# macro views
# The SRAMs have only a typical view, which serves every corner under the 10% derate of the constraints.
set sram_lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set sram_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_lefs [list \
  $sram_lef_dir/fakeram_256x128.lef \
  $sram_lef_dir/fakeregfile_128x64.lef \
  $tile_views/kpc_tile.lef]
set macro_libs {}
foreach sram {fakeram_256x128 fakeregfile_128x64} {
  set view $sram_lib_dir/$sram.lib
  dict set macro_libs $sram [dict create SS $view TT $view FF $view]
}
dict set macro_libs kpc_tile [dict create \
  SS $tile_views/kpc_tile_SS.lib \
  TT $tile_views/kpc_tile_TT.lib \
  FF $tile_views/kpc_tile_FF.lib]

# floorplan
set core_margin 2.16
set tile_channel_max 10.0
set macro_halo 2.0
set spine_gap 3.0

# routing layers
set min_routing_layer M2
set max_routing_layer M7

# placement
# The tree stage's gate copies and the route stage's hold buffers fill the channels between the register file's SRAMs
# from 0.46 to 0.80 of their row area, where the router leaves most of its markers. At 0.45 those squares ended global
# routing at 0.58, but the detailed route's first pass still took 51 min with 10,933 markers (fifth tree at 0.60: 58
# min, 11,346), and its second pass kept pace with the fifth tree's to 60% (runs 016). The fifth tree, whose ECO
# database runs 016 takes through sign-off, is placed at 0.60.
set place_density 0.60
# Repair buffers on long wires can land over a tile, up to 28.5 um from its nearest edge, so legalization may move a
# cell further than its default window.
set max_displacement {1200 150}

# clock tree
set min_clock_layer M4
# The tree spans the whole 530 um core from a port on its north edge and reached 700 ps at SS in RVT, so it is built
# in LVT, which shortens it and with it the part of each path that on-chip variation derates.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# repair after the tree
# Setup keeps 20 ps for the move back to RVT and for the step from estimated to extracted wires.
set setup_margin 20
# Hold read about 20 ps worse once routed and extracted than in the repair after the tree (the top's first route:
# +4.3, -1.7 and -14.1 ps at FF), so the tree stage first repaired to 25 ps. That put hold buffers on nearly every
# scan input: 9,850 buffers on 5,532 endpoints in the trial of the fourth route's tree, a quarter of the top's cells,
# packed beside the flip-flops where the router's first pass left most of its 11,219 markers (M2 end-of-line and
# spacing). The tree stage now repairs to 12 ps, and the route stage repairs on global-route wires in two rounds.
set hold_margin 12
set route_hold_margin 15
set route_second_hold 1

# routing and later stages
# Signals stay on M2 to M7, under the M8 and M9 supply mesh.
# On the fourth tree the 185 pins over their slew limit at SS on extracted wires had read 214 ps or more on
# global-route wires, and up to 1.5 times as much once extracted, so the route stage repairs slew to 35% under the limit.
set route_slew_margin 35
set stage_threads 8
# The detailed route's settings have a file of their own, which only the detailed-route stage follows, so that a
# change there starts again from the repaired global route.
source flow/kpc_engine/detail_route.tcl
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Vt recovery
set recover_margin 10

# GDS
# The tiles are streamed from their own final GDS. The kit ships no layout for either SRAM, so their cells stay
# empty in the stream.
if {[info exists ::env(TILE_GDS)]} {
  set macro_gds [list $::env(TILE_GDS)]
} else {
  set macro_gds [list build/kpc_tile/08_final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}

# routed ECO
# Every buffer that the ECO adds sends the whole die through the router again, for three to four hours. Hold at the
# fast corner read 2.6 ps worse in sign-off than in the final stage of the top's first whole run, when the flow read
# its constraints before the wires; read in sign-off's order, both gave +2.2 ps on the fourth tree's final database.
# The ECO therefore repairs hold to 1 ps.
set eco_hold_margin 1
# Vt twins at most for each repair in place. On the fifth tree's final database 9 clock buffer twins took the three
# hold misses at FF (-16.7 ps short of the margin in total) to +1.4 ps, with setup unchanged (runs 016).
set eco_vt_swaps 40
