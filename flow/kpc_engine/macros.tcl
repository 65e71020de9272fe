# tile and SRAM placement
# Every SRAM stands upright with its pin edge to the west, facing a lane of standard cells. Its M4 pins cannot be
# reached after a quarter turn.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# The netlist is flat, so each macro is found by its master and numbered from its instance path: the digits after
# the wrapper's name (u_weight3) or, inside a generate loop, the loop index of the path (g_column[1].u_weight).
# A single instance needs no number.
proc macros_by_index {master_name word count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    if {[string first $word $name] < 0} continue
    if {$count == 1} {
      set index 0
    } elseif {![regexp "${word}_?(\\d+)" $name -> index] && ![regexp {.*\[(\d+)\\?\]} $name -> index]} {
      utl::error FLW 52 "no index in the name of $master_name instance $name"
    }
    if {[dict exists $found $index]} {
      utl::error FLW 53 "$name and [[dict get $found $index] getName] both take index $index"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    utl::error FLW 54 "found [dict size $found] $master_name instances named *$word*, expected $count"
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set tiles [macros_by_index kpc_tile tile 8]
set weights [macros_by_index fakeram_256x128 weight 8]
set features [macros_by_index fakeregfile_128x64 feat 8]
set coordinates [macros_by_index fakeregfile_128x64 coord 1]

lassign [master_size kpc_tile] tile_width tile_height
lassign [master_size fakeram_256x128] weight_width weight_height
lassign [master_size fakeregfile_128x64] feature_width feature_height

# tile rows
# The upper row (tiles 0, 2, 4, 6) faces the spine in R0 and the lower row (tiles 1, 3, 5, 7) is mirrored. Channels
# take the width left after four tiles, up to their limit, and the row ends take the rest. Tiles sit on a 0.432 um
# grid, which is common to the sites and the M5 tracks of their pins, so the column pitch is rounded down to it and
# no channel grows past its limit.
set core_width [expr {$core_right - $core_left}]
set spare [expr {$core_width - 4 * $tile_width}]
if {$spare < 0} {
  utl::error FLW 55 [format "four tiles of %.3f um do not fit in a core of %.3f um" $tile_width $core_width]
}
set tile_grid 0.432
set column_pitch [snap_down [expr {$tile_width + min($tile_channel_max, $spare / 5)}] $tile_grid]
set channel [expr {$column_pitch - $tile_width}]
set first_tile_x [snap_down [expr {$core_left + ($core_width - 3 * $column_pitch - $tile_width) / 2}] $tile_grid]
set lower_row_y $core_bottom
set upper_row_y [expr {$core_bottom + [snap_down [expr {$core_top - $core_bottom - $tile_height}] $row_height]}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first_tile_x + $column * $column_pitch}]
  place_fixed [dict get $tiles [expr {2 * $column}]] $x $upper_row_y R0
  place_fixed [dict get $tiles [expr {2 * $column + 1}]] $x $lower_row_y MX
}
utl::info FLW 56 [format "tile channels %.3f um, row ends %.3f and %.3f um" $channel [expr {$first_tile_x - $core_left}] \
  [expr {$core_right - $first_tile_x - 3 * $column_pitch - $tile_width}]]

# spine
# Column c spans from the middle of the channel west of its tiles to the middle of the channel east of them. Its
# three macro stacks (upper tile's weights, lower tile's weights, both tiles' features) each have a lane of equal
# width in front of their pin edge. The upper memories are mirrored (MX), so that the read data, which the LEF puts at
# the bottom of the pin edge, face the upper tile.
set spine_bottom [expr {$lower_row_y + $tile_height}]
set spine_top $upper_row_y
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set lane [expr {($column_pitch - 2 * $weight_width - $feature_width) / 3}]
utl::info FLW 57 [format "spine %.3f um high, standard cell lanes %.3f um wide" [expr {$spine_top - $spine_bottom}] $lane]

for {set column 0} {$column < 4} {incr column} {
  set upper [expr {2 * $column}]
  set lower [expr {2 * $column + 1}]
  set column_start [expr {$first_tile_x + $column * $column_pitch - $channel / 2}]
  set upper_weight_x [expr {$column_start + $lane}]
  set lower_weight_x [expr {$upper_weight_x + $weight_width + $lane}]
  set feature_x [expr {$lower_weight_x + $weight_width + $lane}]

  place_fixed [dict get $weights $upper] $upper_weight_x [expr {$spine_top - $spine_gap - $weight_height}] MX
  place_fixed [dict get $weights $lower] $lower_weight_x [expr {$spine_bottom + $spine_gap}] R0
  place_fixed [dict get $features $upper] $feature_x [expr {$spine_top - $spine_gap - $feature_height}] MX
  place_fixed [dict get $features $lower] $feature_x [expr {$spine_bottom + $spine_gap}] R0

  # the coordinate memory joins the feature stack of column 1, at the middle of the spine beside the correlation unit
  if {$column == 1} {
    place_fixed [dict get $coordinates 0] $feature_x [expr {$spine_middle - $feature_height / 2}] R0
  }
}
