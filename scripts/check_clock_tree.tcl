# SETTINGS
set corner [string toupper $::env(CLOCK_CORNER)]
set mode $::env(CLOCK_MODE)
set sdc [expr {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne "" ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

if {$corner ni {SS TT FF}} {
  puts "FAIL check_clock_tree: corner $corner is none of SS, TT and FF"
  exit 1
}

# Each rate mode measures the clocks that it passes through the glitch-free muxes.
set measured [dict create \
  func_full {core_clk {350 80} phy0_clk_full {420 80} phy1_clk_full {420 80}} \
  func_half {phy0_clk_half {420 80} phy1_clk_half {420 80}}]
if {![dict exists $measured $mode]} {
  puts "FAIL check_clock_tree: mode $mode measures no clock, use func_full or func_half"
  exit 1
}

# LIBRARIES AND LAYOUT
# The flow's file list names the SS views. The SRAM views are typical only and
# serve every corner.
foreach lib $::env(LIB_FILES) {
  set view [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $view]} {
    puts "FAIL check_clock_tree: no $corner view $view"
    exit 1
  }
  read_liberty $view
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_sdc $sdc

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted from [file tail $spef]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set_propagated_clock [all_clocks]

# SINKS
# Register clock pins include the SRAMs' clk. The clock gates are added by
# hand because the timer does not count an ICG as a register.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set sinks [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]]

# The path iterators below see no arrivals until a report has updated the
# timing, so one is run and its text dropped.
with_output_to_variable ignored { report_worst_slack -max }

# Late arrival of the clock edge that each sink acts on, in ps from the edge at
# the port. DFFLQN, the mux legs' second stage, is the one falling-edge cell.
proc latency {pin clock} {
  set cell [get_cells -of_objects $pin]
  set active [expr {[string match DFFL* [get_property $cell ref_name]] ? "v" : "^"}]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator [expr {$active eq "^" ? "rise" : "fall"}] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp { ([v^])max (\S+) ([v^]) \(clock prop\)} [$path tag] -> edge name source]} continue
    if {$edge ne $active || $name ne [get_name $clock]} continue
    set time [expr {([$path arrival] - [$clock time [expr {$source eq "^" ? "rise" : "fall"}]]) * 1e12}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} { return sram }
  if {[string match ICG* $master]} { return gate }
  return flop
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# MEASURE
set failed 0
dict for {name limits} [dict get $measured $mode] {
  lassign $limits insertion_limit skew_limit
  set clock [lindex [get_clocks $name] 0]
  set slot [string index $name 3]
  set tree {}
  set legs {}
  set counts {flop 0 gate 0 sram 0}
  foreach pin $sinks {
    set time [latency $pin $clock]
    if {$time eq ""} continue
    set label [get_full_name $pin]

    # The leg flops are clocked from the PHY pin ahead of both muxes and only
    # feed the mux's own gates, so they are left out of the tree's figures.
    if {[string match "u_slot${slot}?u_clk_mux?*" $label]} {
      lappend legs $time
      continue
    }
    set type [kind $pin]
    lappend tree [list $time $label $type]
    dict incr counts $type
  }

  if {[llength $tree] == 0} {
    puts "FAIL $name $corner $mode: reaches no sinks"
    incr failed
    continue
  }
  # A clock gate's own clock pin is a node of the tree, ahead of the
  # registers that it clocks, so it counts for insertion and not for skew.
  # The registers and SRAMs behind the gates count for both.
  set sorted [lsort -real -index 0 $tree]
  set high [lindex $sorted end 0]
  set leaves [lsort -real -index 0 [lsearch -all -inline -not -index 2 $tree gate]]
  lassign [spread [lmap entry $leaves {lindex $entry 0}]] low mean leaf_high
  set skew [expr {$leaf_high - $low}]
  set verdict PASS
  if {$high >= $insertion_limit || $skew >= $skew_limit} {
    set verdict FAIL
    incr failed
  }
  puts [format "%s %s %s %s: %d sinks (%d flops, %d gates, %d SRAMs), insertion mean %.1f max %.1f ps (under %d), skew %.1f ps over flops and SRAMs (under %d)" \
    $verdict $name $corner $mode [llength $tree] [dict get $counts flop] [dict get $counts gate] [dict get $counts sram] \
    $mean $high $insertion_limit $skew $skew_limit]
  puts "  earliest [lindex $leaves 0 1], latest [lindex $leaves end 1]"
  if {[dict get $counts gate] > 0} {
    set gates_only [lsearch -all -inline -index 2 $tree gate]
    lassign [spread [lmap entry $gates_only {lindex $entry 0}]] gate_low gate_mean gate_high
    puts [format "  clock gates at %.1f to %.1f ps" $gate_low $gate_high]
  }
  if {[llength $legs] > 0} {
    lassign [spread $legs] low mean high
    puts [format "  %d mux leg flops at %.1f to %.1f ps, not counted" [llength $legs] $low $high]
  }
}

set clocks [dict size [dict get $measured $mode]]
if {$failed > 0} {
  puts "FAIL check_clock_tree: $failed of $clocks clocks miss their targets at $corner in $mode, wires $wires"
  exit 1
}
puts "PASS check_clock_tree: $clocks clocks within their targets at $corner in $mode, wires $wires"
exit 0
