# Vt recovery
# LVT and SLVT cells go back to their RVT twins by slack while every setup path keeps the margin. The twins share the
# footprint and pins, so wires and extracted parasitics stay valid. Cells with ample slack swap in one step, the others
# one at a time with their own paths and their drivers' paths checked, since a twin's input capacitance differs a
# little. Any path that still ends below the margin gets back the cells on it and the swapped loads beside it.

source flow/common/vt_procs.tcl

proc restore_paths {limit} {
  global swapped
  set slack [setup_slack]
  while {$slack < $limit} {
    set restored 0
    foreach inst [cells_on_paths $limit] {
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        $inst swapMaster [dict get $swapped $name]
        dict unset swapped $name
        incr restored
      }
    }
    if {!$restored} break
    set slack [setup_slack]
  }
  return $slack
}

set start_slack [setup_slack]
set limit [expr {min($start_slack, $recover_margin)}]
set db [ord::get_db]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem tag]} continue
  # Cells that drive the clock tree keep their flavor. They have no data slack, and at the top, whose tree is LVT,
  # swapping them moved the registers' clocks and cost 39 ps of hold at SS.
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL"} continue
  set slack [swap_slack $inst]
  if {$slack <= $recover_margin} continue
  lappend candidates [list $slack [$inst getName] $inst $twin]
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]

# ample slack, one step
# A swap costs a gate about 15 ps at the slow corner, but a flip-flop's clock-to-output grows by up to 70 ps.
set bulk_slack 150.0
set swapped {}
set rest {}
foreach candidate $candidates {
  lassign $candidate slack name inst twin
  if {$slack > $bulk_slack} {
    dict set swapped $name [$inst getMaster]
    $inst swapMaster $twin
  } else {
    lappend rest $candidate
  }
}
restore_paths $limit

# the rest, one cell at a time
foreach candidate $rest {
  lassign $candidate before name inst twin
  if {[swap_slack $inst] <= $recover_margin} continue
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {[swap_slack $inst] < $recover_margin} {
    $inst swapMaster $master
  } else {
    dict set swapped $name $master
  }
}
set slack [restore_paths $limit]

if {$slack < $limit} {
  utl::warn FLW 84 [format "Vt recovery left a setup slack of %.1f ps" $slack]
}
utl::info FLW 83 [format "Vt recovery: %d of %d LVT and SLVT cells with slack swapped to RVT, setup slack %.1f ps" \
  [dict size $swapped] [llength $candidates] $slack]
