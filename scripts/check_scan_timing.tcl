# Fails when a scan flop's shift path is untimed in the scan_shift sign-off mode.
# Usage: SCAN_DEF=placed.def SCAN_SDC=constraints/scan_shift.sdc, with the flow's
# LIB_FILES, TECH_LEF, SC_LEF and ADDITIONAL_LEFS in the environment.

# LIBRARIES AND LAYOUT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
read_sdc $::env(SCAN_SDC)

# SCAN INPUTS
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set scan_inputs [get_pins -of_objects $scan_flops -filter "direction == input && lib_pin_name == SI"]
if {[llength $scan_inputs] == 0} {
  puts "FAIL check_scan_timing: no scan flops in $::env(SCAN_DEF)"
  exit 1
}

# An untimed pin reads an infinite slack.
set untimed {}
foreach pin $scan_inputs {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e20} {
    lappend untimed [get_full_name $pin]
  }
}

if {[llength $untimed] > 0} {
  puts "FAIL check_scan_timing: [llength $untimed] of [llength $scan_inputs] scan inputs are untimed in shift, for example:"
  foreach pin [lrange $untimed 0 4] {
    puts "  $pin"
  }
  exit 1
}
puts "PASS check_scan_timing: [llength $scan_inputs] scan inputs timed in shift"
exit 0
