source flow/common/session.tcl
file mkdir $out_dir/abstract

# the final layout, or the placement while it is newer
set source $out_dir/08_final.odb
set placed $out_dir/05_place.odb
if {![file exists $source] || [file mtime $source] < [file mtime $placed]} {
  set source $placed
}
utl::info FLW 70 "views from $source"

set view $::env(VIEW)
if {$view eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design_name.lef
} else {
  # timing view of one corner
  # One corner a session: with several loaded, every view gets the slow corner's clock-to-output. The final layout's
  # views carry the tile's own clock tree, so its clock is propagated.
  set ::env(SDC_MODE) views
  if {$source ne $placed} {
    set ::clock_tree_built 1
  }
  read_libraries $view
  read_db $source
  read_constraints
  set_wire_parasitics
  if {$source eq $placed} {
    estimate_parasitics -placement
  } else {
    read_spef [file rootname $source].spef
  }
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name $out_dir/abstract/${design_name}_$view.lib
}
