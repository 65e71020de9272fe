# scan chain by location
# The chain snakes through bands of eight rows, from the south-east corner where scan_in and scan_out sit, so each
# shift path is a short hop. SDFH has only QN, so the chain inverts at every stage.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band_height [expr {8 * 0.270 * $units}]

set entries {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? $x : -$x}]
  lappend entries [list $band $key [$inst getName] $inst]
}
set entries [lsort -integer -index 1 [lsort -dictionary -index 2 $entries]]
set entries [lsort -integer -index 0 $entries]

# chain input
set scan_in [$block findBTerm scan_in]
set previous [$scan_in getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block scan_in]
  $scan_in connect $previous
}

foreach entry $entries {
  set inst [lindex $entry 3]
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# chain output
# scan_out was tied low until now. The port gets a net of its own, driven by a buffer from the last flop, and the tie
# goes once it drives nothing else.
set scan_out [$block findBTerm scan_out]
set tied [$scan_out getNet]
$scan_out disconnect
set tie_loads 0
foreach iterm [$tied getITerms] {
  if {[$iterm isInputSignal]} {
    incr tie_loads
  }
}
if {$tie_loads} {
  $tied rename scan_out_tie
} else {
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
}
set scan_out_net [odb::dbNet_create $block scan_out]
$scan_out connect $scan_out_net

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer]
[$buffer findITerm A] connect $previous
[$buffer findITerm Y] connect $scan_out_net
$buffer setLocation [[$scan_out getBBox] xMin] [[$block getCoreArea] yMin]
$buffer setPlacementStatus PLACED

utl::info FLW 50 "scan chain of [llength $entries] flip-flops stitched from scan_in to scan_out"
