source flow/common/asap7.tcl
source $::env(FLOW_CONFIG)

set readback $::env(READBACK)
set label "views readback $design_name $readback"
set faults 0
set in_openroad [expr {[info commands ord::get_db] ne ""}]

proc fault {message} {
  global faults
  puts "views: $message"
  incr faults
}

# one read, whose errors and warnings count as faults
proc read_view {file script} {
  global in_openroad
  if {$in_openroad} {
    utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {uplevel 1 $script} message]
  if {$in_openroad} {
    set text [utl::teeStringEnd]
  } else {
    set text [sta::redirect_string_end]
    puts -nonewline $text
  }
  if {$failed} {
    fault "$file: $message"
  }
  set warnings [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $text]
  if {$warnings} {
    fault "$file: $warnings warnings or errors"
  }
  return [expr {!$failed}]
}

proc finish {} {
  global faults label
  if {$faults} {
    puts "$label: FAIL, $faults faults"
    exit 1
  }
  puts "$label: read back"
  exit 0
}

if {$readback eq "lef"} {
  set file $::env(VIEW_LEF)
  read_lef $tech_lef
  if {[read_view $file {read_lef $file}]} {
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
      fault "$file has no macro $design_name"
    } else {
      set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
      set width [expr {[$master getWidth] / $units}]
      set height [expr {[$master getHeight] / $units}]
      set signals 0
      set supplies {}
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        } elseif {[llength [$term getMPins]]} {
          lappend supplies [$term getName]
        }
      }
      puts [format "views: %s is %s, %.3f x %.3f um, %d signal pins, supplies %s" $design_name [$master getType] \
        $width $height $signals [lsort $supplies]]
      if {[$master getType] ne "BLOCK"} {
        fault "$design_name is [$master getType], not BLOCK"
      }
      if {$width <= 0 || $height <= 0} {
        fault "$design_name has no area"
      }
      if {!$signals} {
        fault "$design_name has no signal pins"
      }
      if {[llength $supplies] < 2} {
        fault "$design_name has supply pins on [llength $supplies] nets"
      }
    }
  }

} elseif {$readback in {SS TT FF}} {
  # the Liberty's pins against the LEF's
  # The timing model lists the supply pins as plain inputs, so they are compared too.
  set file $::env(VIEW_LIB)
  read_lef $tech_lef
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    fault "$::env(VIEW_LEF) has no macro $design_name"
    finish
  }
  set lef_pins {}
  foreach term [$master getMTerms] {
    lappend lef_pins [$term getName]
  }
  set lef_pins [lsort $lef_pins]
  if {[read_view $file {read_liberty $file}]} {
    set cell [get_lib_cells -quiet ${design_name}_$readback/$design_name]
    if {$cell eq ""} {
      fault "$file has no cell $design_name in library ${design_name}_$readback"
    } else {
      set lib_pins {}
      foreach pin [get_lib_pins ${design_name}_$readback/$design_name/*] {
        if {![$pin is_bus]} {
          lappend lib_pins [get_name $pin]
        }
      }
      set lib_pins [lsort $lib_pins]
      set arcs [llength [$cell timing_arc_sets]]
      puts "views: ${design_name}_$readback has [llength $lib_pins] pins and $arcs timing arc sets"
      if {$lib_pins ne $lef_pins} {
        fault "$file and the LEF differ in their pins"
      }
      if {!$arcs} {
        fault "$file has no timing arcs"
      }
    }
  }

} elseif {$readback eq "physical"} {
  # netlist with fill, taps and decap, linked against the LEF views
  # No Liberty is read, since fill, taps and decap have none, so the link's note on each master without one is
  # suppressed.
  set file $::env(VIEW_NETLIST)
  suppress_message ORD 2011
  read_lef $tech_lef
  foreach lef [concat [cell_lefs] $macro_lefs] {
    read_lef $lef
  }
  if {[read_view $file {read_verilog $file; link_design $design_name}]} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict incr counts [[$inst getMaster] getType]
    }
    puts "views: $design_name instances by class: $counts"
    if {![dict exists $counts CORE_WELLTAP] && ![dict exists $counts CORE_SPACER]} {
      fault "$file has no physical cells"
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          incr open
        }
      }
    }
    if {$open} {
      fault "$file leaves $open supply pins unconnected"
    }
  }

} elseif {$readback eq "netlist"} {
  # netlist with its parasitics and each mode's constraints, at the slow corner
  set file $::env(VIEW_NETLIST)
  suppress_msg 1212
  set libs [all_cell_libs SS]
  foreach {name files} $macro_libs {
    lappend libs [dict get $files SS]
  }
  foreach lib $libs {
    read_liberty $lib
  }
  if {![read_view $file {read_verilog $file; link_design $design_name}]} {
    finish
  }

  set spef $::env(VIEW_SPEF)
  read_view $spef {read_spef $spef}
  # Dummy loads of the clock tree leave their outputs unconnected, so a driver that reaches no other pin needs no
  # parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare 0
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins [[sta::find_pin $name] connected_pin_iterator]
    set reached 0
    while {[$pins has_next]} {
      $pins next
      incr reached
    }
    $pins finish
    if {$reached <= 1} {
      incr bare
    } else {
      lappend missing $name
    }
  }
  puts "views: $bare drivers without loads, [llength $missing] drivers without parasitics"
  if {[llength $missing]} {
    fault "$spef leaves [llength $missing] driven nets without parasitics, among them [lrange $missing 0 4]"
  }

  # one scene a mode, defined once every mode is read
  set modes {}
  foreach sdc [split $::env(VIEW_SDC)] {
    if {![regexp {\.([^.]+)\.sdc$} $sdc -> mode]} {
      fault "$sdc names no mode"
      continue
    }
    if {[read_view $sdc {read_sdc -mode $mode $sdc}]} {
      lappend modes $mode
    }
  }
  if {![llength $modes]} {
    fault "no constraints were read"
  }
  foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libs
  }
  foreach mode $modes {
    set scene [sta::find_scene $mode]
    puts [format "views: mode %s at SS, worst setup %.1f ps, worst hold %.1f ps" $mode \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }

} else {
  fault "no read-back named $readback"
}
finish
