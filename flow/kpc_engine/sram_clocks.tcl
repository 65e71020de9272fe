# SRAM clock pins on the register tree
# Sourced by flow/kpc_engine/cts.tcl once the register tree is built and the tiles have joined, with the SRAM clock
# pins off the clock net in sram_clock_pins.
#
# Each SRAM clock pin gets a buffer of its own beside it, so that its routed wire is short, fed from a net of the
# register tree near the SRAM (through a second buffer, below) whose arrival lets the pin lead the registers by sram_lead. The lead covers part of
# the SRAMs' 50 ps hold time at their inputs, and their read paths start that much earlier. Fed from inside the tree,
# the pin shares most of its clock path with the registers, so on-chip variation counts only on its last buffers.
# A leaf net arrives with the registers, so the pins hang from nets one or two levels above the leaves, at the
# point of the net nearest to the SRAM; pads ahead of the pin buffer take up a lead that is too large.
set sram_lead 30.0
set sram_buffer BUFx12f_ASAP7_75t_L
# a pin's two buffers, in ps at SS, and the wire's delay per um. A pin takes 25 fF, on which a BUFx4 took 67 ps at SS.
set sram_feed_buffer BUFx8_ASAP7_75t_L
set sram_buffer_delay 55.0
set sram_wire_delay 0.2

estimate_parasitics -placement
set registers [report_register_arrivals "registers before the SRAMs join"]
set sram_due [expr {$registers - $sram_lead}]

# tree nets: the point and arrival of every pin on them
# Only nets of the ungated tree qualify, named by the builder after the clock port's net. A net below a clock gate
# would stop the SRAM with the gate's registers: the gated net clknet_0_u_stream_in.tap3_clk also ends in the
# port's name, and clocked u_weight6 in the top's second route, which failed every gate-level run.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL" || ![regexp "^clknet_(leaf_)?\[0-9_\]+${clock_port}(_regs)?\$" [$net getName]]} continue
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [concat [iterm_point $iterm] [pin_arrival $iterm]]
  }
  lappend tree_nets [list $net $points]
}
utl::info FLW 118 "[llength $tree_nets] ungated tree nets to feed the SRAM clock pins from"

# A pin gets two buffers: one at the chosen point of its tree net, which drives the wire to the SRAM, and one beside
# the SRAM, which drives its pin. The tree net then takes only a buffer's input: with a single buffer beside the
# SRAM, the wire from the tree loaded the net, and in the top's tree stage of runs 010 the seven SRAM pins fed from
# one leaf net made it and them 22 ps later than when each was picked. With a single buffer at the tree, the long
# wire into the pin's 25 fF gave up to 105 ps of clock slew at TT in a trial. A net feeds at most sram_net_limit
# pins, for its load too.
set sram_net_limit 2
set sram_uses [dict create]

# the nearest net that is not late, with an early net counted as further away by the pads that it needs; extra is
# delay found on a first try over what the estimate gave
proc pick_sram_net {x y extra} {
  global tree_nets sram_due sram_buffer_delay sram_wire_delay units sram_uses sram_net_limit
  set best ""
  set best_cost 1e18
  foreach entry $tree_nets {
    lassign $entry net points
    if {[dict exists $sram_uses [$net getName]] && [dict get $sram_uses [$net getName]] >= $sram_net_limit} continue
    foreach point $points {
      lassign $point px py arrival
      set distance [expr {(abs($px - $x) + abs($py - $y)) / $units}]
      set early [expr {$sram_due - $arrival - $sram_buffer_delay - $extra - $sram_wire_delay * $distance}]
      if {$early < -5.0} continue
      set cost [expr {$distance + 2.0 * $early}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $px $py $distance $arrival]
      }
    }
  }
  return $best
}

# one pin fed from the best net, with pads while it is early; returns the buffers added, pads first
proc feed_sram_pin {iterm index extra} {
  global sram_buffer sram_feed_buffer pad_buffer sram_due sram_uses
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  lassign [outside_macros [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] x y
  set pick [pick_sram_net $x $y $extra]
  if {$pick eq ""} {
    utl::error FLW 120 "no tree net arrives early enough for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  lassign $pick best px py distance best_arrival
  dict incr sram_uses [$best getName]
  lassign [outside_macros $px $py] bx by
  set buffer [add_buffer $sram_feed_buffer "sram_clock_${index}_feed" $best $bx $by]
  set last [add_buffer $sram_buffer "sram_clock_${index}" [[$buffer findITerm Y] getNet] $x $y]
  $iterm connect [[$last findITerm Y] getNet]
  set added [list $buffer $last]
  # pads ahead of the pin buffer while the pin is early, each kept only if it brings the pin nearer its due time
  set pads 0
  estimate_parasitics -placement
  set arrival [pin_arrival $iterm]
  while {$arrival < $sram_due - 8.0 && $pads < 8} {
    set pad [add_buffer $pad_buffer "sram_clock_${index}_pad$pads" $best $bx $by]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$pad findITerm Y] getNet]
    estimate_parasitics -placement
    set padded [pin_arrival $iterm]
    if {abs($padded - $sram_due) >= abs($arrival - $sram_due)} {
      set pad_net [[$pad findITerm Y] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
      break
    }
    set buffer $pad
    set added [linsert $added 0 $pad]
    set arrival $padded
    incr pads
  }
  utl::info FLW 119 [format "%s/%s: fed from %s, %.1f ps at %.0f um, with %d pads, clock at %.1f ps, due at %.1f ps" \
    [$inst getName] [[$iterm getMTerm] getName] [$best getName] $best_arrival $distance $pads \
    [pin_arrival $iterm] $sram_due]
  return [list $best $added]
}

# the buffers of one pin taken out again
proc unfeed_sram_pin {iterm feed} {
  global sram_uses
  lassign $feed net added
  dict incr sram_uses [$net getName] -1
  $iterm disconnect
  foreach buffer $added {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set sram_feeds {}
set sram_extras {}
set sram_index 0
foreach iterm $sram_clock_pins {
  lappend sram_feeds [feed_sram_pin $iterm $sram_index 0.0]
  lappend sram_extras 0.0
  incr sram_index
}

# pins that came out late once all had joined get a second pick, with their lateness and the pick's 5 ps of
# tolerance added to the estimate: with the lateness alone, a trial picked the same net again for most of them
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set repicked 0
  foreach iterm $sram_clock_pins position [lsearch -all $sram_clock_pins *] {
    set late [expr {[pin_arrival $iterm] - $sram_due}]
    if {$late <= 8.0} continue
    unfeed_sram_pin $iterm [lindex $sram_feeds $position]
    utl::info FLW 123 [format "%s/%s: %.1f ps late, picked again" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $late]
    set extra [expr {[lindex $sram_extras $position] + $late + 5.0}]
    lset sram_extras $position $extra
    lset sram_feeds $position [feed_sram_pin $iterm $sram_index $extra]
    incr sram_index
    incr repicked
  }
  if {!$repicked} break
  estimate_parasitics -placement
}
global_connect
detailed_placement -max_displacement $max_displacement
