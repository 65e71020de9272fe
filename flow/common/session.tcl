set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/common/asap7.tcl
source $::env(FLOW_CONFIG)
source flow/common/checks.tcl

# runs repeat exactly only with a fixed thread count
set_thread_count 4

# the platform's Liberty has timing groups on output pins, which OpenSTA reports once per cell and ignores
suppress_message STA 1212

proc read_libraries {corner} {
  global macro_libs
  foreach file [all_cell_libs $corner] {
    read_liberty $file
  }
  foreach {name files} $macro_libs {
    foreach file [dict get $files $corner] {
      read_liberty $file
    }
  }
}

proc read_physical_views {} {
  global tech_lef macro_lefs
  read_lef $tech_lef
  foreach file [cell_lefs] {
    read_lef $file
  }
  foreach file $macro_lefs {
    read_lef $file
  }
}

# wire parasitics before extraction
# Clock wires are estimated on M5, which the tree uses, because the platform's default assumes 51 ohm/um against 19 there.
proc set_wire_parasitics {} {
  global rc_tcl
  source $rc_tcl
  set_wire_rc -clock -layer M5
}

proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
}

proc open_stage {name} {
  global out_dir
  read_libraries SS
  read_db $out_dir/$name.odb
  read_constraints
  set_wire_parasitics
  apply_dont_use
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_verilog $out_dir/$name.v
}
