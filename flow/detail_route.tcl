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
# The constraints are read again on the extracted wires, so the port budgets
# count from the routed clock arrivals, as sign-off reads them. The repair
# extracts in full each round: its quicker reading left 15 ps of hold misses
# at the ports and SRAM inputs that a full extraction showed (run R1).
extract_parasitics -ext_model_file $rules
read_constraints
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 5 -hold_margin 10 -extract_args [list -ext_model_file $rules -exact] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
check_supplies 0
save_stage 9_detail_route
