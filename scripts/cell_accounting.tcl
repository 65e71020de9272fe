yosys -import

source flow/common/asap7.tcl
source $::env(FLOW_CONFIG)
set out_file $::env(STAT_JSON)

# cell and macro views
foreach file [cell_libs SS RVT] {
  read_liberty -lib -overwrite -setattr liberty_cell $file
}
foreach {name files} $macro_libs {
  if {$name in $synth_rtl_blocks} {
    continue
  }
  foreach file [dict get $files SS] {
    read_liberty -lib -overwrite -setattr liberty_cell $file
  }
}

# design
set slang_args [list --top $design_name --ignore-assertions --threads 1 --keep-hierarchy]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $synth_params {
  lappend slang_args -G $name=$value
}
foreach dir [split $::env(RTL_INC)] {
  lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}[split $::env(RTL_FILES)]
setattr -unset init
hierarchy -check -top $design_name
foreach {module parameter} $synth_block_params {
  setparam -unset $parameter t:$module
}
if {$synth_keep_registers} {
  setattr -set keep 1 t:\$*dff*
}

# The flow's own steps, except that every module keeps its boundary, so that each unit's cells can be counted.
# Nothing is optimized across a boundary, so the total comes out above the flat netlist's.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design_name -run :fine -extra-map $kogge_stone
synth -top $design_name -run fine: -extra-map $kogge_stone {*}$synth_args
chformal -remove
opt -purge
if {$synth_adder_map} {
  extract_fa
  techmap -map $platform_dir/yoSys/cells_adders_R.v
  techmap
  opt -fast -purge
}

set dont_use_args {}
foreach pattern $synth_dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs SS RVT] end] {*}$dont_use_args
if {$synth_keep_registers} {
  setattr -unset keep t:*DFF*
}
opt
setundef -zero

set liberty_args {}
foreach file [cell_libs SS RVT] {
  lappend liberty_args -liberty $file
}
set constr_file [file rootname $out_file].constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.9"
close $constr
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $constr_file -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# per-module statistics
check -assert -mapped
tee -q -o $out_file stat -json -top $design_name {*}$liberty_args
