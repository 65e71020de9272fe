# final views
# The netlist leaves out fill, which has no function. The GDS is streamed from the DEF by make.
write_db $out_dir/${final_name}.odb
write_def $out_dir/${final_name}.def
write_verilog -remove_cells $fill_cells $out_dir/${final_name}.v

# parasitics of the final layout for the views
# Extraction drops the router's patches from the database in memory, so it follows the writes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${final_name}.spef

# GDS
# KLayout finds the LEFs that its technology file names relative to the DEF's folder, so both are given by their real
# paths. A wrong path would cost the GDS its vias with only a warning. Cells stay instances of the platform's GDS.
set def_file [file normalize $out_dir/${final_name}.def]
set layer_tech [file normalize $out_dir/klayout.lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $layer_tech --lef-files $tech_lef {*}[cell_lefs] {*}$macro_lefs --reference-dir [file dirname $def_file]
set gds_files {}
foreach vt $vt_flavors {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds
}
lappend gds_files {*}$macro_gds
exec klayout -zz -rd design_name=$design_name -rd in_def=$def_file -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$out_dir/${final_name}.gds -rd tech_file=$layer_tech -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >& $out_dir/logs/${final_name}_gds.log

# vias lost in the stream
set channel [open $out_dir/logs/${final_name}_gds.log]
set lost [regexp -all -line {^Warning: Invalid via name} [read $channel]]
close $channel
if {$lost} {
  utl::error FLW 87 "$lost vias are missing from the GDS, see $out_dir/logs/${final_name}_gds.log"
}
utl::info FLW 85 "GDS $out_dir/${final_name}.gds streamed from $def_file"
