source flow/common/session.tcl

read_physical_views
read_libraries SS
read_verilog $out_dir/01_synth.v
link_design $design_name
read_constraints
set_wire_parasitics

source flow/common/scan_replace.tcl

# core outline
# The outline is fixed, so that a change of the netlist moves neither the die nor the pins. It is the outline of the
# signed-off tile, whose cells took 58.5% of the core, in whole rows of 0.270 um and sites of 0.054 um. Its die of
# 6,868 um2 is within the goal of 6,930 um2.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core_width 113.994
set core_height 56.970
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 30 [format "cell area %.1f um2, core %.3f x %.3f um, %.1f%% utilization" $cell_area $core_width \
  $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl

# well taps
# Taps stand 25 um apart, inside the 30 um rule with room for rows that start beside a blockage.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

check_constraints
report_design_area
save_stage 02_floorplan
