source flow/common/session.tcl
source flow/common/report.tcl
open_stage 04_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global placement
# Tiles and SRAMs stay where the floorplan put them, and the standard cells fill the spine, the channels and the row
# ends. Synthesis buffers are removed first, so that the timing-driven placer and repair choose their own.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

source flow/kpc_engine/scan_stitch.tcl

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# legalization and setup repair
# The correlation stage starts with little slack, so it is sized and swapped to faster cells here, on the legal
# placement and before the clock tree, while there is still room around it.
detailed_placement -max_displacement $max_displacement
repair_timing -setup -repair_tns 100 -max_passes 50
detailed_placement -max_displacement $max_displacement
optimize_mirroring
global_connect
check_legal_placement
check_supply_connections
check_macros
check_constraints

report_stage 05_place
save_picture $out_dir/place.png
save_stage 05_place
