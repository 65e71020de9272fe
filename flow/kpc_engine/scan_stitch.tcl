# scan chains by location
# Chains 0 to 7 are in the clk domain. Each takes an equal share of the top's clk flip-flops, from the spine quarter
# next to its tile, after that tile's own chain: scan_in[t], tile t, flip-flops, scan_out[t]. The tile's scan input
# so stays on the port, as in the RTL, and the proof of the netlist against the RTL can pair it. Chain 8 holds the
# cfg_clk flip-flops. Within a share the chain snakes through bands of eight rows.
# SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# bands of eight rows from the north, or from the south with reverse set
proc snake {flops {reverse 0}} {
  global units core_top
  set band_height [expr {8 * 0.270 * $units}]
  set entries {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($core_top - $y) / $band_height)}]
    if {$reverse} {
      set band [expr {-$band}]
    }
    set key [expr {$band % 2 ? -$x : $x}]
    lappend entries [list $band $key [$inst getName] $inst]
  }
  set entries [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $entries]]]
  return [lmap entry $entries {lindex $entry 3}]
}

set core_flops [scan_flops clk]
set config_flops [scan_flops cfg_clk]
set scan_total [llength [get_cells -quiet -filter "ref_name =~ SDFH*"]]
if {[llength $core_flops] + [llength $config_flops] != $scan_total} {
  utl::error FLW 80 "[expr {$scan_total - [llength $core_flops] - [llength $config_flops]}] scan flip-flops are clocked by neither clk nor cfg_clk"
}

# synchronizer first stages
# A first stage takes its D from the other domain or from a reset pin. It goes into the chain right before the stage
# it feeds, so that its output still reaches only the next flip-flop, and no chain ends on it. It joins the share of
# that stage, wherever its own location falls.
set domain {}
foreach inst $core_flops {
  dict set domain [$inst getName] clk
}
foreach inst $config_flops {
  dict set domain [$inst getName] cfg_clk
}
set next_stage {}
set first_stages {}
foreach inst [concat $core_flops $config_flops] {
  set data [[$inst findITerm D] getNet]
  set source [driver_of $data]
  set foreign [expr {[llength [$data getBTerms]] > 0}]
  if {$source ne "NULL" && [dict exists $domain [$source getName]]} {
    set foreign [expr {[dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]}]
  }
  set output [[$inst findITerm QN] getNet]
  if {!$foreign || $output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain [$load getName]]} {
      dict set next_stage [$load getName] $inst
    }
  }
}

set emitted_firsts {}
proc with_synchronizers {order} {
  global next_stage emitted_firsts
  set firsts {}
  dict for {second first} $next_stage {
    dict set firsts [$first getName] 1
  }
  set result {}
  foreach inst $order {
    if {[dict exists $firsts [$inst getName]]} continue
    if {[dict exists $next_stage [$inst getName]]} {
      set first [dict get $next_stage [$inst getName]]
      if {![dict exists $emitted_firsts [$first getName]]} {
        lappend result $first
        dict set emitted_firsts [$first getName] 1
      }
    }
    lappend result $inst
  }
  return $result
}

# detach a port or pin from the chain's old wiring, removing a tie cell left driving nothing
proc detach {term} {
  set net [$term getNet]
  if {$net eq "NULL"} return
  $term disconnect
  # A net that keeps its other pins would keep the port's name too, and the written netlist would join it to the port
  # again: chain 8's port shared its net with the tie that holds the coordinate memory's unused write data low.
  if {[$net getName] eq [$term getName]} {
    $net rename "[string map {[ _ ] {}} [$net getName]]_detached"
  }
  set loads [llength [$net getBTerms]]
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      return
    }
  }
  if {!$loads} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 81 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# a flip-flop into the chain, returning the net it drives
proc thread {inst previous} {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous
  return [output_net [$inst findITerm QN] "scan_[$inst getName]"]
}

# net on an output pin, made if the pin drives nothing yet
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# one chain from scan_in[chain] through the flip-flops before the tile, the tile, and the flip-flops after it to
# scan_out[chain]
proc stitch {chain before tile after} {
  global first_stages
  set block [ord::get_db_block]
  if {[llength $after]} {
    set last [lindex $after end]
    if {[dict exists $first_stages [$last getName]]} {
      set before [linsert $before 0 $last]
      set after [lrange $after 0 end-1]
    }
  } elseif {$tile eq "NULL" && [dict exists $first_stages [[lindex $before end] getName]]} {
    set before [linsert [lrange $before 0 end-1] 0 [lindex $before end]]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  detach $port

  set previous [port_net "scan_in\[$chain\]"]
  foreach iterm [$previous getITerms] {
    if {[[$iterm getMTerm] getName] in {SI scan_in}} {
      $iterm disconnect
    }
  }
  foreach inst $before {
    set previous [thread $inst $previous]
  }
  if {$tile ne "NULL"} {
    set tile_input [$tile findITerm scan_in]
    detach $tile_input
    $tile_input connect $previous
    # The tile's output leaves the net of the port it drove, because that net keeps the port's name and the netlist
    # would show the port with two drivers.
    set tile_output [$tile findITerm scan_out]
    detach $tile_output
    set previous [output_net $tile_output "scan_chain_$chain"]
  }
  foreach inst $after {
    set previous [thread $inst $previous]
  }

  # The port gets a buffer of its own, so that the chain's last net stays inside the block.
  set net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  return [expr {[llength $before] + [llength $after]}]
}

# tiles by column and row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kpc_tile"} continue
  lappend tiles [list [[$inst getBBox] xMin] [expr {[$inst getOrient] eq "MX"}] $inst]
}
set tiles [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $tiles]] {lindex $entry 2}]
if {[llength $tiles] != 8} {
  utl::error FLW 82 "found [llength $tiles] tiles, expected 8"
}

# shares of the clk flip-flops
# Four equal groups from west to east follow the columns, and each splits into a north half for the upper tile and
# a south half for the lower one. A share runs from the tile up to the scan pins on the north edge.
proc by_coordinate {insts index} {
  set entries [lmap inst $insts {list [lindex [$inst getLocation] $index] $inst}]
  return [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
}

set by_x [by_coordinate $core_flops 0]
set count [llength $by_x]
for {set column 0} {$column < 4} {incr column} {
  set group [lrange $by_x [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
  set by_y [lreverse [by_coordinate $group 1]]
  set half [expr {[llength $by_y] / 2}]
  foreach chain [list [expr {2 * $column}] [expr {2 * $column + 1}]] share [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] {
    set after [with_synchronizers [snake $share 1]]
    set length [stitch $chain {} [lindex $tiles $chain] $after]
    utl::info FLW 83 "scan chain $chain: $length flip-flops and tile [[lindex $tiles $chain] getName]"
  }
}
set length [stitch 8 [with_synchronizers [snake $config_flops]] NULL {}]
utl::info FLW 83 "scan chain 8: $length flip-flops"
