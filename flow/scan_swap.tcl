source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] domains.tcl]
load_stage $results/3_tapcell.odb

# SCAN FLOPS
# The kit's scan flops all have QN alone. DFFHQN maps one to one; a DFFHQ
# gets an inverter after its scan twin so the register keeps its polarity.
set block [ord::get_db_block]
set db [ord::get_db]
lassign [scan_plan] swap excluded
set inverters 0
foreach entry $swap {
  lassign $entry old domain
  set name [$old getName]
  set old_master [[$old getMaster] getName]
  set new_master [$db findMaster [scan_master $old_master]]
  set clock [[$old findITerm CLK] getNet]
  set data [[$old findITerm D] getNet]
  set output [expr {[$old findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set q [[$old findITerm $output] getNet]
  set group [$old getGroup]
  $old rename ${name}__swapped
  set new [odb::dbInst_create $block $new_master $name]
  if {$group ne "NULL"} {
    $group addInst $new
  }
  odb::dbInst_destroy $old
  [$new findITerm CLK] connect $clock
  [$new findITerm D] connect $data
  if {$q eq "NULL"} {
    continue
  }
  if {$output eq "QN"} {
    [$new findITerm QN] connect $q
  } else {
    set inverted [odb::dbNet_create $block ${name}__qn]
    [$new findITerm QN] connect $inverted
    set inverter [odb::dbInst_create $block [$db findMaster INVx2[vt_suffix $old_master]] ${name}__q_inv]
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $q
    incr inverters
  }
}
global_connect

# REPORT
set fh [open $reports/scan_exclusions.rpt w]
puts $fh "# register reason"
dict for {name reason} $excluded {
  puts $fh "$name $reason"
}
close $fh
set counts [dict create]
dict for {name reason} $excluded {
  dict incr counts $reason
}
puts "scan swap: [llength $swap] registers, $inverters output inverters"
dict for {reason count} $counts {
  puts "  left out: $count ($reason)"
}

write_def $results/4_scan_swap.def
save_stage 4_scan_swap
