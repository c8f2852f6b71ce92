source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] domains.tcl]
load_stage $::env(ECO_START) {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
# Every cell's place and every net's pins, so that the change can be counted
# and only the nets that it touches are routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
remove_fillers

array set start_master {}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
}
array set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_pins([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental

# SCAN OUTPUTS
# The buffer pin that each scan output's chain ends on, behind the last flop.
proc chain_output {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set load NULL
  for {set hop 0} {$hop < 8} {incr hop} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $load]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "$port is driven through $master [$inst getName]"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "$port: no flop within 8 buffers"
}

proc chain_end {port} {
  return [[lindex [chain_output $port] 0] getName]
}

# NETLIST
source $::env(ECO_NETLIST_HOOK)

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)]} {
    lappend added $inst
  } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
    error "$name changed from $start_master($name) to [[$inst getMaster] getName]"
  }
}
set removed {}
foreach name [lsort [array names start_master]] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name $start_master($name)"
  }
}
puts "cells added: [llength $added], removed: [llength $removed] ([join $removed {, }])"

# NEW FLOPS
# Each new register takes its scan twin and the scan enable of the nearest core
# flop, and joins the end of the nearest core chain. It hangs on the clock leaf
# of the nearest start register that it feeds, so the new paths start with
# that register's clock and not a later one (run R12a missed setup by 8 ps from
# a leaf 54 ps later).
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_core_flop {inst core_flops} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach flop $core_flops {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Start registers reached from a flop's output through logic alone.
proc fed_registers {flop} {
  set found {}
  set seen {}
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        if {[string match SDFH* [[$inst getMaster] getName]] && [info exists ::start_master([$inst getName])]} {
          lappend found $inst
        }
      } else {
        lappend pending [output_net $inst]
      }
    }
  }
  return [lsort -unique $found]
}

set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [register_domain $inst] eq "core"} {
    lappend core_flops $inst
  }
}

set new_flops {}
set new_cells {}
foreach inst $added {
  if {![is_register $inst]} {
    lappend new_cells $inst
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  lassign [$inst getLocation] x y
  set master [$db findMaster [scan_master [[$inst getMaster] getName]]]
  $inst rename ${name}__plain
  set flop [odb::dbInst_create $block $master $name]
  odb::dbInst_destroy $inst
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  set neighbour [nearest_core_flop $flop $core_flops]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set fed [fed_registers $flop]
  if {[llength $fed] == 0} {
    error "$name feeds no start register"
  }
  [$flop findITerm CLK] connect [[[nearest_core_flop $flop $fed] findITerm CLK] getNet]
  lappend new_flops $flop
  lappend new_cells $flop
}

# SCAN CHAIN
proc by_place {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {$ax == $bx ? $ay - $by : $ax - $bx}]
}

set order [lsort -command by_place $new_flops]
lassign [centre [lindex $order 0]] x y
set chosen ""
set chosen_distance 0
for {set chain 0} {$chain < 6} {incr chain} {
  lassign [chain_output "scan_out\[$chain\]"] last load
  lassign [centre $last] lx ly
  set distance [expr {abs($lx - $x) + abs($ly - $y)}]
  if {$chosen eq "" || $distance < $chosen_distance} {
    set chosen [list $chain $last $load]
    set chosen_distance $distance
  }
}
lassign $chosen chain last load
set previous [[$last findITerm QN] getNet]
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$load disconnect
$load connect $previous
puts "chain $chain: [llength $order] flops added after [$last getName]"

# The release's chain report, with the new length and last flop of the chain.
set fh [open $::env(ECO_CHAINS)]
set lines [split [string trimright [read $fh] "\n"] "\n"]
close $fh
set fh [open $reports/scan_chains.rpt w]
foreach line $lines {
  set fields [split $line " "]
  if {[lindex $fields 0] eq $chain} {
    lassign $fields number length head tail_name
    if {$tail_name ne [$last getName]} {
      error "chain $chain ends on $tail_name in the report, [$last getName] in the layout"
    }
    set line "$chain [expr {$length + [llength $order]}] $head [[lindex $order end] getName]"
  }
  puts $fh $line
}
close $fh

# A net that the start had not, or that reaches a new cell.
proc new_net {net} {
  if {![info exists ::start_pins([$net getName])]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[info exists ::is_new([[$iterm getInst] getName])]} {
      return 1
    }
  }
  return 0
}

# PLACEMENT
# Every start cell is locked around the legalizer, so only the new cells move.
array set is_new {}
foreach inst $new_cells {
  set is_new([$inst getName]) 1
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
array set start_origin {}
foreach inst [$block getInsts] {
  set start_origin([$inst getName]) [$inst getOrigin]
}

# TIMING OF THE NEW LOGIC
# Only the new cells may be sized or buffered: every start cell and net is
# held. The margin covers what the flow's reading gains over sign-off's (41 ps
# on release 1.0's worst core path).
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![new_net $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_timing -setup -setup_margin 50 -skip_pin_swap
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)] && ![info exists is_new($name)]} {
    set is_new($name) 1
    lappend new_cells $inst
    incr repaired
  }
}
puts "timing repair of the new logic: $repaired cells added"

# LEGALIZATION
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists is_new($name)] && $start_origin($name) ne [$inst getOrigin]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] start cells moved, such as [lindex $moved 0]"
}
check_placement -verbose -report_file_name $reports/eco_placement.rpt

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists start_pins($name)] || $start_pins($name) ne [net_pins $net]} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "nets to route again: [llength $touched]"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# FILL
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/final_placement.rpt
check_supplies 0
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults in the routed design"
}

# RECORD
set fh [open $reports/eco_changes.rpt w]
puts $fh "# cells added: [llength $new_cells], flops among them: [llength $new_flops]"
puts $fh "# nets routed again: [llength $touched]"
puts $fh "# scan chain $chain: new flops follow [$last getName]"
foreach entry $removed {
  puts $fh "removed $entry"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
  lassign [$inst getOrigin] x y
  puts $fh "[$inst getName] [[$inst getMaster] getName] $x $y"
}
close $fh

# OUTPUTS
save_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact
read_constraints
set_propagated_clock [all_clocks]
report_stage_timing eco

# SLACK OF THE NEW LOGIC
set new_names [lmap inst $new_cells {$inst getName}]
set through [get_cells $new_names]
report_checks -corner slow -path_delay max -through $through -group_path_count 5 -digits 1 > $reports/eco_new_setup.rpt
report_checks -corner fast -path_delay min -through $through -group_path_count 5 -digits 1 > $reports/eco_new_hold.rpt
foreach {corner delay label} {slow max setup fast min hold} {
  set worst none
  foreach path [find_timing_paths -corner $corner -path_delay $delay -through $through -group_path_count 1] {
    if {$worst eq "none" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  puts "worst $label slack through the new cells at $corner: [sta::format_time $worst 1]"
}
