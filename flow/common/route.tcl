source flow/common/session.tcl
source flow/common/corners.tcl
set_thread_count $stage_threads
set ::clock_tree_built 1

# A stopped route starts again from its repaired global route with ROUTE_FROM=07_global.
set resume [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) eq "07_global"}]
if {$resume} {
  utl::info FLW 137 "route starts from $out_dir/07_global.odb"
  open_corners 07_global {SS FF} placement
} else {
  open_corners 06_cts {SS FF} placement
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
# A level may reserve more of the lower layers, where the pins are reached, and push long wires up.
if {[info exists route_layer_adjustment]} {
  foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# A level whose repair buffers can land over a macro widens the legalizer's window.
proc legalize {} {
  global max_displacement
  if {[info exists max_displacement]} {
    detailed_placement -max_displacement $max_displacement
  } else {
    detailed_placement
  }
}

if {!$resume} {
  # global route
  global_route -congestion_report_file $out_dir/reports/07_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners 07_global

  # repair with global-route parasitics
  # A level may repair slew to a margin here, since long nets read slower on extracted wires than on these.
  set slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 0}]
  repair_design -slew_margin $slew_margin
  # A level may repair hold with a wider margin here than after the tree, for what legalization and detailed routing
  # take back.
  if {[info exists route_hold_margin]} {
    set hold_margin $route_hold_margin
  }
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $out_dir/reports/07_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corners 07_repair

  # a second hold round on the routes of the first one's buffers
  # The first round ends on its own estimate of the new buffers' wires: in the top's third route it reported 10.9 ps
  # of hold slack at FF, and after legalization and the incremental global route the same stage read -25.4 ps. A level
  # asks for the round with route_second_hold.
  if {[info exists route_second_hold] && $route_second_hold
    && [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]] < $hold_margin} {
    global_route -start_incremental
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    legalize
    global_route -end_incremental -congestion_report_file $out_dir/reports/07_congestion_hold.rpt
    estimate_parasitics -global_routing
    report_corners 07_hold
  }

  # slew once more, after the hold buffers
  # Hold buffers load the nets that feed them: after the fourth tree's hold rounds 45 pins on 9 nets were over their
  # limit on these wires.
  if {[info exists route_slew_margin]} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    legalize
    global_route -end_incremental -congestion_report_file $out_dir/reports/07_congestion_slew.rpt
    estimate_parasitics -global_routing
    report_corners 07_slew
  }

  # antennas
  # The diode search runs only on a hit, since this kit's LEF gives no antenna rules and no diode cell.
  if {[check_antennas -report_file $out_dir/reports/07_global_antennas.txt]} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
  }

  # global-route database
  # Detailed routing of the top takes hours, so the repaired global route is kept: a stopped run can start again here.
  write_db $out_dir/07_global.odb
}

# A trial may stop here with ROUTE_TO=07_global, to judge a change on global-route wires.
if {[info exists ::env(ROUTE_TO)] && $::env(ROUTE_TO) eq "07_global"} {
  utl::info FLW 145 "route stops after the global route, as ROUTE_TO asks"
  exit
}

# detailed route
# A level may route on more threads than its other stages, as the top does, whose passes take most of a session.
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
check_detailed_route 07_route
check_antennas -report_file $out_dir/reports/07_route_antennas.txt

global_connect
check_supply_connections
save_stage 07_route

# extracted parasitics
# Extraction drops the router's patches from the database in memory, so it runs only after the database is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/07_route.spef
read_routed_parasitics 07_route {SS FF}
report_corners 07_route
