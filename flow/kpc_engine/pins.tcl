source flow/common/session.tcl
open_stage 02_floorplan

proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# spine extent
# The west and east pins stay between the tile rows, where the spine meets the edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spine_bottom 0
set spine_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kpc_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $units)}]
  } else {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $units)}]
  }
}
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $units}]
set edge_gap 4.0

# channels of the upper row
# North and south pins are on M7, which crosses the tiles, so they reach the spine over the tile rows. Each pin still
# needs its port buffer within reach of a row, so every north and south group stays close to a channel or a row end.
set upper_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kpc_tile" && [$inst getOrient] ne "MX"} {
    lappend upper_tiles [list [expr {double([[$inst getBBox] xMin]) / $units}] [expr {double([[$inst getBBox] xMax]) / $units}]]
  }
}
set core [$block getCoreArea]
set gap_start [expr {double([$core xMin]) / $units}]
set gaps {}
foreach span [lsort -real -index 0 $upper_tiles] {
  lappend gaps [list $gap_start [lindex $span 0]]
  set gap_start [lindex $span 1]
}
lappend gaps [list $gap_start [expr {double([$core xMax]) / $units}]]
set middle [expr {([lindex $gaps 2 0] + [lindex $gaps 2 1]) / 2}]

# clock and reset in the central channel
set m7_pitch 0.064
set m7_offset 0.016
set clock_x [expr {$m7_offset + $m7_pitch * round(($middle - $m7_offset) / $m7_pitch)}]
# The location is the pin's centre, so it stands half a pin length below the edge, inside the die.
set pin_y [expr {$die_height - 0.24}]
place_pin -pin_name clk -layer M7 -location [list $clock_x $pin_y] -pin_size {0.032 0.48}
place_pin -pin_name rst_n -layer M7 -location [list [expr {$clock_x + 1.024}] $pin_y] -pin_size {0.032 0.48}

# interface groups, each in bit order
proc constrain_group {edge start end ports} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $start $end] -pin_names $ports
  set_io_pin_constraint -group -order -pin_names $ports
}

constrain_group left [expr {$spine_bottom + $edge_gap}] [expr {$spine_top - $edge_gap}] [ordered_ports {nbr_*}]
constrain_group right [expr {$spine_bottom + $edge_gap}] [expr {$spine_top - $edge_gap}] [ordered_ports {res_*}]
constrain_group bottom [expr {$middle - 20}] [expr {$middle + 20}] [ordered_ports {wgt_*}]
constrain_group top [expr {$middle + 2}] [expr {$middle + 20}] [ordered_ports {cfg_*}]
constrain_group top [expr {$middle - 8}] [expr {$middle - 1}] [ordered_ports {scan_en scan_in[8] scan_out[8]}]

# scan chains 0 to 7
# Each chain ends in its column's share of the spine, so its pins sit above the row end or channel on the outer side
# of its column.
foreach column {0 1 2 3} gap {0 1 3 4} {
  set centre [expr {([lindex $gaps $gap 0] + [lindex $gaps $gap 1]) / 2}]
  set first [expr {2 * $column}]
  set second [expr {$first + 1}]
  set ports [ordered_ports [list "scan_in\[$first\]" "scan_in\[$second\]" "scan_out\[$first\]" "scan_out\[$second\]"]]
  constrain_group top [expr {$centre - 3}] [expr {$centre + 3}] $ports
}

set_pin_length -hor_length 0.48 -ver_length 0.48
place_pins -hor_layers M4 -ver_layers M7 -min_distance 0.128

# every signal pin must be on its edge
set sides [dict create nbr_* left res_* right wgt_* bottom cfg_* top scan_* top clk top rst_n top]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side [expr {[$box xMin] == 0 ? "left" : [$box yMin] == 0 ? "bottom" : [$box xMax] == [$die xMax] ? "right" : "top"}]
  dict for {pattern expected} $sides {
    if {[string match $pattern $name] && $side ne $expected} {
      lappend misplaced "$name ($side)"
    }
  }
}
if {[llength $misplaced]} {
  utl::error FLW 58 "pins off their edge: $misplaced"
}

save_stage 03_pins
