source [file join [file dirname [info script]] load.tcl]
load_stage $results/1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# FEED POINTS
# The block is fed at points 50 um apart along the middle of the strip, rails
# alternating, centred on the core and at least 10 um inside it. M9 straps come
# in bundles of three every 20 um, a VDD bundle centred on the first point and
# a VSS bundle 10 um on, so every point lands in the middle of a bundle of its
# rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set feed_pitch 50.0
set feeds [expr {int(($core_width - 20.0) / $feed_pitch) + 1}]
set first_feed [expr {($core_width - $feed_pitch * ($feeds - 1)) / 2.0}]
set strap_pitch 20.0
set strap_width 2.0
set strap_spacing 8.0
set bundle_step 3.333
foreach net {VDD VSS} {
  set points($net) {}
}
# A bump lands across the whole bundle of its rail, so each site feeds the
# middle of each of the bundle's three straps.
for {set index 0} {$index < $feeds} {incr index} {
  set net [expr {$index % 2 ? "VSS" : "VDD"}]
  set site [expr {$core_x + $first_feed + $index * $feed_pitch}]
  foreach shift [list [expr {-$bundle_step}] 0.0 $bundle_step] {
    lappend points($net) [list [expr {$site + $shift}] $middle]
  }
}
set sources [open $reports/power_sources.toml w]
foreach net {VDD VSS} {
  set fh [open $results/feeds_$net.csv w]
  set entries {}
  foreach point $points($net) {
    puts $fh [format "%.3f,%.3f" {*}$point]
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  close $fh
  puts $sources "sources.$net = \[[join $entries {, }]\]"
}
close $sources

# CORE GRID
# Sized for a static drop under 3% per rail with about 57 mW in the SRAMs and
# 20 mW of logic, fed only at the points above. M8 and M9 are 0.4 ohm a
# square, so each rail's current spreads from its point over a bundle of M9
# straps and runs east and west on wide M8 straps (run R2). M9 takes no strap
# over 2 um (run R3), so a bundle of three 2 um straps stands in for a wide
# one.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0
# Straps of 1 um and wider need 1 um to their neighbours on M8, and 2 um is
# the widest that M8 takes.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
# The offset places the centre of a VSS strap, with VDD one spacing and
# width further east.
set strap_offset [expr {fmod($first_feed - $strap_width - $strap_spacing + 2 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the GDS's wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs' supply pins are M4 bars across their width, met by the M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M9 BUNDLES
# The grid generator draws no second strap of a net within 2 um of another,
# so the outer straps of each bundle are copies of the middle one with its
# vias down to M8, one bundle step to either side. They land on the same M8
# straps.
set step [expr {round($bundle_step * $dbu)}]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set straps {}
  set vias {}
  set m8_ends {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "M9"} {
          lappend vias [list $wire $via {*}[$box getViaXY]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend m8_ends [$box xMin] [$box xMax]
      }
    }
  }

  # A copy goes only where the M8 straps reach under it.
  set m8_west [tcl::mathfunc::min {*}$m8_ends]
  set m8_east [tcl::mathfunc::max {*}$m8_ends]
  foreach shift [list [expr {-$step}] $step] {
    foreach strap $straps {
      lassign $strap wire x1 y1 x2 y2
      if {$x1 + $shift >= $m8_west && $x2 + $shift <= $m8_east} {
        odb::dbSBox_create $wire $m9 [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 STRIPE
      }
    }
    foreach entry $vias {
      lassign $entry wire via x y
      set half [expr {$strap_width * $dbu / 2}]
      if {$x + $shift - $half >= $m8_west && $x + $shift + $half <= $m8_east} {
        odb::dbSBox_create $wire $via [expr {$x + $shift}] $y STRIPE
      }
    }
  }
  puts "$net: [llength $straps] M9 straps and [llength $vias] vias to M8, each copied to both sides"
}

# M7 OVER THE SRAMS
# A grade with more SRAM power gets more M7 straps over the SRAMs, every
# PDN_M7_SRAM_PITCH um in place of 5.4, from their halo up to the north edge.
# Each is a copy of a strap of the grid with its vias to M6 and M8, so it
# lands on the same horizontal straps. The channels, the band below and the
# other zones keep their M7 tracks for the clock trees and signals.
if {[info exists ::env(PDN_M7_SRAM_PITCH)] && $::env(PDN_M7_SRAM_PITCH) ne ""} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set m7_step [expr {round($::env(PDN_M7_SRAM_PITCH) * $dbu)}]
  set halo_dbu [expr {round(2.0 * $dbu)}]
  set sram_spans {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      lappend sram_spans [list [$box xMin] [expr {[$box yMin] - $halo_dbu}] [$box xMax]]
    }
  }
  set added 0
  foreach net {VDD VSS} {
    set straps {}
    set vias {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {"M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
            lappend vias [list $via {*}[$box getViaXY]]
          }
        } elseif {[$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
          lappend straps [list $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach strap $straps {
      lassign $strap wire x1 y1 x2 y2
      for {set shift $m7_step} {$shift < round(5.4 * $dbu)} {incr shift $m7_step} {
        foreach span $sram_spans {
          lassign $span west bottom east
          if {$x1 + $shift < $west || $x2 + $shift > $east} {
            continue
          }
          set low [expr {max($y1, $bottom)}]
          odb::dbSBox_create $wire $m7 [expr {$x1 + $shift}] $low [expr {$x2 + $shift}] $y2 STRIPE
          foreach entry $vias {
            lassign $entry via x y
            if {$x >= $x1 && $x <= $x2 && $y >= $low && $y <= $y2} {
              odb::dbSBox_create $wire $via [expr {$x + $shift}] $y STRIPE
            }
          }
          incr added
        }
      }
    }
  }
  puts "$added M7 straps added over the SRAMs"
}

# Every feed point must land on an M9 strap of its own rail.
foreach net {VDD VSS} {
  foreach point $points($net) {
    set x [expr {round([lindex $point 0] * $dbu)}]
    set y [expr {round([lindex $point 1] * $dbu)}]
    set landed 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $x && $x <= [$box xMax]
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          set landed 1
        }
      }
    }
    if {!$landed} {
      error "feed point $point is on no M9 strap of $net"
    }
  }
}

# The kit gives M8 and M9 no resistance: take M7's sheet value.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

save_stage 2_pdn
