# stage checks
# Each one stops the run with an FLW error, so that make fails at the stage that went wrong.

# SDC files come from make, in order
proc read_constraints {} {
  utl::teeStringBegin
  foreach file [split $::env(SDC_FILES)] {
    read_sdc $file
  }
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $text]
  if {[llength $warnings]} {
    utl::error FLW 1 "constraints raised [llength $warnings] warnings, among them unmatched names:\n[join $warnings \n]"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  if {[regexp {Warning} $text]} {
    utl::error FLW 2 "check_setup found unconstrained or badly clocked parts of the design"
  }
}

proc check_supply_connections {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          utl::warn FLW 3 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 4 "$open supply pins are unconnected"
  }
}

proc check_power_nets {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Macros must lie in the core, on the manufacturing grid, upright (no quarter turn) and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      utl::warn FLW 5 "macro $name is not fixed"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      utl::warn FLW 6 "macro $name is turned [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 7 "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::warn FLW 8 "macro $name is off the manufacturing grid"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set one [$first getBBox]
      set other [$second getBBox]
      if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
        utl::warn FLW 9 "macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 10 "$faults macro placement faults"
  }
}

proc check_legal_placement {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    utl::error FLW 11 "$unplaced instances are not placed"
  }
  check_placement -verbose
}

# detailed route, with every net routed and the router's markers counted into the log
# A level may give its own list of passes (route_passes), each the nine arguments of the router's single step: worker
# size in global-route cells, offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up
# mode (0 the nets at markers, 1 every net, 2 the nets near markers) and whether to follow the guides.
proc check_detailed_route {name} {
  global out_dir route_passes
  if {[info exists route_passes]} {
    detailed_route -output_drc $out_dir/reports/${name}_drc.rpt -drc_report_iter_step 1 -verbose 1 -single_step_dr
    set pass 0
    foreach arguments $route_passes {
      drt::step_dr {*}$arguments
      utl::info FLW 92 "$name: pass $pass ($arguments) ended"
      incr pass
    }
    drt::step_end
  } else {
    # Each pass writes its markers too, so that the layout shows where the router spends its passes.
    detailed_route -output_drc $out_dir/reports/${name}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 90 "nets are left unrouted"
  }
  set channel [open $out_dir/reports/${name}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  utl::info FLW 91 "$name: $markers router markers"
}
