# boxes of a routed level for its picture, one per line: kind x0 y0 x1 y1 in um

read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(BOXES) w]

proc put_box {file kind box} {
  global units
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

put_box $file die [$block getDieArea]

# macros and standard cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set output [$inst getFirstOutput]
  set clock [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "kpc_tile" ? "tile" : "sram"}]
  } elseif {$clock || [string match ICG* [$master getName]]} {
    set kind clock
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match hold* [$inst getName]]} {
    set kind hold
  } else {
    set kind cell
  }
  put_box $file $kind [$inst getBBox]
}

# supply straps of the top grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        put_box $file $layer $box
      }
    }
  }
}
close $file
