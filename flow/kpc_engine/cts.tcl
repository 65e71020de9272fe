source flow/common/session.tcl
source flow/common/corners.tcl
set_thread_count $stage_threads
open_corners 05_place {SS FF}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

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

# macro clock pins off the net
# The builder puts SRAMs and tiles on a macro tree of their own, together with the clock gates, and its gated branches
# then spread over 300 ps. The tree is built for the clock gates and flip-flops alone, and every macro joins it
# afterwards at a node whose arrival suits it.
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

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ungated tree nodes
# A node is a tree buffer that only buffers lead to from the clock port, so that no clock gate lies before it.
proc clock_source {inst} {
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

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set registers [mean_register_arrival]

# macros onto the tree
# A tile's pin is due one tile insertion delay ahead of the spine's flip-flops, and an SRAM's with them. An SRAM clock
# pin loads 25 fF, so every macro gets a buffer of its own beside its pin. The buffer's input takes the tree node that
# comes closest to the due time, counting the buffer's delay and an Elmore estimate of the wire to it.
set buffer_delay 25.0
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach {name pins} $macro_clock_pins {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "kpc_tile"} {
    set due [expr {$registers - $tile_clock_insertion}]
  } else {
    set due $registers
  }
  set pin [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_[string map {. _} $name]"]
  set buffered [odb::dbNet_create $block "macro_clock_[string map {. _} $name]"]
  [$buffer findITerm Y] connect $buffered
  foreach iterm $pins {
    $iterm connect $buffered
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED

  set best ""
  set best_cost 1e30
  foreach node $nodes {
    lassign $node driver net arrival
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
    set wire [expr {1.9e-3 * $distance * $distance + 0.1 * $distance}]
    set cost [expr {abs($arrival + $wire + $buffer_delay - $due)}]
    if {$cost < $best_cost} {
      set best $node
      set best_cost $cost
    }
  }
  lassign $best driver net arrival
  [$buffer findITerm A] connect $net
  utl::info FLW 103 [format "%s: clock from %s at %.1f ps, due at %.1f ps" $name [$driver getName] $arrival $due]
}
global_connect
detailed_placement

# tile clock pins against the spine registers
estimate_parasitics -placement
set registers [mean_register_arrival]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == kpc_tile"] -filter "name == clk"] {
  utl::info FLW 104 [format "%s: clock at %.1f ps, its registers at %.1f ps, spine registers at %.1f ps" \
    [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_rise] + $tile_clock_insertion}] $registers]
}
report_corners 06_cts_tree

# setup and hold repair at both corners
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
optimize_mirroring

# checks
global_connect
check_legal_placement
check_supply_connections
check_constraints

estimate_parasitics -placement
report_corners 06_cts
save_stage 06_cts
