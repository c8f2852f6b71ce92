source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage $results/9_detail_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Each threshold has its own implant, so every gap takes fill of the
# threshold beside it.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/final_placement.rpt
check_supplies 0
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults in the routed design"
}

# OUTPUTS
# The database and DEF are written ahead of extraction.
save_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING
# Constraints again after extraction, so the port budgets follow the routed tree.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact
read_constraints
set_propagated_clock [all_clocks]
report_stage_timing final
