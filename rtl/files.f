rtl/sdhc_sync.sv
rtl/sdhc_reset_sync.sv
rtl/sdhc_clock_gate.sv
rtl/sdhc_clock_mux_gf.sv
rtl/sdhc_clock_mux_test.sv
rtl/sdhc_sram_256x64.sv
rtl/sdhc_sram_128x64.sv
rtl/sdhc_lane_fifo.sv
rtl/sdhc_data_buf.sv
rtl/sdhc_desc_buf.sv
rtl/sdhc_link_phy.sv
rtl/sdhc_link_core.sv
rtl/sdhc_adma.sv
rtl/sdhc_axi_master.sv
rtl/sdhc_regs.sv
rtl/sdhc_slot.sv
rtl/bergamot_sdhc.sv
