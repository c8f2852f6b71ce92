set constraints_dir constraints
set word_rate full

# CLOCKS
source $constraints_dir/clocks_core.sdc
source $constraints_dir/clocks_phy.sdc

# CASE ANALYSIS
# The fault: test_mode is held at 1 in a functional mode, so every test mux
# passes the shift clock, which this mode leaves undefined, and no functional
# clock reaches the registers behind it.
set_case_analysis 1 [get_ports test_mode]

# Functional mode: the clock gates follow their enables and the scan flops their
# functional data.
set_case_analysis 0 [get_ports scan_en]

# Full rate: each glitch-free mux has its full-rate leg on.
set_case_analysis 1 [get_pins {u_slot0.u_clk_mux.u_nand_full/B u_slot1.u_clk_mux.u_nand_full/B}]

# Full rate: the half-rate leg is off, so the link trees carry one clock each.
set_case_analysis 0 [get_pins {u_slot0.u_clk_mux.u_nand_half/B u_slot1.u_clk_mux.u_nand_half/B}]

# ENVIRONMENT
source $constraints_dir/environment.sdc

# PORTS
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_core.sdc
source $constraints_dir/ports_phy.sdc
source $constraints_dir/ports_test.sdc

# EXCEPTIONS
source $constraints_dir/resets.sdc
source $constraints_dir/crossings_link.sdc
source $constraints_dir/crossings_mux.sdc
