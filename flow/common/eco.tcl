source flow/common/session.tcl
source flow/common/corners.tcl
source flow/common/hold_in_place.tcl
set_thread_count $stage_threads
set ::clock_tree_built 1

# A stopped ECO starts again from its repaired database with ECO_FROM=09_eco_global. The nets to route are then the
# signal and clock nets that have no wires.
set resume [expr {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) eq "09_eco_global"}]
if {$resume} {
  utl::info FLW 138 "ECO starts from $out_dir/09_eco_global.odb"
  open_corners 09_eco_global {SS TT FF} placement
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  utl::info FLW 139 "ECO: [dict size $touched] nets without wires to route"
} else {
  open_corners 08_final {SS TT FF} routed
  report_corners 09_eco_before

  # hold and setup in place
  # Vt twins only, before the incremental global route opens: closing that mode took the wires off every net of the
  # cells that the resizer's Vt move had swapped inside it (runs 016). Setup keeps a small margin, because the
  # parasitics are extracted and the Vt recovery is done. On the fourth tree's final database the resizer's Vt move
  # took setup at SS from -11.2 to +5.4 ps with 19 swaps (runs 015).
  set eco_setup_margin 5
  hold_in_place $eco_vt_swaps $eco_hold_margin $eco_setup_margin
  setup_in_place $eco_vt_swaps $eco_setup_margin $eco_hold_margin
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]] < $eco_hold_margin} {
    hold_in_place $eco_vt_swaps $eco_hold_margin $eco_setup_margin
  }
  report_corners 09_eco_swap

  set block [ord::get_db_block]
  set db [ord::get_db]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  remove_fillers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  global_route -start_incremental

  # clock pins over the slew limit at TT
  # Sign-off holds the clock pin of every register, clock gate and macro to 60 ps at TT, and the tree's own buffers
  # are not judged. Read with the SPEF before the constraints, the flow gives sign-off's clock slew to 0.1 ps
  # (u_reset_sync.s1_reg/CLK, 83.7 ps in both on the fourth tree's final database), so the ECO keeps 1 ps.
  set clock_slew_target 59.0

  proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes TT $pin
    set text [sta::redirect_string_end]
    set worst 0.0
    foreach {match value} [regexp -all -inline {:([0-9.]+)} $text] {
      set worst [expr {max($worst, $value)}]
    }
    return $worst
  }

  proc late_clock_pins {target} {
    set block [ord::get_db_block]
    set late {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin slew_max] <= $target} continue
        set slew [typical_slew $pin]
        if {$slew > $target} {
          dict lappend late [$net getName] [list $iterm $slew]
        }
      }
    }
    return $late
  }

  proc clock_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Small drivers are upsized first. repair_design never touches a clock net.
  set late [late_clock_pins $clock_slew_target]
  dict for {name pins} $late {
    set driver [clock_driver [$block findNet $name]]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    foreach entry $pins {
      utl::info FLW 130 [format "%s/%s: %.1f ps at TT on %s, driven by %s (%s)" [[[lindex $entry 0] getInst] getName] \
        [[[lindex $entry 0] getMTerm] getName] [lindex $entry 1] $name [$inst getName] $master]
    }
    if {[regexp {^BUFx(2|3|4|4f|5|6f|8|10|12)_ASAP7_75t_(.*)$} $master -> size vt]} {
      utl::info FLW 95 "[$inst getName] ($master) upsized to BUFx12f_ASAP7_75t_$vt"
      $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_$vt]
    }
  }

  # Sinks still over the limit are far from their driver. They move to a buffer of their own, placed at their centre,
  # which takes the long wire's load off them.
  set split 0
  dict for {name pins} [late_clock_pins $clock_slew_target] {
    set net [$block findNet $name]
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      utl::warn FLW 131 "$name has no driver, so its late clock pins stay"
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUFx} [$master getName]]} {
      set master [$db findMaster $clock_root_buffer]
    }
    set xs 0
    set ys 0
    foreach entry $pins {
      lassign [[[lindex $entry 0] getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $pins]
    set buffer_name eco_clock_buffer_$split
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set branch [odb::dbNet_create $block eco_clock_net_$split]
    $branch setSigType CLOCK
    foreach entry $pins {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 132 "$count clock pins of $name moved to $buffer_name ([$master getName])"
    incr split
  }

  # slew, then hold with the signed-off margin
  repair_design
  repair_timing -hold -hold_margin $eco_hold_margin

  # setup that the twins leave short
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  }
  report_corners 09_eco_repair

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
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] x y master
      if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] eq [list $x $y $master]} continue
      # A Vt twin in place keeps the footprint and pins, so its wires stay valid.
      set stem {_ASAP7_75t_(R|L|SL)$}
      if {[$inst getLocation] eq [list $x $y]
        && [regsub $stem [[$inst getMaster] getName] {}] eq [regsub $stem $master {}]} {
        incr swapped
        continue
      }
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
  utl::info FLW 96 "ECO: $changed cells new, moved or resized, $swapped swapped to a Vt twin in place,\
    [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $out_dir/reports/09_eco_congestion.rpt

  # every net that has lost its wires is routed again, whatever took them
  set bare 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr bare
    }
  }
  utl::info FLW 150 "ECO: $bare more nets without wires after the incremental global route, [dict size $touched] to route"

  # The repaired database is kept, so a stopped run can start again here.
  write_db $out_dir/09_eco_global.odb
}

# detailed route
# The router reworks every net of the block, not only the touched ones, so a pass takes as long as in the first route.
# It can stop with DRT-1231 on a pin of a net that was not touched: in the fourth tree's ECO it stopped so in its third
# pass, with no cell moved near the pin. Such nets lose their wires as well, and the route runs again. The pins are
# named only in the log, so the router's output is kept for the search.
# With no net touched, the routed wires stand and the router does not run.
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
for {set attempt 1} {[dict size $touched]} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {check_detailed_route 09_eco} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set cleared 0
  foreach {match inst_name term_name} [regexp -all -inline -line {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
    $text] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    odb::dbWire_destroy [[$iterm getNet] getWire]
    incr cleared
  }
  utl::warn FLW 133 "detailed route stopped with DRT-1231: $cleared more nets lose their wires, attempt [expr {$attempt + 1}]"
  if {!$cleared} {
    error $message
  }
}
set_thread_count $stage_threads

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_connections

set final_name 09_eco
source flow/common/final_views.tcl
read_routed_parasitics 09_eco {SS TT FF}
report_corners 09_eco
report_leakage 09_eco TT
