source flow/common/session.tcl
source flow/common/corners.tcl
set_thread_count $stage_threads
open_corners 05_place {SS FF}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# buffers without loads
# Repair during placement can leave a buffer whose every load it moved elsewhere. Such buffers are removed here.
set dead 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr dead
}
utl::info FLW 86 "$dead buffers without loads removed"

# clock tree
# Clock gates stay in place, and the builder gives each gated branch a tree of its own below the gate.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
detailed_placement

# constraints with the tree
# The port delays count from the registers' mean clock arrival, which exists only once the tree is built, so the
# constraints are read again with propagated clocks.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_corners 06_cts_tree

# setup and hold repair at both corners
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
optimize_mirroring

# checks
global_connect
check_legal_placement
check_supply_connections
check_constraints

estimate_parasitics -placement
report_corners 06_cts
save_stage 06_cts
