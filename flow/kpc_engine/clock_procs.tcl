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
