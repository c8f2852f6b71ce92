P4 and P5: placement after the response timeout and the link-ready fix
======================================================================

Two RTL changes came between P3 and P5. The core side of the link gained a
response timer (an 8-bit counter with a registered carry into a second one, so
no 16-bit carry chain sits in one core clock), and the slot's link-ready flag is
now taken from the reset synchronizer's output. P4 placed the netlist with the
timer, P5 the netlist with both changes (synthesis: 41,018 cells, 11,642 flops,
12,158 um2 with the macros).

.. list-table::
   :header-rows: 1

   * - clock
     - P3 setup / hold (ps)
     - P4 setup / hold (ps)
     - P5 setup / hold (ps)
   * - core_clk
     - +57.3 / +14.0
     - +43.7 / +17.5
     - +34.2 / +13.7
   * - phy0_clk_full
     - +94.9 / -5.1
     - +195.7 / -5.7
     - +131.0 / -5.5
   * - phy1_clk_full
     - +83.8 / -5.4
     - +198.1 / -5.8
     - +133.9 / -5.0
   * - phy1_clk_half
     - +549.9
     - +521.1
     - +561.3
   * - scan_clk
     - +286.5 / +13.9
     - +195.7 / +14.5
     - +223.1 / +16.2

The core clock lost 23 ps from P3 to P5. Of the forty worst core endpoints in
P5, read from a timing report of its placed design with the flow constraints,
38 are in slot 0's ADMA, one in slot 1's and one is ``m_axi_araddr``. They are
the descriptor fetch request (``df_valid`` at +34.1 ps, then ``df_beats`` and
``df_addr`` from +42 ps), the 64-bit chain address (``chain_next`` from
+42.6 ps), ``cmd_arg`` and ``tran_addr``. Neither RTL change touched those registers. All
stay above the -47 ps that the trial placement allows, but the margin left for
the clock tree's skew is small, so the tree stage starts with these paths.

P5 core 352.35 x 70.47 um, 52.83% at the floorplan, 44,715 cells and 1,914 taps,
2.9% SLVT, no global-route overflow (the tightest gcell, under slot 0 bank 1, at
121%), static drop 1.82% on VDD and 1.91% on VSS at 0.63 V from the flow's own
analysis with default activity (an estimate). The floorplan check, the scan
timing check (11,364 scan inputs timed, and 1,724 untimed with the bad case),
equivalence of the placed netlist and sign-off's early run all passed.

What was not run: no clock tree, routing, extraction, fast-corner timing or
whole sign-off run exists for P5.
