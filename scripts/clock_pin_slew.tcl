# Clock pin slew at TT of a stage's database, before or after detailed routing
# Sign-off holds the clock pin of every register, clock gate and macro to 60 ps at TT; the tree's own buffers are not
# judged. A database with routing is read with its SPEF (STAGE.spef beside it), one before detailed routing with
# its global-route wires. Prints the worst pins and the count over the limit, and fails when no clock pin is found.
# Run: make clock-pin-slew LEVEL=... STAGE=..., or LEVEL=... OUT_DIR=... FLOW_CONFIG=... SDC_FILES=... STAGE=...
#      openroad -exit scripts/clock_pin_slew.tcl
source flow/common/session.tcl
set stage $::env(STAGE)
set limit 60.0
set ::clock_tree_built 1
read_libraries TT
read_db $out_dir/$stage.odb
read_constraints
set_wire_parasitics
if {[file exists $out_dir/$stage.spef]} {
  read_spef $out_dir/$stage.spef
  set wires "extracted wires ($stage.spef)"
} else {
  estimate_parasitics -global_routing
  set wires "global-route wires"
}

set slews {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
if {![llength $slews]} {
  utl::error FLW 142 "no register, clock gate or macro clock pin found in $stage"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
foreach entry [lrange $slews 0 9] {
  puts [format "  %6.1f ps  %s" {*}$entry]
}
utl::info FLW 141 [format "%s at TT on %s: %d clock pins, worst %.1f ps, %d over %.0f ps" $stage $wires \
  [llength $slews] [lindex $slews 0 0] $over $limit]
