# timing and area at the slow corner, into reports/NAME_timing.txt and the log
proc report_stage {name} {
  global out_dir
  set file $out_dir/reports/${name}_timing.txt
  estimate_parasitics -placement
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  utl::info FLW 61 [format "%s: %d cells, %.1f um2 of cells in %.1f um2 of core, %.1f%% utilization" $name $cells \
    $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
  utl::info FLW 60 [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# picture of the placed cells, registers coloured by top-level instance
proc save_picture {png} {
  global out_dir
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set boxes $out_dir/reports/cells.txt
  set file [open $boxes w]
  set die [$block getDieArea]
  puts $file "[expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}] die die"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $file "[expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}] [$inst getName] [[$inst getMaster] getName]"
  }
  close $file
  utl::info FLW 62 "picture $png: [exec $::env(PYTHON_EXE) flow/common/image.py $boxes $png]"
}
