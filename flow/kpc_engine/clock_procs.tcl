# procedures of the top's clock tree stage, shared by flow/kpc_engine/cts.tcl and its SRAM clock step

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks split in halves along the longer side until each group has at most limit sinks and spans at most span
# database units each way.
proc split_sinks {sinks limit {span 1e18}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [iterm_point $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [iterm_point $sink] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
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

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc balance_tile_chains {due rounds} {
  global tile_chains pad_buffer
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    dict for {name chain} $tile_chains {
      lassign $chain pin last pads
      set error [expr {[pin_arrival $pin] - $due}]
      set tag [string map {. _ / _} $name]
      set input [[$last findITerm A] getNet]
      if {$error < -12.0} {
        lassign [iterm_point [$last findITerm A]] x y
        set pad [add_buffer $pad_buffer "tile_clock_${tag}_pad$pads" $input $x $y]
        [$last findITerm A] disconnect
        [$last findITerm A] connect [[$pad findITerm Y] getNet]
        dict set tile_chains $name [list $pin $last [expr {$pads + 1}]]
        incr changed
      } elseif {$error > 12.0 && $pads > 0} {
        set pad [driver_of $input]
        [$last findITerm A] disconnect
        [$last findITerm A] connect [[$pad findITerm A] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $input
        dict set tile_chains $name [list $pin $last [expr {$pads - 1}]]
        incr changed
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
}

# A gate copy gets an enable gate of its own, a twin of the one that drives the original gate's enable, placed beside
# it. In the top's third route a single AO21x1 drove 13 copies of a register file gate across the spine at 339 ps of
# slew, with the reset among its inputs.
proc copy_enable_gate {copy name x y} {
  set block [ord::get_db_block]
  set enable [$copy findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} return
  # An enable that comes from a port keeps one gate: its twins would load the port's net, which the input budget
  # leaves no time for: in the trial that copied them, nbr_valid missed its pin register by 23.9 ps.
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port [$iterm getNet]]} return
  }
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set output [odb::dbNet_create $block "${name}_net"]
  [$twin findITerm [[[$driver getFirstOutput] getMTerm] getName]] connect $output
  $enable disconnect
  $enable connect $output
  $twin setLocation [expr {int($x)}] [expr {int($y)}]
  $twin setPlacementStatus PLACED
}

# registers reached from a port's pin through buffers and inverters, clock gates left out
proc port_registers {iterm direction {depth 0}} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return {}
  }
  if {[$master isSequential]} {
    return [list $inst]
  }
  if {$depth > 12 || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return {}
  }
  set found {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin isInputSignal] != ($direction eq "out")} continue
    foreach next [$net getITerms] {
      if {[$next isInputSignal] == ($direction eq "in") && [$next getInst] ne $inst} {
        lappend found {*}[port_registers $next $direction [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc interface_registers {prefix} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match ${prefix}_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] == ($direction eq "in")} {
        lappend found {*}[port_registers $iterm $direction]
      }
    }
  }
  return [lsort -unique $found]
}

# spread of an interface's port registers around the mean of all registers, with the early ones listed
proc report_port_registers {prefix mean window} {
  set arrivals {}
  foreach inst [interface_registers $prefix] {
    lappend arrivals [list [pin_arrival [$inst findITerm CLK]] $inst]
  }
  if {![llength $arrivals]} {
    utl::error FLW 125 "no port registers found for ${prefix}_*"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set early {}
  set late 0
  foreach entry $arrivals {
    if {[lindex $entry 0] < $mean - $window} {
      lappend early [lindex $entry 1]
    } elseif {[lindex $entry 0] > $mean + $window} {
      incr late
    }
  }
  utl::info FLW 124 [format "%s_* port registers: %d, from %.1f to %.1f ps at SS against a mean of %.1f, %d early and %d late by more than %.1f ps" \
    $prefix [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] $mean [llength $early] $late $window]
  return $early
}

# clock pins of the registers and macros below a clock net, through the tree's buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# whether a net is driven from a port, through the port's buffers
proc from_port {net {depth 0}} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [driver_of $net]
  if {$depth > 4 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [from_port [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return 0
}
