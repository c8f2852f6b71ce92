# The fast grade: the block of the specification with its core clock at
# 1.2 GHz and the SRAM power scaled to it. Every other bar is the 1.066 GHz
# grade's, unchanged: uncertainties, port budgets, outline, layers, IR drop,
# throughput and latency.
kind = "block"
kit = "asap7"
cells = 100000                          # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                         # per rail

[routing]
top_layer = "M7"                        # signals on M1 to M7
top_supply_layer = "M9"                 # M8 and M9 carry power

[power]
# The specification's SRAM power is at 1.066 GHz; here it is scaled by the
# clock ratio 0.938/0.833 and rounded up, since an SRAM's power is mostly
# its access energy times the clock.
macro_mw = { fakeram_256x64 = 3.95, fakeram7_128x64 = 2.26 }

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func_full", "func_half"]
period_ns = 0.833                       # the fast grade: 1.2 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["phy0_clk_full", "phy1_clk_full"]
modes = ["func_full", "func_half", "scan_shift"]
period_ns = 6.41                        # 156 MHz, 1.56 Gb/s
uncertainty_ns = [0.010, 0.130]

[[timing.clock]]
name = ["phy0_clk_half", "phy1_clk_half"]
modes = ["func_full", "func_half", "scan_shift"]
period_ns = 12.82                       # 78 MHz, 0.78 Gb/s
uncertainty_ns = [0.010, 0.130]

# The specification gives no setup uncertainty for shift; the word clocks' figure is used.
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0                        # 100 MHz
uncertainty_ns = [0.010, 0.130]

# PORTS
[[timing.port]]
name = ["m_axi_*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Symbols are timed to the selected word clock at the pin, at both rates.
[[timing.port]]
name = ["phy0_*", "phy1_*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
against = "pin"

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_min_slot_mbps"          # FIGURE slot_mbps: line rate of one slot in a window, half duplex, 156 MHz
min = 312.0

[[goal]]
figure = "bench_max_grant_latency_clocks"   # FIGURE grant_latency_clocks: full duplex, no contention
max = 8

# Outline fixed at RTL freeze: 5:1 at 53% starting utilization of the frozen netlist,
# die 357.75 x 71.55 um.
[[goal]]
figure = "die_area_um2"
min = 25590
max = 25605
