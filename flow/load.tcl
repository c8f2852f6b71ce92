set design bergamot_sdhc
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# LIBRARIES
# From the clock tree on, hold is repaired at the fast corner too.
proc read_libraries {{corners slow}} {
  if {$corners eq "slow"} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach lib $::env(LIB_FILES) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
      read_liberty -corner fast $lib
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQN* DFFHQx4* DHL* DLL*}
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

proc load_stage {odb {corners slow}} {
  read_libraries $corners
  read_db $odb
}

# CONSTRAINTS
# The flow stops on a constraint that matches nothing, so a renamed port or
# register cannot drop out of timing without notice.
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
  puts $messages
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no objects|is empty} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    error "constraints match nothing in [llength $unmatched] places:\n[join $unmatched \n]"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc check_constraints {} {
  with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  puts $gaps
  if {[regexp {[Ww]arning} $gaps]} {
    error "constraints leave gaps (see above)"
  }
}

proc save_stage {name} {
  write_db $::results/$name.odb
}

# Worst setup and hold slack of every clock at the slow and fast corners, and
# the worst paths, in reports named after the stage.
proc report_stage_timing {stage} {
  set fh [open $::reports/${stage}_summary.rpt w]
  foreach corner {slow fast} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      foreach {delay label} {max setup min hold} {
        set slack none
        foreach path [find_timing_paths -corner $corner -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
          if {$slack eq "none" || [$path slack] < $slack} {
            set slack [$path slack]
          }
        }
        if {$slack ne "none"} {
          set slack [sta::format_time $slack 1]
        }
        puts $fh "$corner $clock $label $slack"
        puts "worst $label slack on $clock at $corner: $slack"
      }
    }
  }
  close $fh
  report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::reports/${stage}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 > $::reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_drv.rpt
  report_design_area
}

# Object queries below accept flat names (u_slot0.u_link_phy.x) and kept
# hierarchy (u_slot0/u_link_phy/x) alike.
proc path_regexp {path} {
  return "^[string map {. {[./]} * {[^./]*}} $path](\[./\\\\\]|$)"
}

proc insts_under {paths} {
  set found {}
  set patterns {}
  foreach path $paths {
    lappend patterns [path_regexp $path]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_macro {inst} {
  return [string equal [[$inst getMaster] getType] BLOCK]
}

proc vt_suffix {master_name} {
  regexp {(_ASAP7_75t_[A-Z]+)$} $master_name -> suffix
  return $suffix
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# LINK REGION MEMBERS
# The legalizer keeps cells out of a region unless they belong to it, so a
# buffer that the port, tree or timing repairs add joins a link region when
# everything it drives is in that region or is one of its PHY pins. Chains
# join pass by pass, from their loads back. Port buffers stay beside their
# pins, so a scan input's buffer is not drawn to the link chain it feeds.
proc join_link_regions {} {
  set block [ord::get_db_block]
  foreach slot {0 1} {
    set group [$block findGroup link$slot]
    if {$group eq "NULL"} {
      error "no region link$slot"
    }
    array unset member
    foreach inst [$group getInsts] {
      set member([$inst getId]) 1
    }
    set joined 0
    for {set pass 0} {$pass < 50} {incr pass} {
      set grew 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        set loads 0
        set inside 1
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            foreach bterm [$net getBTerms] {
              if {![string match phy${slot}_* [$bterm getName]]} {
                set inside 0
              }
            }
          }
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          set net [$iterm getNet]
          incr loads [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              incr loads
              if {![info exists member([[$other getInst] getId])]} {
                set inside 0
                break
              }
            }
          }
        }
        if {$inside && $loads > 0} {
          $group addInst $inst
          set member([$inst getId]) 1
          incr joined
          set grew 1
        }
      }
      if {!$grew} {
        break
      }
    }
    puts "region link$slot: $joined cells joined"
  }
}
