{
  "top": "bergamot_sdhc",
  "files": [
    "build/fast_1_6/src/rtl/sdhc_sync.sv",
    "build/fast_1_6/src/rtl/sdhc_reset_sync.sv",
    "build/fast_1_6/src/rtl/sdhc_reset_stage.sv",
    "build/fast_1_6/src/rtl/sdhc_clock_gate.sv",
    "build/fast_1_6/src/rtl/sdhc_clock_mux_gf.sv",
    "build/fast_1_6/src/rtl/sdhc_clock_mux_test.sv",
    "build/fast_1_6/src/rtl/sdhc_sram_256x64.sv",
    "build/fast_1_6/src/rtl/sdhc_sram_128x64.sv",
    "build/fast_1_6/src/rtl/sdhc_lane_fifo.sv",
    "build/fast_1_6/src/rtl/sdhc_data_buf.sv",
    "build/fast_1_6/src/rtl/sdhc_desc_buf.sv",
    "build/fast_1_6/src/rtl/sdhc_link_phy.sv",
    "build/fast_1_6/src/rtl/sdhc_link_core.sv",
    "build/fast_1_6/src/rtl/sdhc_adma.sv",
    "build/fast_1_6/src/rtl/sdhc_axi_master.sv",
    "build/fast_1_6/src/rtl/sdhc_regs.sv",
    "build/fast_1_6/src/rtl/sdhc_slot.sv",
    "build/fast_1_6/src/rtl/bergamot_sdhc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "phy0_clk_full",
      "period_ns": 6.41,
      "target_ns": 6.41
    },
    {
      "port": "phy0_clk_half",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "phy1_clk_full",
      "period_ns": 6.41,
      "target_ns": 6.41
    },
    {
      "port": "phy1_clk_half",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bergamot_sdhc_tb",
    "files": [
      "build/fast_1_6/src/tb/bergamot_sdhc_tb_pkg.sv",
      "build/fast_1_6/src/tb/bergamot_sdhc_tb_models.sv",
      "build/fast_1_6/src/tb/bergamot_sdhc_tb_if.sv",
      "build/fast_1_6/src/tb/bergamot_sdhc_tb_bench.sv",
      "build/fast_1_6/src/tb/bergamot_sdhc_axi_mem.sv",
      "build/fast_1_6/src/tb/bergamot_sdhc_card.sv",
      "build/fast_1_6/src/tb/bergamot_sdhc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=halfrate",
      "+test=rates",
      "+test=corerst",
      "+test=phy0rst",
      "+test=phy1rst",
      "+test=errors",
      "+test=collide",
      "+test=reads",
      "+test=abort",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fast_1_6/src/tb/bergamot_sdhc_tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/fast_1_6/src/constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_slot_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
