module bergamot_sdhc (core_clk,
    scan_en,
    cfg_irq,
    phy0_rx_sym0);
 input core_clk;
 input scan_en;
 output [1:0] cfg_irq;
 input [1:0] phy0_rx_sym0;
endmodule
