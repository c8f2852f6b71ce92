source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] domains.tcl]

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_constraints
check_constraints

# OUTLINE
# Core area is sized from the cells as they will be after the scan swap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set db [ord::get_db]
set scan_area 0.0
lassign [scan_plan] swap excluded
foreach entry $swap {
  set old [[lindex $entry 0] getMaster]
  set new [$db findMaster [scan_master [$old getName]]]
  set scan_area [expr {$scan_area + ([$new getWidth] - [$old getWidth]) * [$new getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQx} [$old getName]]} {
    set inverter [$db findMaster INVx2[vt_suffix [$old getName]]]
    set scan_area [expr {$scan_area + [$inverter getWidth] * [$inverter getHeight] / double($dbu * $dbu)}]
  }
}

# A later grade keeps the frozen outline of the first: DIE_AREA and CORE_AREA
# then give it, and the utilization below is only reported.
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(DIE_AREA) die_x die_y die_width die_height
  lassign $::env(CORE_AREA) margin_x margin_y core_east core_north
  set core_width [expr {$core_east - $margin_x}]
  set core_height [expr {$core_north - $margin_y}]
} else {
  set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect $::env(CORE_ASPECT_RATIO)
  set site_width 0.054
  set row_height 0.270
  set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
  # The SRAM pins sit on the M4 tracks (48 nm pitch from the die's edge) only
  # when the north edge of the core is on that pitch too, which holds at every
  # eighth row: the south margin takes up the difference. East and west margins
  # stay narrow, so the clock muxes can sit within reach of their pins, and the
  # die is then 5:1 within 2%.
  set rows [expr {round(sqrt($core_area * $aspect) / $row_height)}]
  set margin_top 1
  set margin_bottom [expr {1 + (8 - (1 + $rows) % 8) % 8}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round($core_height / $aspect / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set margin_y [expr {$margin_bottom * $row_height}]
  set die_height [expr {($margin_bottom + $rows + $margin_top) * $row_height}]
  set margin_x [expr {min(2.7, 0.108 * round(($die_height / $aspect - $core_width) / 2 / 0.108))}]
  set die_width [expr {$core_width + 2 * $margin_x}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "area: cells %.1f, scan swap %.1f, macros %.1f um2, %d flops to swap" \
  $cell_area $scan_area $macro_area [llength $swap]]
set fh [open $reports/floorplan_area.rpt w]
puts $fh [format "cell_area_um2 %.1f" $cell_area]
puts $fh [format "scan_swap_area_um2 %.1f" $scan_area]
puts $fh [format "macro_area_um2 %.1f" $macro_area]
puts $fh [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $fh [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
close $fh

# MACROS
# Four face-to-face pairs flush with the north edge, pin edges facing across
# a routing channel, then the descriptor SRAM at the west end of the NoC zone.
set core_x $margin_x
set core_top [expr {$margin_y + $core_height}]
set buffer_zone_x 100.0
set channel 10.0
set pair_gap 4.0
set halo 2.0
set pair 0
foreach {slot bank} {0 0 0 1 1 0 1 1} {
  set lo [lindex [insts_under u_slot$slot.u_buf.u_bank${bank}_lo.u_macro] 0]
  set hi [lindex [insts_under u_slot$slot.u_buf.u_bank${bank}_hi.u_macro] 0]
  if {$lo eq "" || $hi eq ""} {
    error "no data buffer macros for slot $slot bank $bank"
  }
  set width [expr {[[$lo getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$lo getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_x + $buffer_zone_x + $pair * (2 * $width + $channel + $pair_gap)}]
  set y [expr {$core_top - $height}]
  place_macro -macro_name [$lo getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$hi getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  odb::dbBlockage_create $block [expr {round(($x + $width) * $dbu)}] [expr {round(($y - $halo) * $dbu)}] \
    [expr {round(($x + $width + $channel) * $dbu)}] [expr {round($core_top * $dbu)}]
  incr pair
}
set noc_zone_x [expr {$core_x + $buffer_zone_x + $pair * (2 * $width + $channel + $pair_gap) - $pair_gap}]

# The descriptor SRAM faces its pins east, to the engines in the NoC zone.
set descriptor [lindex [insts_under u_desc_buf.u_sram.u_macro] 0]
if {$descriptor eq ""} {
  error "no descriptor SRAM"
}
set height [expr {[[$descriptor getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$descriptor getName] \
  -location [list [expr {$noc_zone_x + 2 * $halo}] [expr {$core_top - $height}]] -orientation MY

foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    $inst setPlacementStatus FIRM
  }
}

# Row pieces under 14 um, in the channels and gaps, go with the halos, so no
# untapped cell can land there.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0

# PINS
# PHY ports on the west edge, slot 0 in the north half and slot 1 in the south
# half, with the word clocks in the middle of each group. Everything else on
# the east edge, the core clock at mid-height. Layers alternate M4 and M6.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc spread_pins {names x top bottom} {
  set count [llength $names]
  set step [expr {($top - $bottom) / $count}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [expr {$top - ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set core_bottom $margin_y
set core_middle [expr {$margin_y + $core_height / 2}]
foreach slot {0 1} {
  set names [port_names [list phy${slot}_rx_sym0* phy${slot}_rx_sym1* phy${slot}_rst_n \
    phy${slot}_clk_full phy${slot}_clk_half phy${slot}_tx_sym0* phy${slot}_tx_sym1* phy${slot}_lane_dir* phy${slot}_rate_full]]
  if {$slot == 0} {
    spread_pins $names 0 $core_top $core_middle
  } else {
    spread_pins $names 0 $core_middle $core_bottom
  }
}

set east [port_names {m_axi_aw* m_axi_w* m_axi_b* cfg_rsp* cfg_irq* core_clk core_rst_n
  scan_clk scan_en test_mode scan_in* scan_out* cfg_req* m_axi_ar* m_axi_r*}]
set placed [concat [port_names {phy*}] $east]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no side"
  }
}
spread_pins $east $die_width $core_top $core_bottom

# LINK REGIONS
# Slot 0's link domain fills the west zone's north half, slot 1's the south
# half. The clock mux cells go in small boxes beside their word clock pins.
set link_zone 50.0
set mux_depth 3.5
set mux_span 2.5
# A region may take several boxes. The link regions leave out the mux boxes,
# since a cell inside two regions fails the placement check.
proc make_region {name cells boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set fill [expr {100.0 * $area / $room}]
  puts [format "region %s: %d cells, %.1f um2, %.0f%% of its boxes" $name [llength $cells] $area $fill]
  if {$fill > 70.0} {
    error "region $name is $fill% full"
  }
}

proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach slot {0 1} {
  set cells [link_domain_cells $slot]
  if {$slot == 0} {
    lassign [list $core_middle $core_top] zone_bottom zone_top
  } else {
    lassign [list $core_bottom $core_middle] zone_bottom zone_top
  }
  set clock_y [expr {([pin_y phy${slot}_clk_full] + [pin_y phy${slot}_clk_half]) / 2}]
  set mux_bottom [expr {$clock_y - $mux_span}]
  set mux_top [expr {$clock_y + $mux_span}]
  set mux_east [expr {$core_x + $mux_depth}]
  make_region link$slot $cells [list \
    [list $mux_east $zone_bottom [expr {$core_x + $link_zone}] $zone_top] \
    [list $core_x $zone_bottom $mux_east $mux_bottom] \
    [list $core_x $mux_top $mux_east $zone_top]]
  set mux_cells [insts_under [list u_slot$slot.u_clk_mux u_slot$slot.u_test_mux]]
  make_region mux$slot $mux_cells [list [list $core_x $mux_bottom $mux_east $mux_top]]
}
set clock_y [pin_y core_clk]
set core_right [expr {$core_x + $core_width}]
make_region mux_core [insts_under u_core_clk_mux] [list [list [expr {$core_right - $mux_depth}] \
  [expr {$clock_y - $mux_span}] $core_right [expr {$clock_y + $mux_span}]]]

# The mux NAND2 stages are matched pairs: no resizing, and no buffers
# between the stages. Their synchronizer flops keep their size too.
set mux_cells [insts_under {u_core_clk_mux u_slot*.u_clk_mux u_slot*.u_test_mux}]
foreach inst $mux_cells {
  set_dont_touch [$inst getName]
  if {![regexp {^NAND2} [[$inst getMaster] getName]]} {
    continue
  }
  set net [output_net $inst]
  set inside 1
  foreach load [$net getITerms] {
    if {[lsearch -exact $mux_cells [$load getInst]] < 0} {
      set inside 0
    }
  }
  if {$inside} {
    set_dont_touch [$net getName]
  }
}

save_stage 1_floorplan
