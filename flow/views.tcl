source [file join [file dirname [info script]] load.tcl]
set started [clock milliseconds]
set view $::env(VIEW)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set placed [expr {[info exists ::env(VIEWS_PLACED)] && $::env(VIEWS_PLACED)}]
file mkdir $views

# DATABASE
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# Port budgets follow the mean clock arrival, which is measured on the
# parasitics, so the SPEF is read ahead of the SDC. It is read once more
# afterwards, because the SDC's set_load is timed wrongly until then.
proc read_mode {sdc spef} {
  read_spef $spef
  set ::env(SDC_FILE) $sdc
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_spef $spef
}

# A placement has no tree yet, so its clocks stay ideal.
set ::clock_tree_built [expr {!$placed}]
# An ECO release's patched copy of the constraints comes in CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
  set constraints [file normalize $::env(CONSTRAINTS_DIR)]
} else {
  set constraints [file join [file dirname [info script]] .. constraints]
}

switch $view {
  abstract {
    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }

  netlist {
    # NETLISTS
    # Taps, fill and decap have no signal pin and no Liberty view: the timing
    # netlist leaves them out, the one with supplies keeps them for LVS.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {$signals == 0 && ![$master isBlock]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.pg.v
  }

  parasitics {
    # PARASITICS
    set spef $views/${design}_[lindex $::env(VIEW_CORNERS) 0].spef
    if {$placed} {
      source $::env(PLATFORM_DIR)/setRC.tcl
      estimate_parasitics -placement -spef_file $spef
    } else {
      set routed 0
      foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
          incr routed
        }
      }
      if {$routed == 0} {
        error "$::env(VIEWS_DB) has no wires: extraction needs the routed database (VIEWS_PLACED=1 tries the views on a placement)"
      }
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -pairs
      write_spef $spef
    }

    # ASAP7 has one model of the extraction rules, so every corner gets the
    # same parasitics; the corners differ in their cell libraries only.
    foreach other [lrange $::env(VIEW_CORNERS) 1 end] {
      file copy -force $spef $views/${design}_$other.spef
    }
  }

  sdc {
    # HAND-OFF CONSTRAINTS
    read_mode $constraints/$mode.sdc $views/${design}_$corner.spef
    write_sdc $views/${design}_$mode.sdc
  }

  model {
    # CONSTRAINTS WITHOUT DRIVERS
    # A timing model can count the inputs' driver into every arc, the clock's
    # too, while the top adds its own. The model is written from a copy of the
    # constraints without set_driving_cell to avoid that.
    set copy $views/model_sdc/${mode}_$corner
    file mkdir $copy
    set dropped 0
    foreach source [glob $constraints/*.sdc] {
      set in [open $source]
      set lines [split [read $in] "\n"]
      close $in
      set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
      incr dropped [expr {[llength $lines] - [llength $kept]}]
      set out [open $copy/[file tail $source] w]
      puts -nonewline $out [join $kept "\n"]
      close $out
    }
    if {$dropped == 0} {
      error "no set_driving_cell line found in the constraints"
    }

    # ASYNCHRONOUS RESETS
    # The functional modes bound the reset pins only by a delay that ignores
    # clock latency. No Liberty arc can hold that, and the model's arcs on them
    # would read the capture latency as slack. The copy of resets.sdc cuts
    # every path from them instead, so the model keeps only their pin
    # capacitance. Shift does not read resets.sdc and keeps its arcs, because
    # it times the pins as inputs of the shift registers.
    if {![file exists $copy/resets.sdc]} {
      error "no resets.sdc in the constraints"
    }
    set out [open $copy/resets.sdc a]
    puts $out "\nset_false_path -from \$reset_pins"
    close $out
    read_mode $copy/$mode.sdc $views/${design}_$corner.spef

    # TIMING MODEL
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
      $views/${design}_${mode}_$corner.lib
  }

  default {
    error "unknown view $view"
  }
}

puts [format "view %s: %.1f s" [concat $view $mode $corner] [expr {([clock milliseconds] - $started) / 1000.0}]]
