# PHY WORD CLOCKS
foreach slot {0 1} {
    create_clock -name phy${slot}_clk_full -period 6410 [get_ports phy${slot}_clk_full]
    create_clock -name phy${slot}_clk_half -period 12820 [get_ports phy${slot}_clk_half]
}
set_clock_uncertainty -setup 130 [get_clocks {phy*_clk_full phy*_clk_half}]
set_clock_uncertainty -hold 10 [get_clocks {phy*_clk_full phy*_clk_half}]
