set constraints_dir [file dirname [info script]]

# CLOCKS
# The word clocks stay defined because they still clock the glitch-free muxes'
# own synchronizers, which are not on the chains.
source $constraints_dir/clocks_scan.sdc
source $constraints_dir/clocks_phy.sdc

# CASE ANALYSIS
# Test mode: every test mux passes the shift clock and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Shift: the scan flops take their scan input. The case is set on their SE pins
# and not on scan_en, because a clock gate whose test enable is held at 1 passes
# no edge in the timer and would leave every gated register untimed in shift.
# The gates' test enables stay free, so their clocks propagate.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && lib_pin_name == SE"]

# ENVIRONMENT
source $constraints_dir/environment.sdc

# PORTS
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_scan.sdc

# EXCEPTIONS
source $constraints_dir/crossings_mux.sdc
