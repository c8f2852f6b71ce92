source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_libraries {slow fast}
read_physical
read_def $::env(METAL_DEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose -report_file_name $reports/final_placement.rpt
check_supplies 0
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults in the routed design"
}

# OUTPUTS
save_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact
read_constraints
set_propagated_clock [all_clocks]
report_stage_timing metal

# SLACK THROUGH THE CHANGE
set nets {}
foreach line [split [string trim [exec cat $::env(METAL_NETS)]] "\n"] {
  lappend nets $line
}
set pins [get_pins -of_objects [get_nets $nets]]
report_checks -corner slow -path_delay max -through $pins -group_path_count 5 -digits 1 > $reports/metal_setup.rpt
report_checks -corner fast -path_delay min -through $pins -group_path_count 5 -digits 1 > $reports/metal_hold.rpt
foreach {corner delay label} {slow max setup fast min hold} {
  set worst none
  foreach path [find_timing_paths -corner $corner -path_delay $delay -through $pins -group_path_count 1] {
    if {$worst eq "none" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  puts "worst $label slack through the reconnected nets at $corner: [sta::format_time $worst 1]"
}
