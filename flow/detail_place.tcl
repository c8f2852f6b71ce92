source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] domains.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage $results/5_global_place.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every signal port gets a buffer of its own beside its pin. Clock ports stay
# as they are: the tree starts at them.
buffer_ports -inputs -outputs

# scan_clk runs from its east pin to the test muxes at both ends of the strip.
# Unbuffered, the whole wire would hang on the pin, and the timing model's
# lumped pin load would then make the clock look later than it is.
insert_buffer -net scan_clk -buffer_cell BUFx8_ASAP7_75t_SL -buffer_name input_scan_clk -net_name scan_clk_buffered

# The port buffering leaves out an input whose loads include asynchronous
# clears (core_rst_n), so such an input gets its buffer here. A repair buffer
# that placement left 50 um inside (phy0_rst_n in run R7) does not count.
foreach name {core_rst_n phy0_rst_n phy1_rst_n} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || ![regexp {^input} [[lindex $loads 0] getName]]} {
    insert_buffer -net $name -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name input_$name -net_name ${name}_buffered
  }
}

# A PHY reset's buffer joins its slot's link region, whose pins it sits at,
# since the legalizer keeps every other cell out of the region.
foreach slot {0 1} {
  set net [[[ord::get_db_block] findBTerm phy${slot}_rst_n] getNet]
  foreach iterm [$net getITerms] {
    [[ord::get_db_block] findGroup link$slot] addInst [$iterm getInst]
  }
}

# Each port buffer stands beside its pin, so the wire outside the buffer is
# short and the repairs below buffer the long run inside.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$|^input_} [$inst getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # The repairs would otherwise fold a port buffer into the logic behind
    # it (114 ports lost theirs in run R1).
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
}

# REPAIR
estimate_parasitics -placement
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level] && [lsearch -exact $ties $master] < 0} {
    lappend ties $master
    repair_tie_fanout -separation 0.5 $master/[expr {$level eq "HI" ? "H" : "L"}]
  }
}
repair_design

# LEGALIZATION
join_link_regions
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/placement.rpt
check_macros
check_supplies 0

# SCAN ENABLE TREE
set block [ord::get_db_block]
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: widest net drives $widest pins"
if {$widest > 64} {
  error "scan_en has no buffer tree (a net drives $widest pins)"
}

# TIMING
estimate_parasitics -placement
set fh [open $reports/timing_summary.rpt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {delay label} {max setup min hold} {
    set slack none
    foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
      if {$slack eq "none" || [$path slack] < $slack} {
        set slack [$path slack]
      }
    }
    if {$slack ne "none"} {
      set slack [sta::format_time $slack 1]
    }
    puts $fh "$clock $label $slack"
    puts "worst $label slack on $clock: $slack"
  }
}
close $fh
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/hold.rpt
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt
report_design_area
report_power > $reports/power.rpt

# IR DROP
# At the slow corner's supply, fed at the grid's feed points, with the SRAMs
# at their budgeted power (3.5 and 2 mW at 1.066 GHz) and the logic at its
# estimated power.
set macro_power {fakeram_256x64 3.5 fakeram7_128x64 2.0}
if {[info exists ::env(MACRO_POWER_MW)] && $::env(MACRO_POWER_MW) ne ""} {
  set macro_power $::env(MACRO_POWER_MW)
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power $master] / 1000.0}]
  }
}
set supply 0.63
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources [open $results/sources_$net.csv w]
  set fh [open $results/feeds_$net.csv]
  foreach line [split [string trim [read $fh]] "\n"] {
    puts $sources "$line,2.0,$volts"
  }
  close $fh
  close $sources
  analyze_power_grid -net $net -vsrc $results/sources_$net.csv -voltage_file $reports/ir_$net.csv
}

write_def $results/6_detail_place.def
save_stage 6_detail_place

# CONGESTION
# A global route on the saved placement, for its overflow only.
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
