source flow/common/session.tcl
source flow/common/corners.tcl
set_thread_count $stage_threads
open_corners 05_place {SS FF}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# buffers without loads
set dead 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr dead
}
utl::info FLW 86 "$dead buffers without loads removed"

# clock gate copies
# A gate with many registers gets a deep tree of its own below it, which the builder balances against the ungated
# branches only coarsely: in the first trials, registers behind two gates of the result buffer arrived 318 ps apart.
# Each gate is therefore copied once for every group of up to gate_fanout of its registers, and each copy stands
# among its group. Every gated register then sits one gate below a leaf of the tree, as an ungated one sits one
# buffer below it.
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [iterm_point $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [iterm_point $sink] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc group_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [iterm_point $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gate_fanout 16
set gates 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_fanout} continue
  incr gates
  set groups [split_sinks $sinks $gate_fanout]
  lassign [group_centre [lindex $groups 0]] x y
  $inst setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$output getName]_copy$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
detailed_placement -max_displacement $max_displacement
utl::info FLW 110 "$gates clock gates with more than $gate_fanout registers, $copies copies added"

# macro clock pins off the net
# The builder puts SRAMs and tiles on a macro tree of its own, together with the clock gates. The tree is built for
# the clock gates and flip-flops alone, and the macros join it afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getName] ne $clock_port} {
      utl::error FLW 100 "[$inst getName]/[[$iterm getMTerm] getName] is clocked by [$net getName], not $clock_port"
    }
    lappend pins $iterm
    $iterm disconnect
  }
  if {[llength $pins]} {
    dict set macro_clock_pins [$inst getName] $pins
  }
}
utl::info FLW 101 "clock pins of [dict size $macro_clock_pins] macros taken off $clock_port"

# register tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
detailed_placement -max_displacement $max_displacement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

proc report_register_arrivals {label} {
  set arrivals [register_arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  utl::info FLW 111 [format "%s: %d registers at SS, first %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, last %.1f ps" \
    $label $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] $mean \
    [lindex $arrivals [expr {$count - 1 - $count / 20}]] [lindex $arrivals end]]
  return $mean
}
set registers [report_register_arrivals "register tree"]

# buffers for the hand-built branches
proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a point moved out of every macro, to the nearest side
proc outside_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin 1000
    if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin} continue
    if {$y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} continue
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# tile insertion delay
# The tile's slow view gives the latest arrival at its registers from its clk pin as a max_clock_tree_path arc.
set view [open [dict get $macro_libs kpc_tile SS]]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tile_clock_insertion]} {
  utl::error FLW 113 "no max_clock_tree_path in the tile's slow view"
}
utl::info FLW 114 "tile clock insertion at SS $tile_clock_insertion ps"

# tile clock branches
# A tile's registers arrive tile_clock_insertion after its clk pin, so its pin is due that long before the top's
# registers. Each tile gets a chain of its own from the clock port: down the channel under the port to the middle of
# the spine, along it to the tile's column, and up or down to the pin, with a BUFx12 every chain_step and one beside
# the pin. Chains are then padded at their start until every pin is due.
set chain_step 60.0
set chain_buffer BUFx12_ASAP7_75t_R
set pad_buffer BUFx2_ASAP7_75t_R

set port_net [$block findNet $clock_port]
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set upper_bottom 1e12
set lower_top -1e12
foreach {name pins} $macro_clock_pins {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "kpc_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  } else {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  }
}
set spine_y [expr {($upper_bottom + $lower_top) / 2}]

set step [expr {$chain_step * $units}]
set tile_chains {}
foreach {name pins} $macro_clock_pins {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "kpc_tile"} continue
  set tag [string map {. _ / _} $name]
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set beside [expr {[$inst getOrient] eq "R0" ? $pin_y - 1.5 * $units : $pin_y + 1.5 * $units}]

  # points along the path: one beside the port, one every step, one beside the pin
  set corners [list [list $port_x $port_y] [list $port_x $spine_y] [list $pin_x $spine_y] [list $pin_x $beside]]
  set points [list [list $port_x [expr {$port_y - 1.5 * $units}]]]
  set distance $step
  set walked 0.0
  for {set leg 0} {$leg < 3} {incr leg} {
    lassign [lindex $corners $leg] x0 y0
    lassign [lindex $corners [expr {$leg + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$length > 0 && $distance < $walked + $length} {
      set fraction [expr {($distance - $walked) / $length}]
      lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
      set distance [expr {$distance + $step}]
    }
    set walked [expr {$walked + $length}]
  }
  lappend points [list $pin_x $beside]

  set input $port_net
  set index 0
  set first ""
  foreach point $points {
    lassign [outside_macros {*}$point] x y
    set buffer [add_buffer $chain_buffer "tile_clock_${tag}_$index" $input $x $y]
    if {$first eq ""} {
      set first $buffer
    }
    set input [[$buffer findITerm Y] getNet]
    incr index
  }
  foreach iterm $pins {
    $iterm connect $input
  }
  dict set tile_chains $name [list [lindex $pins 0] $first 0]
}

proc tile_pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# pads ahead of the register tree's root, where the tiles cannot be reached early enough
estimate_parasitics -placement
set latest 0.0
foreach {name chain} $tile_chains {
  set latest [expr {max($latest, [tile_pin_arrival [lindex $chain 0]])}]
}
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {![string match tile_clock_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
set root_pads 0
while {$latest + $tile_clock_insertion > $registers + 5.0 && $root_pads < 20} {
  lassign [iterm_point [lindex $root_loads 0]] x y
  set pad [add_buffer $pad_buffer "register_clock_pad_$root_pads" $port_net $x $y]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect [[$pad findITerm Y] getNet]
  }
  set root_loads [list [$pad findITerm A]]
  incr root_pads
  estimate_parasitics -placement
  set registers [report_register_arrivals "register tree with $root_pads pads"]
}

# pads at the start of each early chain
set due [expr {$registers - $tile_clock_insertion}]
for {set round 0} {$round < 40} {incr round} {
  set added 0
  foreach {name chain} $tile_chains {
    lassign $chain pin first pads
    if {[tile_pin_arrival $pin] > $due - 8.0} continue
    set input [[$first findITerm A] getNet]
    lassign [iterm_point [$first findITerm A]] x y
    set pad [add_buffer $pad_buffer "tile_clock_[string map {. _ / _} $name]_pad$pads" $input $x $y]
    [$first findITerm A] disconnect
    [$first findITerm A] connect [[$pad findITerm Y] getNet]
    dict set tile_chains $name [list $pin $pad [expr {$pads + 1}]]
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
foreach {name chain} $tile_chains {
  lassign $chain pin first pads
  utl::info FLW 112 [format "%s: clock pin at %.1f ps with %d pads, due at %.1f ps" $name [tile_pin_arrival $pin] \
    $pads $due]
}

# SRAM clock buffers
# An SRAM clock pin loads 25 fF, so each SRAM gets a buffer of its own beside its pins. The buffer takes the tree
# node whose arrival, with the buffer and an Elmore estimate of the wire to it, comes closest to the registers'.
proc clock_source {inst} {
  global clock_port
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
}

set nodes {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match clk* [$inst getName]]} continue
  if {[clock_source $inst] ne $clock_port} continue
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} continue
  lappend nodes [list $inst $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
if {![llength $nodes]} {
  utl::error FLW 102 "no buffer of the $clock_port tree found"
}

set buffer_delay 25.0
foreach {name pins} $macro_clock_pins {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "kpc_tile"} continue
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_cost 1e30
  foreach node $nodes {
    lassign $node driver net arrival
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
    set wire [expr {1.9e-3 * $distance * $distance + 0.1 * $distance}]
    set cost [expr {abs($arrival + $wire + $buffer_delay - $registers)}]
    if {$cost < $best_cost} {
      set best $node
      set best_cost $cost
    }
  }
  lassign $best driver net arrival
  set buffer [add_buffer BUFx12_ASAP7_75t_R "macro_clock_buffer_[string map {. _ / _} $name]" $net $pin_x $pin_y]
  foreach iterm $pins {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  utl::info FLW 103 [format "%s: clock from %s at %.1f ps, due at %.1f ps" $name [$driver getName] $arrival $registers]
}
global_connect
detailed_placement -max_displacement $max_displacement

# macro clock pins against the registers
estimate_parasitics -placement
set registers [report_register_arrivals "registers with the macros joined"]
foreach {name pins} $macro_clock_pins {
  foreach iterm $pins {
    set arrival [tile_pin_arrival $iterm]
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "kpc_tile"} {
      utl::info FLW 104 [format "%s: clock at %.1f ps, its registers at %.1f ps, top registers at %.1f ps" \
        $name $arrival [expr {$arrival + $tile_clock_insertion}] $registers]
    } else {
      utl::info FLW 105 [format "%s/%s: clock at %.1f ps, top registers at %.1f ps" $name \
        [[$iterm getMTerm] getName] $arrival $registers]
    }
  }
}
report_corners 06_cts_tree

# setup and hold repair at both corners
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement -max_displacement $max_displacement
optimize_mirroring

# checks
global_connect
check_legal_placement
check_supply_connections
check_constraints

estimate_parasitics -placement
report_corners 06_cts
save_stage 06_cts
