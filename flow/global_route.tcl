source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage $results/7_clock_tree.odb {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LAYERS
# Signals and clocks on M2 to M7; M8 and M9 carry the power mesh only.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# CORE TRUNK RULE
# The trunk from the core clock mux to the taps runs on M6 and M7 with wide
# wires at double spacing. The kit's width table has no double width (M6 and
# M7 go from 0.032 to 0.16 um), so the trunk takes 0.16 um, at twice the
# 0.072 um that the layers ask of a wire that wide.
create_ndr -name core_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.144}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^core_(trunk|tap)} [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    lappend trunk_nets [$net getName]
  }
}
foreach name [lsort -unique $trunk_nets] {
  assign_ndr -ndr core_trunk -net $name
}
set_net_routing -layers M6-M7 [get_nets [lsort -unique $trunk_nets]]
puts "core trunk rule on [llength [lsort -unique $trunk_nets]] nets"

# ROUTE AND REPAIR
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
join_link_regions
detailed_placement
check_placement -verbose -report_file_name $reports/global_route_placement.rpt
global_route -congestion_report_file $reports/congestion_after_repair.rpt -verbose
check_supplies 0

# REPORTS
estimate_parasitics -global_routing
report_stage_timing global_route

save_stage 8_global_route
write_guides $results/8_global_route.guide
