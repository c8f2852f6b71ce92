set constraints_dir [file dirname [info script]]
set word_rate half

# CLOCKS
source $constraints_dir/clocks_core.sdc
source $constraints_dir/clocks_phy.sdc

# CASE ANALYSIS
# Functional mode: the test muxes pass the core and word clocks, and the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: the clock gates follow their enables and the scan flops their
# functional data.
set_case_analysis 0 [get_ports scan_en]

# Half rate: the full-rate leg is off, so the link trees carry one clock each.
set_case_analysis 0 [get_pins {u_slot0.u_clk_mux.u_nand_full/B u_slot1.u_clk_mux.u_nand_full/B}]

# Half rate: each glitch-free mux has its half-rate leg on.
set_case_analysis 1 [get_pins {u_slot0.u_clk_mux.u_nand_half/B u_slot1.u_clk_mux.u_nand_half/B}]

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
