# SETTINGS
set side $::env(MODELS_SIDE)
set mode $::env(MODELS_MODE)
set corner $::env(MODELS_CORNER)
set work $::env(MODELS_WORK)
set design bergamot_sdhc
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
  set constraints [file normalize $::env(CONSTRAINTS_DIR)]
} else {
  set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
}
set tolerance 0.5
set reset_ports {core_rst_n phy0_rst_n phy1_rst_n}
file mkdir $work

proc fail {message} {
  puts "FAIL check_models $::mode $::corner: $message"
  exit 1
}

foreach file [concat $::env(MODELS_LIB_FILES) [list $constraints/$mode.sdc]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
foreach lib $::env(MODELS_LIB_FILES) {
  read_liberty $lib
}

# A constraint that matches nothing stops the check, as it stops the flow.
proc read_checked {sdc} {
  if {[catch {with_output_to_variable messages { read_sdc $sdc }} message]} {
    fail "$sdc stops: $message"
  }
  puts $messages
  set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|does nothing|matches nothing|no objects|is empty}]
  if {[llength $unmatched] > 0} {
    fail "$sdc matches nothing in [llength $unmatched] places: [lindex $unmatched 0]"
  }
}

# Worst setup and hold slack of the paths that start or end at a port, or
# untimed where no path does.
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {$slack eq "INF" || ([string is double -strict $slack] && $slack > 1e20)} {
    return untimed
  }
  if {![string is double -strict $slack]} {
    fail "[get_full_name $port] has $property '$slack'"
  }
  return [format %.3f $slack]
}

switch $side {
  block {
    # ROUTED BLOCK
    # Read as the views are written: parasitics, mode constraints with the
    # budgets at the mean arrival, propagated clocks, parasitics again.
    set spef $::env(MODELS_SPEF)
    foreach file [list $::env(MODELS_DB) $spef] {
      if {![file exists $file]} {
        fail "$file is missing"
      }
    }
    read_db $::env(MODELS_DB)
    read_spef $spef
    set ::clock_tree_built 1
    read_checked $constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    # REFERENCE REGISTERS
    # The budgets count from the clock pin of one register per clock. The
    # harness takes that register's early and late arrival from here. The
    # ports with an input delay are noted on the way.
    write_sdc $work/block.sdc
    set in [open $work/block.sdc]
    set references [dict create]
    set delayed [dict create]
    foreach line [split [read $in] "\n"] {
      if {[string match {set_input_delay *} $line]} {
        if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> names]} {
          fail "unread line of $work/block.sdc: $line"
        }
        foreach name $names {
          dict set delayed $name 1
        }
      }
      if {![string match {*-reference_pin*} $line]} {
        continue
      }
      if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
          $line -> direction clock pin]} {
        fail "unread line of $work/block.sdc: $line"
      }
      dict set references $clock $pin 1
    }
    close $in

    set out [open $work/block.txt w]
    dict for {clock pins} $references {
      if {[dict size $pins] != 1} {
        fail "budgets of $clock count from [dict size $pins] registers: [dict keys $pins]"
      }
      set pin [get_pins [dict keys $pins]]
      set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      puts $out [list reference $clock $source [get_full_name $pin] $late $early]
      puts [format "reference %s: %s, late %.3f, early %.3f ps" $clock [get_full_name $pin] $late $early]
    }

    # PORT SLACKS
    # A reset pin without an input delay has no clock relation in the mode, and
    # the model carries no arc on it. Its slack here comes from the block's own
    # bound and is only reported.
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    foreach name $reset_ports {
      if {[llength [get_ports -quiet $name]] != 1} {
        fail "the block has no reset port $name"
      }
    }
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set port [get_ports $name]
      set direction [string tolower [$bterm getIoType]]
      if {$name in $clock_ports} {
        puts $out [list clock $name $direction]
        continue
      }
      set kind port
      if {$name in $reset_ports && ![dict exists $delayed $name]} {
        set kind asynchronous
      }
      puts $out [list $kind $name $direction [port_slack $port slack_max] [port_slack $port slack_min]]
    }
    close $out
    puts "block $mode $corner: [llength [$block getBTerms]] ports"
  }

  model {
    # TIMING MODEL
    set model $::env(MODELS_MODEL)
    if {![file exists $work/block.txt]} {
      fail "$work/block.txt is missing, the block side has not run"
    }
    if {![file exists $model]} {
      fail "$model is missing"
    }
    if {[catch {read_liberty $model} message]} {
      fail "$model does not parse: $message"
    }
    if {[llength [get_lib_cells -quiet */$design]] != 1} {
      fail "$model holds no cell $design"
    }

    set references [dict create]
    set ports {}
    set clock_ports {}
    set asynchronous {}
    set in [open $work/block.txt]
    foreach line [split [read $in] "\n"] {
      switch [lindex $line 0] {
        reference { dict set references [lindex $line 1] [lrange $line 2 end] }
        port { lappend ports [lrange $line 1 end] }
        clock { lappend clock_ports [lrange $line 1 end] }
        asynchronous { lappend asynchronous [lrange $line 1 end] }
        "" {}
        default { fail "unread line of $work/block.txt: $line" }
      }
    }
    close $in
    if {[llength $ports] == 0} {
      fail "the block side found no ports"
    }

    # REFERENCE CELL
    # The harness has no registers to count budgets from. Each clock that the
    # block measures from a register gets a delay cell on its port instead,
    # whose output arrives when that register's clock pin did in the block.
    # The cell has no input capacitance, so the clock net keeps its load.
    set out [open $work/reference.lib w]
    puts $out {library (check_models_reference) {
  delay_model : table_lookup;
  nom_voltage : 0.7;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  cell (reference_delay) {
    area : 0;
    pin (A) {
      direction : input;
      capacitance : 0;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("0"); }
        fall_transition (scalar) { values ("0"); }
      }
    }
  }
}}
    close $out
    read_liberty $work/reference.lib

    # HARNESS
    # The block's ports, wired straight to the model.
    set buses [dict create]
    set scalars {}
    foreach entry [concat $ports $clock_ports $asynchronous] {
      lassign $entry name direction
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict set bus_directions $base $direction
        dict lappend buses $base $bit
      } else {
        lappend scalars [list $name $direction]
      }
    }
    set names {}
    set declarations {}
    foreach entry [lsort -index 0 $scalars] {
      lassign $entry name direction
      lappend names $name
      lappend declarations "  $direction $name;"
    }
    foreach base [lsort [dict keys $buses]] {
      set bits [lsort -integer [dict get $buses $base]]
      set low [lindex $bits 0]
      set high [lindex $bits end]
      if {[llength $bits] != $high - $low + 1} {
        fail "bus $base has gaps: $bits"
      }
      lappend names $base
      lappend declarations "  [dict get $bus_directions $base] \[$high:$low\] $base;"
    }
    set out [open $work/harness.v w]
    puts $out "module ${design}_harness ([join $names {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "  $design u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    dict for {clock reference} $references {
      puts $out "  reference_delay reference_$clock (.A([lindex $reference 0]), .Y());"
    }
    puts $out "endmodule"
    close $out
    read_verilog $work/harness.v
    link_design ${design}_harness

    # ASYNCHRONOUS PINS
    # Any arc of the model on them fails, whether a check against a clock or a
    # path through to an output. Their load must stay.
    set arcs {}
    set loads [dict create]
    foreach entry $asynchronous {
      set name [lindex $entry 0]
      set capacitance [get_property [get_lib_pins */$design/$name] capacitance]
      if {![string is double -strict $capacitance] || $capacitance <= 0} {
        fail "$name has no pin capacitance in the model"
      }
      dict set loads $name $capacitance
      set pin [get_pins u_block/$name]
      foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
        set role [$edge role]
        if {$role ne "wire"} {
          lappend arcs "[get_full_name [$edge from_pin]] to [get_full_name [$edge to_pin]] ($role)"
        }
      }
    }

    # HARNESS CONSTRAINTS
    # The mode's own files, less what names the block's inside: its pins and
    # cells, the crossings, and the procedures that measure the mean arrival.
    set copy $work/harness_sdc
    file mkdir $copy
    set inside {get_pins|get_cells|get_nets}
    foreach source [glob $constraints/*.sdc] {
      set in [open $source]
      set text [read $in]
      close $in
      set out [open $copy/[file tail $source] w]
      puts -nonewline $out $text
      close $out
      dict set internal [file tail $source] [regexp $inside $text]
    }
    set in [open $constraints/$mode.sdc]
    set kept {}
    foreach line [split [read $in] "\n"] {
      set drop [regexp $inside $line]
      if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
        set name [file tail $file]
        set drop [expr {![string match {$constraints_dir/*} $file] || [dict get $internal $name]}]
      }
      if {$drop} {
        puts "harness leaves out: [string trim $line]"
      } else {
        lappend kept $line
      }
    }
    close $in
    set out [open $copy/$mode.sdc w]
    puts $out [join $kept "\n"]
    close $out

    proc at_mean_arrival {clock} {
      if {![dict exists $::references $clock]} {
        error "budgets count from $clock, which the block measured from no register"
      }
      return [list -clock $clock -reference_pin [get_pins reference_$clock/Y]]
    }
    read_checked $copy/$mode.sdc
    set_propagated_clock [all_clocks]

    # DERATES
    # The model's delay arcs are written without the block's derates, and its
    # checks with them. The top derates the instance's delays like any cell's
    # and leaves its checks alone, so the harness does exactly that. The
    # reference delays are exact.
    set_timing_derate -early -cell_delay 0.95 [get_cells u_block]
    set_timing_derate -late -cell_delay 1.05 [get_cells u_block]
    set_timing_derate -early -cell_check 1.0 [get_cells u_block]
    set_timing_derate -late -cell_check 1.0 [get_cells u_block]
    set_timing_derate -early -cell_delay 1.0 [get_cells reference_*]
    set_timing_derate -late -cell_delay 1.0 [get_cells reference_*]

    # REFERENCE ARRIVALS
    dict for {clock reference} $references {
      lassign $reference source pin late early
      set input [get_pins reference_$clock/A]
      set_assigned_delay -cell -max -from $input -to [get_pins reference_$clock/Y] \
        [expr {$late - [get_property $input arrival_max_rise]}]
      set_assigned_delay -cell -min -from $input -to [get_pins reference_$clock/Y] \
        [expr {$early - [get_property $input arrival_min_rise]}]
    }
    dict for {clock reference} $references {
      lassign $reference source pin late early
      set output [get_pins reference_$clock/Y]
      foreach {property block} [list arrival_max_rise $late arrival_min_rise $early] {
        set harness [get_property $output $property]
        if {abs($harness - $block) > 0.01} {
          fail "reference of $clock has $property $harness ps, the block's $pin $block ps"
        }
      }
    }

    # COMPARISON
    # Difference is model slack less block slack, so a positive one is optimistic.
    set compared 0
    set optimistic {}
    set missing {}
    foreach check {setup hold} {
      set lowest($check) {}
      set only($check) {}
      set neither($check) {}
    }
    set highest {}
    set differences [open $work/differences.txt w]
    foreach entry $ports {
      lassign $entry name direction block_setup block_hold
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        fail "the harness has no port $name"
      }
      set timed 0
      foreach check {setup hold} block [list $block_setup $block_hold] property {slack_max slack_min} {
        set harness [port_slack $port $property]
        if {$block eq "untimed" && $harness eq "untimed"} {
          lappend neither($check) $name
          continue
        }
        if {$harness eq "untimed"} {
          lappend missing "$name $check"
          continue
        }
        if {$block eq "untimed"} {
          lappend only($check) $name
          continue
        }
        set timed 1
        set difference [expr {$harness - $block}]
        puts $differences [format "%-22s %-5s %10.3f %10.3f %+9.3f" $name $check $block $harness $difference]
        if {$lowest($check) eq "" || $difference < [lindex $lowest($check) 0]} {
          set lowest($check) [list $difference $name]
        }
        if {$highest eq "" || $difference > [lindex $highest 0]} {
          set highest [list $difference "$name:$check"]
        }
        if {$difference > $tolerance} {
          lappend optimistic [format "%s %s %+.2f ps (model %.2f, block %.2f)" $name $check $difference $harness $block]
        }
      }
      incr compared $timed
    }
    close $differences

    # REPORT
    puts "clock ports, not compared: [join [lsort [lmap entry $clock_ports {lindex $entry 0}]] { }]"
    foreach entry $asynchronous {
      lassign $entry name direction block_setup block_hold
      puts [format "asynchronous, not compared: %s has no input delay in %s, so the top has no clock to time it against (model load %.2f fF, block's own bound: setup %s, hold %s)" \
        $name $mode [dict get $loads $name] $block_setup $block_hold]
    }
    foreach item $arcs {
      puts "arc on an asynchronous pin: $item"
    }
    foreach check {setup hold} {
      puts "untimed on both sides, $check ([llength $neither($check)]): [join [lsort -dictionary $neither($check)] { }]"
      puts "timed by the model alone, $check ([llength $only($check)]): [join [lsort -dictionary $only($check)] { }]"
    }
    foreach item $missing {
      puts "timed by the block alone: $item"
    }
    foreach item $optimistic {
      puts "optimistic: $item"
    }

    proc cell {pair} {
      if {$pair eq ""} {
        return [list - -]
      }
      return [list [format %+.2f [lindex $pair 0]] [lindex $pair 1]]
    }
    set failures {}
    if {$compared == 0} {
      lappend failures "no port is timed on both sides"
    }
    if {[llength $arcs] > 0} {
      lappend failures "[llength $arcs] arcs on asynchronous pins, first [lindex $arcs 0]"
    }
    if {[llength $missing] > 0} {
      lappend failures "[llength $missing] port checks timed by the block alone, first [lindex $missing 0]"
    }
    if {[llength $optimistic] > 0} {
      lappend failures "[llength $optimistic] port checks optimistic by more than $tolerance ps, first [lindex $optimistic 0]"
    }
    set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
    set row [format "%-10s %-6s %5d %9s %-22s %9s %-22s %9s %-28s %s" $mode $corner $compared \
      {*}[cell $lowest(setup)] {*}[cell $lowest(hold)] {*}[cell $highest] $verdict]
    set out [open $work/result.txt w]
    puts $out $row
    close $out
    puts "row $row"
    if {$verdict eq "FAIL"} {
      fail [join $failures "; "]
    }
    puts [format "PASS check_models %s %s: %d ports compared, no check optimistic by more than %.1f ps" \
      $mode $corner $compared $tolerance]
  }

  default {
    fail "unknown side $side"
  }
}
