# Netlist step of the ECO stage, sourced by flow/eco.tcl.
# The router's update_netlist rewires the routed block to the patched
# synthesis and keeps every cell that still serves. It pairs registers by name
# and takes their kind from the new netlist, so a copy of that netlist is first
# given the routed block's scan structure: each register keeps its routed scan
# cell with the same scan input and enable, and each scan output is driven from
# the last flop of its chain. The solver then finds the scan paths unchanged.

proc unescape {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

# The register or port behind a scan pin, through buffers.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set hop 0} {$hop < 16} {incr hop} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {$inversions % 2} {
        error "scan pin of [[$iterm getInst] getName] takes port [$bterm getName] inverted"
      }
      return [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      if {$inversions % 2} {
        error "scan pin of [[$iterm getInst] getName] takes [$inst getName] inverted"
      }
      return [list flop [unescape [$inst getName]]]
    }
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "scan pin of [[$iterm getInst] getName] is driven through $master [$inst getName]"
    }
    set net [[lindex [input_terms $inst] 0] getNet]
  }
  error "scan pin of [[$iterm getInst] getName]: no source within 16 buffers"
}

proc scan_structure_netlist {source target} {
  set block [ord::get_db_block]
  set fh [open $source]
  set statements [split [read $fh] ";"]
  close $fh

  # INSTANCES OF THE COPY
  set index 0
  foreach statement $statements {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} {
      set where($name) $index
      if {[regexp {\.QN\(([^)]+)\)} $pins -> qn]} {
        set output($name) $qn
      }
    }
    incr index
  }

  # SCAN CELLS FROM THE ROUTED BLOCK
  set extra 0
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
      continue
    }
    set name [unescape [$inst getName]]
    if {![info exists where($name)]} {
      error "scan flop $name is not in $source"
    }
    lassign [scan_source [$inst findITerm SE]] kind enable
    if {$kind ne "port" || $enable ne "scan_en"} {
      error "$name: scan enable from $kind $enable"
    }
    lassign [scan_source [$inst findITerm SI]] kind previous
    if {$kind eq "port"} {
      set scan_in $previous
    } elseif {[info exists output($previous)]} {
      set scan_in $output($previous)
    } else {
      set scan_in eco_scan_qn_$extra
      incr extra
      set output($previous) $scan_in
      set at $where($previous)
      set statement [lindex $statements $at]
      regsub {\)\s*$} $statement ",\n    .QN($scan_in)\n  )" statement
      lset statements $at $statement
    }
    set at $where($name)
    set statement [lindex $statements $at]
    if {![regsub {^(\s*)DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+} $statement "\\1$master" statement]} {
      error "$name is no DFFHQN in $source"
    }
    regsub {\)\s*$} $statement ",\n    .SE(scan_en),\n    .SI($scan_in)\n  )" statement
    lset statements $at $statement
    incr changed
  }
  puts "scan structure: $changed scan flops, $extra outputs named"

  # SCAN OUTPUTS
  set text [join $statements ";"]
  for {set chain 0} {$chain < 8} {incr chain} {
    set flop [unescape [chain_end "scan_out\[$chain\]"]]
    set port [string map {[ \\[ ] \\]} "scan_out\[$chain\]"]
    set count [regsub "(\\.Y\\($port\\),\\s*\\.A\\()\[^)\]+(\\))" $text "\\1$output($flop)\\2" text]
    if {$count != 1} {
      error "scan_out\[$chain\]: $count buffers rewritten, 1 expected"
    }
    puts "scan_out\[$chain\] follows $flop"
  }
  set fh [open $target w]
  puts -nonewline $fh $text
  close $fh
}

# PORT BUFFERS OF THE COPY
# The routed block drives each output port through a port buffer that the
# synthesis has not. The copy gets each of them by name between its own driver
# and the port, so that update_netlist pairs them and keeps them where the
# logic in front of a port changes, instead of driving the port from a gate.
proc port_buffer_netlist {file} {
  set block [ord::get_db_block]
  set fh [open $file]
  set statements [split [read $fh] ";"]
  close $fh

  set names {}
  set driven [dict create]
  set index 0
  foreach statement $statements {
    if {[regexp {^\s*assign\s+(\S+)\s*=} $statement -> target]} {
      dict set driven $target $index
    } elseif {[regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} {
      dict set names $name 1
      foreach {whole pin net} [regexp -all -inline {\.(Y|QN|Q)\(([^()]+)\)} $pins] {
        dict set driven [string trim $net] $index
      }
    }
    incr index
  }

  set declarations {}
  set buffers {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set port [$bterm getName]
    set driver [net_driver [$bterm getNet]]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [unescape [$inst getName]]
    if {![regexp {^BUF} $master] || [dict exists $names $name]} {
      continue
    }
    if {![dict exists $driven $port]} {
      error "output $port has no driver in the patched synthesis"
    }
    set at [dict get $driven $port]
    set wire eco_port_$count
    set statement [lindex $statements $at]
    set pattern [string map {[ \\[ ] \\] . \\.} $port]
    if {[regexp {^\s*assign} $statement]} {
      set changed [regsub "^(\\s*assign\\s+)$pattern(\\s*=)" $statement "\\1$wire\\2" statement]
    } else {
      set changed [regsub "(\\.(Y|QN|Q)\\()\\s*$pattern\\s*(\\))" $statement "\\1$wire\\3" statement]
    }
    if {$changed != 1} {
      error "output $port: its driver in the patched synthesis was not rewritten"
    }
    lset statements $at $statement
    lappend declarations "\n  wire $wire"
    lappend buffers "\n  $master [$inst getName] (\n    .A($wire),\n    .Y($port)\n  )"
    incr count
  }

  # Declarations go ahead of the first wire of the module, the buffers ahead of
  # endmodule.
  set first [lsearch -regexp $statements {^\s*wire\s}]
  if {$first < 0} {
    error "no wire declaration in $file"
  }
  set statements [concat [lrange $statements 0 $first-1] $declarations [lrange $statements $first end-1] \
    $buffers [list [lindex $statements end]]]
  set fh [open $file w]
  puts -nonewline $fh [join $statements ";"]
  close $fh
  puts "port buffers: $count kept by name"
}

scan_structure_netlist $::env(ECO_NETLIST) $::results/eco_netlist.v
port_buffer_netlist $::results/eco_netlist.v

# PORT BUFFERS
# The port buffers and port nets are held against the repairs, and
# update_netlist refuses to rewire a held cell (ECO-0017), which a changed
# output function needs. The hold is lifted for the command and put back.
# Where a port's function changes, update_netlist drives the port from a new
# gate and drops its buffer, although the copy has the buffer by name. Each
# such buffer is put back with its name, kind, place and orientation between
# the new gate and the port, as the flow's port buffering had it.
set block [ord::get_db_block]
set db [ord::get_db]
set held_port_cells {}
set held_port_nets {}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_port_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_port_cells [$inst getName]
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend port_buffers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$bterm getName] [[[lindex [input_terms $inst] 0] getNet] getName]]
    }
  }
}

set rewired [update_netlist $::results/eco_netlist.v]

set restored {}
foreach record $port_buffers {
  lassign $record name master x y orient port input
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "output $port has no driver after update_netlist"
  }
  set inner [$block findNet $input]
  if {$inner eq "NULL"} {
    set inner [odb::dbNet_create $block $input]
  } elseif {[llength [$inner getITerms]] > 0 || [llength [$inner getBTerms]] > 0} {
    error "the input net $input of the dropped port buffer $name is still in use"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $driver disconnect
  $driver connect $inner
  [lindex [input_terms $inst] 0] connect $inner
  [$inst findITerm Y] connect $net
  lappend restored $name
}
if {[llength $restored] > 0} {
  puts "port buffers put back: [join $restored {, }]"
}

set gone {}
foreach name $held_port_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend gone $name
  } else {
    $inst setDoNotTouch 1
  }
}
foreach name $held_port_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend gone $name
  } else {
    $net setDoNotTouch 1
  }
}
if {[llength $gone] > 0} {
  error "update_netlist removed held port cells or nets: [join $gone {, }]"
}
puts "netlist change: $rewired nets with other pins"
