# LIBRARIES AND LAYOUT
foreach lib $::env(SWITCH_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SWITCH_DEF)

# PARASITICS
# A placed design has no extraction yet, so its wires are estimated.
if {[info exists ::env(SWITCH_SPEF)] && $::env(SWITCH_SPEF) ne ""} {
  read_spef $::env(SWITCH_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# PORT DRIVERS
# The drivers and loads of the constraints. write_sdf leaves their derates out.
source constraints/environment.sdc

# CLOCK PATH SLEWS
# A pin takes the worst slew of all arcs into it, so the slow enable and
# test-mode arcs would set the slew at the clock pins of the muxes. The slews
# are read with those arcs cut, then assigned to the clock pins with the arcs
# restored, so every arc keeps its own delay.
set static_arcs [get_cells {u_slot*.u_clk_mux.u_nand_full u_slot*.u_clk_mux.u_nand_half
  u_slot*.u_test_mux.u_nand_func u_slot*.u_test_mux.u_nand_out}]
set clock_pins [get_pins {u_slot*.u_clk_mux.u_nand_out/A u_slot*.u_clk_mux.u_nand_out/B
  u_slot*.u_test_mux.u_nand_func/A u_slot*.u_test_mux.u_nand_out/A}]

set_disable_timing -from B -to Y $static_arcs
set clock_slews {}
foreach pin $clock_pins {
  foreach bound {min max} {
    foreach edge {rise fall} {
      lappend clock_slews [list $pin $bound $edge [get_property $pin slew_${bound}_$edge]]
    }
  }
}
unset_disable_timing -from B -to Y $static_arcs

foreach slew $clock_slews {
  lassign $slew pin bound edge value
  set_assigned_transition -$edge -$bound $value $pin
}

# DELAYS
write_sdf -divider . -digits 3 -no_timestamp $::env(SWITCH_SDF)

# NETLIST
# Written from the same layout, so every instance of the SDF is found in it.
write_verilog $::env(SWITCH_VERILOG)
