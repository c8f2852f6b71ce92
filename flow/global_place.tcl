source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] domains.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage $results/4_scan_swap.odb
read_constraints

# PLACEMENT
# Clock wires are estimated on M5, as the tree will be routed, not at the
# platform's average.
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] scan_stitch.tcl]

# CHECKS
check_constraints
check_macros
check_supplies 1

save_stage 5_global_place
