# LIBRARIES AND LAYOUT
set corner [string toupper $::env(SYNC_CORNER)]
foreach lib $::env(LIB_FILES) {
  set view [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $view]} {
    puts "FAIL report_sync_resolution: no $corner view $view"
    exit 1
  }
  read_liberty $view
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SYNC_DEF)
read_sdc [expr {[info exists ::env(SYNC_SDC)] ? $::env(SYNC_SDC) : "constraints/func_full.sdc"}]
read_spef $::env(SYNC_SPEF)
set_propagated_clock [all_clocks]

# FIRST TO SECOND STAGE
# The slack of each path from a synchronizer's first stage to its second is
# the time left to resolve a metastable first stage.
set slacks {}
foreach first [get_cells -hierarchical *u_sync*.sync_q1*] {
  set name [get_full_name $first]
  set second [get_cells -quiet [string map {sync_q1 sync_q2} $name]]
  if {[llength $second] != 1} {
    puts "FAIL report_sync_resolution: no second stage for $name"
    exit 1
  }
  set path [find_timing_paths -from $first -to $second -path_delay max]
  if {[llength $path] != 1} {
    puts "FAIL report_sync_resolution: no timed path from $name"
    exit 1
  }
  lappend slacks [list [get_property $path slack] [get_name [get_property $path endpoint_clock]] $name]
}
if {[llength $slacks] == 0} {
  puts "FAIL report_sync_resolution: no synchronizer found"
  exit 1
}

# SUMMARY
foreach clock {core_clk phy0_clk_full phy1_clk_full} {
  set values [lmap item $slacks {expr {[lindex $item 1] eq $clock ? [lindex $item 0] : [continue]}}]
  if {[llength $values] == 0} {
    continue
  }
  set sorted [lsort -real $values]
  puts [format "%s %s: %d paths, slack min %.1f mean %.1f ps" $corner $clock [llength $values] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
