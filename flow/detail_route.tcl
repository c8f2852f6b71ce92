source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage $results/8_global_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
save_stage 9_detail_route_first

# REPAIR ON EXTRACTED WIRES
# Setup and hold at both corners, then the nets it changed are routed again.
repair_routed_timing -setup_margin 2 -hold_margin 2 -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
check_supplies 0
save_stage 9_detail_route
