# SETTINGS
set corner [string toupper $::env(SLACK_CORNER)]
set sdc $::env(SLACK_SDC)
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
set window 100                          ;# ps above zero

# LIBRARIES AND LAYOUT
foreach lib $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SLACK_DEF)

# The port budgets count from the routed clock arrivals, so the wires are read
# ahead of the constraints.
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted from [file tail $spef]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLASSES
# The first pattern that matches the start or end point names the class.
set classes {
  reset_port_gate   {start {core_rst_n} end {m_axi_* cfg_*}}
  reset_pins        {start {core_rst_n phy*_rst_n}}
  config_input      {start {cfg_req_*}}
  config_output     {end {cfg_*}}
  axi_input         {start {m_axi_*}}
  axi_output        {end {m_axi_*}}
  crossing_bound    {end {*sync_q1*/D *u_full_sync1/D *u_half_sync1/D}}
  clock_gate_enable {end {*u_icg/ENA *u_icg/SE}}
  buffer_sram_read  {start {u_slot*.u_buf.*u_macro/*}}
  buffer_sram_write {end {u_slot*.u_buf.*u_macro/*}}
  descriptor_store  {start {u_desc_buf.*} end {u_desc_buf.*}}
  buffer_logic      {end {u_slot*.u_buf.*}}
  adma              {end {u_slot*.u_adma.*}}
  axi_master        {end {u_axi.*}}
  register_file     {end {u_regs.*}}
  link_core         {end {u_slot*.u_link_core.*}}
  link_domain       {end {u_slot*.u_link_phy.* u_slot*.u_*_fifo*}}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_class {start end} {
  foreach {class rule} $::classes {
    set hit 1
    foreach {side patterns} $rule {
      set name [expr {$side eq "start" ? $start : $end}]
      if {![matches $name $patterns]} {
        set hit 0
      }
    }
    if {$hit} {
      return $class
    }
  }
  return other
}

# ENDPOINTS
# One path per endpoint, the worst, down to the window above zero.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
set bins [dict create]
set seen [dict create]
foreach class [concat [dict keys $classes] other] {
  dict set seen $class {0 0 0 {}}
}
set failing 0
set total 0.0
set worst 1e9
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict incr bins [expr {int(floor($slack / 20.0))}]
  set class [path_class $start $end]
  lassign [dict get $seen $class] count misses least example
  if {$count == 0 || $slack < $least} {
    set least $slack
    set example "$start -> $end"
  }
  if {$slack < 0} {
    incr misses
    incr failing
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  dict set seen $class [list [incr count] $misses $least $example]
}

# REPORT
puts "slack classes: [file tail $sdc] at $corner, wires $wires"
puts [format "endpoints under %.0f ps: %d; failing %d, worst %.1f ps, total %.1f ps" \
  $window [llength $paths] $failing [expr {$failing ? $worst : 0}] $total]
puts "histogram of endpoint slack (ps, 20 ps bins):"
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %5d to %5d  %6d" [expr {$bin * 20}] [expr {$bin * 20 + 20}] [dict get $bins $bin]]
}
puts [format "endpoints under %.0f ps by class (count, failing, worst, worst path):" $window]
foreach {class entry} $seen {
  lassign $entry count misses least example
  if {$count > 0} {
    puts [format "  %-18s %6d %6d  %7.1f ps  %s" $class $count $misses $least $example]
  }
}
