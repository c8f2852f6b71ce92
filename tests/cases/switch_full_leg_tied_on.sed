/\\u_slot0\.u_clk_mux\.u_nand_full /,/;/s/\.B([^)]*)/.B(1'b1)/
