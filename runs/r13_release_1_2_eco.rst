R13: release 1.2, a second functional ECO
=========================================

Release 1.2 closes three functional weaknesses of release 1.1 as one ECO on release 1.1's routed
layout (``build/eco/pnr``): a short core reset could let a port take a transfer that the reset then
dropped (review item V5), a half-rate source stopped in a switch to half rate let the switch window
close (V3), and the word right behind the card's DIRSW was still decoded. The RTL change is
``eco/port_reset_leg_guard.patch`` on top of release 1.1's patch, the bench change
``eco/bench_1_2.patch`` on top of release 1.1's bench patch, and the layout is built by the ECO
stage ``flow/eco.tcl``, which release 1.1 now rebuilds through as well. Every figure below is from
sign-off or the project's own checks, at the commits named in ``runs/README.rst``.

Failing cases first
-------------------

Before any RTL change, the bench got a case for each fault, written from the specification by a
writer who had not written the RTL, and run on release 1.1's RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - case (run)
     - release 1.1
     - release 1.2
   * - core resets of 1 to 4 clocks, configuration headers offered at every edge from 3 before
       the assertion to 8 after the release, AXI channels held and offered around the pulse
       (corerst); AXI offers at every one of those edges were added after R13r (below)
     - fails for 1 and 2 clocks: ``m_axi_rready`` and ``m_axi_bready`` high on the first edges
       after the release, headers taken there get no response, a W beat taken with no burst
       behind it. 3 and 4 clocks pass.
     - passes, the port opens at the sixth edge after the release for every length
   * - half-rate source stopped high or low, before or after its leg's first stage took the
       request, in a switch to half rate, both slots (rates)
     - fails in three of four stop points: RATE_SWITCHING reads 0 with the half-rate leg off and
       the change back is OKAY. Slot 0's link clock has a 1.46 ns low phase at the restart.
     - passes: the change back is SLVERR until the source runs and its leg is on
   * - FCRDY in word 1, 2, 3 or 4 after the card's DIRSW, and as the card's first word of its
       next turn (errors)
     - word 1 is taken as a grant and a window is sent on it. Words 2 to 4 are dropped, the
       last case is kept as a grant, as specified.
     - passes
   * - a core reset across a command in flight, both slots, both duplex modes, with ``core_clk``
       running (corerst), added for review item W1
     - passes
     - passes; seen failing with ``core_clk`` stopped across the pulse, which the integration
       notes now forbid

A trace of the link receiver showed the FCRDY fault: when the DIRSW reached the detect stage and
started the flush, the next word was already in the decode stage with its valid bit set, and only
the input and decode stages were gated. The flush now also gates the detect stage. It cannot act
in full duplex, where the grant latency stays 6 word clocks.

One ECO stage for every release
-------------------------------

``flow/eco_rate_switch.tcl`` became ``flow/eco.tcl``, which takes its start layout, the start
release's constraints and chain report, the patched synthesis and the patch list from make, and
holds nothing of one release. Its centre, port and synchronizer-order procs are shared with the
scan stitch through ``flow/scan_common.tcl``. That changed release 1.0's global placement script,
so release 1.0 was rebuilt from global placement, and then release 1.1 through the new stage. Both
final DEFs and netlists equal those of R12d byte for byte (``cmp``). The Makefile defines each ECO
release once, and one list of final checks serves every layout.

First layout of release 1.2 (R13a)
----------------------------------

The first patch gated the ports with the core reset synchronizer's own output. The stage's reading
after extraction missed setup by 378 ps on all seven handshake outputs::

   core_rst_n -> input5641 -> 11 buffers of the reset tree (475 ps) -> _46030_ (OA222, the
   synchronizer's test bypass) -> new gates -> output6027 -> m_axi_rready
   slack -378.3 (max_delay 938, output external delay 450)

The synchronizer sits mid-strip (x = 106 um), 250 um from the east ports, behind the reset pin's
buffer tree, so a path from the pin through it and back to the ports cannot fit in one period.
Only the new cells may be repaired, and the tree is release 1.0's. The patch now gives the ports a
copy of the synchronizer of their own, ``u_port_rst``, which the stage places at the centre of the
start cells that it drives, the port buffers at the east edge (x = 328 um). At the release the two
copies can differ by one clock, and the reset pipeline, which follows the core's copy, keeps the
ports closed longer (plan, Resets).

Two more changes followed from that layout. The netlist step drove the seven changed outputs from
new gates and dropped their port buffers, although the copy of the netlist now names every port
buffer in front of its port, so the hook puts each one back with its name, kind, place and
orientation (tools/README.rst, ECO releases). And the new synchronizer's flops have no scan twin,
so the stage leaves a flop without one as synthesized and off the chains, and the floorplan check
is told of the two.

Reset removal in shift (R13b)
-----------------------------

Sign-off then passed placement, structure, equiv, crossings, frozen, electrical and routing on the
layout and failed one check::

   FAIL  slack        69 of 72 items passed, 246 s
         fail removal/scan_shift/SS: -0.089317 ns (at least 0), core_rst_n to
         u_port_rst.sync_q1$_DFF_PN0_/RESETN; 2 of 8 endpoints miss, by 0.1659 ns in all

In shift the reset pin is timed against ``scan_clk`` from the clock's mean arrival, and the new
clears sit 25 ps from the pin. The flow's constraints hold each reset synchronizer's clear to a
minimum delay of 90 ps from its pin as a stand-in for this check (R9), and the new clears were not
in that list. The patched ``flow.sdc`` adds them, and the stage now repairs hold on the new cells
as well as setup, which put eight buffers on those two clears and one at the register file.

The layout (R13c)
-----------------

The stage took 61 cells from the netlist step and 37 from the repairs (28 setup, 9 hold), removed
28 and sized none: the seven port gates on the reset pin with an inverter and their eight buffers
at the east edge, the detect-stage logic of both receivers that the flush now gates, and the
switch-window terms of release 1.1 that the leg terms replace. The seven port buffers of the
changed outputs were put back by the hook. The new synchronizer pairs sit at x = 53 to 55 um, just
east of the link regions, beside the half-rate leg flops they sample, on leaves 36 and 14 of tap
0, and close core chain 5 with the two ``rate_is_half_q`` registers. The ports' reset synchronizer
sits at x = 327 um on leaf 86 of tap 3, off the chains.

The stage's own reading after extraction::

   worst setup slack through the new cells at slow: 23.5
   worst hold slack through the new cells at fast: 17.2

Sign-off's worst setup path at SS is now a new one, ``core_rst_n`` through the port gate to
``m_axi_bready``, at +46.9 ps, where release 1.1's was ``cfg_req_valid`` to ``u_regs.wdata[5]`` at
+47.3 ps. The worst hold path at FF is release 1.1's (``u_slot1.u_link_core.data_shift`` to
``next_word``) at +8.7 ps, 0.8 ps less, with no cell of it changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R12b)
     - release 1.2 (R13c)
   * - setup slack SS / TT / FF (ps)
     - +47.3 / +173.8 / +236.9
     - +46.9 / +171.7 / +236.6
   * - hold slack SS / TT / FF (ps)
     - +29.0 / +18.8 / +9.5
     - +28.6 / +17.6 / +8.7
   * - core insertion at SS, mean / max (ps), skew (ps)
     - 298.8 / 320.9, 50.8
     - 299.1 / 322.4, 52.1
   * - clock slew at TT (ps)
     - 53.6
     - 55.2
   * - port registers from the mean arrival (ps)
     - 18.1
     - 19.1
   * - cells added / removed / resized / moved
     - 77 / 1 / 0 / 0
     - 97 / 28 / 0 / 0
   * - placed cells (no taps or fill)
     - 48,899
     - 48,968
   * - SLVT share
     - 5.3%
     - 5.4%
   * - switch test, shortest pulse SS / TT / FF (ns)
     - 3.2025 / 3.2039 / 3.2044 (FF max delays)
     - 3.2025 / 3.2039 / 3.2043 (FF min delays)
   * - hand-off models, largest pessimism against the block
     - 48.8 ps
     - 48.8 ps

Netlist sweeps
--------------

The switch sweeps now time SS and TT with maximum and FF with minimum SDF delays, and check that
the simulator applied the selection asked for. On release 1.1's layout the switch test and the
reversal sweep read as in R12 at SS and TT, and 3.2043 against 3.2044 ns at FF. The stopped-source
sweep switches each slot to half rate, holds the half-rate source high once its leg's first stage
has taken the request, reads STATUS past the window, writes the change back, restarts the source
100 ns later, and retries a refused change once RATE_SWITCHING falls. It runs 16 phase steps per
slot and corner.

.. list-table::
   :header-rows: 1

   * - sweep
     - release 1.1 (R12b layout)
     - release 1.2 (R13c layout)
   * - switch test, 16 phases, both ways
     - 3.2025 / 3.2039 / 3.2043 ns
     - 3.2025 / 3.2039 / 3.2043 ns
   * - reversal sweep, 4,032 trials a corner
     - 3.2025 / 3.2039 / 3.2043 ns; 3,776 of 3,776 inside the window SLVERR
     - 3.2025 / 3.2039 / 3.2043 ns; 3,776 of 3,776 inside the window SLVERR, 256 of 256
       after it OKAY
   * - stopped half-rate source, slot 0 / slot 1, SS
     - change back OKAY in 16 of 16 phases; pulses under 3.2 ns in 8 / 7 phases, shortest
       0.3951 / 0.3965 ns
     - change back SLVERR in 16 of 16 phases, retry OKAY after the source runs; shortest 3.2026 /
       3.2025 ns
   * - same, TT
     - 7 / 7 phases, 0.3974 / 0.3984 ns
     - SLVERR in 16 of 16; 3.2039 / 3.2039 ns
   * - same, FF (minimum delays)
     - 7 / 7 phases, 0.3974 / 0.3980 ns
     - SLVERR in 16 of 16; 3.2043 / 3.2043 ns

Release 1.0's layout stays the reversal sweep's bad case (0.3951 / 0.3974 / 0.3974 ns, no
reversal refused), and release 1.1's layout is the stopped-source sweep's. Both are in ``make
signoff``. The shortest pulse everywhere on release 1.2 is the running full-rate clock's own
duty-cycle distortion at SS, as before.

The flow summary after release 1.1's ECO
----------------------------------------

Release 1.1's record left open why the flow's summary read ``cfg_req_valid`` to ``u_regs.wdata``
at +29.4 ps after the ECO, where release 1.0's had read +88.9 ps. The two summaries were read with
different parasitics. Release 1.0's final stage extracted the layout but did not pass the
parasitics to the timer, and it made no wire estimate, so its summary was read with pin loads
alone. The ECO stage kept the placement estimates made for its repair. We read both layouts again
in the router in the same session order. Without wires both read +88.9 ps on that path, and with
estimates release 1.0 reads +29.6 ps against +29.4 ps for release 1.1. The input budget is 375 ps
in every reading, but its reference register moved from 199.3 ps to 315.0 ps of clock latency, and
the capture clock gained 104.2 ps, the data path 41.4 ps and the setup time 6.5 ps. Sign-off
extracts its own parasitics and reads +47.3 ps on ``u_regs.wdata[5]`` on both layouts, so its
figures were never affected. The ECO stage's comment that its 50 ps setup margin covered a 41 ps
gain of the flow's reading over sign-off's rested on the wire-less reading and was dropped.

Bench changes
-------------

The configuration accesses of the ECO bench now go through one flit driver for timed and untimed
accesses, which makes every read check in every use (the response length and the zero data of an
error response included). It reads the cycle count 2 ps after the falling edge, which removed the
race that had kept two drivers apart. ``full_rate_rises`` counts the full-rate edges of each
slot's PHY clocks as they happen instead of computing them from the bench's clock offsets; on
120,000 random instants the two differed only where an instant fell exactly on an edge.

The four survivors of mutant draw 3 that could change an output by our reading each got a check
from the specification, each seen failing on a copy of the RTL with that one mutation:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - mutant (draw 3)
     - check (run)
     - on the mutated copy
   * - 2, slot 1 ``framer_state`` reset value
     - the first command after a link reset reaches lane 0 as many word clocks after its CMD write
       as a later one written at the same phase (phy0rst, phy1rst)
     - 6 word clocks against 7
   * - 20, slot 1 ``block_index_carry``
     - slot 1 writes 257 blocks while slot 0 reads 257, and the card checks every block number
       (reads)
     - block number 0 where 256 is due
   * - 28, ``moved`` in ADMA 0
     - a read to memory cut by a link reset while the write response of its burst is held: no
       XFER_DONE and no second burst until the response is let go (phy0rst, phy1rst)
     - XFER_DONE while the old burst still waits for its response
   * - 109, slot 1 ``lnk_pop_gnt``
     - the same slot 1 write, whose buffer is refilled over AXI while the link side reads it
       (reads)
     - IDL inside a packet, then the transfer hangs

Mutant 28 does not act under AW contention, as we had read it. It matters only when the master
refuses the ADMA's request, which happens only while a write burst cut by a link reset waits for
its response. Mutant 92 (``slice_push``) cannot change an output: ``buf_push`` and ``buf_clear``
are never 1 in the same clock, because every path that sets ``buf_clear`` follows a slot reset or
waits for ``dr_out`` to fall, which comes a clock after the last beat's push. Mutant 95
(``pf_ok``) can change an output, and got a check too: a descriptor set that ends exactly at a
page end, with the next page answering SLVERR, must complete (errors run).

The 12 runs take 27.7 s together in sign-off's bench check on release 1.2 (16.7 s for release
1.1's bench). The reads run grew most, from 7.7 s to about 17 s, for the second 257-block pair.

AXI offers at every edge
~~~~~~~~~~~~~~~~~~~~~~~~

The AXI cases of the short-reset test first offered each channel only 0 or 3 edges before the
pulse, and the memory model cleared its channels whenever ``core_rst_n`` was low, so no AXI
handshake on a reset edge could be seen at all. After R13r the bench was changed in the
commit that follows 789d042:

- For resets of 1 to 4 clocks, each of AW, W, AR and R is held until the design waits on it and
  then first offered on one edge from 3 before the assertion to 8 after the release, 216 trials.
  The memory goes on offering through the pulse, as a router port would that has not yet taken
  the reset, and drops its bursts before the sixth edge after the release, the first on which
  the ports may open.
- A handshake before the assertion edge is work that the reset aborts, and the held transfer
  must be taken on its offer edge, which shows that the offer reached the pins. Any AXI
  handshake from the assertion edge on, and any AXI valid after the release before the next
  START, is a fault.
- The checks that the ports stay closed after the release now cover the first five edges after
  it, as the specification states, where they covered four. The configuration port's headers are
  judged by the same five edges.

On release 1.2's RTL every trial passes and every offer before the assertion is taken on its
edge; the ports open on the sixth edge after the release for every length. Run on release 1.1's
RTL with this bench (corerst alone, with the bench's error limit raised in a scratch copy so that
the configuration failures do not end the run first), the new cases fail for 1- and 2-clock
resets: AW, W and AR handshakes on the first and second edges after the release, and R beats on
the first edge after it. Release 1.1 gates the ports by the pin alone, and its logic takes the
reset from the second edge of the pulse, so only a release before that edge leaves a held valid or
``m_axi_rready`` open after it. Resets of 3 and 4 clocks pass there. A scratch copy of release
1.2's RTL with the gate taken off ``m_axi_awvalid`` alone failed with AW handshakes on the edges
of the reset. The corerst run's simulated time
grew from 154 us to 202 us. The 12 runs took 37.1 s in sign-off's bench check while a layout and
a sign-off run were using the machine; the figure on a quiet machine is in the release run below.

Reading the master for these cases showed that it decides a handshake from READY before the port
gate (``ar_load`` takes ``m_axi_arready`` directly), so an AW offered on the assertion edge of a
one-clock reset in release 1.1 was dropped inside the master with no handshake at the pins. In
release 1.2 every such edge comes before the logic's own reset takes effect, so nothing is lost
that the reset would not drop, but no check looks at it directly. The bench does not count B
handshakes, so ``m_axi_bready`` is covered only by the closed-port check on the first five
edges after the release.

Sign-off with the record (R13r)
-------------------------------

``signoff run signoff/bergamot_sdhc_eco_1_2.toml --record`` passed whole on R13c's layout in 24 min
29 s and wrote its 15 figures to ``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: ... synth_cells=41987 ... power_mw=73.6 period_ns=0.938 setup_slack_ns=0.046899
   hold_slack_ns=0.008716 ...
   SIGNOFF PASS bergamot_sdhc-eco_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 97 cells added, 28 removed, 0 resized, 0 moved and 280 nets rerouted, and finds no
change to ports, pins, pin order, outline, placement or clock tree beyond the names under
``[frozen] except``, every one of which matched a change. The bench passes on the final netlist
in gate-level simulation, the three failing cases included, from three random start states and
from all ones. The crossings check finds the two leg-enable crossings in no mode, because case
analysis on the legs holds both enables in the functional modes. Their entry is in the
configuration with that reason, and their bound is in the patched ``crossings_mux.sdc``. The
default mutant draw caught 29 of 30 (96.7%, two proved equivalent, one set aside) and 18 of 20 of
the control draw (90%), with lines and branches covered at 99.0% and 97.1%.

Mutant draws (R13s)
-------------------

The new logic joins the draw: the default draw took ``port_open`` stuck at 1 in front of
``m_axi_arvalid``, which the corerst run caught. With the default draw and ``--seed 1, 2, 3``,
each run alone on an otherwise quiet machine, every draw meets its bars::

   default: 29 of 30 caught (96.7%), control 18 of 20 (90%)
   seed 1:  27 of 30 caught (90%),   control 17 of 20 (85%)
   seed 2:  27 of 30 caught (90%),   control 18 of 20 (90%)
   seed 3:  29 of 30 caught (96.7%), control 18 of 20 (90%)

Every survivor of draws 1 to 3 is one that cannot change an output by our reading: those listed
in R12s (1: 9, 11, 30, 94, 96, 105; 2: 7, 17, 28, 97; 3: 10, 108), draw 3's 92 (above), and
draw 2's control mutant 105, ``u_port_rst.sync_q1`` stuck at 1. That one makes the ports' copy of
the reset synchronizer release one clock early, and the east pipeline still holds every port
closed through the fourth edge, so ``port_open`` is the same in every clock. The default draw
leaves 3, 99 and 107 as in release 1.1: 107 changes a register that is cleared or reloaded
before use, and 3 and 99 are not settled.

The three seeded draws ran again on the bench of 1fb7f52, one after another on a quiet machine
(R13u, 7 min 12 s, 6 min 21 s and 5 min 8 s): 90/85%, 90/90% and 96.7/90%, every draw PASS,
with the same survivors as above.

Release run (R13d)
------------------

``make signoff`` from a clean clone of 1fb7f52 beside the locked limits rebuilt releases 1.0,
1.1 and 1.2 to GDS and views and passed whole in 2 h 57 min 24 s, exit 0. It ran alone on a
machine that replaced the one of R13a to R13s, so no build folder of those runs was left to
compare with. Each ``signoff run --release`` passed, ``lock`` included, and each record check
matched its 17 figures::

   SIGNOFF PASS bergamot_sdhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bergamot_sdhc-rate_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=41987 ... wire_length_um=4.309e+05 power_mw=73.6 period_ns=0.938
   setup_slack_ns=0.046899 hold_slack_ns=0.008716 ...
   SIGNOFF PASS bergamot_sdhc-eco_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on each of the three layouts, with the same figures on release 1.2 as
R13c: core insertion 299.1 mean and 322.4 max ps at SS with 52.1 ps skew, SLVT 5.4%, 8 chains
with 16 listed flops off them, shortest switch pulse 3.2025/3.2039/3.2043 ns at SS/TT/FF, the
reversal sweep's 3,776 of 3,776 refusals inside the window, the stopped-source sweep passing
while release 1.1's netlist, its bad case, still gives pulses down to 0.3951/0.3974/0.3974 ns,
and model pessimism of at most 48.76 ps. The default mutant draw on the new bench left the same
survivors (3, 99, 107), 96.7% and 90%, with lines and branches at 99.0% and 97.1%.

A second build of the three layouts from the same commit in another build folder (R13e, ``make
gds eco-gds``, 9 min 14 s, while CI ran beside it) gave final DEFs and netlists equal to R13d's
byte for byte (``cmp``), and GDS files that differ only in the dates of the library and cell
records.

CI (``.ci/run``, which runs ``make ci``) passed from a fresh clone of 1fb7f52 with an empty HOME
in 20 min 12 s, beside R13e, and from a clone of 789d042 in 18 min 30 s.

Release 1.2's bench (12 runs) read 42.8 s in this run, where sign-off's other checks shared the
machine. Run alone afterwards (``make eco-bench-1_2``) it took 39.8 s, with the reads run at
18.1 s and corerst at 3.8 s; release 1.1's bench took 21.0 s there against 16.7 s on the earlier machine, so
this machine is slower by about a quarter. The plan's budget for the bench is 40 s, so it has
almost no margin left on this machine.

Review
------

Two readers who had no part in the change read it (doc/design_review.rst, Review of release 1.2).
The first read the specification, the first form of the patch and the window's derivation before
the layout, and found W1 to W3. The second read the ports' copy of the reset synchronizer that
R13a led to, and found W4 to W6: the two copies can disagree on a pulse narrower than a clock, so
the specification now asks for a pulse of at least one core clock period, the first handshake
comes at the sixth or seventh edge depending on where the release falls in its clock, and the
bench's resets all span a clock edge, so it does not show what the ports' copy adds. These were
text changes and a listed gap; no build input changed.
