S1: first synthesis and the lane FIFO depth
===========================================

We synthesized the whole design once at each allowed lane FIFO depth, with
registers kept, flops in LVT and logic in RVT (``make synth-depths``).

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - area with macros (um2)
   * - 8
     - 37,617
     - 10,780
     - 11,653
   * - 16
     - 40,429
     - 11,484
     - 12,067
   * - 32
     - 45,542
     - 12,828
     - 12,808

The first placement at depth 16 (run P1) had 43,624 cells before the clock tree
and hold repair. The tree, hold buffers on the 40 PHY inputs and the SRAM inputs,
and repair usually add 8 to 15% on this kit, which puts depth 16 at about 47,000
to 50,000 placed cells, depth 32 at about 53,000 to 56,000 and depth 8 at about
45,000. Depth 16 lands nearest the 50,000-cell estimate, so ``LANE_FIFO_DEPTH``
stays at 16. Throughput at depth 8 is checked by ``make sim-depth8``.

The synthesis estimate of the worst core slack was -188 ps with ideal clocks and
fan-out wires, before any repair. The worst path was the ADMA's 64-bit
descriptor address increment. Placement (P1) met it, so the RTL was not changed
for it.
