Integration notes
=================

Bergamot-SDHC is a hard block for the strip between the image pipeline (north) and the video codec
(south). The die is 357.75 x 71.55 um around a 352.35 x 70.47 um core, an outline fixed at RTL
freeze. There are no pins on the long
edges. These notes list what the SoC must provide and what it gets.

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

At power-up, ``core_clk`` must run for at least 4 cycles while ``core_rst_n`` is asserted, so
that the rate selects in CTRL take their reset value. Each ``phyN_rst_n`` must then stay asserted
until both word clocks of slot N have run for at least 39 ns after that. The flops of each
glitch-free mux have no reset and settle within two cycles of each of the slot's word clocks once
the select is defined (2 x 12.82 + 2 x 6.41 = 38.5 ns). Until then the mux output can carry short
pulses, and a link reset synchronizer released during them can start from an unknown state. A slot
whose word clocks start later only needs its own PHY reset held longer. The netlist switch test
holds all resets for 100 core clocks, which covers both rules.

Software sequences
------------------

Every register write below is answered OKAY when it takes effect. A SLVERR answer means that the
write had no effect, and the access rules in ``interface.rst`` give the reasons.

Start a transfer
~~~~~~~~~~~~~~~~

1. After a core reset, wait until STATUS.LINK_READY is 1. Write CTRL with ENABLE, RATE_FULL and
   FULL_DUPLEX, and INT_ENABLE with the interrupts wanted.
2. Build the chain in memory: INTEGRATED descriptors, each pointing at a command descriptor set.
   The ADMA may read ahead past a set's last descriptor up to the end of its 4 KB page, so that
   memory must answer reads without an error.
3. Write DESC_ADDR_LO and DESC_ADDR_HI, then START with bit 0 set. START is refused while the
   slot is busy, aborting, disabled or not ready.
4. Wait for ``cfg_irq``. CMD_DONE is set for every response, and RESP_STATUS and RESP_INDEX hold
   the last one. XFER_DONE ends the chain. ERROR with the cause in ERR_STATUS is followed by
   ABORTED. Clear the bits by writing 1 to them.

Send a stop command during a data phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Wait until STATUS.CMD_OPEN is 1.
2. Write CMD_ARG, then CMD with the stop command's index and RESP_EXPECTED. If the write is
   answered SLVERR, CMD_OPEN has dropped in between, so read STATUS and start again.
3. Wait for CMD_DONE and read RESP_STATUS and RESP_INDEX. The data phase goes on meanwhile. If
   ERR_STATUS.TIMEOUT and ERROR are set instead, the card did not answer, CMD_OPEN is 1 again and
   the command may be sent once more.
4. Abort the transfer as below. The card has answered the stop command, so no further command is
   needed before the next START.

Abort a transfer
~~~~~~~~~~~~~~~~

1. Write CTRL with ABORT set and ENABLE, RATE_FULL and FULL_DUPLEX unchanged. A write that also
   changes one of them is refused and starts no abort.
2. Wait for ABORTED. CTRL.ABORT reads 1 and STATUS.ABORTING is 1 until then. The abort waits for
   the response to a command already sent, and part of the data of an aborted transfer may already
   be in memory or on the card.
3. Unless a stop command was answered before the abort, send one with CMD (RESP_EXPECTED set)
   and wait for CMD_DONE before the next START.
4. Clear INT_STATUS and ERR_STATUS.

If the card does not answer the command that the abort waits for, the response timeout ends the
wait after about 61 us with ERR_STATUS.TIMEOUT and ERROR, and ABORTED follows. No link reset is
needed.

Change rate or duplex
~~~~~~~~~~~~~~~~~~~~~

A slot's rate is changed with the slot idle and both of its PHY clocks running.

1. Wait until STATUS.BUSY is 0.
2. Write CTRL with the new RATE_FULL, keeping ENABLE and FULL_DUPLEX.
3. Wait until STATUS.RATE_IS_FULL equals RATE_FULL. ``phyN_rate_full`` has then changed too.

During the switch the slot's link clock may stop for a few cycles. Changing the card's own rate or
duplex mode is a matter of SD commands, sent before or after as the card requires. FULL_DUPLEX is
changed the same way, with the slot idle.

Recover a slot after a link reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Assert and release ``phyN_rst_n``. While the link is down, STATUS.LINK_READY is 0, START and CMD
   are refused, and a busy slot ends with ABORTED. The other slot is not affected.
2. Wait for INT_STATUS.LINK_RESET, then clear it and ABORTED. CTRL and the other registers have
   kept their values, and the link restarts with the host owning the lanes in half duplex.
3. Bring the card back to the state that the next transfer needs with direct commands. As after
   an abort, the card must have answered a command before the next START.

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
block. With the frozen outline there are seven sites, at x = 28.875 um and every 50 um after it
and y = 36.045 um from the die's lower left corner, starting with VDD. Each site is the middle of a
bundle of three 2 um M9 straps of its rail, from x - 4.33 um to x + 4.33 um, and the bump's
landing must cover the whole bundle: fed on its middle strap alone, the block's drop is 3.47% on
VSS at SS instead of 2.63%. The grid step writes the sources of the drop check, one on each strap of
each site. The block's static drop is held to 3% per rail at SS from those sites, at 73.5 mW with
the workload's activity and the SRAMs at their Liberty power plus the specification's 3.5 and 2 mW.
That is the block's own share, and the SoC's drop down to the bumps comes on top of it.

Test
----

- For shift, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` runs at up to 100 MHz. Every
  clock of the block then comes from ``scan_clk`` through its test mux, and the reset synchronizers
  are bypassed. The resets then act directly.
- There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 5 are in the core
  domain, with 1,720 or 1,721 flops each in the final layout, and chains 6 and 7 in the link domains of
  slot 0 and slot 1, with 520 each. Each chain inverts at every flop. The reset synchronizers, the
  glitch-free mux flops and the synchronizers (278 flops) are not on the chains.
- In functional use ``test_mode`` and ``scan_en`` must be held at 0. ``scan_en`` is also the test
  enable of every clock gate.
- In ``scan_shift`` every port is timed against ``scan_clk``, with 4.0 ns of the 10 ns period for
  the outside logic.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/views/``. ``make gds`` writes
the GDS. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - GDS
     - ``build/pnr/final.gds``
     - the SRAMs have no layout in the kit and stay as empty cells with their names
   * - LEF abstract
     - ``bergamot_sdhc.lef``
     - pins on M4 and M6 at the west and east edges, supply pins on M9
   * - timing models
     - ``bergamot_sdhc_MODE_CORNER.lib``
     - one for each of ``func_full``, ``func_half`` and ``scan_shift`` at ``ss``, ``tt`` and ``ff``
   * - netlists
     - ``bergamot_sdhc.v``, ``bergamot_sdhc.pg.v``
     - the first without taps, fill and decaps, for timing and simulation; the second with every
       cell and its supplies, for LVS
   * - parasitics
     - ``bergamot_sdhc_CORNER.spef``
     - one extraction written for each corner, since the kit has one set of RC rules; the corners
       differ in their cell libraries only
   * - constraints
     - ``bergamot_sdhc_MODE.sdc``
     - each mode's constraints as the block was timed, written at SS after the clock tree, times in
       ps and capacitances in fF

Notes for the top level:

- The models contain the block's own derates (5%, and 10% on paths through the SRAMs). The top
  must not derate the model cell again.
- The models carry no case analysis. In the functional modes the top must hold ``test_mode`` and
  ``scan_en`` at 0 and must not time ``scan_out``. The models still have the ``scan_out`` arcs that
  the block's constraints cut in those modes, because the model writer drops exceptions with
  ``-through`` and ``-to``. That makes them tighter, never looser.
- The models are written from the mode constraints without the input driving cell, so the top's
  own drivers are counted once.
- The constraints name their reference pins for the port budgets at SS. At TT and FF the sign-off
  picks its own, so the top should take the port budgets from the table in ``doc/interface.rst``.

The Liberty models and the SDC of ``func_half`` also cover slots running at different rates, since
the slots share no timed paths. Figures that rest on the SRAM macros' typical-only models are
estimates.
