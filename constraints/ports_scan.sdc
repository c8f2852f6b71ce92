# Shift times every port against the shift clock at the registers. The reset
# pins are included: with the synchronizers bypassed they are plain inputs of
# the shift clock's registers.
set scan_io [at_mean_arrival scan_clk]

# SHIFT PORTS
set_input_delay {*}$scan_io -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan_io -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_io -max 4000 [all_outputs]
set_output_delay {*}$scan_io -min 0 [all_outputs]
