# Budgets count from the mean arrival of the core clock at the registers.
set core_io [at_mean_arrival core_clk]

# AXI MASTER
set_input_delay {*}$core_io -max 450 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core_io -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core_io -max 450 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core_io -min 0 [get_ports -filter "direction == output" m_axi_*]

# CONFIGURATION PORT
set_input_delay {*}$core_io -max 375 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$core_io -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$core_io -max 375 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$core_io -min 0 [get_ports -filter "direction == output" cfg_*]
