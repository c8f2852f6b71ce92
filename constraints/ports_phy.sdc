# PHY SYMBOLS
# Timed at the pins against the word clock that the mode selects.
foreach slot {0 1} {
    set word_clock phy${slot}_clk_$word_rate
    set inputs [get_ports "phy${slot}_rx_sym0* phy${slot}_rx_sym1*"]
    set outputs [get_ports "phy${slot}_tx_sym0* phy${slot}_tx_sym1* phy${slot}_lane_dir* phy${slot}_rate_full"]
    set_input_delay -clock $word_clock -max 2600 $inputs
    set_input_delay -clock $word_clock -min 0 $inputs
    set_output_delay -clock $word_clock -max 2600 $outputs
    set_output_delay -clock $word_clock -min 0 $outputs
}
