source flow/common/session.tcl
source flow/common/corners.tcl
set_thread_count $stage_threads
open_corners 05_place {SS FF}
source flow/kpc_engine/clock_procs.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# buffers without loads
# Removal repeats until none is left, since a chain of them on an unused SRAM output empties from its end: one pass
# left five buffers with neither driver nor load.
set dead 0
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  incr dead $removed
}
utl::info FLW 86 "$dead buffers without loads removed"

# clock gate copies
# A gate with many registers gets a deep tree of its own below it, which the builder balances against the ungated
# branches only coarsely: in the first trials, registers behind two gates of the result buffer arrived 318 ps apart.
# Each gate is therefore copied once for every group of up to gate_fanout of its registers, and each copy stands
# among its group. Every gated register then sits one gate below a leaf of the tree, as an ungated one sits one
# buffer below it.
# A group also spans at most gate_span each way: in the top's second route, a register 16 um from the rest of its
# group of 16 got 94.7 ps of clock slew at TT from the long branch to it, and one 100 um from its group of 4 got 89.9.
set gate_fanout 16
set gate_span 15.0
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
  set groups [split_sinks $sinks $gate_fanout [expr {$gate_span * $units}]]
  if {[llength $groups] < 2} continue
  incr gates
  lassign [group_centre [lindex $groups 0]] x y
  $inst setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    lassign [group_centre $group] x y
    copy_enable_gate $copy "[$inst getName]_enable$index" $x $y
    set copy_net [odb::dbNet_create $block "[$output getName]_copy$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
detailed_placement -max_displacement $max_displacement
utl::info FLW 110 "$gates clock gates with more than $gate_fanout registers or wider than $gate_span um, $copies copies added"

# The copies' enable gates load the nets in front of them, the reset among them.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

# tile and SRAM clock pins off the net
# The builder puts macros on a tree of its own together with the clock gates and balances it to their pins. A tile's
# pin, however, is due a whole tile insertion delay ahead, so the tiles join afterwards on branches of their own. The
# SRAMs join the register tree afterwards: on the builder's macro tree their arrivals spread over 114 ps, and the
# routed wire to one of them made it 159 ps late at FF (the top's first route).
set macro_clock_pins {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "kpc_tile"} {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $clock_port} {
      utl::error FLW 100 "[$inst getName]/clk is not on $clock_port"
    }
    $iterm disconnect
    dict set macro_clock_pins [$inst getName] [list $iterm]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $clock_port} {
      utl::error FLW 117 "[$inst getName]/[[$iterm getMTerm] getName] is not on $clock_port"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}
utl::info FLW 101 "clock pins of [dict size $macro_clock_pins] tiles and [llength $sram_clock_pins] SRAM ports taken off $clock_port"

# register tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# registers on the tree's trunk
# The builder now and then hangs a register or a clock gate straight on a net above its leaves. Such a net runs
# across a quarter of the core: in the top's first whole sign-off run, u_reset_sync.s1_reg sat on a level-3 net
# whose BUFx12 gave its clock pin 82 ps of slew at TT against the limit of 60. Each such group of sinks gets a leaf
# buffer of its own beside it.
# Only the trunks from the clock ports count: the small trees below the clock gates are short enough, and the
# builder's own dummy loads (clkload) stay where it put them.
set trunk_buffers 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^clknet_\d+_\d+_\d+_(.*?)(_regs)?$} $name -> root]} continue
  set root_net [$block findNet $root]
  if {$root_net eq "NULL" || ![llength [$root_net getBTerms]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match clkload* [$inst getName]]} continue
    lappend sinks $iterm
  }
  if {![llength $sinks]} continue
  lassign [group_centre $sinks] x y
  set leaf [add_buffer BUFx4_ASAP7_75t_L "trunk_leaf_$trunk_buffers" $net $x $y]
  foreach sink $sinks {
    utl::info FLW 121 "[[$sink getInst] getName]/[[$sink getMTerm] getName] on trunk net $name: moved to [$leaf getName]"
    $sink disconnect
    $sink connect [[$leaf findITerm Y] getNet]
  }
  incr trunk_buffers
}
utl::info FLW 122 "$trunk_buffers leaf buffers for sinks on trunk nets"

# sinks far from their leaf buffer
# The builder's clusters can take in a sink far from the rest of its leaf net, such as a port register that
# placement moved beside its pin. In the trial of the fourth tree (runs 013), the only three clock pins over 60 ps
# at TT on global-route wires were also the only sinks more than 90 um from their net's driver (wgt_ready_reg
# 131 um and 130.7 ps, u_regfile.held_gate.gate_cell_copy6 110 um and 76.6 ps, u_reset_sync.s1_reg 96 um and
# 94.0 ps); the next ones, 44 to 58 um away, had 43 to 49 ps. Each sink further than leaf_reach from its driver gets
# a leaf buffer of its own beside it.
set leaf_reach [expr {70.0 * $units}]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]] || [string match clkload* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      lappend far_sinks [list $iterm $net]
    }
  }
}
set far_buffers 0
foreach entry $far_sinks {
  lassign $entry sink net
  lassign [iterm_point $sink] x y
  set leaf [add_buffer BUFx4_ASAP7_75t_L "far_leaf_$far_buffers" $net $x $y]
  utl::info FLW 143 "[[$sink getInst] getName]/[[$sink getMTerm] getName] far from the driver of [$net getName]:\
    moved to [$leaf getName]"
  $sink disconnect
  $sink connect [[$leaf findITerm Y] getNet]
  incr far_buffers
}
utl::info FLW 144 "$far_buffers leaf buffers for sinks far from their leaf net's driver"
detailed_placement -max_displacement $max_displacement

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints


set registers [report_register_arrivals "register tree"]

# gated branches
# A clock gate copy whose registers arrive well ahead of the tree's mean gets a delay buffer in front of its clock pin.
# In the top's third route a correlation unit register was captured 70 ps ahead of its launch. Only the outliers are
# padded, against the mean of the tree as built: a trial that padded every gate copy below the mean chased the mean
# upwards and widened the spread.
set gate_window 35.0
set gate_target $registers
set gate_pads 0
for {set round 0} {$round < 2} {incr round} {
  set early {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set arrivals {}
    foreach iterm [clock_sinks [[$inst findITerm GCLK] getNet]] {
      lappend arrivals [pin_arrival $iterm]
    }
    if {[llength $arrivals] && [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $gate_target - $gate_window} {
      lappend early $inst
    }
  }
  if {![llength $early]} break
  foreach inst $early {
    set pin [$inst findITerm CLK]
    lassign [iterm_point $pin] x y
    set pad [add_buffer BUFx2_ASAP7_75t_R "gate_clock_pad_$gate_pads" [$pin getNet] $x $y]
    $pin disconnect
    $pin connect [[$pad findITerm Y] getNet]
    incr gate_pads
  }
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  set registers [report_register_arrivals "register tree after $gate_pads clock gate pads"]
}




# tile insertion delay
# The tile's slow view gives the earliest and latest rising arrival at its registers from its clk pin, as its
# min_clock_tree_path and max_clock_tree_path arcs. The branches aim at the middle of the two.
set view [open [dict get $macro_libs kpc_tile SS]]
set text [read $view]
close $view
set pattern {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach bound {min max} {
  if {![regexp [string map [list BOUND $bound] $pattern] $text -> insertion($bound)]} {
    utl::error FLW 113 "no ${bound}_clock_tree_path in the tile's slow view"
  }
}
set tile_clock_insertion [expr {($insertion(min) + $insertion(max)) / 2}]
utl::info FLW 114 "tile clock insertion at SS $insertion(min) to $insertion(max) ps, aimed at $tile_clock_insertion ps"

# tile clock branches
# A tile's registers arrive tile_clock_insertion after its clk pin, so its pin is due that long before the top's
# registers. Each tile gets a chain of its own from the clock port: down the channel under the port to the middle of
# the spine, along it to the tile's column, and up or down to the pin, with a buffer every chain_step and one beside
# the pin. The chains use LVT buffers, so that the furthest tile can be reached in time. They are then padded at
# their start until every pin is due.
set chain_step 60.0
set chain_buffer BUFx12f_ASAP7_75t_L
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
  foreach point $points {
    lassign [outside_macros {*}$point] x y
    set buffer [add_buffer $chain_buffer "tile_clock_${tag}_$index" $input $x $y]
    set input [[$buffer findITerm Y] getNet]
    incr index
  }
  foreach iterm $pins {
    $iterm connect $input
  }
  dict set tile_chains $name [list [lindex $pins 0] $buffer 0]
}

# pads ahead of the register tree's root, where the tiles cannot be reached early enough
# These drive the whole tree, so they are the chains' strong LVT buffer: a BUFx2 there added 123 ps.
estimate_parasitics -placement
set latest 0.0
foreach {name chain} $tile_chains {
  set arrival [pin_arrival [lindex $chain 0]]
  utl::info FLW 116 [format "%s: chain reaches the clock pin at %.1f ps" $name $arrival]
  set latest [expr {max($latest, $arrival)}]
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
  set pad [add_buffer $chain_buffer "register_clock_pad_$root_pads" $port_net $x $y]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect [[$pad findITerm Y] getNet]
  }
  set root_loads [list [$pad findITerm A]]
  incr root_pads
  estimate_parasitics -placement
  set registers [report_register_arrivals "register tree with $root_pads pads"]
}

# pads ahead of the last buffer of each chain
# Each round adds a pad to every chain that is early by more than about half a pad's delay, and takes one from every
# chain that is as late. The pads stand beside the last buffer, in the spine in front of the tile, where each chain
# has room of its own: stacked at the port, they spread along the channel in legalization and slowed the chains.
# A last round follows legalization.


set due [expr {$registers - $tile_clock_insertion}]
balance_tile_chains $due 40
global_connect
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
set registers [report_register_arrivals "registers with the tiles joined"]
set due [expr {$registers - $tile_clock_insertion}]
balance_tile_chains $due 4
global_connect
detailed_placement -max_displacement $max_displacement
foreach {name chain} $tile_chains {
  lassign $chain pin last pads
  utl::info FLW 112 [format "%s: clock pin at %.1f ps with %d pads, due at %.1f ps" $name [pin_arrival $pin] \
    $pads $due]
}

# SRAM clock pins on the register tree
source flow/kpc_engine/sram_clocks.tcl

# macro clock pins against the registers
estimate_parasitics -placement
set registers [report_register_arrivals "registers with the macros joined"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set arrival [pin_arrival $iterm]
    if {[[$inst getMaster] getName] eq "kpc_tile"} {
      utl::info FLW 104 [format "%s: clock at %.1f ps, its registers at %.1f ps, top registers at %.1f ps" \
        [$inst getName] $arrival [expr {$arrival + $tile_clock_insertion}] $registers]
    } else {
      utl::info FLW 105 [format "%s/%s: clock at %.1f ps, top registers at %.1f ps" [$inst getName] \
        [[$iterm getMTerm] getName] $arrival $registers]
    }
  }
}

# port registers
# Sign-off holds every register on a port path to 5% of the period (46.9 ps) of the mean register arrival. Each
# interface's registers are balanced as one group: an early one gets a delay buffer in front of its clock pin, up to
# three rounds. Late ones are only reported, since the leaves cannot be made faster here.
set port_window 30.0
set port_pads 0
for {set round 0} {$round < 3} {incr round} {
  set early {}
  foreach prefix {nbr wgt res} {
    lappend early {*}[report_port_registers $prefix $registers $port_window]
  }
  if {![llength $early]} break
  foreach inst $early {
    set pin [$inst findITerm CLK]
    lassign [iterm_point $pin] x y
    set pad [add_buffer $pad_buffer "port_clock_pad_$port_pads" [$pin getNet] $x $y]
    $pin disconnect
    $pin connect [[$pad findITerm Y] getNet]
    incr port_pads
  }
  global_connect
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  set registers [report_register_arrivals "registers after $port_pads port register pads"]
}

report_corners 06_cts_tree
write_db $out_dir/06_cts_tree.odb

# setup and hold repair at both corners
# Most hold repairs are single buffers on scan inputs between registers of different branches. The top holds few
# cells in a large core, so repair may add buffers up to 40% of the instances rather than the default 20%.
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 40
detailed_placement -max_displacement $max_displacement
optimize_mirroring

# launch and capture clocks of the worst paths
# A capture clock well ahead of its launch clock points at a gated branch that the tree left early. The paths are
# read out first, since an arrival query frees them.
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set capture [get_property $path endpoint_clock_pin]
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [expr {$capture eq "" ? "" : [get_full_name $capture]}] [get_full_name [get_property $path endpoint]]]
}
set file [open $out_dir/reports/06_cts_clock_arrivals.txt w]
puts $file "slack launch capture startpoint endpoint"
foreach row $worst {
  lassign $row slack start capture end
  set launch [get_pins -quiet [file dirname $start]/CLK]
  set launch [expr {$launch eq "" ? "-" : [format %.1f [get_property $launch arrival_max_rise]]}]
  set capture [expr {$capture eq "" ? "-" : [format %.1f [get_property [get_pins $capture] arrival_max_rise]]}]
  puts $file [format "%.1f %s %s %s %s" $slack $launch $capture $start $end]
}
close $file

# checks
global_connect
check_legal_placement
check_supply_connections
check_constraints

estimate_parasitics -placement
report_corners 06_cts
save_stage 06_cts
