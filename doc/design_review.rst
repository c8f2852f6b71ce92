Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked from the
requirements and the plan alone. Each finding came with a failing case and was checked against the
plan and the kit's files before the plan was changed. A second review of the revised plan found four
more cases. A third review took the sections that the layout work changed (outline, clock trees,
power grid, the power-up reset rule and the hand-off views) and found eight. A reading of the
signed-off layout R6 as a hand-off found three more, and a fourth review of the sections that
their fixes changed (full scan, the scan clock buffer and the swept switch test) found six. Bench runs are named as in the testbench (``workload``, ``latency``, ``halfrate``,
``rates``, ``corerst``, ``phy0rst``, ``phy1rst``, ``errors``, ``collide``, ``reads``, ``abort``,
``regs``, ``unknowns``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With bare bytes in the lane FIFOs and window accounting in the core, a two-window
       full-duplex write either sends packet 17 without a grant, or holds window 2 in the core and
       takes 9 to 10 word clocks from grant to first symbol.
     - high
     - FIFO entries carry a K flag and packet-start and window-start tags. The link side holds at
       a window start until a grant is latched, keeps one pending grant and owns the window count,
       which is mirrored to the core.
     - run ``latency`` (two windows, full duplex), goal ``grant_latency_clocks``, pipeline model
   * - R2
     - The 64-bit single-port descriptor SRAM needs two writes per 128-bit beat, so an
       8-descriptor prefetch holds RREADY low over half the time and stalls the other slot's data.
     - medium
     - A staging FIFO takes whole fill bursts at one beat per clock (AR only when the burst fits)
       and drains one word per clock. A three-way arbiter serves the fill path first.
     - run ``workload`` with both slots prefetching, asserting no RREADY gap on data beats
   * - R3
     - A 256-beat AXI burst on one single-port bank holds the link side for 240 ns against the
       51 ns that a depth-8 FIFO holds at full rate, so the TX FIFOs underrun or the RX FIFOs overflow.
     - high
     - The two banks are interleaved by bit 0 of the word address. The AXI side has priority and
       the link side waits at most one clock.
     - run ``workload`` with 256-beat bursts, at depth 16 and in the depth-8 build
   * - R4
     - The kit's 256x64 model ORs a write into the old word. A rewritten buffer returns mixed
       data.
     - medium
     - Own models of both SRAMs behind their wrappers, the kit's kept out of every file list.
     - run ``workload``, in which every buffer word is rewritten by later transfers and the data
       read back is compared
   * - R5
     - A PHY 0 reset mid-window cleared the link but not ADMA 0, the buffer or the AXI master's
       view, so the slot hung and a START in the first cycle after release met a busy engine.
     - high
     - A link reset aborts the whole slot. The AXI master drops its read data and ends its open
       writes with WSTRB zero, and START and CMD get SLVERR until the slot is ready.
     - runs ``phy0rst`` and ``phy1rst``, each with a START in the first cycle after LINK_READY is
       seen
   * - R6
     - The pipelined reset reached the east flops cycles after assertion, so the port handshakes
       stayed live, and the registers left reset 20 to 40 cycles before the link layers.
     - high
     - Port handshake outputs are gated by the reset pin, and the reset pipeline has equal depth in
       every region. The NoC router port is reset with ``core_rst_n``. The later rule that
       ``cfg_req_ready`` waits for the links was withdrawn (S2).
     - run ``corerst``, requests on the assertion edge and in the first cycle after release
   * - R7
     - Non-inverting gates fall up to 10 ps slower than they rise at SS, so a mux built from them
       fails the 3.2 ns pulse test on every low phase, before any switch.
     - high
     - Both muxes are built from matched NAND2 stages with equal loads, fixed in their wrappers.
       The distortion is stated per corner.
     - netlist switch test at each corner
   * - R8
     - In scan shift the PHY ports were timed against the PHY clocks (-2.6 ns) and the east ports
       had no delays.
     - medium
     - Every functional port is timed against ``scan_clk`` in ``scan_shift``. The PHY clocks clock
       only the mux leg flops, and the select crossing is bounded.
     - early and full sign-off in ``scan_shift``
   * - R9
     - At depth 24 the pointer wrap from 47 to 0 changes three Gray bits at once, and the writer
       can overwrite unread data.
     - medium
     - Depth 8, 16 or 32 only, checked at elaboration.
     - elaboration check seen to fail at depth 24, depth-8 bench build
   * - R10
     - The cell area was under-counted (10,074 um2 against 7,400), so the drawn strip would start
       at 64%.
     - high
     - The estimate was restated (14,153 um2 with the macros, 366 x 73 um at 53%), and the outline
       is set from synthesis before freeze.
     - utilization check on the placed design
   * - R11
     - A 12 um channel less its halos leaves 8 um, under the 14 um below which rows get no taps,
       yet the plan put about 1,000 cells there.
     - medium
     - 10 um routing-only channels under a placement blockage. Each bank's registers and hold
       buffers sit in the band south of its pair.
     - floorplan check (keep-outs, taps), early sign-off on the placed design
   * - R12
     - With ``scan_en`` held at 1 in the flow, the registers behind clock gates went untimed and
       their shift hops got no hold repair, while sign-off times them.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only the sign-off mode
       constraints set them (see S1).
     - hold in ``scan_shift`` at FF, scan shift simulation through every chain
   * - R13
     - Counting only data-packet bytes, 16 packets of 516 bytes with a delimiter clock at each end
       give 309.7 MB/s, so the throughput goal failed by construction.
     - high
     - ``slot_mbps`` counts every symbol in a window as one byte of line rate, and the bench fails
       on any idle symbol inside a window. Payload rate is printed for information.
     - run ``workload``, goal ``slot_mbps``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - decision
     - covered by
   * - S1
     - The ``scan_shift`` constraints set ``scan_en`` to 1, so every ICG's test enable is 1 and the
       timer passes no edge through it. The shift paths of all gated registers go unchecked, and a
       hold miss on chain 6 would sign off clean.
     - high
     - The ``scan_shift`` constraints set case 1 on the scan flops' SE pins and leave the ICG test
       enables free. The scan timing check (``scripts/check_scan_timing.tcl``) fails if any scan
       input is untimed in shift.
     - run C1 (1,700 of 11,206 scan inputs untimed with the case on the port, none with it on the
       SE pins), the check on every placement (11,318 of 11,318 timed in P3) and its failing case
   * - S2
     - ``cfg_req_ready`` waited for both link layers. With PHY 1 held in reset or unclocked, a core
       reset left the configuration port hung for both slots.
     - high
     - ``cfg_req_ready`` depends only on the core reset. A slot whose link is not ready answers CMD
       and START with SLVERR. The core side takes the link's ready flag from the reset
       synchronizer's own output, which asserts without a clock, so an unclocked link reads as not
       ready.
     - run ``corerst``, once with ``phy1_rst_n`` held low and once with both PHY 1 word clocks
       stopped (this variant failed on the first RTL, whose flag came from a register that needs
       the clock), and run ``phy1rst``
   * - S3
     - A window was staged before its whole payload was in the buffer. A 3 us AXI stall then
       emptied the TX FIFOs inside the window, against the rule that a window has no idle symbol.
     - high
     - A window-start entry is staged, and FCREQ sent, only when the window's whole payload is in
       the buffer.
     - run ``abort``, long AXI read stalls while slot 1 builds its windows
   * - S4
     - Commands and data shared one FIFO path. When the card stopped granting, the stop command
       sat behind the held window, and nothing could discard the staged window or a pending grant.
     - high
     - Commands have their own builder and Gray-pointer FIFO (``u_cmd_fifo``, 16 entries), served
       while a window waits for its grant. CMD is accepted during a data phase when
       STATUS.CMD_OPEN is 1, so software can send the stop command while the window is held and
       then abort. A command that the link core has taken is sent whole before the abort request,
       and the abort handshake drops the staged window and any pending grant.
     - run ``abort`` (card stops granting, stop command in the data phase, abort), run ``regs``
       (CMD_OPEN and CMD in a data phase), link core unit testbench

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The plan put a core feed buffer every 100 um. The root is 171 um from the mux, so two feeds,
       one stage (25 ps at SS) more than was built; run R4 had that trunk and reached 358 ps against
       350.
     - high
     - One feed beside the mux, then one per 200 um, with the delay budget stated.
     - clock tree check, run R5
   * - T2
     - The SRAM leaf buffer "from the level above the nearest leaf" reproduced R2 (SRAM pins 40 ps
       late, 364 ps), and in a one-level gated tree it is the clock gate's own output, as in R3
       (469 ps).
     - high
     - Two levels above, never a gate's output; the wire and pin take the skipped level.
     - clock tree check, runs R3 to R5
   * - T3
     - The requirements give skew under 80 ps without exception. With the clock gates' pins as
       sinks, the core skew at SS is about 126 ps.
     - medium
     - Written deviation: gates count for insertion, registers and SRAMs for skew; the gates'
       enable timing is left to sign-off's gating checks.
     - sign-off slack (gating), clock tree check
   * - T4
     - The plan read the drop at TT, 0.7 V. The requirements set their targets at SS, 0.63 V, where
       the VSS drop of R5 works out at about 3.2%.
     - high
     - Sign-off reads the drop at SS. Each bump lands across its bundle, stated for the SoC in the
       integration notes.
     - run R6: 3.47% on the middle strap alone, 2.63% across the bundle
   * - T5
     - The integration notes still gave 50 mW and feed points at x = 28.2 um, y = 36.18 um, and
       the grid script's comment 30 mW of SRAMs.
     - medium
     - Figures taken from the grid step and the R6 power.
     - document
   * - T6
     - The power-up rule did not ask for ``core_clk``, without which the rate select keeps no
       defined value, and it tied the core reset to both slots' clocks.
     - medium
     - One rule per reset: the core reset for 4 core clocks with the clock running, each PHY reset
       until its slot's word clocks have run 39 ns after that.
     - switch test (resets held 100 core clocks)
   * - T7
     - Stale outline figures: a 28.2 um band (28.47), the NoC zone ending at 351 um (352.35), a
       70.2 um core height (70.47).
     - low
     - Updated.
     - document
   * - T8
     - The trunk rule's 0.064 um spacing is under the 0.072 um that M6 and M7 ask of any wire
       wider than 0.033 um, so it was no double spacing.
     - low
     - 0.144 um. The router had kept the LEF's 0.072 um in any case.
     - router check, sign-off routing and DRC

The third review found the outline arithmetic, the M9 bundle geometry and the hand-off views sound
on recomputation.

Hand-off reading of R6
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The switch test switched each mux eight times with the sources drifting through their
       phases, and its margin at SS was 2.6 ps of 5. A glitch-free mux fails, if at all, with the
       select near a source edge or with the sources in an unlucky phase, and neither was swept.
     - medium
     - The test sweeps 16 phase steps over one full-rate period and lands the select in every
       quarter of both legs' cycles, each direction, both slots, at SS, TT and FF.
     - ``make switch-test``, run R9c: shortest pulse 3.2025 ns at SS in every step (R6: 3.2026 ns)
   * - H2
     - 264 synchronizer flops were off the chains, so the logic behind them lost controllability
       and observability while the plan claimed full scan.
     - medium
     - The synchronizers go on the chains of their own domains, each first stage straight into its
       second. Only the reset synchronizers and the mux leg flops stay off, with their reasons.
     - floorplan check (two cases), ``make scan-sim``, scan timing check, sign-off crossings, run R9c
   * - H3
     - Clock slew at TT was 56.7 ps against the kit's 60 ps, and core insertion at SS 338.4 ps
       against 350 ps, so either change above could push them over.
     - medium
     - Both measured again. The buffer clock gate now leaves a leaf of its own for the net above.
     - sign-off clocks and clock tree check, run R9c: 52.4 ps and 319.0 ps

Fourth review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - A second RATE_FULL change inside a switch can turn the old leg on again while the new one is
       coming on. Worked by hand, with the half-rate edge 3.6 to 6.0 ns after the full-rate one it
       gives low pulses of 0.4 to 2.8 ns. RATE_IS_FULL reads the new value up to 19.2 ns before a
       switch to half rate completes, and the register file refuses no such write.
     - high
     - Release 1.0: a software rule (wait until RATE_IS_FULL equals RATE_FULL and 40 ns more).
       Release 1.1: the register file answers SLVERR to a change of RATE_FULL while
       RATE_SWITCHING is 1 (64 core clocks from the change, and while RATE_IS_FULL differs from
       RATE_FULL), made as an ECO on release 1.0's routed layout (plan, Rate switch window).
     - ``make switch-reversal-probe`` on R9c at SS: low pulses of 0.395 to 2.799 ns. Release 1.1:
       the reversal sweep (a reversal at every core period to past the window, 16 phases, SS,
       TT and FF) finds no pulse under 3.2 ns on the ECO netlist and pulses down to 0.395 ns on
       release 1.0's, run R12; the bench's rates run on the patched RTL.
   * - U2
     - The integration notes still gave 1,720 or 1,721 and 520 flops per chain and 278 flops off
       the chains. A tester set for the old lengths misloads every pattern.
     - medium
     - The notes give the stitched lengths of the final layout.
     - document, floorplan check on run R9c
   * - U3
     - The sweep was defined only in the bench and a commit message, and run R7 was named in the
       plan but not recorded.
     - medium
     - The plan defines the sweep. Runs R7 to R9c are recorded.
     - document, runs/
   * - U4
     - The plan's resolution loss (20.4 ps at SS, 21.5 at TT, 4.9 at FF) came from an unloaded
       pair of cells and does not recompute from the kit's tables, and the first stage also drives
       the reset gate ahead of the second.
     - low
     - The loss is read from the routed first-to-second-stage slacks of R6 and R9c at each corner
       (``make sync-resolution``), and the wording is corrected.
     - run R9c: mean loss 16 ps (core) and 19 to 25 ps (link) at SS
   * - U5
     - The scan clock's distribution had no entry in the plan after its pin buffer was added.
     - low
     - A scan row in the clock tree table.
     - sign-off clocks, run R9c: 347 ps at SS
   * - U6
     - In a capture cycle a first stage samples the other domain through unbalanced trees with no
       hold check, so its captured value is not repeatable.
     - low
     - Test patterns mask first stages on capture. Sign-off covers shift only.
     - document (plan, integration notes)

The fourth review found the chain counts, the utilization change, the shift hold from a first to a
second stage, the pairing and chain-end rules and the duty-cycle budget sound on recomputation, and
showed that one full-rate period of phase covers every relation of the two sources.

Review of the rate switch change
--------------------------------

The change of release 1.1 (the rate switch guard in the register file) was reviewed by a reader
who had no part in it and worked from the requirements, the changed sections of the interface
specification and the plan, and the patch. The reader built a reduced harness with the real
register file, glitch-free mux, reset synchronizers and status synchronizers and a monitor for
short pulses, and ran it in the four-state simulator at zero delay. The testbench written for the
change from the specification found V1 on its own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The specification said a core reset sets RATE_SWITCHING to 0. The RTL keeps it at 1 until
       RATE_IS_FULL equals RATE_FULL again: a 3-clock core reset 2 clocks into a switch from full
       rate, or a 4-clock one with the slot at half rate, reads STATUS 0x48 after the release, and
       a change of RATE_FULL is refused. With the
       half-rate source stopped, the refusal outlives a core reset.
     - medium
     - The RTL is the safer behaviour, since a turned-back switch stays refused, so the
       specification now states it, with the stopped-source cases split by direction.
     - bench corerst and rates runs on the patched RTL, stopped PHY 1 sources, run R12
   * - V2
     - A core reset of 4 clocks in a full-to-half switch released the link reset on the mux's
       settling clocks (one low pulse of 0.400 ns), so the link domain had one clean clock of
       reset, not the two that the plan claimed.
     - low
     - The registers still end in reset. The plan and the specification now say so, and the
       integration notes ask for a core reset of at least 64 core clocks in mid-switch.
     - document; reviewer's harness (100-clock pulses: every overlap inside the reset)
   * - V3
     - A half-rate source that stops after its first stage took the request, in a switch to half
       rate, lets the window close. A change back is accepted, and when the source restarts its
       leg is on beside the full-rate leg: one pulse of 0.4 to 2.8 ns in 6 of 12 phases. STATUS
       then reads as after a finished switch.
     - low
     - None in this ECO: the operating rule asks for both PHY clocks running during a switch, and
       the specification states the outcome. Closing it needs the half-rate enable brought back
       through a synchronizer of its own in ``sdhc_slot``, which the README lists as open.
     - reviewer's harness; document
   * - V4
     - RATE_IS_FULL was described as showing which leg is on, but 0 does not mean the half-rate
       leg is on. The patch's comment claimed the RATE_IS_FULL term covers every stopped source.
     - low
     - Both texts corrected.
     - document
   * - V5
     - Found in release 1.0, not caused by the change: a core reset of about 2 clocks lets the
       configuration port take a read header while the register file is still in reset
       (``req_ready_q`` is cleared only when the reset pipeline reaches it). The request is
       dropped and no response comes. The AXI handshakes are gated the same way.
     - medium
     - The integration notes now require every assertion of ``core_rst_n`` to last at least 4
       core clocks. Gating the handshakes with the reset synchronizer's output and both pipeline
       stages would close it in the RTL; that is not in this ECO, and the README lists it.
     - reviewer's harness; not in the bench

The review found the window sound: reversals at every gap from 0 to 70 clocks in both directions
and 16 phases on slot 0 (2,272 runs) and 2 phases on slot 1 gave no pulse under 3.2 ns, the first
change accepted lands at clock 65, combined writes that change RATE_FULL are refused whole, the
slots are independent, a PHY reset in mid-switch behaves as specified, and the window's derivation
recomputes to 49.52 ns against 60.03 ns. It did not cover netlist timing, metastability beyond
hand working, aborts in a busy slot, or scan.

Review of release 1.2
---------------------

Release 1.2 closes V3 and V5 in hardware and gates the word that follows the card's DIRSW. Before
any RTL change, the testbench got a failing case for each on release 1.1's RTL, written from the
specification by a writer of the bench, not of the RTL (run R13):

- V5 failed for core resets of 1 and 2 clocks at every offset of a configuration header, and with
  ``m_axi_rready`` and ``m_axi_bready`` high on the first edges after the release and a W beat
  taken with no burst behind it. Resets of 3 and 4 clocks passed, because the synchronizer then
  clears the logic before the pin rises.
- V3 failed in both slots: STATUS read RATE_SWITCHING 0 with the half-rate leg off, the change
  back was accepted, and in slot 0 the link clock had a 1.46 ns low phase when the source
  restarted. The netlist sweep of the same case on release 1.1's layout found pulses down to
  0.395 ns in 7 or 8 of 16 phases per slot.
- An FCRDY in the first word after the card's DIRSW was taken as a grant and a window was sent on
  it. Words 2 to 4 were already dropped by the flush. The word right behind the DIRSW was being
  decoded when the DIRSW was detected, and only the detect stage was not gated.

The specification, the patch and the window's derivation were then read by a reader who had no
part in the change, who ran a harness of the patched RTL at zero delay (616 pulse widths and
offsets for the port gate, 2,248 stopped-source runs, 64 core resets in mid-switch, the DIRSW
flush in both disparities). The reader found the three faults below and found the rest sound.
That reading was of the first form of the patch, in which the port gate took the core reset
synchronizer's own output. The first layout then missed setup on that path (run R13), and the
ports were given their own copy of the synchronizer, which a second reader read on its own
(below).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The first draft of the integration notes allowed a core reset with ``core_clk`` stopped.
       A link then leaves reset on its own word clock before the core side of its slot is reset,
       resends the last command packet and later sends the next CMD twice in full duplex, or
       loses it in half duplex. At power-up with ``core_clk`` starting late, 6 of 12 random
       start states left the command FIFO's pointers apart.
     - high
     - The integration notes again require ``core_clk`` to run from every assertion of
       ``core_rst_n`` until 4 clocks after its release, and the pulse itself may be of any
       length. Taking the links' reset from the synchronized core reset would close it in the
       RTL, at the price of a new reset crossing into each link domain; that is not in this ECO.
     - bench corerst run (no command packet between a core reset and the next CMD write, which
       is sent once), seen failing with ``core_clk`` stopped; reviewer's harness
   * - W2
     - The specification said the first handshake after a core reset can be taken at the fifth
       edge after the release. The gated registers still hold their reset values at the fifth
       edge, so the first handshake comes at the sixth (616 trials).
     - low
     - Text corrected.
     - bench corerst run (port opens at edge 6 for every pulse length)
   * - W3
     - Found in release 1.0, not caused by the change: a PHY reset with ``core_clk`` stopped lets
       the link resend its last command, and LINK_RESET is never set.
     - medium
     - The integration notes now require ``core_clk`` to run while a PHY reset is asserted and
       until LINK_READY reads 1 again.
     - reviewer's harness; document

The reader found these sound: with ``core_clk`` running no handshake was offered or taken from
the assertion through the fourth edge after the release at any pulse width, and every read after
the reset returned the ID value; RATE_SWITCHING read 0 only with the new leg alone on, every change
back made while it read 1 was refused, and it never stayed at 1 once both clocks ran; a core reset
at any point of a switch, followed by back-to-back RATE_FULL changes, gave short clock pulses only
while the link was in reset, except in the case the specification lists (a half-rate source stopped
between its stages); the window recomputes to 49.52 ns against 60.03 ns; a PHY reset leaves the
window and the mux alone; the flush drops SOP and FCRDY in the word after DIRSW in both
disparities, keeps an FCRDY received before the DIRSW pending, and cannot act in full duplex, where
the grant latency stays 6 word clocks. It did not cover netlist timing, metastability, four-state
unknowns, scan, slot 1 in its own harness, or aborts during a reset.

The second reader read the ports' copy of the synchronizer, its constraints and the texts on
resets, with a harness around the whole patched block at zero delay and with the pin's delays to
the two copies modelled (0.12 and 0.475 ns). Two copies of one reset at the two ends of the strip
can release one clock apart, and the reader found the pipeline always outlasts that: with either
copy resolving late, the port opened at the fourth edge after the core's copy took the release,
and pulses of one clock period or longer gave no failure in 2,850 trials with the delays modelled.
Twenty random power-up states and ``test_mode`` at 1 were sound too. The reader found these:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - W4
     - A pulse narrower than a clock that clears one copy and not the other: with only the core's
       copy cleared, a header taken at the first edge gets no response; with only the ports'
       copy cleared, the register file takes a held header while the port is shut and answers
       it twice. The texts allowed a pulse of any length. Narrow pulses that clear both copies
       can also reopen the gate before the ports' copy has cleared (under 150 ps).
     - medium
     - The specification and the integration notes now ask for ``core_rst_n`` to stay low for at
       least one core clock period. One synchronizer for both the ports and the pipelines would
       close it in the RTL; that is not in this release.
     - reviewer's harness (0 of 2,850 failures at one period and more); document
   * - W5
     - The texts gave the port's opening and the first handshake as exact edges. The pin reaches
       the core's copy through the reset tree, so a release late in a clock is taken an edge
       later, and the first handshake comes at the seventh edge.
     - low
     - Texts corrected (sixth or seventh edge).
     - reviewer's harness; document
   * - W6
     - The bench's core resets all span a rising edge, so a gate without the ports' copy also
       passes them. The ports' copy matters where the reset tree delays the core's copy past
       the first edge, which a zero-delay simulation does not show.
     - low
     - None: in the specified pulse widths only the reset tree's delay gives the copy work, and
       no bench of the project simulates the reset pin with the layout's delays.
     - not covered

V3 and V5 of the review of release 1.1 are closed by this release: V5 by the port gate with the
ports' own copy of the reset synchronizer, V3 by the half-rate leg's synchronizer, covered by the
bench's corerst and rates runs and by the netlist sweep of a stopped half-rate source
(``make switch-stopped-source``), which must fail on release 1.1's layout.

Review of the fast grade
------------------------

The work order for the fast grade was read for what the shorter period breaks before any design
work, and five faults were found in it. Each was fixed as below before the first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Every crossing, mux-status and reset-pin bound is ``set_max_delay 938``, two of them in
       release 1.2's constraints patch, whose context lines hold 938. Written as a variable in
       place, that patch stops applying, and rebasing it changes release 1.2's inputs or leaves a
       938 ps bound in an 833 ps design, which nothing else would catch.
     - high
     - The released constraints and patches stay as they are. ``eco/fast_grade_constraints.patch``
       applies last, adds ``core_period.sdc`` and takes the clock and all eleven bounds from it,
       and the grade's configuration sets ``timing.max_delay_ns = 0.833``.
     - sign-off's sdc check on the fast grade (runs G2r and R14, longest bound 0.833 ns)
   * - F2
     - Release 1.2 reads 2.63% of drop at 73.6 mW. At 1.2 GHz with the SRAM power scaled as well
       its layout reads 2.96% on VSS at 82.6 mW (run G0), before any added leakage or upsizing.
     - high
     - The locked limits scale the SRAM power by 0.938/0.833 (3.95 and 2.26 mW). The plan
       estimates the drop from G0 and gives the grade M7 straps every 1.8 um over the SRAMs
       (2.80% expected on VSS at release 1.2's power) and an SLVT leakage budget of 1.5 mW.
     - sign-off's ir check on the fast grade (run G2r: 2.65% and 2.69%)
   * - F3
     - The switch benches and their make rules fixed the core period at 0.938 ns, so the grade's
       sweeps would try a 60.0 ns window where its own is 53.3 ns and report the result as the
       grade's.
     - medium
     - The benches take the period from a plusarg and the make rules read it from the grade's
       design description (``SWITCH_DESIGN``).
     - the three sweeps on the fast layout at 0.833 ns (run G2, every run reporting 0.833 ns)
   * - F4
     - The floorplan check holds the starting utilization to 53 +/- 1%, which leaves about 3.8%
       of cell area, and a faster synthesis adds sizing and buffering in a fixed outline.
     - medium
     - The outline stays release 1.0's (``DIE_AREA``, ``CORE_AREA``). The trial synthesis at
       0.833 ns starts at 53.23% against 53.22% for release 1.2's netlist in the same outline,
       because it meets the clock with faster thresholds rather than larger cells.
     - the floorplan check's report on the fast grade (run G2: 53.23%)
   * - F5
     - A fallback that kept a missed layout "at its achieved period" would relax the locked
       0.833 ns, and an open row cannot give SIGNOFF PASS.
     - medium
     - The grade keeps 0.833 ns. After three well-founded missed attempts its failing timing items
       go into signoff/pending, sign-off reads SIGNOFF OPEN on that configuration alone, and the
       README says that it is not signed off.
     - not needed: the fast grade met its target at its second layout (runs G2r, R14)

One reader who had no part in the plan then read the plan, the new limits and the constraints
patch, before the first layout. The reader ran the kit's DRC deck on two test bars, re-applied the
patches on a scratch copy, and read release 1.2's timing and drop at 0.833 ns. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - The plan's grid widened the M6 straps to 0.8 um. The kit's deck takes no M6 shape taller
       than 0.64 um (M6.W.2), and sign-off does not set that rule aside: a 0.8 um test bar gave
       one M6.W.2 marker, a 0.544 um bar none.
     - high
     - M6 keeps 0.544 um straps. The grade takes M7 straps every 1.8 um alone, first over the
       whole core (run G1) and then over the SRAMs only (run G2, 2.65% and 2.69%).
     - sign-off's drc and ir checks on the fast layout (run G2r and the draws of G2d)
   * - Y2
     - The plan counted one rail's straps when it gave the tracks they take. A VDD and VSS pair of
       M7 straps takes 1.248 um of every 1.8 um, and the trunk's rule needs 0.448 um of the
       0.552 um gaps.
     - medium
     - Figures corrected in the plan. M7 congestion and the trunk are read at global route.
     - the global routes of G1 and G2 (runs/g_fast_grade.rst); G1's clock slew miss came from
       this crowding and G2 answers it
   * - Y3
     - The synchronizer resolution report read release 1.0's constraints at 0.938 ns, so on the
       fast layout it would overstate the time left by 105 ps.
     - medium
     - The report takes the grade's constraints (``SYNC_SDC``), and the fast grade's checks run it.
     - ``sync-resolution`` on release 1.2's layout with both periods (least 503.9 and 398.9 ps
       at SS, 105 ps apart) and in the fast grade's checks (run G2)
   * - Y4
     - The four-state check of the fast grade ran the bench at 0.938 ns.
     - medium
     - The period comes from ``SIM_PERIOD_NS``, which the fast grade's checks read from its design
       description.
     - the fast grade's ``sim-x`` run with ``+period_ns=0.833`` (run G2)
   * - Y5
     - A core reset of 64 clocks in the middle of a rate switch leaves 1.4 ns at 0.833 ns: the
       reset pipeline takes 3 clocks (2.5 ns) and the mux 49.41 ns, against 53.31 ns. Sources
       2.9% slow would break it. The interface text that the count alone ends a switch holds by
       0.57 ns.
     - medium
     - The integration notes ask the fast grade for a core reset of at least 72 clocks (60 ns)
       in the middle of a switch, as the time that release 1.2 asks. The interface text now says
       that at 1.2 GHz the leg terms, not the count, end a switch with slow sources.
     - document; the leg terms are covered by the stopped-source sweep
   * - Y6
     - The response time-out of 65,536 core clocks is 54.6 us at 1.2 GHz, and the documents gave
       61.4 us.
     - low
     - The plan's table and the fast grade's integration notes give 54.6 us.
     - the bench counts clocks (errors run)
   * - Y7
     - The constraints' comment on the output transition called 100 ps a tenth of the core
       period, and the plan said the crossing bounds pass because they do not follow the period.
     - low
     - The grade's patch rewords the comment (an eighth). The plan gives the bounds' least slack,
       +109 ps.
     - document
   * - Y8
     - The plan said the link side's MTBF is unchanged. The core writes the data that the link
       samples up to 1.126 times as often, so it falls by the factor 0.888.
     - low
     - Text corrected.
     - document

The reader found these sound: the patch applies after the four release patches and leaves no
938 ps bound, with the clock and 11 bounds, the flow's among them, taking the period; releases 1.0 to 1.2 keep their inputs, since
the new variables are empty for them; the port budgets (353 and 428 ps inside the block, 383 ps
pin to pin with 352.7 ps used); the switch window (53.31 ns against 49.41 ns, sources 8.1% slow);
the scaled SRAM power (3.941 and 2.252 mW, rounded up); the drop figures and their derivation; and
the figures that improve at 1.2 GHz (FIFO refill, AXI bandwidth, bank sharing). It did not check a
fast layout, clock gate enables gate by gate, scan shift or the switch benches.

Review of the spare cells and metal-only ECO plan
-------------------------------------------------

Release 1.4 adds spare cells to both grades' routed layouts as an all-layer ECO, and release 1.5
takes each link's asynchronous reset from the core reset synchronizer's output as a metal-only
ECO on those spares (item W1). The work order was read for what breaks at reset, with stopped
clocks and with the base layers frozen. The reset change itself was found sound, and five faults
lay in how it is built and checked. Each was fixed as below before the first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The general ECO stage updates the netlist from a resynthesis, which removes every cell
       that netlist lacks, the spares among them, and it destroys and reroutes whole nets while
       the router also moves neighbouring wires and the clock trunks. The frozen check on the
       base layers and the named metal layers would then fail on nets that the change never
       touched.
     - high
     - A metal stage of its own reconnects pins from a spare mapping, with no netlist update,
       repair, legalization or fill, and routes only the changed nets with every other wire
       held.
     - sign-off's frozen check on both release 1.5 layouts
   * - K2
     - The general ECO stage would swap a spare flop to its scan twin and stop on it as feeding
       no start register, and spares outside a link region would be kept out of the link zones.
     - medium
     - A spare stage of its own (``flow/spares.tcl``) that shares only the loading and checking
       procs, link-zone islands inside their regions, and spare flops off the chains with their
       reason. ``flow/eco.tcl`` is left unchanged, so releases 1.1 and 1.2 keep their inputs.
     - the floorplan and chain checks on release 1.4; the rebuilt releases byte for byte
   * - K3
     - A netlist reset bench that asks for no dropped handshake at pulses shorter than one core
       period fails on W4's known case, which the metal change does not touch.
     - medium
     - The no-drop and release-order bars apply from one core period. Shorter pulses are run and
       their outcome recorded as W4's.
     - the netlist reset bench on releases 1.2 and 1.5
   * - K4
     - Written as 938 ps, the new crossing's bound leaves 938 ps in the fast grade. Written from
       the fast grade's period variable, it does not read in the 1.066 GHz grade. Added to the
       fast grade's constraints patch, it changes release 1.3.
     - medium
     - Each grade's bound is its own period: the change's patch writes 938 ps, and a fast-only
       patch applied after it takes ``$core_period``. The patch order of each grade is stated.
     - sign-off's sdc check on both release 1.5 layouts; release 1.3 rebuilt byte for byte
   * - K5
     - A configuration with no recorded row fails ``--release`` on its record check, and the
       twelve bench runs already take 39.8 s alone and 46 s under load.
     - low
     - ``--record`` once on each new configuration, and each new bench case budgeted in seconds
       with time taken back from the reads run.
     - the release run's record checks; the bench time in sign-off's report

The reading found these sound: with ``core_clk`` stopped the core reset synchronizer still clears,
so both links reset with the pin and stay in reset until two core edges after the clock returns;
the core side of a slot then leaves reset ahead of its link by about 3.6 ns at 156 MHz and 10 ns
at 78 MHz (3.9 and 10.3 ns in the fast grade); the ports keep their own synchronizer copy and
open at the sixth or seventh edge as before; in test mode the link clear is the pins as before;
the switch window, V2's case and PHY resets are unchanged; unloaded spares need no sign-off entry.

A reader with no part in the plan then read it, the RTL patch as first written, the spare mix and
both release 1.4 spare maps before the first release 1.5 layout, hunting what goes wrong at reset,
with stopped clocks and with the base layers frozen. It used a copy of the bench whose core clock
can be stopped, with the reset pin driven while the clock is stopped, and the timer on both
routed layouts with the change edited in. It found two faults, and the plan was changed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - The first patch released the links with the core synchronizer, at the second core edge
       after the pin's release, while the core registers take their reset only at the third and
       fourth. With ``core_clk`` stopped across the reset and then giving exactly two edges and
       pausing for 100 ns, slot 0's link left reset on its word clock while the core side still
       held its old state, and the card model saw symbols outside a packet (57 errors in 12
       trials). One, three and four edges passed.
     - medium
     - A third stage (``sdhc_reset_stage``), cleared by the pin and released one core clock after
       the synchronizer, drives the links' clears. In metal it is a spare ``DFFASRHQNx1`` of the
       reset island beside the synchronizer with an ``AO22x1`` as its test bypass.
     - release 1.5's bench case with ``core_clk`` stopped and restarted for two edges; the netlist
       reset bench
   * - Z2
     - The plan worked out release 1.2's cells and distances only. In the fast grade's layout the
       synchronizer's test mux stands at x = 272.6 um and the links' buffer at x = 78.2 um, about
       200 um apart, and one spare gate driving that wire (some 40 fF) breaks the kit's slew
       limit of 320 ps at SS.
     - medium
     - The fast grade has its own mapping, with ``BUFx4`` repeaters from the band's islands, timed
       before its trial route.
     - sign-off's electrical and slack checks on the fast grade's release 1.5

The reader found these sound: the netlist claims (the synchronizer's output exists only as the
complement at its ``OA222x2`` test mux, and a ``BUFx8`` from the pin's tree feeds the two link
``AND2x2`` gates alone, in both grades); W1 reproduced on release 1.2's RTL (96 and 41 errors
with the clock restarted 40 and 200 ns after the release) and gone on the first patch at 40
restart offsets from 0 to 1,000 ns with no pause; a late core clock at power-up over 16 random start states,
with no port open before the sixth edge; the bench's core reset, PHY reset, rates and unknowns
runs on the patched RTL; V2's case, which gains two core clocks of margin; ``test_mode`` at 1;
the release order figures (3.60 and 10.01 ns, 3.91 and 10.32 ns at the fast grade's period, as
a least lead); the patch applying to the fast grade's copy; the spare flops' count against the
floorplan check's list and the tie scheme. It noted that the bench's edge counter reads one edge
behind when the core clock starts late, which the planned late-clock case must allow for, and
that the reset pin's bound to ``u_slot1.u_sync_link_down`` through the link test mux's bypass leg
drops from +198 to +28 ps at SS with the change modelled, to be read again on the trial route. It
did not cover gate-level simulation, timing in ``scan_shift`` or at FF, sign-off's checks, the
fast grade's period patch and bench patch, which did not exist yet, or metastability.

The patch with the third stage was then run in the reader's harness: a two-edge burst, and
bursts of one, three and four edges, after a 40 ns stop, and restarts 0.5, 7, 13.1 and 200 ns
after the release, each passed with no error. Release 1.5's bench patch, written from the
specification by another reader, carries the two-edge case and the stopped and late clocks into
the core reset run, and the netlist reset bench runs them with the layout's delays (runs M2 and
M3, ``runs/m1_metal_eco.rst``).

Rate window after a core reset
------------------------------

The fast grade's first release 1.5 sign-off (run M3 in ``runs/m1_metal_eco.rst``) failed one
gate-level case, and release 1.5 then took a second change: the rate switch count restarts at 63
on a core reset (``eco/rate_window_after_reset.patch``), built from six OR functions of spare cells
per slot. A reader with no part in it read the requirements, the plan's
new section, the specification's rate switch text, the patch and both metal maps before the first
sign-off of the change, and ran two short RTL simulations of its own (the register file alone and
the top level). It found six faults, and the change was fixed as below before any sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - Z3
     - The new RTL patch was named in the Makefile but not yet under version control, so a
       clean checkout stopped with no rule for it.
     - high
     - The patch was committed with the Makefile change.
     - the release run from a clean checkout
   * - Z4
     - Release 1.5's bench still expected the old reset behaviour: the half-rate run's first
       CTRL write, 50 clocks after the reset, was refused, and the core reset run's first STATUS
       read expected RATE_SWITCHING to follow RATE_IS_FULL.
     - high
     - The bench was changed from the specification by a writer who did not write the RTL: a
       window check on every STATUS read after a reset, a sweep of one read or one change across
       edges 6 to 72, and a wait for RATE_SWITCHING 0 before a rate change, as the integration
       notes ask.
     - release 1.5's bench in both grades; the RTL without the patch fails it
   * - Z5
     - The plan said software meets the window only if it writes CTRL before LINK_READY. In the
       reader's simulation LINK_READY read 1 at the 17th edge after the release and the window
       fell at the 67th, so CTRL writes of 0x1 and 0x5 at edges 22 and 28 were refused. The
       integration note that a write setting ENABLE alone is accepted pointed at 0x1, which
       clears RATE_FULL.
     - medium
     - The plan and the integration notes say that a rate change after a reset waits for
       RATE_SWITCHING 0 or is retried after SLVERR, and that a write keeping RATE_FULL at 1 is
       accepted. The change is named as one that software can see. A reload only on a reset that
       interrupts a switch was considered and not taken, because its state is unknown at power-up
       and the four-state simulation would then see RATE_SWITCHING unknown.
     - the half-rate run's wait; the sweep's write that keeps RATE_FULL
   * - Z6
     - The window after a reset is 63 clocks in the RTL, where the specification said 64, and
       the specification never said from which edge it counts.
     - low
     - The specification gives the two edges at the port: a request taken up to the 64th edge
       after the pin rises sees the window, one taken from the 71st sees the legs alone.
     - the sweep, which checks both edges in each slot
   * - Z7
     - A half-rate source stopped with a request in its first stage and then a core reset: the
       count runs out, and when the source restarts the half-rate leg comes on and
       RATE_SWITCHING reads 1 again with no write. The specification's row did not say so.
     - low
     - The row says it, and the count's cover is stated for running word clocks. The integration
       rule that both word clocks run through a core reset stays.
     - the bench's stopped-source run (unchanged)
   * - Z8
     - The plan's new section miscounted the inverters, gave three core clocks where the leg
       takes three or four, and the W1 section and both release 1.5 sign-off configurations
       still named only the link reset change.
     - low
     - Text corrected.
     - none needed

The reader found these sound: every OR function in both maps, the reset value of 63 in each bit,
the XOR as an OR (the old D is 0 in reset in any netlist equal to release 1.4's), every named spare
present and unused by the link reset change, tie nets keeping loads, no cell added or moved and no
clock changed; the window against a stale turn-on at both grades (52.5 and 59.1 ns against about
16 ns); long, short and back-to-back resets, a switch from half rate, ``core_clk`` stopped across
the reset and power-up with late clocks; scan shift and ``test_mode``; and the netlist switch
test, whose first switch comes after the window. It read no netlist or DEF, so the net names and
their polarity were taken from the brief, and it read no timing report. The sign-off's equiv and
frozen checks on both layouts stand for the netlist side.

Release 1.6: link and command fixes
-----------------------------------

Release 1.6 mends four faults of release 1.5: two mixed K.x.7 codes taken for SOP or EOP, a
half-duplex link that hung when ENABLE was cleared with the card's DIRSW on its way, a response
timeout that counted the line's legal occupancy, and a command without response that ended before
it was on the line (``eco/link_and_command_fixes.patch``). A reader with no part in the first
version of the patch read it with release 1.5's RTL and the specification's changed text, checked
the decoder against an independent 8b/10b table, and ran probe tests of its own on the patched RTL.
It found four faults, and the change was fixed as below before the release's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The timer stood still while a granted read window was outstanding. A card that was granted
       a window and never sent it, or whose response was lost, left the stop command with no
       CMD_DONE and no TIMEOUT after three timeout lengths, and a driver that waits for one of
       them, as the integration notes ask, waited forever.
     - high
     - The timer now measures the card's silence: it starts again at the grant and at every block
       of the window that passes its checks, and runs otherwise, so a window never sent times out
       65,536 clocks after the grant.
     - the error run's granted windows that are never sent (a 2-block read, and the second window
       of an 18-block read)
   * - A2
     - In half duplex, a command written while the card keeps the lanes never left the command
       FIFO, and the timer, which waited for it to leave, never ran. Release 1.5 reported TIMEOUT
       there.
     - medium
     - The timer is held at 0 only while the command waits and the host owns the lanes (behind the
       host's own window). The integration notes say that such a command stays in the FIFO after
       its timeout and that an abort then waits for the lanes.
     - the error run's half-duplex card that keeps the lanes
   * - A3
     - The specification gave no point at the pins from which the timer counts, and the bench's
       timeout checks, which count from the CMD write, failed by 80 to 165 clocks.
     - medium
     - The specification bounds the start: at most one word clock before the command's EOP is at
       ``phyN_tx_sym0``. The bench's checks count from there.
     - the bench's error run in both grades
   * - A4
     - After ENABLE was cleared in half duplex, the gate closed in the word clock after the card's
       DIRSW, before ``phyN_lane_dir`` had turned, and left it at 2'b00 while HOST_OWNS_LANES read 1.
     - low
     - The gate stays open until the lane direction at the pins has followed the ownership. The
       specification says that a disabled link keeps its clock until then and follows RATE_FULL and
       FULL_DUPLEX meanwhile.
     - the half-rate run's disable cases, which read ``phyN_lane_dir`` while ENABLE is 0

The reader found these sound: the decoder against all 2,048 codes at both running disparities
(release 1.5 accepted 16 invalid ones, release 1.6 none); ``cmd_sent`` from the clock after a
command is taken, also with two commands in the FIFO; a link or core reset and an abort during each
new wait; the gate with a switch from half to full duplex while the card holds the lanes; the
original cases of the link gate and of the command end at both rates; and the regression runs at
both periods, with the four-state run. It did not run the depth-8 build, other seeds, synthesis,
timing or gate-level simulation, and did not probe a change of FULL_DUPLEX right after a command.
