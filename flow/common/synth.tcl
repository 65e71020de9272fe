yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/common/asap7.tcl
source $::env(FLOW_CONFIG)

# cell and macro views
foreach file [cell_libs SS RVT] {
  read_liberty -lib -overwrite -setattr liberty_cell $file
}
# A hardened block is read as its RTL's black box, so synthesis never waits for the block's own views.
foreach {name files} $macro_libs {
  if {$name in $synth_rtl_blocks} {
    continue
  }
  foreach file [dict get $files SS] {
    read_liberty -lib -overwrite -setattr liberty_cell $file
  }
}

# design
# The cell accounting of the units asks for every module boundary to be kept (SYNTH_KEEP_HIERARCHY) and for
# per-module statistics in place of the netlist. Nothing is then optimized across a boundary.
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
set slang_args [list --top $design_name --ignore-assertions --threads 1]
if {$keep_hierarchy} {
  lappend slang_args --keep-hierarchy
}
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

# the block's views have no parameters
foreach {module parameter} $synth_block_params {
  setparam -unset $parameter t:$module
}

# Equal registers, such as a pipeline stage that each column repeats, stay apart where a level asks for it, so that
# each keeps its RTL name and its own place in the floorplan. The mark comes off once the flip-flops are mapped, and
# mapped cells are never merged.
if {$synth_keep_registers} {
  setattr -set keep 1 t:\$*dff*
}

# generic synthesis
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth {*}[expr {$keep_hierarchy ? "" : "-flatten"}] -top $design_name -run :fine -extra-map $kogge_stone
synth -top $design_name -run fine: -extra-map $kogge_stone {*}$synth_args
chformal -remove
opt -purge

if {$synth_adder_map} {
  extract_fa
  techmap -map $platform_dir/yoSys/cells_adders_R.v
  techmap
  opt -fast -purge
}

# registers keep the names of their RTL signals
if {!$keep_hierarchy} {
  splitnets
  yosys rename -wire -suffix _reg t:*DFF*
}

# flip-flops and logic
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lindex [cell_libs SS RVT] end]
dfflibmap -liberty $seq_lib {*}$dont_use_args
if {$synth_keep_registers} {
  setattr -unset keep t:*DFF*
}
opt
setundef -zero

set liberty_args {}
foreach file [cell_libs SS RVT] {
  lappend liberty_args -liberty $file
}
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.9"
close $constr
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $constr_file -D $clock_period

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# per-module statistics of the accounting
if {$keep_hierarchy} {
  check -assert -mapped
  tee -q -o $::env(STAT_JSON) stat -json -top $design_name {*}$liberty_args
  return
}

# reports and netlist
tee -o $out_dir/reports/01_synth_check.txt check
tee -o $out_dir/reports/01_synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/01_synth.v
