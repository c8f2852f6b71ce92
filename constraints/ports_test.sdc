# SCAN PORTS
# The chains carry data only in shift. Their ports get the budgets of shift
# against the clock of each chain's domain, and are then cut in this mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay -clock core_clk -max 4000 $core_scan_in
set_input_delay -clock core_clk -min 0 $core_scan_in
set_output_delay -clock core_clk -max 4000 $core_scan_out
set_output_delay -clock core_clk -min 0 $core_scan_out
foreach slot {0 1} {
    set chain [expr {6 + $slot}]
    set_input_delay -clock phy${slot}_clk_$word_rate -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock phy${slot}_clk_$word_rate -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock phy${slot}_clk_$word_rate -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock phy${slot}_clk_$word_rate -min 0 [get_ports "scan_out\[$chain\]"]
}

# Chain data into the first scan flops only matters in shift, which has its own mode.
set_false_path -from [get_ports scan_in*]

# Chain data out of the last scan flops only matters in shift, which has its own mode.
set_false_path -to [get_ports scan_out*]
