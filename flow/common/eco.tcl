source flow/common/session.tcl
source flow/common/corners.tcl
set_thread_count $stage_threads
set ::clock_tree_built 1
open_corners 08_final {SS FF}
read_routed_parasitics 08_final {SS FF}
report_corners 09_eco_before

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

# clock pins over the slew limit
# The tree builder leaves a sink far from its leaf buffer now and then. Its driver is upsized, since repair_design
# never touches a clock net.
foreach pin $eco_clock_pins {
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^BUFx(2|3|4|4f|5|6f|8)_ASAP7_75t_(.*)$} $master -> size vt]} {
      utl::info FLW 95 "[$driver getName] ($master) drives $pin: upsized to BUFx12f_ASAP7_75t_$vt"
      $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
    } else {
      utl::info FLW 95 "[$driver getName] ($master) drives $pin: left as it is"
    }
  }
}

# slew, then hold with the signed-off margin
repair_design
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells may move, so the routing of every other cell stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $placed $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, moved or resized cells lose their wires and are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] x y master
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] eq [list $x $y $master]} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 96 "ECO: $changed cells new, moved or resized, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $out_dir/reports/09_eco_congestion.rpt

# The top's incremental detailed route took 44 minutes for its first pass alone, so the repaired database is kept:
# a stopped run can start again here.
write_db $out_dir/09_eco_global.odb
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
check_detailed_route 09_eco
set_thread_count $stage_threads

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_connections

set final_name 09_eco
source flow/common/final_views.tcl
read_routed_parasitics 09_eco {SS FF}
report_corners 09_eco
