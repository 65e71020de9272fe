# scan flip-flops
# OpenROAD's scan_replace crashes on this platform, so every DFFHQN is rebuilt here as the SDFH of the same drive and
# threshold. SDFH has only QN as well, so the data pins carry over unchanged. Until the chain is stitched by location
# after global placement, each scan input takes the flop's own output, which keeps it driven.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive flavor]} continue
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {"NULL" in [list $clock $data $output]} {
    utl::error FLW 22 "flip-flop $name has an unconnected pin"
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr replaced
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left} {
  utl::error FLW 20 "$left flip-flops have no scan twin"
}
utl::info FLW 21 "$replaced flip-flops replaced by scan flip-flops"
