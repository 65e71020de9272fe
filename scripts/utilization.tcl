# utilization: standard cells, SRAM macros and tile footprints over the core
# Fill and decap cells (class CORE SPACER) are left out, so the figure does not change after filling. Tap cells
# count, as in the flow's stage reports.

set level $::env(LEVEL)
set odb $::env(ODB)
set targets {kpc_tile 58.0 kpc_engine 52.0}
set tolerance 3.0

proc finish {figure limit verdict} {
  global level
  puts "CHECK utilization $level $figure $limit $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![dict exists $targets $level]} {
  puts "utilization: no target for $level"
  finish error unknown FAIL
}
set target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : [dict get $targets $level]}]
set limit [format "%.1f+-%.1f%%" $target $tolerance]
if {![file isfile $odb]} {
  puts "utilization: missing $odb"
  finish missing_input $limit FAIL
}
if {[catch {read_db $odb} message]} {
  puts "utilization: $message"
  finish error $limit FAIL
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
if {$core_area <= 0} {
  puts "utilization: $odb has no core area"
  finish error $limit FAIL
}

set areas {cells 0.0 taps 0.0 macros 0.0 tiles 0.0}
set counts {cells 0 taps 0 macros 0 tiles 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set kind [expr {[string match kpc_* [$master getName]] ? "tiles" : "macros"}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}

set used 0.0
foreach kind {cells taps macros tiles} {
  set used [expr {$used + [dict get $areas $kind]}]
  puts [format "utilization: %-6s %7d instances %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set percent [expr {100.0 * $used / $core_area}]
puts [format "utilization: %.1f um2 used in %.1f um2 of core, %.1f%% (%s)" $used $core_area $percent $odb]

set figure [format "%.1f%%" $percent]
finish $figure $limit [expr {abs($percent - $target) <= $tolerance ? "PASS" : "FAIL"}]
