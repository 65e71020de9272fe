# several corners in one session
# Repair sees the slow corner for setup and the fast one for hold. Each corner gets its own Liberty, and every
# wire setting of set_wire_parasitics applies to all of them.
proc read_corner_libraries {corners} {
  global macro_libs
  # The fast Liberty gives XOR, XNOR and the half adder an unconditional arc beside the conditional arcs that every
  # corner has, and OpenSTA reports each extra one. The shared arcs are timed at every corner.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [all_cell_libs $corner] {
      read_liberty -corner $corner $file
    }
    foreach {name files} $macro_libs {
      foreach file [dict get $files $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
}

# parasitics of the routed layout, written by the route stage after its database
proc read_routed_parasitics {name corners} {
  global out_dir
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
}

# wires: none, placement (estimated) or routed (the stage's SPEF)
# The port budgets count from the register nearest the mean clock arrival, chosen when the constraints are read, so
# the wires come first. Read without them, the routed top's weight port counted from a register 10 ps earlier than
# sign-off's and its input paths looked 10 ps better. A SPEF is read again after the constraints, because OpenSTA
# times a set_load that follows the SPEF wrongly until then.
proc open_corners {name corners {wires none}} {
  global out_dir
  read_corner_libraries $corners
  read_db $out_dir/$name.odb
  set_wire_parasitics
  switch $wires {
    none {}
    placement { estimate_parasitics -placement }
    routed { read_routed_parasitics $name $corners }
    default { error "open_corners: wires must be none, placement or routed, not $wires" }
  }
  read_constraints
  if {$wires eq "routed"} {
    read_routed_parasitics $name $corners
  }
  apply_dont_use
}

# standard cells by threshold flavor, with taps, fill and decap left out
proc vt_mix {} {
  global vt_flavors
  set counts [dict create]
  foreach vt $vt_flavors {
    dict set counts $vt 0
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} continue
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    dict incr counts $vt
    incr total
  }
  return [list $total $counts]
}

# slack at each corner, cells and Vt mix, into reports/NAME_timing.txt and the log
proc report_corners {name} {
  global out_dir
  set file $out_dir/reports/${name}_timing.txt
  set channel [open $file w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set line [format "%s %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $name $corner $setup $total $hold]
    puts $channel $line
    utl::info FLW 80 $line
  }
  close $channel
  foreach corner [sta::scenes] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $file
    report_clock_latency -scenes $corner >> $file
  }
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_skew >> $file

  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  lassign [vt_mix] cells counts
  set shares {}
  dict for {vt count} $counts {
    lappend shares [format "%s %.1f%%" $vt [expr {100.0 * $count / $cells}]]
  }
  utl::info FLW 81 [format "%s: %d standard cells (%s), %.1f um2 with taps, %.1f%% of the core" $name $cells \
    [join $shares ", "] $cell_area [expr {100 * $cell_area / $core_area}]]
}

# leakage at one corner, in uW
proc report_leakage {name corner} {
  global out_dir
  report_power -scene $corner > $out_dir/reports/${name}_power_$corner.txt
  set leakage [expr {1e6 * [lindex [sta::design_power [sta::find_scene $corner]] 2]}]
  utl::info FLW 82 [format "%s: leakage %.2f uW at %s" $name $leakage $corner]
  return $leakage
}
