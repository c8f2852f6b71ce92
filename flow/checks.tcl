# MACROS
# Each SRAM sits in the core, on the manufacturing grid, clear of the others,
# flush with the north edge and in its planned orientation.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 9} {
    lappend faults "[llength $macros] macros, 9 planned"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box yMax] != [$core yMax]} {
      lappend faults "$name is not flush with the north edge"
    }
    set planned [expr {[regexp {_hi[./\\]} $name] ? "R0" : "MY"}]
    if {[$inst getOrient] ne $planned} {
      lappend faults "$name is [$inst getOrient], planned $planned"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: 9 placed as planned"
}

# SUPPLIES
proc check_supplies {floorplan} {
  set block [ord::get_db_block]
  set open {}
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
      error "$net has no block pin"
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins not on their net, first: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {$floorplan} {
      check_power_grid -net $net -floorplanning -error_file $::reports/grid_$net.rpt
    } else {
      check_power_grid -net $net -error_file $::reports/grid_$net.rpt
    }
  }
}
