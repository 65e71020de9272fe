# threshold mix, leakage and slack of one database at one corner
# Figures go to OUT as lines of a name and its values, which scripts/vt_leakage.py reads.

set level $::env(LEVEL)
set odb $::env(ODB)
set spef $::env(SPEF)
set corner $::env(CORNER)
set state $::env(STATE)
set out $::env(OUT)

file delete -force $out $out.part

proc fail {message} {
  global out
  puts "vt leakage: $message"
  file delete -force $out $out.part
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
foreach file [list $odb $spef {*}$::env(SDC_FILES) flow/$level/config.tcl] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

# libraries, database, func constraints and extracted parasitics
if {[catch {
  source flow/common/asap7.tcl
  source flow/$level/config.tcl
  set_thread_count 2
  suppress_message STA 1212
  suppress_message STA 1111
  foreach file [all_cell_libs $corner] {
    read_liberty $file
  }
  foreach {name views} $macro_libs {
    read_liberty [dict get $views $corner]
  }
  read_db $odb
  set ::env(SDC_MODE) func
  set ::clock_tree_built 1
  # The wires go in before the constraints, whose port budgets pick their reference register when read, and again
  # after them for the output loads.
  utl::teeStringBegin
  read_spef $spef
  foreach file $::env(SDC_FILES) {
    read_sdc $file
  }
  read_spef $spef
  set text [utl::teeStringEnd]
} message]} {
  fail $message
}
set warnings [regexp -all -inline -line {^\[WARNING (?:STA|ORD|ODB)-.*$} $text]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings reading constraints and parasitics:\n[join [lrange $warnings 0 9] \n]"
}

set channel [open $out.part w]
proc record {args} {
  global channel
  puts $channel [join $args " "]
}
record level $level
record corner $corner
record state $state
record database $odb
record parasitics $spef

set block [ord::get_db_block]
set db [ord::get_db]

# standard cell flavor by name, empty for taps, fill, tiles and SRAM macros
proc flavor {master} {
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
    return [dict get {R RVT L LVT SL SLVT} $tag]
  }
  return other
}

proc drives_clock {inst} {
  set output [$inst getFirstOutput]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}

if {$corner eq "TT"} {
  set scene [sta::find_scene [lindex [sta::scenes] 0]]
  set counts {RVT 0 LVT 0 SLVT 0 other 0}
  set leakage {RVT 0.0 LVT 0.0 SLVT 0.0 other 0.0 sram 0.0 tile 0.0}
  set macros {sram 0 tile 0}
  foreach inst [get_cells *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
      set group [expr {[$master getName] eq "kpc_tile" ? "tile" : "sram"}]
      dict incr macros $group
    } else {
      set group [flavor $master]
      if {$group eq ""} continue
      dict incr counts $group
    }
    dict set leakage $group [expr {[dict get $leakage $group] + [lindex [sta::instance_power $inst $scene] 2]}]
  }

  # the sums over instances must give report_power's groups
  # Its total is summed in single precision and reads 0.03% low at the top, so the groups are compared instead.
  set power [sta::design_power $scene]
  set cell_sum [expr {[dict get $leakage RVT] + [dict get $leakage LVT] + [dict get $leakage SLVT] \
    + [dict get $leakage other]}]
  set macro_sum [expr {[dict get $leakage sram] + [dict get $leakage tile]}]
  set cell_group [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
  set macro_group [lindex $power 18]
  if {$cell_sum <= 0 || abs($cell_sum - $cell_group) > 1e-4 * $cell_sum} {
    fail [format "standard cell leakage %.6g W against %.6g W in report_power" $cell_sum $cell_group]
  }
  if {abs($macro_sum - $macro_group) > 1e-4 * max($macro_sum, $cell_sum)} {
    fail [format "macro leakage %.6g W against %.6g W in report_power" $macro_sum $macro_group]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    fail "no standard cells in $odb"
  }

  dict for {group count} $counts {
    record cells $group $count
  }
  dict for {group watts} $leakage {
    record leakage $group [format %.6e $watts]
  }
  dict for {group count} $macros {
    record macros $group $count
  }
  puts [format "vt leakage: %s %s, %d cells, leakage %.3f uW in the cells and %.3f uW in macros" $level $odb $cells \
    [expr {1e6 * $cell_sum}] [expr {1e6 * $macro_sum}]]
}

if {$corner eq "FF"} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  record hold [format %.2f $hold]
  puts [format "vt leakage: %s %s, worst hold %.1f ps at FF" $level $odb $hold]
}

if {$corner eq "SS"} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  record setup [format %.2f $setup]
  record tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  record margin $recover_margin
  puts [format "vt leakage: %s %s, worst setup %.1f ps at SS" $level $odb $setup]

  source flow/common/vt_procs.tcl

  proc count_reason {reason vt} {
    global reasons
    dict set reasons $reason $vt [expr {[dict get $reasons $reason $vt] + 1}]
  }

  # LVT and SLVT cells by the recovery's reason to keep them
  # The recovery runs between the two databases, so only the later one is sorted. The cells with slack above the
  # margin go through the recovery's own steps once more: one at a time by slack, each kept on its twin while its own
  # and its drivers' paths hold the margin, then every swap on or beside a path below the limit is given back. Every
  # trial swap is undone before the paths are listed.
  if {$state eq "after"} {
    set reasons {}
    foreach reason {clock twin margin costly restored fits} {
      dict set reasons $reason {LVT 0 SLVT 0}
    }
    set trials {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem tag]} continue
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
      set vt [dict get {L LVT SL SLVT} $tag]
      if {[drives_clock $inst]} {
        count_reason clock $vt
        continue
      }
      set twin [$db findMaster ${stem}R]
      if {$twin eq "NULL"} {
        count_reason twin $vt
        continue
      }
      set slack [swap_slack $inst]
      if {$slack <= $recover_margin} {
        count_reason margin $vt
        continue
      }
      lappend trials [list $slack [$inst getName] $inst $twin $vt]
    }

    set swapped {}
    foreach trial [lsort -real -decreasing -index 0 [lsort -index 1 $trials]] {
      lassign $trial slack name inst twin vt
      set master [$inst getMaster]
      if {[swap_slack $inst] > $recover_margin} {
        $inst swapMaster $twin
        if {[swap_slack $inst] >= $recover_margin} {
          dict set swapped $name [list $inst $master $vt]
          continue
        }
        $inst swapMaster $master
      }
      count_reason costly $vt
    }

    set limit [expr {min($setup, $recover_margin)}]
    set slack [setup_slack]
    while {$slack < $limit} {
      set restored 0
      foreach inst [cells_on_paths $limit] {
        if {![dict exists $swapped [$inst getName]]} continue
        set name [$inst getName]
        lassign [dict get $swapped $name] inst master vt
        $inst swapMaster $master
        dict unset swapped $name
        count_reason restored $vt
        incr restored
      }
      if {!$restored} break
      set slack [setup_slack]
    }
    record trial [format %.2f $slack]

    dict for {name trial} $swapped {
      lassign $trial inst master vt
      $inst swapMaster $master
      count_reason fits $vt
    }
    dict for {reason counts} $reasons {
      record reason $reason [dict get $counts LVT] [dict get $counts SLVT]
    }
    if {abs([setup_slack] - $setup) > 0.01} {
      fail "setup slack changed after the trial swaps"
    }
  }

  # near-critical endpoints and the LVT and SLVT data cells on their worst paths
  # A swap costs a gate about 15 ps at SS, so paths within 15 ps above the margin are where swapping stops. The
  # clock cells on a path are left out, since the recovery keeps them.
  set window [expr {$recover_margin + 15.0}]
  set listed 0
  set near 0
  set near_low 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $window -sort_by_slack] {
    incr near
    set low 0
    set seen {}
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[drives_clock $inst]} continue
      if {[flavor [$inst getMaster]] in {LVT SLVT}} {
        incr low
      }
    }
    if {$low} {
      incr near_low
    }
    if {$low && $listed < 10} {
      record endpoint [get_full_name [get_property $path_end endpoint]] \
        [format %.2f [get_property $path_end slack]] $low
      incr listed
    }
  }
  record near [format %.1f $window] $near $near_low
}

close $channel
file rename -force $out.part $out
puts "vt leakage: $level $corner written to $out"
