# SETTINGS
set mode $::env(MUX_MODE)
set sdc [expr {[info exists ::env(MUX_SDC)] && $::env(MUX_SDC) ne "" ? $::env(MUX_SDC) : "constraints/$mode.sdc"}]

# LIBRARIES AND LAYOUT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MUX_DEF)
read_sdc $sdc

# PATHS BETWEEN EACH MUX'S SOURCES
# Only the first stages of the slot's own leg synchronizers may be timed from
# one source clock to the other.
set failed 0
set total 0
foreach slot {0 1} {
  set allowed [list u_slot${slot}.u_clk_mux.u_full_sync1/D u_slot${slot}.u_clk_mux.u_half_sync1/D]
  foreach {from to} [list phy${slot}_clk_full phy${slot}_clk_half phy${slot}_clk_half phy${slot}_clk_full] {
    if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
      puts "FAIL $mode $from -> $to: the mode does not define both clocks"
      incr failed
      continue
    }
    set counts {setup 0 hold 0}
    set strays {}
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 10 -unique_paths_to_endpoint \
        -slack_max 1e30 -slack_min -1e30]
      foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        dict incr counts $check
        set start [get_full_name [[[$end path] start_path] pin]]
        set line [format "%s %s from %s, slack %.1f ps" $check $endpoint $start [expr {[$end slack] * 1e12}]]
        # Flat and kept hierarchy names compare alike.
        if {[string map {/ .} $endpoint] ni [string map {/ .} $allowed]} {
          lappend strays $line
        } else {
          puts "  $line"
        }
      }
    }
    set timed [expr {[dict get $counts setup] + [dict get $counts hold]}]
    incr total $timed
    set head [format "%s %s -> %s: %d setup and %d hold paths" $mode $from $to [dict get $counts setup] [dict get $counts hold]]
    if {[llength $strays] > 0} {
      puts "FAIL $head, [llength $strays] of them ending outside the select synchronizers, such as"
      foreach line [lrange $strays 0 9] {
        puts "  $line"
      }
      incr failed
    } elseif {$timed == 0} {
      puts "FAIL $head, nothing timed: the select synchronizer bound is missing"
      incr failed
    } else {
      puts "PASS $head, all into the select synchronizers"
    }
  }
}

if {$failed > 0} {
  puts "FAIL check_mux_isolation: $mode fails in $failed of the 4 directions between mux sources"
  exit 1
}
puts "PASS check_mux_isolation: $total paths in $mode between the mux sources, all into the select synchronizers"
exit 0
