# timing repair in place, with Vt twins only
# A new cell sends the whole die through the detailed router again: the ECO's detailed route took as long as the
# first route. A Vt twin keeps the cell's footprint and pins, so the routed wires stand, provided that the swap is made
# with the global router's incremental mode closed: the resizer's own Vt move needs that mode, and closing it took
# the wires off every net of the swapped cells (fifth tree, runs 016).
# For hold, on a path below the margin a cell of the data path or a clock buffer that only the launching side uses
# moves to a slower twin, and a clock buffer that only the capturing side uses to a faster one. For setup, a cell of
# the data path moves to a faster twin. A swap stays only if it lowers the total shortfall below the margin, no
# endpoint that met the margin falls below it, and the other check stays above its floor at every corner.

proc vt_twin {master step} {
  global dont_use_cells
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin $stem[lindex $order $index]
  foreach pattern $dont_use_cells {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# endpoints below a slack (ps) at any corner, with their worst slack; delay is min (hold) or max (setup)
proc slack_misses {delay limit} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui [expr {$limit * 1e-12}]]] {
    set name [get_full_name [[$path_end path] pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
      dict set misses $name $slack
    }
  }
  return $misses
}

# how far the endpoints fall short of a slack (ps), in total
proc shortfall {misses limit} {
  set total 0.0
  dict for {name slack} $misses {
    set total [expr {$total + min($slack - $limit, 0.0)}]
  }
  return $total
}

proc worst_by_corner {delay} {
  set slacks {}
  foreach corner [sta::scenes] {
    dict set slacks $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e12}]
  }
  return $slacks
}

# driver instances of a path, from its end back to its start, split by the kind of net that each drives
proc path_drivers {path} {
  set clock {}
  set data {}
  foreach pin [$path pins] {
    if {![$pin is_driver]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock [$inst getName]
    } else {
      lappend data [$inst getName]
    }
  }
  return [list $clock $data]
}

# swaps to try on the paths below the limit, nearest the registers first, as {instance twin}
# The pins are read before any cell changes, since a timing update frees the paths.
proc vt_candidates {delay count limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui [expr {$limit * 1e-12}]]] {
    lassign [path_drivers [$path_end path]] launch_clock data
    set moves {}
    if {$delay eq "max"} {
      foreach name $data {
        lappend moves $name -1
      }
    } else {
      set capture_clock {}
      set target [$path_end target_clk_path]
      if {$target ne "NULL"} {
        lassign [path_drivers $target] capture_clock
      }
      foreach name $data {
        lappend moves $name 1
      }
      foreach name $launch_clock {
        if {$name ni $capture_clock} {
          lappend moves $name 1
        }
      }
      foreach name $capture_clock {
        if {$name ni $launch_clock} {
          lappend moves $name -1
        }
      }
    }
    foreach {name step} $moves {
      set inst [$block findInst $name]
      set twin [vt_twin [[$inst getMaster] getName] $step]
      if {$twin ne "" && [list $name $twin] ni $candidates} {
        lappend candidates [list $name $twin]
      }
    }
  }
  return $candidates
}

# endpoints below the margin (ps) come up to it with at most max_swaps swaps
proc vt_in_place {delay max_swaps margin floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set check [dict get {min hold max setup} $delay]
  set other [dict get {min max max min} $delay]
  set swaps 0
  set tried {}
  set misses [slack_misses $delay $margin]
  utl::info FLW 147 [format "%s in place: %d endpoints below %.1f ps, %.1f ps short in total" $check \
    [dict size $misses] $margin [shortfall $misses $margin]]
  while {$swaps < $max_swaps && [dict size $misses]} {
    set kept 0
    foreach candidate [vt_candidates $delay 20 $margin] {
      if {$candidate in $tried} continue
      lappend tried $candidate
      lassign $candidate name twin
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set before [worst_by_corner $other]
      $inst swapMaster [$db findMaster $twin]
      set after [slack_misses $delay $margin]
      set good [expr {[shortfall $after $margin] > [shortfall $misses $margin] + 0.05}]
      dict for {endpoint slack} $after {
        if {![dict exists $misses $endpoint]} {
          set good 0
        }
      }
      dict for {corner slack} [worst_by_corner $other] {
        if {$slack < min([dict get $before $corner], $floor)} {
          set good 0
        }
      }
      if {!$good} {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      utl::info FLW 148 [format "%s in place: %s %s -> %s, %d endpoints below the margin, %.1f ps short" $check \
        $name $master $twin [dict size $after] [shortfall $after $margin]]
      set misses $after
      incr swaps
      set kept 1
      break
    }
    if {!$kept} break
  }
  utl::info FLW 149 [format "%s in place: %d swaps, %d endpoints still below the margin, %.1f ps short" $check $swaps \
    [dict size $misses] [shortfall $misses $margin]]
  return $swaps
}

proc hold_in_place {max_swaps margin setup_floor} {
  return [vt_in_place min $max_swaps $margin $setup_floor]
}

proc setup_in_place {max_swaps margin hold_floor} {
  return [vt_in_place max $max_swaps $margin $hold_floor]
}
