source [file join [file dirname [info script]] load.tcl]
read_physical
read_def $::env(METAL_START_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# START STATE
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

array set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_pins([$net getName]) [net_pins $net]
  }
}
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# RECONNECTION
# Each line of the map gives an instance, a pin and the net it moves to. Only
# spare cells and the listed pins of existing cells change.
set map [open $::env(METAL_MAP)]
set moves 0
foreach line [split [read $map] "\n"] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  lassign $line inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "map names $inst_name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
  incr moves
}
close $map
puts "pins reconnected: $moves"

foreach inst [$block getInsts] {
  if {$start_place([$inst getName]) ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
    error "[$inst getName] moved or changed"
  }
}

# CHANGED NETS
# A net whose pins changed, or a new one, loses its wires and is routed again.
# A net left with its driver alone is removed, and its driver stays unloaded.
set changed {}
set removed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[info exists start_pins($name)] && $start_pins($name) eq [net_pins $net]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[llength [$net getBTerms]] > 0} {
      error "the map leaves port net $name with no load"
    }
    puts "net $name keeps its driver alone and is removed"
    lappend removed $name
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
puts "nets to route: [llength $changed] ([join $changed {, }])"

# HELD NETS
# Every other net keeps its wires as special wires, which the router neither
# moves nor reroutes, so only the changed nets get new metal.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wires: $held"

# ROUTING
# The changed nets keep below METAL_MAX_LAYER, so the masks above it stay as
# they are: global routing gets no capacity there.
set_routing_layers -signal M2-M7 -clock M2-M7
set max_layer $::env(METAL_MAX_LAYER)
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level && [$layer getRoutingLevel] <= 7} {
    set_global_routing_layer_adjustment [$layer getName] 1.0
  }
}
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $max_layer -verbose 1

set fh [open $::env(REPORTS_DIR)/metal_nets.txt w]
foreach name $changed {
  puts $fh $name
}
close $fh
set fh [open $::env(REPORTS_DIR)/metal_removed.txt w]
foreach name $removed {
  puts $fh $name
}
close $fh
write_def $::env(RESULTS_DIR)/metal_routed.def
