source [file join [file dirname [info script]] scan_common.tcl]

# SCAN CHAINS
# Chains 0 to 5 take the core domain in six slabs from east to west, chain 6
# slot 0's link domain and chain 7 slot 1's. Each chain snakes through its
# slab in bands so that hops stay short. The chains invert at every flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.7 * $dbu)}]

set core_flops {}
set link_flops(0) {}
set link_flops(1) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [register_domain $inst]
  switch -- $domain {
    core {lappend core_flops $inst}
    link0 {lappend link_flops(0) $inst}
    link1 {lappend link_flops(1) $inst}
    default {error "scan flop [$inst getName] is on clock $domain"}
  }
}

proc snake {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Second stages of synchronizers are taken out of the ordering and put back
# straight after their first stages.
set pairs [synchronizer_pairs [concat $core_flops $link_flops(0) $link_flops(1)]]
foreach second [dict values $pairs] {
  set is_second([$second getName]) 1
}
proc unpaired {flops} {
  lmap inst $flops {expr {[info exists ::is_second([$inst getName])] ? [continue] : $inst}}
}

set by_x {}
foreach inst [unpaired $core_flops] {
  lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -decreasing -index 0 $by_x]

# Slabs are cut by flop count with the second stages included, so the
# synchronizers of the packet zone do not lengthen the westmost chain.
set core_chains 6
set total [llength $core_flops]
set chain 0
set counted 0
set slab {}
foreach item $by_x {
  set inst [lindex $item 1]
  lappend slab $inst
  incr counted [expr {[dict exists $pairs $inst] ? 2 : 1}]
  if {$chain < $core_chains - 1 && $counted >= ($chain + 1) * $total / $core_chains} {
    set chains($chain) [with_pairs [snake $slab $band] $pairs]
    set slab {}
    incr chain
  }
}
set chains($chain) [with_pairs [snake $slab $band] $pairs]
set chains(6) [with_pairs [snake [unpaired $link_flops(0)] $band] $pairs]
set chains(7) [with_pairs [snake [unpaired $link_flops(1)] $band] $pairs]

# STITCHING
set scan_enable [port_net scan_en]
set fh [open $reports/scan_chains.rpt w]
puts $fh "# chain length first last"
for {set chain 0} {$chain < 8} {incr chain} {
  set flops $chains($chain)
  if {[llength $flops] == 0} {
    error "scan chain $chain is empty"
  }
  set previous [port_net "scan_in\[$chain\]"]
  set index 0
  foreach inst $flops {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__qn"]
      [$inst findITerm QN] connect $previous
    }
    incr index
  }

  # The RTL ties the scan outputs low: the cell that drove the port goes, and
  # a buffer from the chain's last flop takes its place.
  set out [port_net "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[output_net $driver] eq "NULL"} {
      odb::dbInst_destroy $driver
    }
  }
  set last [lindex $flops end]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2[vt_suffix [[$last getMaster] getName]]] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  lassign [centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $fh "$chain [llength $flops] [[lindex $flops 0] getName] [$last getName]"
}
close $fh
global_connect
