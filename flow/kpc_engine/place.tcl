source flow/common/session.tcl
source flow/common/report.tcl
open_stage 04_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global placement
# Tiles and SRAMs stay where the floorplan put them, and the standard cells fill the spine, the channels and the row
# ends. Synthesis buffers are removed first, so that the timing-driven placer and repair choose their own.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# ready flip-flops at their pins
# A ready output has only the period less its output delay and the setup uncertainty (299.5 ps for nbr_ready) from
# the mean clock, while the logic in front of its flip-flop has the whole cycle. The placer put the nbr_ready
# flip-flop 233 um from its pin in the third route, so each flip-flop and the inverter behind it are moved beside
# the pin, and the cycle's logic crosses the spine instead.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {nbr_ready wgt_ready} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $units), [$core xMax] - 2 * $units)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $units), [$core yMax] - 2 * $units)}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 126 "$port has no flip-flop behind it"
    }
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    utl::info FLW 127 "[$driver getName] ([[$driver getMaster] getName]) moved beside $port"
    if {[[$driver getMaster] isSequential]} break
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}

source flow/kpc_engine/scan_stitch.tcl

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# legalization and setup repair
# The correlation stage starts with little slack, so it is sized and swapped to faster cells here, on the legal
# placement and before the clock tree, while there is still room around it.
detailed_placement -max_displacement $max_displacement
repair_timing -setup -repair_tns 100 -max_passes 50
detailed_placement -max_displacement $max_displacement
optimize_mirroring
global_connect
check_legal_placement
check_supply_connections
check_macros
check_constraints

report_stage 05_place
save_picture $out_dir/place.png
save_stage 05_place
