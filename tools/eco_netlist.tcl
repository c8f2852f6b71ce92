# Netlist step of the rate switch ECO, sourced by flow/eco_rate_switch.tcl.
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
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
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
    set net [[$inst findITerm A] getNet]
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

scan_structure_netlist $::env(ECO_NETLIST) $::results/eco_netlist.v
set rewired [update_netlist $::results/eco_netlist.v]
puts "netlist change: $rewired nets with other pins"
