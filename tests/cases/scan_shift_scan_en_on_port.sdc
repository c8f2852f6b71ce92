# Deliberately bad input for scripts/check_scan_timing.tcl: scan_en is held at 1 on
# the port, so the clock gates block the shift clock and gated registers go untimed.
set constraints_dir constraints

# CLOCKS
# The word clocks stay defined because they still clock the glitch-free muxes'
# own synchronizers, which are not on the chains.
source $constraints_dir/clocks_scan.sdc
source $constraints_dir/clocks_phy.sdc

# CASE ANALYSIS
# Test mode: every test mux passes the shift clock and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Shift: the scan flops take their scan input and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
source $constraints_dir/environment.sdc

# PORTS
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_scan.sdc

# EXCEPTIONS
source $constraints_dir/crossings_mux.sdc
