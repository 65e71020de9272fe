source flow/common/session.tcl

read_physical_views
read_libraries SS
read_verilog $out_dir/01_synth.v
link_design $design_name
read_constraints
set_wire_parasitics

source flow/common/scan_replace.tcl

# areas by kind
# Utilization counts standard cells, SRAM macros and the tile footprints over the core.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getName] eq "kpc_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 50 [format "cells %.1f um2, SRAM macros %.1f um2, tiles %.1f um2" $cell_area $sram_area $tile_area]

# core outline
# The outline is fixed, so that a change of the netlist moves neither the die nor the pins and the feed points. It is
# the outline of the third route, whose cells, SRAM macros and tile footprints took 53.5% of the core, in whole rows
# of 0.270 um and sites of 0.054 um. Its die of 142,809 um2 is within the goal of 146,900 um2.
set row_height 0.270
set site_width 0.054
set core_width 527.796
set core_height 264.060
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 51 [format "core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% utilization" $core_width $core_height \
  $die_width $die_height [expr {100 * ($cell_area + $sram_area + $tile_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl

source flow/kpc_engine/macros.tcl

# well taps
# Rows stop at the halo around every tile and SRAM. Taps stand 25 um apart, inside the 30 um rule.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
check_constraints
report_design_area
save_stage 02_floorplan
