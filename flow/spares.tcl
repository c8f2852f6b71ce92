source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage $::env(SPARE_START) {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START STATE
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
array set start_place {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fillers} {
    set start_place([$inst getName]) "[[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
  }
}
global_route -start_incremental

# ISLAND MIX
# Counts per island, after the cells that the two functional ECOs added.
# Reset synchronizer flops go only where a reset synchronizer stands today.
set vt R
set island_mix {
  INVx2 4 BUFx4 3 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AND3x1 1
  AOI21x1 1 OAI21x1 1 AO22x1 1 OA21x2 1 XOR2x2 1 DFFHQNx1 2
}
set reset_mix {DFFASRHQNx1 2}
set inputs_per_tie 16

# ISLAND PLACES
# Columns at an even pitch along the strip, three rows where the core is
# free of SRAMs, the band's middle where it is not, and the middle of each
# half in the link zone, so that every island of a link zone lies in its
# slot's region.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns $::env(SPARE_COLUMNS)
set pitch [expr {($core_x1 - $core_x0) / $columns}]
set height [expr {$core_y1 - $core_y0}]

set keepouts {}
set band_top $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo 2.0
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc region_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
      if {[inside $x $y $corners]} {
        return $region
      }
    }
  }
  return NULL
}

set link_x1 0
foreach name {link0 link1} {
  foreach box [[$block findRegion $name] getBoundaries] {
    set link_x1 [expr {max($link_x1, [$box xMax] / double($dbu))}]
  }
}

set islands {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_x0 + ($column + 0.5) * $pitch}]
  if {$x < $link_x1} {
    set fractions {0.25 0.75}
  } else {
    set fractions {0.1667 0.5 0.8333}
  }
  set column_islands {}
  foreach fraction $fractions {
    set y [expr {$core_y0 + $fraction * $height}]
    set blocked 0
    foreach box $keepouts {
      if {[inside $x $y $box]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend column_islands [list $x $y]
    }
  }
  lappend islands {*}$column_islands
}

# The reset synchronizers of today, each with an island of its own that also
# holds reset flops.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "DFFASRHQNx1_ASAP7_75t_R" && [string match *sync_q1* [$inst getName]]} {
    lappend synchronizers $inst
  }
}
set reset_islands {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $synchronizers] {
  lassign [$inst getOrigin] x y
  set best -1
  set best_distance 0
  set index 0
  foreach island $islands {
    lassign $island ix iy
    set distance [expr {abs($ix - $x / double($dbu)) + abs($iy - $y / double($dbu))}]
    if {$index ni $reset_islands && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend reset_islands $best
}

# ROW SPACE
# Each row's stretches that hold no cell but fill, outside the keep-outs.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}

proc free_spot {x y width region} {
  set target_x [expr {round($x * $::dbu)}]
  set target_y [expr {round($y * $::dbu)}]
  set rows {}
  foreach row [$::block getRows] {
    lappend rows [list [expr {abs([[$row getBBox] yMin] - $target_y)}] $row]
  }
  set best {}
  set best_cost 0
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row
    if {$best ne {} && $dy >= $best_cost} {
      break
    }
    set box [$row getBBox]
    set row_y [$box yMin]
    set spans {}
    if {[info exists ::taken($row_y)]} {
      set spans [lsort -integer -index 0 $::taken($row_y)]
    }
    lappend spans [list [$box xMax] [$box xMax]]
    set start [$box xMin]
    foreach span $spans {
      lassign $span used_x0 used_x1
      set gap_x1 [expr {min($used_x0, [$box xMax])}]
      if {$gap_x1 - $start >= $width} {
        set place_x [expr {max($start, min($target_x - $width / 2, $gap_x1 - $width))}]
        set place_x [expr {[$box xMin] + (($place_x - [$box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$place_x + $width <= $gap_x1 && [spot_allowed $place_x $row_y $width $region]} {
          set cost [expr {abs($place_x + $width / 2 - $target_x) + $dy}]
          if {$best eq {} || $cost < $best_cost} {
            set best [list $place_x $row_y [$row getOrient]]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $used_x1)}]
    }
  }
  return $best
}

# A spot lies wholly in the island's region, or outside every region, and
# clear of the keep-outs.
proc spot_allowed {x y width region} {
  set x0 [expr {$x / double($::dbu)}]
  set x1 [expr {($x + $width) / double($::dbu)}]
  set y0 [expr {$y / double($::dbu)}]
  set y1 [expr {($y + $::row_height) / double($::dbu)}]
  foreach box $::keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] {
    set at [region_at {*}[list [expr {[lindex $corner 0] + ([lindex $corner 0] == $x1 ? -0.001 : 0.001)}] \
      [expr {[lindex $corner 1] + ([lindex $corner 1] == $y1 ? -0.001 : 0.001)}]]]
    if {$at ne $region} {
      return 0
    }
  }
  return 1
}

# SPARES
# Inputs on the island's tie cells, outputs left open. Flop clocks are tied
# too: a spare flop draws no clock power and loads no leaf, and an ECO that
# takes one routes its clock from the nearest leaf of its domain.
set spares {}
set ties {}
set island_index 0
foreach island $islands {
  lassign $island x y
  set region [region_at $x $y]
  set group NULL
  if {$region ne "NULL" && [string match link* [$region getName]]} {
    set group [$block findGroup [$region getName]]
  } else {
    set region NULL
  }
  set mix $island_mix
  if {$island_index in $reset_islands} {
    lappend mix {*}$reset_mix
  }
  set island_cells {}
  foreach {cell count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend island_cells ${cell}_ASAP7_75t_$vt
    }
  }
  set loads 0
  foreach master_name $island_cells {
    foreach mterm [[$db findMaster $master_name] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr loads
      }
    }
  }
  set tie_count [expr {($loads + $inputs_per_tie - 1) / $inputs_per_tie}]
  for {set copy 0} {$copy < $tie_count} {incr copy} {
    lappend island_cells TIELOx1_ASAP7_75t_$vt
  }
  if {$island_index in $reset_islands} {
    lappend island_cells TIEHIx1_ASAP7_75t_$vt
  }

  array unset copies
  foreach master_name $island_cells {
    set master [$db findMaster $master_name]
    set spot [free_spot $x $y [$master getWidth] $region]
    if {$spot eq {}} {
      error "no room for $master_name in island $island_index at $x $y"
    }
    lassign $spot place_x place_y orient
    set kind [expr {[string match TIE* $master_name] ? "tie" : "spare"}]
    set base [lindex [split $master_name _] 0]
    incr copies($base)
    set inst [odb::dbInst_create $block $master spare_${island_index}_${base}_[expr {$copies($base) - 1}]]
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    lappend taken($place_y) [list $place_x [expr {$place_x + [$master getWidth]}]]
    if {$kind eq "tie"} {
      lappend ties [list $island_index $inst]
    } else {
      lappend spares [list $island_index $inst]
    }
  }
  incr island_index
}
puts "spare cells: [llength $spares] in [llength $islands] islands, tie cells: [llength $ties]"

# FILL UNDER THE SPARES
# Fill that a spare overlaps is removed, and the gaps are filled again last.
set spare_boxes {}
foreach entry [concat $spares $ties] {
  lappend spare_boxes [[lindex $entry 1] getBBox]
}
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fillers} {
    continue
  }
  set box [$inst getBBox]
  foreach spare_box $spare_boxes {
    if {[$box xMin] < [$spare_box xMax] && [$box xMax] > [$spare_box xMin] && [$box yMin] < [$spare_box yMax] && [$box yMax] > [$spare_box yMin]} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "fill cells removed under the spares: $removed_fill"

# TIE NETS
array set tie_nets {}
array set high_net {}
foreach entry $ties {
  lassign $entry island inst
  set net [odb::dbNet_create $block [$inst getName]_net]
  if {[string match TIEHI* [[$inst getMaster] getName]]} {
    [$inst findITerm H] connect $net
    set high_net($island) $net
  } else {
    [$inst findITerm L] connect $net
    lappend tie_nets($island) $net
  }
}
array set tie_load {}
foreach entry $spares {
  lassign $entry island inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SETN"} {
      $iterm connect $high_net($island)
      continue
    }
    set pick 0
    foreach net $tie_nets($island) {
      if {![info exists tie_load([$net getName])]} {
        set tie_load([$net getName]) 0
      }
      if {$tie_load([$net getName]) < $inputs_per_tie} {
        break
      }
      incr pick
    }
    set net [lindex $tie_nets($island) [expr {min($pick, [llength $tie_nets($island)] - 1)}]]
    $iterm connect $net
    incr tie_load([$net getName])
  }
}
foreach entry [concat $spares $ties] {
  [lindex $entry 1] setDoNotTouch 1
}
global_connect

# PLACEMENT CHECK
# No start cell may move or change.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)] && $start_place($name) ne "[[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] start cells moved or changed, such as [lindex $moved 0]"
}
check_placement -verbose -report_file_name $reports/spares_placement.rpt

# ROUTING
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $reports/spares_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# FILL
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/final_placement.rpt
check_supplies 0
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults in the routed design"
}

# SPARE MAP
# Largest distance from a cell of the start to the nearest island centre,
# over every island and over those with reset flops.
proc farthest {centres} {
  set far 0
  set far_cell {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::start_place($name)] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getOrigin] cx cy
    set nearest -1
    foreach centre $centres {
      lassign $centre ix iy
      set distance [expr {abs($ix - $cx / double($::dbu)) + abs($iy - $cy / double($::dbu))}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $far} {
      set far $nearest
      set far_cell $name
    }
  }
  return [list $far $far_cell]
}
lassign [farthest $islands] far far_cell
lassign [farthest [lmap index $reset_islands {lindex $islands $index}]] reset_far reset_far_cell
set area 0.0
foreach entry [concat $spares $ties] {
  set master [[lindex $entry 1] getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set fh [open $reports/spare_map.tsv w]
puts $fh "# islands [llength $islands], spares [llength $spares], ties [llength $ties], area [format %.2f $area] um2"
puts $fh "# largest Manhattan distance from a start cell to an island [format %.1f $far] um ($far_cell),\
 to an island with reset flops [format %.1f $reset_far] um ($reset_far_cell)"
puts $fh "instance\tcell\tx_um\ty_um\tisland\tisland_x_um\tisland_y_um\tregion\ttie"
foreach entry [concat $spares $ties] {
  lassign $entry island inst
  lassign [$inst getLocation] x y
  lassign [lindex $islands $island] ix iy
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "-" : [$group getName]}]
  set tie -
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [[$iterm getNet] getName]
      break
    }
  }
  puts $fh [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] \
    [format %.3f [expr {$y / double($dbu)}]] $island [format %.2f $ix] [format %.2f $iy] $region $tie] \t]
}
close $fh
puts "largest distance from a start cell to an island: [format %.1f $far] um ($far_cell),\
 to one with reset flops: [format %.1f $reset_far] um ($reset_far_cell)"

# OUTPUTS
save_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact
read_constraints
set_propagated_clock [all_clocks]
report_stage_timing spares
