source flow/common/session.tcl
source flow/common/corners.tcl
set_thread_count $stage_threads
set ::clock_tree_built 1
open_corners 07_route {SS TT FF} routed

# leakage and Vt mix before and after recovery
report_corners 07_route_extracted
report_leakage 07_route TT
source flow/common/vt_recover.tcl
report_leakage 08_final TT
report_corners 08_final

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_connections

set final_name 08_final
source flow/common/final_views.tcl
