# CLOCK ROOTS
# Each domain starts at the output of its test mux. Flops clocked straight
# from a pin, such as the glitch-free mux synchronizers, take the pin's name.
set clock_roots {
  u_core_clk_mux     core
  u_slot0.u_test_mux link0
  u_slot1.u_test_mux link1
  u_slot0.u_clk_mux  mux0
  u_slot1.u_clk_mux  mux1
}
array set domain_of_net {}

proc input_terms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_domain {net} {
  global domain_of_net clock_roots
  if {$net eq "NULL" || $net eq ""} {
    return none
  }
  set id [$net getId]
  if {[info exists domain_of_net($id)]} {
    return $domain_of_net($id)
  }
  set domain unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set domain [expr {[$bterm getName] eq "core_clk" ? "core" : "port:[$bterm getName]"}]
    }
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set matched 0
    foreach {path root} $clock_roots {
      if {[regexp [path_regexp $path] $name]} {
        set domain $root
        set matched 1
        break
      }
    }
    if {!$matched} {
      if {[regexp {^ICG} $master]} {
        set domain [net_domain [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set domain [net_domain [[lindex [input_terms $inst] 0] getNet]]
      }
    }
  }
  set domain_of_net($id) $domain
  return $domain
}

proc register_domain {inst} {
  return [net_domain [[$inst findITerm CLK] getNet]]
}

# Register that feeds a data pin through buffers and inverters only.
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[lindex [input_terms $inst] 0] getNet]
  }
  return ""
}

# SCAN SELECTION
set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
}
set excluded_paths {
  u_core_rst         "reset synchronizer"
  u_slot*.u_link_rst "reset synchronizer"
  u_slot*.u_clk_mux  "glitch-free mux synchronizer"
}

# Returns {swap excluded}: swap is a list of {inst domain}, excluded a dict of
# instance name to reason.
proc scan_plan {} {
  global scan_twin excluded_paths
  set swap {}
  set excluded [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set domain [register_domain $inst]
    set reason ""
    foreach {path why} $excluded_paths {
      if {[regexp [path_regexp $path] $name]} {
        set reason $why
        break
      }
    }
    if {$reason eq "" && ![regexp {^(core|link0|link1)$} $domain]} {
      set reason "clock $domain is on no chain"
    }
    if {$reason eq "" && [regexp {^SDF} $master]} {
      continue
    }
    if {$reason eq ""} {
      regexp {^([A-Za-z0-9]+)_} $master -> base
      if {![dict exists $scan_twin $base]} {
        set reason "no scan twin for $base"
      }
    }
    if {$reason eq ""} {
      lappend swap [list $inst $domain]
    } else {
      dict set excluded $name $reason
    }
  }
  return [list $swap $excluded]
}

# SYNCHRONIZER PAIRS
# Each first stage of an sdhc_sync is stitched straight into its own second
# stage, so the first stage drives nothing but that flop. Returns a dict of
# first-stage instance to second-stage instance.
proc synchronizer_pairs {flops} {
  set by_name [dict create]
  foreach inst $flops {
    dict set by_name [regsub {\$_[A-Z0-9_]*$} [$inst getName] ""] $inst
  }
  set pairs [dict create]
  dict for {base inst} $by_name {
    if {![regexp {^(.*[./]u_sync[^./]*\.)sync_q1(.*)$} $base -> head tail]} {
      continue
    }
    set partner ${head}sync_q2$tail
    if {![dict exists $by_name $partner]} {
      error "synchronizer stage [$inst getName] has no second stage $partner on its chain"
    }
    dict set pairs $inst [dict get $by_name $partner]
  }
  return $pairs
}

proc scan_master {master_name} {
  global scan_twin
  regexp {^([A-Za-z0-9]+)_} $master_name -> base
  return [dict get $scan_twin $base][vt_suffix $master_name]
}

# LINK DOMAIN CELLS
# Flops go by their clock, with the slot's link logic, reset synchronizer and
# clock gate by name. Synthesis leaves its logic cells unnamed, so a logic cell
# joins when everything it drives is already in, or is one of the slot's PHY
# ports: that takes the link side of the lane FIFOs too.
proc link_domain_cells {slot} {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [insts_under [list u_slot$slot.u_link_phy u_slot$slot.u_link_rst u_slot$slot.u_link_gate]] {
    set member([$inst getName]) 1
    lappend queue $inst
  }
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [register_domain $inst] eq "link$slot" && ![info exists member([$inst getName])]} {
      set member([$inst getName]) 1
      lappend queue $inst
    }
  }
  foreach inst [insts_under [list u_slot$slot.u_clk_mux u_slot$slot.u_test_mux]] {
    set mux([$inst getName]) 1
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} {
        continue
      }
      set candidate [$driver getInst]
      set name [$candidate getName]
      if {[info exists member($name)] || [info exists mux($name)] || [is_register $candidate] || [is_macro $candidate]} {
        continue
      }
      set inside 1
      foreach output [$candidate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach bterm [[$output getNet] getBTerms] {
          if {![string match phy${slot}_* [$bterm getName]]} {
            set inside 0
          }
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![info exists member([[$load getInst] getName])]} {
            set inside 0
            break
          }
        }
      }
      if {$inside} {
        set member($name) 1
        lappend queue $candidate
      }
    }
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[info exists member([$inst getName])] && ![info exists mux([$inst getName])]} {
      lappend members $inst
    }
  }
  return $members
}
