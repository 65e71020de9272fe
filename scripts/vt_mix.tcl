# threshold mix of the standard cells, by the flavor suffix of the cell name
# Taps, fill and decap are left out, and so are macros and tiles. Leakage at TT covers the level's own cells and
# SRAM macros, since each tile's leakage is reported at the tile.

set level $::env(LEVEL)
set odb $::env(ODB)
set slvt_max [expr {[info exists ::env(VT_SLVT_MAX)] ? $::env(VT_SLVT_MAX) : 25.0}]
set rvt_min [expr {[info exists ::env(VT_RVT_MIN)] ? $::env(VT_RVT_MIN) : 35.0}]
set limit [format "SLVT<=%.0f%%,RVT>=%.0f%%" $slvt_max $rvt_min]

proc finish {figure verdict} {
  global level limit
  puts "CHECK vt_mix $level $figure $limit $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file isfile $odb]} {
  puts "vt mix: missing $odb"
  finish missing_input FAIL
}
if {![file isfile flow/$level/config.tcl]} {
  puts "vt mix: no flow configuration for $level"
  finish error FAIL
}

if {[catch {
  source flow/common/asap7.tcl
  source flow/$level/config.tcl
  foreach file [all_cell_libs TT] {
    read_liberty $file
  }
  foreach {name views} $macro_libs {
    if {$name eq "kpc_tile"} continue
    read_liberty [dict get $views TT]
  }
  read_db $odb
} message]} {
  puts "vt mix: $message"
  finish error FAIL
}

# cell counts by flavor
set counts {RVT 0 LVT 0 SLVT 0 other 0}
set flavors {R RVT L LVT SL SLVT}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set flavor other
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] && [dict exists $flavors $suffix]} {
    set flavor [dict get $flavors $suffix]
  }
  dict incr counts $flavor
  incr total
}
if {$total == 0} {
  puts "vt mix: no standard cells in $odb"
  finish error FAIL
}

set shares {}
foreach flavor {RVT LVT SLVT other} {
  dict set shares $flavor [expr {100.0 * [dict get $counts $flavor] / $total}]
  puts [format "vt mix: %-5s %7d cells %5.1f%%" $flavor [dict get $counts $flavor] [dict get $shares $flavor]]
}

# leakage needs no activity, so no constraints are read
# The SRAMs' typical view gives them far more leakage than the cells, so their share is split off.
if {[catch {
  utl::teeStringBegin
  report_power -digits 4
  set text [utl::teeStringEnd]
  regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> leakage
  regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro_leakage
  set cell_leakage [expr {$leakage - $macro_leakage}]
} message]} {
  puts "vt mix: leakage not read: $message"
  finish error FAIL
}
puts [format "vt mix: %d standard cells; leakage at TT %.3f uW in the cells, %.3f uW in SRAM macros (%s)" $total \
  [expr {$cell_leakage * 1e6}] [expr {$macro_leakage * 1e6}] $odb]

set slvt [dict get $shares SLVT]
set rvt [dict get $shares RVT]
set figure [format "SLVT=%.1f%%,RVT=%.1f%%,cell_leakage_TT=%.2fuW" $slvt $rvt [expr {$cell_leakage * 1e6}]]
finish $figure [expr {$slvt <= $slvt_max && $rvt >= $rvt_min && [dict get $counts other] == 0 ? "PASS" : "FAIL"}]
