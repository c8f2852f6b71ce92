include = "signoff/bergamot_sdhc.limits.toml"
name = "bergamot_sdhc-1_6"
design = "eco/design_1_6.json"

[vars]
layout = "build/r1_6_spares/pnr"           # -D layout=build/OTHER judges a trial layout

[files]
synth = "build/r1_6/synth/bergamot_sdhc.synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
# The patched copy of the constraints bounds the new leg-enable crossings and
# the links' reset from the core reset's third stage.
[[mode]]
name = "func_full"
sdc = ["build/r1_6/src/constraints/func_full.sdc"]

[[mode]]
name = "func_half"
sdc = ["build/r1_6/src/constraints/func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["build/r1_6/src/constraints/scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "every burst is INCR of 16-byte beats with fixed cache and protection attributes, as doc/interface.rst gives them"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "SLVERR and DECERR both set bit 1, which is all the master reads; the block makes no exclusive access, so EXOKAY never comes"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rate_full_q"]
to = ["u_slot*.u_clk_mux.u_full_sync1", "u_slot*.u_clk_mux.u_half_sync1"]
gated_by = ["u_slot*.u_clk_mux.u_full_sync2", "u_slot*.u_clk_mux.u_half_sync2"]
reason = "each glitch-free mux leg's first stage takes the rate select gated by the other leg's enable, which is the mux's own handshake. Case analysis on the legs makes that enable constant only where its net reaches the leg's NAND unbuffered, which a repair buffer may change"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_regs.enable_q",
  "u_regs.full_duplex_q",
  "u_regs.rate_full_q",
  "u_slot*.u_rx_fifo*.read_gray",
  "u_slot*.u_rx_fifo*.write_gray",
  "u_slot*.u_tx_fifo*.read_gray",
  "u_slot*.u_tx_fifo*.write_gray",
  "u_slot0.u_cmd_fifo.read_gray",
  "u_slot0.u_cmd_fifo.write_gray",
  "u_slot0.u_link_core.abort_req",
  "u_slot0.u_link_core.rx_grant_req",
  "u_slot0.u_link_phy.abort_ack",
  "u_slot0.u_link_phy.err_bad_symbol_toggle",
  "u_slot0.u_link_phy.err_rx_overflow_toggle",
  "u_slot0.u_link_phy.err_unexpected_toggle",
  "u_slot0.u_link_phy.owns",
  "u_slot0.u_link_phy.tx_window_gray",
  "u_slot1.u_cmd_fifo.read_gray",
  "u_slot1.u_cmd_fifo.write_gray",
  "u_slot1.u_link_core.abort_req",
  "u_slot1.u_link_core.rx_grant_req",
  "u_slot1.u_link_phy.abort_ack",
  "u_slot1.u_link_phy.err_bad_symbol_toggle",
  "u_slot1.u_link_phy.err_rx_overflow_toggle",
  "u_slot1.u_link_phy.err_unexpected_toggle",
  "u_slot1.u_link_phy.owns",
  "u_slot1.u_link_phy.tx_window_gray",
]
reason = "control levels, toggles and Gray-coded pointers and window counts, each bit into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_slot*.u_tx_fifo*.memory", "u_slot*.u_cmd_fifo.memory", "u_slot*.u_rx_fifo*.memory"]
reason = "lane and command FIFO words, read only once the write pointer has passed the reader's synchronizer, so a word is still when it is read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.sync_q1", "u_core_rst.sync_q2", "u_port_rst.sync_q1", "u_port_rst.sync_q2", "u_link_release.stage_q",
  "rst_east_pipe", "rst_west_pipe", "u_slot*.u_link_rst.sync_q*", "u_slot*.link_rst", "u_slot*.u_sync_link_down.sync_q1"]
modes = ["func_full", "func_half"]
reason = "asserted through the reset synchronizers' asynchronous clear and released on their second stage; the pipelines behind them are further stages. The port gates' copy at the east edge is one more such synchronizer, and the core reset's third stage is cleared the same way. Each link's reset synchronizer is cleared through that third stage's own clear, and the link-down synchronizer reads the link synchronizer's output"

[[crossing]]
scheme = "reset"
from = ["phy0_rst_n", "phy1_rst_n"]
to = ["u_slot*.u_link_rst.sync_q*", "u_slot*.link_rst", "u_slot*.u_sync_link_down.sync_q1"]
modes = ["func_full", "func_half"]
reason = "each PHY reset is asserted through its link reset synchronizer's clear and released on its second stage"

[[crossing]]
scheme = "reset"
from = ["u_link_release.stage_q"]
to = ["u_slot*.u_link_rst.sync_q*", "u_slot*.link_rst"]
modes = ["func_full", "func_half"]
reason = "the core reset's third stage (u_link_release) clears each link's reset synchronizer and is released one core clock after the core's synchronizer; the link releases on its own second stage"

[[crossing]]
scheme = "reset"
from = ["u_slot0.u_link_rst.sync_q2", "u_slot1.u_link_rst.sync_q2"]
modes = ["func_full", "func_half"]
reason = "a link reset read in the core through the two-flop link-down synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_slot*.u_clk_mux.u_full_sync2", "u_slot*.u_clk_mux.u_half_sync2"]
gated_by = ["u_regs.rate_full_q"]
reason = "each glitch-free mux leg enable, on its own word clock, into a two-flop synchronizer of the core (u_sync_rate_is_full, u_sync_rate_is_half), and into the other leg's first stage, gated by the rate select as the mux's handshake. Case analysis on the legs holds an enable constant where its net reaches the leg NAND unbuffered, and the search then finds no crossing from it; the bound of the crossings into the core is in the patched crossings_mux.sdc"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# The drop is read at the slow corner, 0.63 V, where the specification sets
# its targets. The SoC's bump sites on the block's M9 straps, every 50 um along the strip,
# rails alternating. The flow writes these points from the outline into
# build/pnr/reports/power_sources.toml and stops if one misses a strap of its
# rail; these lines follow the outline of run P5.
[power]
corner = "SS"
sources.VDD = [["M9", 25.542, 36.045], ["M9", 28.875, 36.045], ["M9", 32.208, 36.045], ["M9", 125.542, 36.045], ["M9", 128.875, 36.045], ["M9", 132.208, 36.045], ["M9", 225.542, 36.045], ["M9", 228.875, 36.045], ["M9", 232.208, 36.045], ["M9", 325.542, 36.045], ["M9", 328.875, 36.045], ["M9", 332.208, 36.045]]
sources.VSS = [["M9", 75.542, 36.045], ["M9", 78.875, 36.045], ["M9", 82.208, 36.045], ["M9", 175.542, 36.045], ["M9", 178.875, 36.045], ["M9", 182.208, 36.045], ["M9", 275.542, 36.045], ["M9", 278.875, 36.045], ["M9", 282.208, 36.045]]

# OUTLINE
# Fixed at RTL freeze from the frozen netlist: 5:1 at 53% starting utilization
# (doc/plan.rst, Floorplan).
[[goal]]
figure = "die_width_um"
min = 357.74
max = 357.76

[[goal]]
figure = "die_height_um"
min = 71.54
max = 71.56

[[goal]]
figure = "core_width_um"
min = 352.34
max = 352.36

[[goal]]
figure = "core_height_um"
min = 70.46
max = 70.48

# SPARE CELLS
# Release 1.6 is laid out afresh, and flow/spares.tcl then adds release 1.4's
# islands of spare cells to its routed layout. The layout's synthesis and
# constraints stand.
[frozen]
start = "build/r1_6/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_DFFHQNx1_*", "spare_*_DFFASRHQNx1_*"]
reason = "the 46 spare flops (two plain flops in each of the 19 islands and a reset synchronizer pair in four) are counted as flops added to the clock tree, though each clock pin is tied low and reaches no clock"

[[goal]]
figure = "cells_added"
min = 510
max = 510

[[goal]]
figure = "cells_moved"
max = 0
