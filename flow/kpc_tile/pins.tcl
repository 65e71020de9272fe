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

# pin groups along the south edge
# The spine runs below the tile, so every signal pin is on the south edge. The matrix row takes the west half, the
# clock and reset the middle, and the narrower groups the east half, each in bit order.
set west_groups [list matrix [ordered_ports {mat_*}]]
set east_groups [list \
  control [ordered_ports {drain_start req_shift*}] \
  aggregation [ordered_ports {agg_*}] \
  partials [ordered_ports {part_*}] \
  scan [ordered_ports {scan_*}]]

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $units}]
set middle [expr {$die_width / 2}]
set corner_gap 2.0
set middle_gap 2.0

# clock and reset at the middle, on M5 tracks either side of it
set track_pitch 0.048
set track_offset 0.012
set clock_x [expr {$track_offset + $track_pitch * round(($middle - $track_offset) / $track_pitch)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.48} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 0.960}] 0] -pin_size {0.024 0.48} -force_to_die_boundary

# each group gets a share of its half in proportion to its pins
proc constrain_groups {groups start end} {
  set total 0
  foreach {name ports} $groups {
    incr total [llength $ports]
  }
  set length [expr {$end - $start}]
  set position $start
  foreach {name ports} $groups {
    set share [expr {$length * [llength $ports] / $total}]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $position [expr {$position + $share}]] -pin_names $ports
    set_io_pin_constraint -group -order -pin_names $ports
    set position [expr {$position + $share}]
  }
}
constrain_groups $west_groups $corner_gap [expr {$middle - $middle_gap}]
constrain_groups $east_groups [expr {$middle + $middle_gap}] [expr {$die_width - $corner_gap}]

# pins spread over the whole edge, in whole tracks, to leave the spine room to reach them
set most_pins 0
foreach groups [list $west_groups $east_groups] {
  set count 0
  foreach {name ports} $groups {
    incr count [llength $ports]
  }
  set most_pins [expr {max($most_pins, $count)}]
}
set half_length [expr {$middle - $middle_gap - $corner_gap}]
set pin_pitch [expr {$track_pitch * floor($half_length / $most_pins / $track_pitch)}]
set_pin_length -hor_length 0.48 -ver_length 0.48
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch

# every signal pin must be on the south edge
set misplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] != 0} {
    lappend misplaced [$bterm getName]
  }
}
if {[llength $misplaced]} {
  utl::error FLW 40 "pins off the south edge: $misplaced"
}

save_stage 03_pins
