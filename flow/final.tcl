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
set fh [open $reports/final_summary.rpt w]
foreach corner {slow fast} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {delay label} {max setup min hold} {
      set slack none
      foreach path [find_timing_paths -corner $corner -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
        if {$slack eq "none" || [$path slack] < $slack} {
          set slack [$path slack]
        }
      }
      if {$slack ne "none"} {
        set slack [sta::format_time $slack 1]
      }
      puts $fh "$corner $clock $label $slack"
      puts "worst $label slack on $clock at $corner: $slack"
    }
  }
}
close $fh
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_design_area
