P1 to P3: placement and the first RTL timing fix
================================================

P1 placed the depth-16 netlist on a 351.0 x 70.2 um core (5:1, 52.8% at the
floorplan) with the buffer SRAMs as four face-to-face pairs flush north, the
descriptor SRAM in the NoC zone and both link domains fenced at the west end.
Global routing had no overflow; the tightest gcell under slot 0 bank 1 reached
121% of what detailed routing can fill.

P2 placed the netlist after the command path change (commands taken during a
data phase). Its worst core path, at -15.4 ps, was new:

.. code-block:: text

   Startpoint: u_desc_buf.stage_rd_ptr[0]$_DFFE_PP_
   Endpoint: u_desc_buf.staging_free[2]$_DFF_P_
   ...  OR2x2 (fan-out 14) ... FAx1 ... FAx1 ... OA211x2
                             890.0   data arrival time
                             874.6   data required time
                             -15.4   slack (VIOLATED)

The staging free count took the same cycle's pop, which depends on the
descriptor SRAM arbiter, and then subtracted. The free count now leaves out that
pop and reads one entry low for one cycle, which can only delay a descriptor
fetch by a clock. The next 40 core endpoints in P2 had +16 ps or more.

.. list-table::
   :header-rows: 1

   * - clock
     - P1 setup / hold (ps)
     - P2 setup / hold (ps)
     - P3 setup / hold (ps)
   * - core_clk
     - +15.7 / +12.4
     - -15.4 / +16.3
     - +57.3 / +14.0
   * - phy0_clk_full
     - +134.5 / -5.7
     - +109.1 / -5.7
     - +94.9 / -5.1
   * - phy1_clk_full
     - +158.9 / -5.8
     - +72.5 / -5.4
     - +83.8 / -5.4
   * - phy0_clk_half
     - +632.9
     - +492.1
     - +531.9
   * - scan_clk
     - +324.6 / +15.6
     - +291.8 / +15.2
     - +286.5 / +13.9

The negative hold on the word clocks is the PHY RX inputs with a zero minimum
input delay. It grows with the link tree's insertion and is repaired after the
tree. The remaining worst core paths in P3 are the ADMA state and address
registers and the link core's command shift register, all with more than 60 ps.

P3 also measured, from the flow's own analysis with default activity (an
estimate, with typical-only SRAM views): static drop 1.79% on VDD and 1.88% on
VSS at 0.63 V, and 2.3% SLVT cells. The placed design passed the floorplan check,
the scan timing check, equivalence with the RTL and sign-off's early run.
