source flow/common/session.tcl
source flow/common/corners.tcl
set_thread_count $::env(VIEWS_THREADS)

set source $::env(VIEWS_SOURCE)
set view $::env(VIEW)
utl::info FLW 140 "$design_name $view view from $source.odb"

if {$view eq "layout"} {
  read_db $source.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef

  # fill, taps and decap
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $out_dir/$design_name.v
  # Physical cells connect only to the supplies, so that netlist carries the supply pins.
  write_verilog -include_pwr_gnd $out_dir/${design_name}_physical.v

} elseif {$view in {SS TT FF}} {
  # Only this corner is loaded, because with several the fast model gets the slow corner's clock-to-output and
  # hides hold at the level above.
  set ::clock_tree_built 1
  read_libraries $view
  read_db $source.odb
  read_constraints
  set_wire_parasitics
  read_spef $source.spef
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name $out_dir/${design_name}_$view.lib

} else {
  # mode constraints
  # The corners and the extracted wires are read before the constraints, as in the final stage, because the port
  # budgets pick their reference clock pin from the timing at read time.
  set ::clock_tree_built 1
  read_corner_libraries {SS TT FF}
  read_db $source.odb
  set_wire_parasitics
  foreach corner {SS TT FF} {
    read_spef -corner $corner $source.spef
  }
  read_constraints
  write_sdc -no_timestamp $out_dir/$design_name.$view.sdc
}
