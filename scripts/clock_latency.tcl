set level $::env(LEVEL)
set corner $::env(CORNER)
set odb $::env(ODB)
set spef $::env(SPEF)
set sdc_files $::env(SDC)
set ::env(SDC_MODE) func
set ::clock_tree_built 1

proc fail {message} {
  puts "clock latency: $message"
  exit 1
}

foreach path [concat $odb $spef $sdc_files] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
if {$corner ni {SS TT FF}} {
  fail "no corner $corner"
}

# libraries of one corner
source flow/common/asap7.tcl
source flow/$level/config.tcl
suppress_message STA 1212
foreach path [all_cell_libs $corner] {
  read_liberty $path
}
foreach {name views} $macro_libs {
  set path [dict get $views $corner]
  if {![file isfile $path]} {
    fail "missing $path"
  }
  read_liberty $path
}

# The port budgets of the constraints read the clock arrival at the registers when they are sourced, so the
# parasitics go in first.
read_db $odb
read_spef $spef
foreach path $sdc_files {
  read_sdc $path
}

# Drivers without a load have no parasitics: the tree's dummy loads (clkload) and unused macro and tile outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {NULL {}}} continue
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}

# The insertion delay is given without the on-chip variation derate of the constraints, which the NPU applies in
# its own timing.
unset_timing_derate

# sinks by kind
set macro_masters [dict keys $macro_libs]
set sinks {}
foreach clock_name {clk cfg_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} continue
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter is_clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters} continue
    dict lappend sinks "$clock_name registers" $pin
  }
}
foreach master $macro_masters {
  set cells [get_cells -quiet -filter "ref_name == $master"]
  if {![llength $cells]} {
    fail "no instance of $master"
  }
  foreach cell $cells {
    set pins [get_pins -quiet -of_objects $cell -filter is_clock]
    if {![llength $pins]} {
      fail "[get_full_name $cell] has no clock pin"
    }
    dict lappend sinks "clk $master" {*}$pins
  }
}
if {![dict exists $sinks "clk registers"]} {
  fail "no register on clk"
}

# rising edge only, since every register and macro captures on it
foreach {group pins} $sinks {
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set sum [expr {$sum + $late}]
  }
  puts [format "clock latency %s %s %s: %d pins, min %.1f ps, mean %.1f ps, max %.1f ps" \
    $level $corner $group [llength $pins] $earliest [expr {$sum / [llength $pins]}] $latest]
}
