Integration notes
=================

Bergamot-SDHC is a hard block for the strip between the image pipeline (north) and the video codec
(south). The die is 357.75 x 71.55 um around a 352.35 x 70.47 um core, an outline fixed at RTL
freeze. There are no pins on the long edges. These notes list what the SoC must provide and what it
gets.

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

The clock insertion from each pin to the registers and SRAM clock pins, measured on release 1.6's
final layout with its extracted wires (run N3, clock tree check), is below. The NoC's leaf latency should
be matched to the core clock's mean. A link clock's figure runs from the PHY pin through both muxes.

.. list-table::
   :header-rows: 1

   * - clock
     - SS mean / max (ps)
     - TT mean / max (ps)
     - FF mean / max (ps)
   * - ``core_clk``
     - 308.7 / 347.5
     - 231.5 / 265.1
     - 189.7 / 221.5
   * - ``phy0_clk_full``
     - 243.9 / 250.5
     - 171.6 / 181.8
     - 132.6 / 144.4
   * - ``phy1_clk_full``
     - 255.2 / 261.0
     - 177.8 / 182.4
     - 136.1 / 142.0
   * - ``phy0_clk_half``
     - 246.0 / 252.5
     - 172.6 / 182.8
     - 132.6 / 144.5
   * - ``phy1_clk_half``
     - 252.4 / 258.2
     - 175.8 / 180.4
     - 134.6 / 140.5

A slot's rate select (CTRL.RATE_FULL) reaches its glitch-free mux through two flops in each source
domain. A switch takes at most 29 ns from the CTRL write until the new clock alone is on (the old
leg drops within one and a half of its cycles, then the new leg comes on within one and a half of
its own), and the link domain may see no clock edge for up to that long. The netlist switch test
measured up to 95.7 ns from the write to three whole periods of the new clock (run R9c).
RATE_IS_FULL follows the full-rate leg, so after a switch to half rate it can read 0 up to 19.2 ns
before the half-rate clock is on. From release 1.1 the register file refuses a second change of
RATE_FULL with SLVERR while STATUS.RATE_SWITCHING reads 1, which is 64 core clocks (60.0 ns) from
the first change, and longer while the mux's legs do not match RATE_FULL (``interface.rst``, Rate
switch). Release 1.2 watches both legs, where release 1.1 watched only the full-rate leg and could
end the window while a stopped half-rate source held the half-rate leg off. Release 1.0 refuses
nothing, and an early change there can put short pulses on the link clock. From release 1.5 the
window also opens for 63 core clocks after the core leaves every core reset, about 50 clocks longer
than LINK_READY takes to rise, so a change of RATE_FULL written in that time is refused. A CTRL
write that keeps RATE_FULL at 1 (0x3 or 0x7, say) is accepted at once. This is a change that
software can see: on release 1.4 and earlier a rate change could follow LINK_READY at once.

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

Up to release 1.4, ``core_clk`` must run from every assertion of ``core_rst_n`` until at least 4
clocks after its release. The link domains leave reset on their own word clocks, so with
``core_clk`` stopped a link can run before the core side of its slot has been reset, and resend or
lose commands. From release 1.5 the links are cleared with the pin and released only one core
clock after the core's synchronizer, at the edge at which the core registers take their reset, so
``core_clk`` may be stopped across a core reset and may start late after power-up. A PHY reset
still needs ``core_clk`` running, as below. From release
1.2 every assertion must last at least one ``core_clk`` period (0.938 ns), and the ports stay
closed until the reset has reached every register behind them. The ports and the core take the
reset through two copies of the synchronizer at the two ends of the strip, and a narrower pulse can
clear one copy and not the other. Release 1.1 and earlier need every assertion to last at least 4
cycles of the running ``core_clk``, because a shorter pulse can let the configuration port take a
request flit that the reset then drops, so that its response never comes. For the same reason ``core_clk`` must run while a ``phyN_rst_n`` is asserted and until
the slot's LINK_READY reads 1 again, in every release. A core reset in the middle of a rate
switch should last at least 64 core clocks, so that the link domains stay in reset until the mux
has settled, and both word clocks of the slot must run through it: a half-rate source stopped
in a switch to half rate can otherwise turn its leg on beside the full-rate leg when it restarts
(``plan.rst``, Rate switch window). Each ``phyN_rst_n`` must then stay asserted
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
   FULL_DUPLEX, and INT_ENABLE with the interrupts wanted. From release 1.5 a first write that
   clears RATE_FULL waits until STATUS.RATE_SWITCHING reads 0, or is tried again after an
   SLVERR.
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
   the command may be sent once more. In half duplex, first read STATUS: while HOST_OWNS_LANES is
   0 the card has kept the lanes and the first command is still waiting to go out.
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
needed. The exception is a half-duplex card that keeps the lanes: a command that waits for them is
timed while it waits but stays in the command FIFO after its timeout, and the abort then waits
until the card hands the lanes back. A PHY reset clears it sooner.

Change rate or duplex
~~~~~~~~~~~~~~~~~~~~~

A slot's rate is changed with the slot idle and both of its PHY clocks running.

1. Wait until STATUS.BUSY is 0.
2. Write CTRL with the new RATE_FULL, keeping ENABLE and FULL_DUPLEX.
3. Wait until STATUS.RATE_SWITCHING reads 0. RATE_IS_FULL then equals RATE_FULL, and
   ``phyN_rate_full`` has changed too.
4. A write that changes RATE_FULL again before that is answered SLVERR and changes nothing. On
   release 1.0, which has no RATE_SWITCHING, wait until RATE_IS_FULL equals RATE_FULL and then at
   least 40 ns more, because that release accepts the write and the mux can then pass both
   clocks at once.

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

Every signal pin is a rectangle on M4 or M6 at the die edge, alternating between the two layers
along the edge. The supply pins are the M9 straps (see Power). The exact position of every pin is
in the LEF abstract, which the abstract check holds to the final DEF and GDS.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - budget outside the block
   * - ``m_axi_*`` (AXI4 master, 64-bit address, 128-bit data)
     - east
     - inputs valid 450 ps after and outputs needed 450 ps before the ``core_clk`` edge, both
       taken at the mean clock arrival at the block's registers
   * - ``cfg_req_*``, ``cfg_rsp_*``, ``cfg_irq[1:0]``
     - east
     - 375 ps in and out, taken as for AXI
   * - ``core_clk``, ``core_rst_n``
     - east
     - clock, and an asynchronous reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - east
     - 4.0 ns of the 10 ns ``scan_clk`` period in ``scan_shift``, untimed in the functional modes
   * - ``phy0_*`` (46 pins)
     - west, north half
     - RX symbols valid 2.6 ns after and TX symbols valid 2.6 ns before the slot's selected word
       clock edge at the pin, at 156 MHz and at 78 MHz alike
   * - ``phy1_*`` (46 pins)
     - west, south half
     - as ``phy0_*``
   * - ``phy0_rst_n``, ``phy1_rst_n``
     - west, each in its slot's half
     - asynchronous resets

The east edge holds 565 pins. The block expects every input driven as by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 10 fF. Every pin but ``core_clk`` and the four PHY clocks has a buffer of its own beside it. The port budgets
are derived in ``plan.rst`` (Targets).

Power
-----

The block has VDD and VSS only. Its supply pins are the M9 straps of its mesh. The SoC feeds them
from bump sites every 50 um along the strip, alternating between VDD and VSS, at mid-height of the
block. With the frozen outline there are seven sites, at x = 28.875 um and every 50 um after it
and y = 36.045 um from the die's lower left corner, starting with VDD. Each site is the middle of a
bundle of three 2 um M9 straps of its rail, from x - 4.33 um to x + 4.33 um, and the bump's
landing must cover the whole bundle: fed on its middle strap alone, the block's drop is 3.47% on
VSS at SS instead of 2.63%. The grid step writes the sources of the drop check, one on each strap of
each site. The block's static drop is held to 3% per rail at SS from those sites, at 73.4 mW with
the workload's activity and the SRAMs at their Liberty power plus the specification's 3.5 and 2 mW.
That is the block's own share, and the SoC's drop down to the bumps comes on top of it.

Test
----

- For shift, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` runs at up to 100 MHz. Every
  clock of the block then comes from ``scan_clk`` through its test mux, and the reset synchronizers
  are bypassed, so the resets act directly.
- There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with the lengths below in the
  final layout. Each chain inverts at every flop, so a chain of even length returns its input
  pattern unchanged.

  .. list-table::
     :header-rows: 1

     * - chains
       - domain
       - flops
     * - 0, 1, 3 and 4
       - core
       - 1,748 each
     * - 2 and 5
       - core
       - 1,749 each
     * - 6
       - slot 0 link
       - 580
     * - 7
       - slot 1 link
       - 580

- 11,650 flops are on the chains in release 1.6, the synchronizer flops included. Off them are the
  eight reset synchronizer flops (the core's, the ports' copy and each link's), the core reset's
  third stage, the eight glitch-free mux leg flops and the 46 spare flops.
- In a capture cycle a synchronizer's first stage (``sync_q1``) samples the other domain through
  clock trees that are not balanced against each other, so its captured value is not repeatable.
  Test patterns must mask the first stages as unknown on capture. The block is signed off for
  shift only.
- In functional use ``test_mode`` and ``scan_en`` must be held at 0. ``scan_en`` is also the test
  enable of every clock gate.
- In ``scan_shift`` every port is timed against ``scan_clk``, with 4.0 ns of the 10 ns period for
  the outside logic.

Hand-off views
--------------

Release 1.6 hands off the spare layout of each grade. ``make spares-views-1_6`` writes every view
of the 1.066 GHz grade into ``build/r1_6_spares/views/``, and ``make spares-views-fast_1_6`` those
of the fast grade into ``build/fast_1_6_spares/views/``. The GDS is ``final.gds`` in
``build/r1_6_spares/pnr/`` and ``build/fast_1_6_spares/pnr/`` (``make spares-gds-1_6``,
``make spares-gds-fast_1_6``). The grades have the same outline, pins and timing arcs, and the
table below holds for both. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - GDS
     - ``final.gds`` in the layout folder
     - the nine SRAMs (``fakeram_256x64`` and ``fakeram7_128x64``) are empty cells with their names,
       because the kit has no layout for them. The SoC's GDS merge must place the macros' own
       layout in them.
   * - LEF abstract
     - ``bergamot_sdhc.lef``
     - a 357.75 x 71.55 um block with its origin at the die's lower left corner, pins on M4 and M6,
       VDD and VSS as 17 M9 straps each, and one obstruction over the whole block on each of M1 to
       M9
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

The abstract check (``make check-abstract``) holds the abstract to the final DEF and GDS: its size
against the die and the GDS outline, its 659 pins by name, use, layer and rectangle against the DEF
pins and the GDS pin shapes and labels, and an obstruction over the die on every layer that the
DEF's wires use. The pins lie inside their layers' obstructions, as the abstract writer draws them,
with no opening around them.

Notes for the top level:

- The models' setup and hold checks contain the block's own derates (5%, and 10% on paths through
  the SRAMs). Their delay arcs (clock to output and through paths) do not. The top must derate the
  model instance's cell delays like any cell's, 0.95 early and 1.05 late, and must not derate its
  checks.
- In ``func_full`` and ``func_half`` the reset pins (``core_rst_n``, ``phy0_rst_n``,
  ``phy1_rst_n``) are asynchronous and carry no timing arc, only their pin capacitance. The block
  bounds each of them to its synchronizers by a delay that ignores clock latency, which no Liberty
  arc can hold, and the top has no clock to time them against. In ``scan_shift`` they are timed
  against ``scan_clk`` like the other inputs.
- The models carry no case analysis. In the functional modes the top must hold ``test_mode`` and
  ``scan_en`` at 0 and must not time ``scan_out``. The models still have the ``scan_out`` arcs that
  the block's constraints cut in those modes, because the model writer drops exceptions with
  ``-through`` and ``-to``. That makes them tighter, never looser.
- The models are written from the mode constraints without the input driving cell, so the top's
  own drivers are counted once.
- The constraints name their reference pins for the port budgets at SS. At TT and FF the sign-off
  picks its own, so the top should take the port budgets from the table in ``doc/interface.rst``.

We check each model against the routed block in its own mode and corner (``make check-models``).
The block is timed with its mode constraints and extracted wires. A harness that holds only the
model is timed with the same constraints at its ports, the same ``BUFx4`` drivers and 10 fF loads,
and budgets that count from the instants at which the block's reference registers see the clock,
with the model's delays derated as above. For every port the worst setup and hold slack are
compared, and the model may never read a port more than 0.5 ps better than the block, which covers
the rounding of its tables. On the views of release 1.6 (run N3) the models read at most the figures
below worse than the block, mostly on the core outputs, because the block credits the clock path
that a launching register shares with its reference register and a model cannot carry that
credit. The block's paths from ``core_rst_n`` through the port gates to the seven handshake outputs
have no arc in the models, and the flow keeps them shorter than the gates' register paths, which
the models carry (doc/plan.rst, Release 1.6).

.. list-table::
   :header-rows: 1

   * - mode
     - largest pessimism at SS / TT / FF, 1.066 GHz (ps)
     - largest pessimism at SS / TT / FF, fast grade (ps)
     - largest optimism, 1.066 GHz / fast grade, within the 0.5 ps of rounding (ps)
   * - ``func_full``
     - 38.7 / 32.7 / 19.3
     - 45.0 / 27.2 / 12.9
     - +0.15 / +0.13
   * - ``func_half``
     - 38.7 / 32.7 / 19.3
     - 45.0 / 27.2 / 12.9
     - +0.15 / +0.16
   * - ``scan_shift``
     - 49.7 / 40.4 / 23.0
     - 48.6 / 35.3 / 28.3
     - +0.11 / +0.10

The Liberty models and the SDC of ``func_half`` also cover slots running at different rates, since
the slots share no timed paths.

Estimates
---------

The SRAM macros have typical-only Liberty views (218 ps clock to output, 50 ps setup and hold) that
serve every corner, with a 10% derate on paths through them. Every timing figure of a path through
an SRAM, the models' arcs into and out of those paths, and the SRAMs' share of the power (57 mW of
73.6 mW at SS, the specification's 3.5 and 2 mW per macro included) are therefore estimates.

Fast grade
----------

The fast grade (release 1.3) is release 1.2's block with ``core_clk`` at 1.2 GHz (0.833 ns), laid
out afresh in the same outline with the same pins, supplies and feed sites. Everything above holds
for it except what this section gives. ``make views`` (or ``make fast-views`` alone) writes its
views into ``build/fast/views/`` with the same names, and its GDS is ``build/fast/pnr/final.gds``.

Clock insertion from each pin, on the grade's release 1.6 layout with its extracted wires (run N3,
clock tree check):

.. list-table::
   :header-rows: 1

   * - clock
     - SS mean / max (ps)
     - TT mean / max (ps)
     - FF mean / max (ps)
   * - ``core_clk``
     - 299.4 / 336.6
     - 223.8 / 254.0
     - 182.9 / 210.1
   * - ``phy0_clk_full``
     - 267.8 / 272.8
     - 189.8 / 198.0
     - 146.9 / 157.1
   * - ``phy1_clk_full``
     - 261.1 / 267.0
     - 182.6 / 187.4
     - 140.4 / 144.6
   * - ``phy0_clk_half``
     - 264.5 / 269.5
     - 187.4 / 195.6
     - 145.1 / 155.3
   * - ``phy1_clk_half``
     - 251.4 / 257.3
     - 176.7 / 181.4
     - 136.6 / 140.8

The port budgets are the specification's absolute figures (AXI 450 ps, configuration 375 ps, PHY
2.6 ns at the pin), so the block keeps 105 ps less inside it on every core port path than at
1.066 GHz. In release 1.6 its worst core port path has +30.4 ps of setup slack at SS, from
``m_axi_arready`` (run N3f).

These rules follow the core period:

- A core reset must last at least one ``core_clk`` period, 0.833 ns.
- A core reset in the middle of a rate switch must last at least 72 core clocks (60 ns). At 64
  clocks the reset pipeline and the mux's handshake would leave 1.4 ns, which a source running 3%
  slow takes.
- The register file refuses a second change of RATE_FULL for 64 core clocks, 53.3 ns, and longer
  while the mux's legs do not match RATE_FULL. With sources more than about 1% slower than nominal
  the legs, not the count, end the window.
- A command's response time-out is 65,536 core clocks, 54.6 us.

The grade draws 82.7 mW at SS with the workload's activity and the SRAMs at 3.95 and 2.26 mW each
(the specification's figures scaled to the faster clock). The static drop from the same feed sites,
with each bump across its bundle, is 2.64% on VDD and 2.68% on VSS (release 1.6, run N3f). The grade's grid has
M7 straps every 1.8 um over the SRAMs, where the other releases have them every 5.4 um. The
abstract's supply pins are the same M9 straps.

The models of the fast grade's release 1.6 read at most 48.6 ps worse than the block
(``m_axi_awaddr[4]``, ``scan_shift`` at SS) and never more than 0.5 ps better, in every mode and
corner (run N3, model check).

Spare cells
-----------

From release 1.4 both grades carry 445 spare cells in 19 islands, with 65 tie cells holding their
inputs, so that a later fix that needs no new transistors can be made in the metal and via layers
alone. In release 1.6 the spare stage adds the same islands to each grade's new layout and changes
nothing else: ports, pins, outline, placement and clock tree are those of the layout below it, as
sign-off's frozen check finds (runs N3r and N3f). The views are those of the hand-off above.

Each views folder also holds ``bergamot_sdhc_spares.tsv``, the spare map: every spare and tie
cell with its kind, place, island and tie net. The maps of both grades are committed in
``doc/spares/``. Every spare's inputs are tied low (a reset flop's set pin high), its outputs are
open, and its clock pin, for a flop, is tied low, so the spares draw leakage only. The spare flops
are not on the scan chains.

Metal-only changes
------------------

Release 1.5 was the first change made on the spares in metal alone, on release 1.4's layouts: each link's reset is taken from
a third core reset stage built from four spares beside the core reset synchronizer (five, and
two repeaters, in the fast grade), and the rate switch counts restart at 63 on a core reset through
19 spares of two islands beside the register file (18 in the fast grade), with every cell in its
place and the masks of M7 to M9, their vias and the base layers unchanged. Both grades' release
1.5 layouts were signed off (run R16). Release 1.6 builds both changes as synthesized cells, and
release 1.5 builds only at commit 501be29 (``make metal-gds-1_5`` and ``make metal-views-1_5``
there).

A later fix of this kind is asked for with a map of the same form as ``eco/metal_1_5.map``: one line
for each pin that moves, naming the instance, the pin and the net it joins, with new nets created
by name. Spares are chosen from the spare map near the loads, and flop clocks are joined to the
nearest leaf of their domain. The flow's metal stage (``flow/metal.tcl``, run by
``make metal-gds-1_5`` at commit 501be29) routes only the nets whose pins change, holds every other
wire, and writes the layout. On release 1.6 it takes a make rule of the same form, with release
1.6's spare layout as its start. The sign-off configuration of such a release keeps the base
layers and lists the frozen metal layers under ``[frozen]``, so a change that needs a new cell or
moves one is refused before any mask is made.
