source flow/common/session.tcl
file mkdir $out_dir/abstract

# latest placed database that is not older than the placement
set placed $out_dir/05_place.odb
foreach stage {08_final 07_route 06_cts} {
  set file $out_dir/$stage.odb
  if {[file exists $file] && [file mtime $file] >= [file mtime $placed]} {
    set placed $file
    break
  }
}
utl::info FLW 70 "views from $placed"

set view $::env(VIEW)
if {$view eq "lef"} {
  read_db $placed
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design_name.lef
} else {
  # timing view of one corner
  # One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
  set ::env(SDC_MODE) views
  read_libraries $view
  read_db $placed
  read_constraints
  set_wire_parasitics
  if {[file tail $placed] eq "05_place.odb"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name $out_dir/abstract/${design_name}_$view.lib
}
