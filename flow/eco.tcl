source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] domains.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
load_stage $::env(ECO_START) {slow fast}
set ::clock_tree_built 1

# CONSTRAINTS
# The start layout is timed with its own release's constraints, because the
# patched ones may name cells that only the netlist step brings. Where they
# differ, they are read once the new cells are in.
proc constraint_text {sdc} {
  set text {}
  foreach file [lsort [glob -directory [file dirname $sdc] *.sdc]] {
    set fh [open $file]
    lappend text [file tail $file] [read $fh]
    close $fh
  }
  return $text
}

set patched_sdc $::env(SDC_FILE)
set ::env(SDC_FILE) $::env(ECO_START_SDC)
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
  set net [port_net $port]
  set load NULL
  for {set hop 0} {$hop < 8} {incr hop} {
    set driver [net_driver $net]
    if {$driver eq ""} {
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
    set load [lindex [input_terms $inst] 0]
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
proc nearest {x y insts} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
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

proc take_scan_enable {flop core_flops} {
  set neighbour [nearest {*}[centre $flop] $core_flops]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

proc clock_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

set start_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend start_flops [register_domain $inst] $inst
  }
}
set core_flops [dict get $start_flops core]

set new_flops {}
set new_cells {}
set plain_flops {}
array set flop_domain {}
foreach inst $added {
  if {![is_register $inst]} {
    lappend new_cells $inst
    continue
  }
  set name [$inst getName]
  set flop_domain($name) [register_domain $inst]

  # A flop with no scan twin, such as a stage of a reset synchronizer, stays
  # as synthesized and off the chains, as the scan swap leaves its kind.
  regexp {^([A-Za-z0-9]+)_} [[$inst getMaster] getName] -> base
  if {![dict exists $scan_twin $base]} {
    lappend plain_flops $inst
    lappend new_cells $inst
    continue
  }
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
  lappend new_flops $flop
  lappend new_cells $flop
}

set pairs [synchronizer_pairs $new_flops]
array set in_pair {}
dict for {first second} $pairs {
  set in_pair([$first getName]) 1
  set in_pair([$second getName]) 1
}
foreach flop $new_flops {
  set name [$flop getName]
  if {[info exists in_pair($name)]} {
    continue
  }
  take_scan_enable $flop $core_flops
  set fed [fed_registers $flop]
  if {[llength $fed] == 0} {
    error "$name feeds no start register"
  }
  [$flop findITerm CLK] connect [clock_leaf [nearest {*}[centre $flop] $fed]]
}

# NEW SYNCHRONIZERS
# A new synchronizer's first stage feeds its second stage alone, so it has no
# start register to take a leaf from. Both stages are placed side by side near
# the source they sample, clear of every placement region, and hang on the
# leaf of the start register of their domain nearest to that spot. The source
# is the register of another clock behind the first stage, not the gate that
# drives it, since a synchronous reset puts a new gate there.

# Lower left corner of a width by height footprint nearest to a point, clear
# of every region and inside the core.
proc clear_spot {x y width height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set candidates [list [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend candidates [list $x1 [expr {$y - $height / 2}]] [list [expr {$x0 - $width}] [expr {$y - $height / 2}]] \
      [list [expr {$x - $width / 2}] $y1] [list [expr {$x - $width / 2}] [expr {$y0 - $height}]]
  }
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cy < [$core yMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax]} {
      continue
    }
    set clear 1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$cx < $x1 && $cx + $width > $x0 && $cy < $y1 && $cy + $height > $y0} {
        set clear 0
        break
      }
    }
    set distance [expr {abs($cx + $width / 2 - $x) + abs($cy + $height / 2 - $y)}]
    if {$clear && ($best eq "" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no place clear of the regions near $x $y"
  }
  return $best
}

# Registers of other clocks that a flop samples through logic.
proc sampled_registers {flop domain} {
  set found {}
  set seen {}
  set pending [list [[$flop findITerm D] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      if {[register_domain $inst] ne $domain} {
        lappend found $inst
      }
    } else {
      foreach input [input_terms $inst] {
        lappend pending [$input getNet]
      }
    }
  }
  return [lsort -unique $found]
}

array set added_logic {}
foreach inst $new_cells {
  if {![is_register $inst]} {
    set added_logic([$inst getName]) 1
  }
}

dict for {first second} $pairs {
  set name [$first getName]
  if {[llength [fed_registers $first]] > 0} {
    error "synchronizer first stage $name feeds start registers"
  }
  set domain $flop_domain($name)
  if {$flop_domain([$second getName]) ne $domain} {
    error "$name and [$second getName] are on clocks $domain and $flop_domain([$second getName])"
  }
  if {![dict exists $start_flops $domain]} {
    error "$name is on clock $domain, which has no start register"
  }
  set data [[$first findITerm D] getNet]
  set driver [net_driver $data]
  if {$driver eq ""} {
    error "synchronizer first stage $name samples a net without a driver"
  }
  set sources [sampled_registers $first $domain]
  if {[llength $sources] > 1} {
    error "$name samples [llength $sources] registers of other clocks, such as [[lindex $sources 0] getName]"
  }
  set source [expr {[llength $sources] == 1 ? [lindex $sources 0] : [$driver getInst]}]

  # A new gate that feeds the first stage alone, such as its synchronous
  # reset, stands in front of it.
  set row [list $first $second]
  set gate [$driver getInst]
  set loads [llength [$data getBTerms]]
  foreach iterm [$data getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {[info exists added_logic([$gate getName])] && $loads == 1} {
    set row [linsert $row 0 $gate]
  }
  set width 0
  foreach inst $row {
    incr width [[$inst getMaster] getWidth]
  }
  set height [[$first getMaster] getHeight]
  lassign [centre $source] sx sy
  lassign [clear_spot $sx $sy $width $height] x y
  set at $x
  foreach inst $row {
    $inst setLocation $at $y
    incr at [[$inst getMaster] getWidth]
  }
  set leaf [clock_leaf [nearest [expr {$x + $width / 2}] [expr {$y + $height / 2}] [dict get $start_flops $domain]]]
  foreach stage [list $first $second] {
    take_scan_enable $stage $core_flops
    [$stage findITerm CLK] connect $leaf
  }
  puts "synchronizer $name: [llength $row] cells at $x $y, sampling [$source getName], clock [$leaf getName]"
}

# FLOPS OFF THE CHAINS
# A new flop with no scan twin drives new logic towards the start cells that
# use it, such as the port gates behind a reset synchronizer. It is placed at
# the centre of the start cells that it reaches through new cells, and hangs
# on the leaf of the start register of its domain nearest to that spot.
proc reached_start_cells {flop} {
  set found {}
  set seen {}
  set pending [list [output_net $flop]]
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
      if {[info exists ::start_master([$inst getName])]} {
        lappend found $inst
      } else {
        lappend pending [output_net $inst]
      }
    }
  }
  return [lsort -unique $found]
}

foreach flop $plain_flops {
  set name [$flop getName]
  set reached [reached_start_cells $flop]
  if {[llength $reached] == 0} {
    error "$name reaches no start cell"
  }
  set x 0
  set y 0
  foreach inst $reached {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $reached]}]
  set y [expr {$y / [llength $reached]}]
  $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] [expr {$y - [[$flop getMaster] getHeight] / 2}]
  $flop setPlacementStatus PLACED
  set domain $flop_domain($name)
  if {![dict exists $start_flops $domain]} {
    error "$name is on clock $domain, which has no start register"
  }
  set leaf [clock_leaf [nearest $x $y [dict get $start_flops $domain]]]
  [$flop findITerm CLK] connect $leaf
  puts "flop off the chains $name: at $x $y near [llength $reached] start cells, clock [$leaf getName]"
}

# A new cell whose every load is one of those flops, such as a tie cell, goes
# beside it.
foreach inst $new_cells {
  if {[is_register $inst]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set targets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend targets [$iterm getInst]
    }
  }
  set targets [lsort -unique $targets]
  if {[llength $targets] == 1 && [lindex $targets 0] in $plain_flops} {
    $inst setLocation {*}[[lindex $targets 0] getLocation]
  }
}

# SCAN CHAIN
# Second stages follow their first stages, so no chain ends on a first stage.
proc by_place {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {$ax == $bx ? $ay - $by : $ax - $bx}]
}

set seconds [dict values $pairs]
set order [with_pairs [lsort -command by_place [lmap flop $new_flops {expr {$flop in $seconds ? [continue] : $flop}}]] $pairs]
set ends {}
for {set chain 0} {$chain < 6} {incr chain} {
  lappend ends [lindex [chain_output "scan_out\[$chain\]"] 0]
}
set chain [lsearch -exact $ends [nearest {*}[centre [lindex $order 0]] $ends]]
lassign [chain_output "scan_out\[$chain\]"] last load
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
    set start_length $length
    set line "$chain [expr {$length + [llength $order]}] $head [[lindex $order end] getName]"
  }
  puts $fh $line
}
close $fh
if {![info exists start_length]} {
  error "chain $chain is not in $::env(ECO_CHAINS)"
}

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
# held. The setup margin is run R12b's. Hold is repaired too, for the minimum
# delay that the flow's constraints put on each reset synchronizer's clear.
if {[constraint_text $patched_sdc] ne [constraint_text $::env(ECO_START_SDC)]} {
  puts "constraints of the patched copy read"
  set ::env(SDC_FILE) $patched_sdc
  read_constraints
  set_propagated_clock [all_clocks]
}
set ::env(SDC_FILE) $patched_sdc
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
repair_timing -hold -hold_margin 10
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
# New cells of a link domain join its region first, as the flow's repairs do.
join_link_regions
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
# The repair may have taken out some of the cells that it or the netlist step
# added, so the new cells are counted again.
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists start_master([$inst getName])] && [[$inst getMaster] getName] ni $fillers} {
    lappend new_cells $inst
  }
}
set fh [open $reports/eco_changes.rpt w]
foreach patch $::env(ECO_PATCHES) {
  puts $fh "# patch $patch"
}
puts $fh "# cells added: [llength $new_cells], flops among them: [llength $new_flops] on the chains, [llength $plain_flops] off them"
puts $fh "# nets routed again: [llength $touched]"
puts $fh "# scan chain $chain: new flops follow [$last getName]"
foreach entry $removed {
  puts $fh "removed $entry"
}
set position $start_length
foreach flop $order {
  incr position
  puts $fh "flop [$flop getName] chain $chain position $position clock [[clock_leaf $flop] getName]"
}
foreach flop $plain_flops {
  puts $fh "flop [$flop getName] off the chains clock [[clock_leaf $flop] getName]"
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
