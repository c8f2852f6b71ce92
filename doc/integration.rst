Integration notes
=================

Bergamot-SDHC is a hard block for the strip between the image pipeline (north) and the video codec
(south). It is 366 x 73 um as first estimated (the final outline is fixed at RTL freeze), with no
pins on its long edges. These notes list what the SoC must provide and what it gets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - note
   * - ``core_clk``
     - 1.066 GHz
     - SoC PLL, half the LPDDR4X-4266 command clock
     - shared with the NoC. The block's insertion is under 350 ps to match the NoC's leaf latency.
   * - ``phy0_clk_full``, ``phy1_clk_full``
     - 156 MHz
     - the slot's PHY divider
     - asynchronous to the core and to the other PHY
   * - ``phy0_clk_half``, ``phy1_clk_half``
     - 78 MHz
     - the slot's PHY divider
     - asynchronous to the core and to the other PHY
   * - ``scan_clk``
     - 100 MHz
     - tester
     - shift only

Both PHY clocks of a slot must run whenever the slot's rate is changed. The PHY ports are timed to
whichever of the two clocks the slot's rate selects, as seen at the block's pins. The PHY's
parallel interface must be timed to the same clock.

Resets
------

``core_rst_n``, ``phy0_rst_n`` and ``phy1_rst_n`` are active low and may be asserted asynchronously
and in any order. Each is released through a synchronizer in its own domain, so no release
sequence is needed. Each may be asserted alone.

- ``core_rst_n`` resets the whole block, both links included, and closes the configuration and AXI
  handshakes at once. It is also the AXI interface reset, so the NoC router port facing the block
  must be reset with it. A burst open at the router port is not completed by the block.
- ``phyN_rst_n`` resets slot N only. The slot's running transfer is aborted, its AXI bursts are
  finished (reads drained and dropped, writes completed with ``m_axi_wstrb`` zero), and the other
  slot and the configuration port keep working.

Rate and duplex changes
-----------------------

A slot's rate is changed with the slot idle and both of its PHY clocks running.

1. Wait until STATUS.BUSY is 0.
2. Write CTRL with the new RATE_FULL, keeping ENABLE and FULL_DUPLEX.
3. Wait until STATUS.RATE_IS_FULL equals RATE_FULL. ``phyN_rate_full`` has then changed too.

During the switch the slot's link clock may stop for a few cycles. Changing the card's own rate or
duplex mode is a matter of SD commands, sent before or after as the card requires. FULL_DUPLEX is
changed the same way, with the slot idle.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - east
     - ``m_axi_*``, ``cfg_*``, ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out`` (565 pins)
     - M4 and M6
   * - west, north half
     - ``phy0_*`` (46 pins)
     - M4 and M6
   * - west, south half
     - ``phy1_*`` (46 pins)
     - M4 and M6

The block expects every input driven as by a ``BUFx4_ASAP7_75t_L`` and every output loaded with
10 fF. The port budgets are in the targets table of ``plan.rst``.

Power
-----

The block has VDD and VSS only. Its supply pins are the M9 straps of its mesh. The SoC feeds them
from bump sites every 50 um along the strip, alternating between VDD and VSS, at mid-height of the
block. The sign-off drop check uses these points as its sources, with the coordinates listed in the
sign-off configuration. The block's static drop is held to 3% per rail from those points, which
is the block's own share. The SoC's drop down to the bumps comes on top of it.

Test
----

- For shift, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` runs at up to 100 MHz. Every
  clock of the block then comes from ``scan_clk`` through its test mux, and the reset synchronizers
  are bypassed. The resets then act directly.
- There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 5 are in the core
  domain, chain 6 in slot 0's link domain and chain 7 in slot 1's. Chain lengths are recorded in
  runs/ at the stitch step.
- In functional use ``test_mode`` and ``scan_en`` must be held at 0. ``scan_en`` is also the test
  enable of every clock gate.
- In ``scan_shift`` every port is timed against ``scan_clk``, with 4.0 ns of the 10 ns period for
  the outside logic.

Hand-off views
--------------

All views are produced by the flow from the signed-off database and are not in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - per
     - status
   * - GDS
     - block
     - to be produced by the flow
   * - LEF abstract
     - block
     - to be produced by the flow
   * - Liberty timing model
     - mode (``func_full``, ``func_half``, ``scan_shift``) and corner (SS, TT, FF)
     - to be produced by the flow
   * - netlist, scan chains stitched
     - block
     - to be produced by the flow
   * - SPEF
     - corner
     - to be produced by the flow
   * - SDC
     - mode (``func_full``, ``func_half``, ``scan_shift``)
     - to be produced by the flow, from ``constraints/``

The Liberty models and the SDC of ``func_half`` also cover slots running at different rates, since
the slots share no timed paths. Figures that rest on the SRAM macros' typical-only models are
estimates.
