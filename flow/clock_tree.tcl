source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] domains.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage $results/6_detail_place.odb {slow fast}
read_constraints
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc load_terms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A clock buffer placed by hand, driving a new net. Placement legalizes it
# later, and the repairs leave it alone. The net's name differs from the
# cell's, since a netlist reader refuses a cell and a net of one name.
proc clock_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# SRAM CLOCK PINS
# The SRAMs leave the clock while the trees are built and join a leaf of
# their own tree afterwards, so they are clocked with the registers beside
# them and not on a macro branch of their own.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK GATES AT THEIR LOADS
# Each buffer clock gate moves to the middle of its registers, so its gated
# tree starts where its loads are.
foreach slot {0 1} {
  set gate [lindex [insts_under u_slot$slot.u_buf_gate] 0]
  set xs {}
  set ys {}
  foreach iterm [load_terms [[$gate findITerm GCLK] getNet]] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach {pin net} [join $sram_pins] {
    if {[$net getName] eq [[[$gate findITerm GCLK] getNet] getName]} {
      lassign [pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $gate setLocation $x $y
  puts [format "clock gate %s moved to (%.1f, %.1f) um" [$gate getName] [microns $x] [microns $y]]
}

# CORE TRUNK
# The core clock leaves its test mux at the east pin and runs into the south
# band, west to a root in the middle of the core registers. The root drives
# four taps along the band, each taking the registers of one quarter of the
# span, so every tap sits at the same depth. The tree builder then grows a
# local tree under each tap and evens out what the wires leave.
set mux_output [output_net [lindex [insts_under u_core_clk_mux.u_nand_out] 0]]
set core_sinks [load_terms $mux_output]
set xs [lsort -integer [lmap iterm $core_sinks {lindex [pin_location $iterm] 0}]]
set span_west [microns [lindex $xs [expr {[llength $xs] / 200}]]]
set span_east [microns [lindex $xs [expr {[llength $xs] - 1 - [llength $xs] / 200}]]]
set span [expr {$span_east - $span_west}]
set band_north [microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set band_north [expr {min($band_north, [microns [[$inst getBBox] yMin]])}]
  }
}
set trunk_y [expr {([microns [$core yMin]] + $band_north) / 2.0}]
puts [format "core registers from x %.1f to %.1f um, trunk at y %.1f um" $span_west $span_east $trunk_y]

# Clock buffers are SLVT: the whole tree is about 1% of the cells, and it
# takes the core insertion under its cap.
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
lassign [pin_location [[lindex [insts_under u_core_clk_mux.u_nand_out] 0] findITerm Y]] mux_x mux_y
set mux_x [microns $mux_x]
set mux_y [microns $mux_y]
set root_x [expr {$span_west + $span / 2.0}]

# Feed buffers: the first beside the mux, whose NAND2 output drives only it,
# then one every 200 um or less along the way to the root. On the trunk's
# wide wires 200 um cost about 6 ps, a buffer stage about 25 ps at SS, and
# with a second feed the core insertion reached 358 ps against 350 (run R4).
set reach [expr {abs($mux_x - $root_x) + abs($mux_y - $trunk_y)}]
set hops [expr {int(ceil($reach / 200.0))}]
set net [clock_buffer core_trunk_feed0 $trunk_cell [expr {$mux_x - 2.0}] $mux_y $mux_output]
[$block findGroup mux_core] addInst [$block findInst core_trunk_feed0]
set trunk_cells [list core_trunk_feed0]
for {set hop 1} {$hop < $hops} {incr hop} {
  set share [expr {$hop / double($hops)}]
  set x [expr {$mux_x + ($root_x - $mux_x) * $share}]
  set y [expr {abs($mux_y - $trunk_y) > abs($mux_x - $x) ? $mux_y + ($trunk_y - $mux_y) * $share : $trunk_y}]
  set net [clock_buffer core_trunk_feed$hop $trunk_cell $x $y $net]
  lappend trunk_cells core_trunk_feed$hop
}
set root_net [clock_buffer core_trunk_root $trunk_cell $root_x $trunk_y $net]
lappend trunk_cells core_trunk_root

set tap_nets {}
for {set tap 0} {$tap < 4} {incr tap} {
  set tap_x [expr {$span_west + $span * (2 * $tap + 1) / 8.0}]
  lappend tap_nets [clock_buffer core_tap$tap $tap_cell $tap_x $trunk_y $root_net]
  lappend trunk_cells core_tap$tap
}

# Registers and clock gates go to the tap of their quarter.
set moved {0 0 0 0}
foreach iterm $core_sinks {
  set x [microns [lindex [pin_location $iterm] 0]]
  set tap [expr {max(0, min(3, int(floor(($x - $span_west) / ($span / 4.0)))))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap]
  lset moved $tap [expr {[lindex $moved $tap] + 1}]
}
puts "core taps take $moved sinks"
global_connect
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}

# LINK FEEDS
# Each test mux's NAND2 output drives one buffer beside it and nothing else.
# A long wire there slows its rising edge against its falling one and cuts
# the high phase of the word clock short (3.18 ns at the slow corner, run
# W1), where no pulse under 3.2 ns is allowed.
foreach slot {0 1} {
  set nand [lindex [insts_under u_slot$slot.u_test_mux.u_nand_out] 0]
  set feed_net [output_net $nand]
  set loads [load_terms $feed_net]
  lassign [pin_location [$nand findITerm Y]] x y
  set name link${slot}_feed
  set net [clock_buffer $name $tap_cell [expr {[microns $x] + 1.0}] [microns $y] $feed_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set_dont_touch [get_cells $name]

  # The feed joins the mux's region, since the legalizer keeps other cells
  # out of it: left outside, it stood 46 um from the NAND2 and cut the high
  # phase to 3.195 ns at SS (run R3).
  [$block findGroup mux$slot] addInst [$block findInst $name]
}
global_connect

# MUX SYNCHRONIZER CLOCKS
# The flops of each mux leg are clocked from the PHY pin, ahead of the mux.
# They get a buffer of their own, so the pin drives the leg's NAND2 and one
# buffer. The leg itself stays unbuffered, since a buffer there would add
# duty-cycle distortion ahead of the mux output.
foreach slot {0 1} {
  foreach rate {full half} {
    set port_net [[$block findBTerm phy${slot}_clk_$rate] getNet]
    set flops {}
    foreach iterm [load_terms $port_net] {
      if {[is_register [$iterm getInst]]} {
        lappend flops $iterm
      }
    }
    lassign [pin_location [lindex $flops 0]] x y
    set name phy${slot}_${rate}_sync_clock
    set net [clock_buffer $name BUFx4_ASAP7_75t_SL [microns $x] [microns $y] $port_net]
    # The mux flops are kept from the repairs, so the hold is lifted while
    # their clock pins move.
    foreach iterm $flops {
      set flop [$iterm getInst]
      $flop setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $flop setDoNotTouch 1
    }
    set_dont_touch [get_cells $name]
    [$block findGroup mux$slot] addInst [$block findInst $name]
  }
}
global_connect

# TREES
# The tree builder takes every clock from its source, keeps the trunk above
# the taps as built, and balances the gated branches against the rest. The
# PHY clock nets into the glitch-free muxes, and the legs inside them, get no
# buffer, because a buffer there would add duty-cycle distortion ahead of the
# mux output. The core clock pin drives its test mux a micron away, so its
# net gets no buffer either. No inverters, so every leaf keeps the clock's phase for the
# SRAMs that join it.
set mux_nets {core_clk}
foreach slot {0 1} {
  foreach rate {full half} {
    lappend mux_nets phy${slot}_clk_$rate
  }
  foreach inst [insts_under u_slot$slot.u_clk_mux] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend mux_nets [[$iterm getNet] getName]
      }
    }
  }
}
set_cts_config -skip_nets [lsort -unique $mux_nets]
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -no_inverters -max_skew 40

# CLOCK GATES ON THEIR TAPS
# The tree builder can hang a buffer clock gate on a leaf buffer below its
# tap. The gate then takes the net above that leaf, which moves its whole
# gated tree, SRAMs included, one buffer earlier. In run R7 slot 1's SRAM
# pins were the latest core sinks, at 344 ps of the 350 ps cap at SS, and
# 334 ps once moved (run R8).
foreach slot {0 1} {
  set gate [lindex [insts_under u_slot$slot.u_buf_gate] 0]
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf [net_driver $leaf_net]
  if {$leaf eq "" || ![is_buffer [$leaf getInst]]} {
    error "clock gate [$gate getName] is not on a leaf buffer"
  }
  if {[lsearch -exact $trunk_cells [[$leaf getInst] getName]] >= 0} {
    puts [format "clock gate %s stays on %s" [$gate getName] [$leaf_net getName]]
    continue
  }
  set tap_net [[[$leaf getInst] findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $tap_net
  if {[llength [load_terms $leaf_net]] == 0} {
    odb::dbInst_destroy [$leaf getInst]
    odb::dbNet_destroy $leaf_net
  }
  puts [format "clock gate %s on %s" [$gate getName] [$tap_net getName]]
}

# SRAMS ON THE LEAVES
# Each SRAM gets a leaf buffer of its own, driven from two levels above the
# nearest leaf of its own clock (the gated buffer clock for the data banks,
# the core trunk for the descriptor store), but never from a clock gate's own
# output, whose one-fold drive would slow the whole gated tree. It stands in the band under the
# macro's pin edge, since the channels between the macros hold no cells, and
# its 40 um wire up to the pin and the pin's load make up the level it skips.
# Driven from one level above, the SRAM pins came 40 ps after the registers
# and over the 350 ps cap at SS (run R2).
proc tree_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  foreach iterm [load_terms $net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      lappend leaves [list $net [tree_source $net] [pin_location $driver]]
      break
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {pin net} [join $sram_pins] {
  set source [tree_source $net]
  lassign [pin_location $pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_source location
    if {$leaf_source ne $source} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$source getName] for [[$pin getInst] getName]"
  }
  set leaf_driver [[net_driver $best] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set parent_driver [net_driver $parent]
  if {$parent_driver ne "" && [is_buffer [$parent_driver getInst]]} {
    set grandparent [[[$parent_driver getInst] findITerm A] getNet]
    set grandparent_driver [net_driver $grandparent]
    if {$grandparent_driver ne "" && [is_buffer [$grandparent_driver getInst]]} {
      set parent $grandparent
    }
  }
  set macro [$pin getInst]
  set box [$macro getBBox]
  set pin_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 2 * $row_height : [$box xMin] - 2 * $row_height}]
  set pin_y [expr {[$box yMin] - 2 * $row_height}]
  set name [string map {. _} [$macro getName]]_clock
  set sram_net [clock_buffer $name $tap_cell [microns $pin_x] [microns $pin_y] $parent]
  $pin connect $sram_net
  puts [format "%s on its own leaf from %s" [$macro getName] [$parent getName]]
}
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
join_link_regions
detailed_placement
check_placement -verbose -report_file_name $reports/clock_tree_placement.rpt

# Each mux's feed must stay beside its NAND2.
foreach {feed nand} {link0_feed u_slot0.u_test_mux.u_nand_out link1_feed u_slot1.u_test_mux.u_nand_out
    core_trunk_feed0 u_core_clk_mux.u_nand_out} {
  lassign [[$block findInst $feed] getLocation] feed_x feed_y
  lassign [[lindex [insts_under $nand] 0] getLocation] nand_x nand_y
  set gap [expr {(abs($feed_x - $nand_x) + abs($feed_y - $nand_y)) / double($dbu)}]
  puts [format "%s stands %.1f um from %s" $feed $gap $nand]
  if {$gap > 4.0} {
    error "$feed stands $gap um from its NAND2"
  }
}
check_macros
check_supplies 0

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.rpt
report_stage_timing clock_tree

write_def $results/7_clock_tree.def
save_stage 7_clock_tree
