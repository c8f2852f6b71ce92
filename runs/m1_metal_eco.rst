M0 to M2: metal-only reset change (release 1.5)
===============================================

Release 1.5 takes each link's asynchronous reset from a third core reset stage instead of the
core reset pin (review items W1 and Z1, doc/plan.rst, W1's change). Its RTL, constraints and bench
are release 1.2's with ``eco/link_reset_from_core_sync.patch`` and ``eco/bench_1_5.patch``, and
the fast grade's add ``eco/fast_link_reset_period.patch`` last. The layout of each grade is release
1.4's with pins reconnected to spares by ``flow/metal.tcl`` from ``eco/metal_1_5.map`` and
``eco/metal_fast_1_5.map``: the scratch session holds every other net as special wires, routes the
reconnected nets on M2 to M6, and their wiring is spliced into release 1.4's DEF. Each grade's stage
takes under a minute.

Bench first
-----------

The bench patch was written from the specification by a reader who did not write the RTL change.
On release 1.2's RTL its core reset run fails, and the other eleven runs pass; on release 1.5's
RTL all twelve pass, and the core reset run passes at 0.833 ns too (Verilator, seed 1). The
failing trials on release 1.2 are the four with a two-edge burst and the 40 ns restart on slot 1
in half duplex:

.. code-block:: text

   4 packets (4 of them commands) at the slot 1 pins between the assertion and the next CMD write
   STATUS bit 1 never became 0
   the card took 0 commands after the next CMD write

A probe outside the bench showed slot 1's command FIFO with its read pointer 8 ahead of its write
pointer. With the core clock held from power-up until 80 ns after the release, release 1.2 failed
in 6 of 12 random two-state start states (3, 6, 7, 9, 10 and 12) and from all ones, and release
1.5 in none. The B handshake trial was seen to fail on a copy of release 1.5's RTL with
``m_axi_bready`` left ungated ("B taken on edge 1 of the reset").

The twelve runs took 36.65 s before and 37.09 s after, the least of three alternated runs on a
shared machine. The core reset run grew by 75 us of simulated time (about 1.5 s) and the reads run
gave back 20 us (about 0.4 s) by letting each slot run its own steps before the long transfers.
Its four transfers past block 255 set a floor of about 905 us under the run, so the rest of the
time could not be taken back without dropping one of them, and none was dropped.

M0: first trial on the 1.066 GHz layout
---------------------------------------

Twelve nets were routed again (14 pins reconnected) and 49,958 held. The flow's timing showed
-420 ps on ``u_slot1.link_rst``'s D pin from the new stage, through the link synchronizer's test
bypass, which the flow times with ``test_mode`` free. A bound in the flow's constraints mended the
flow's view, but a trial sign-off then read -0.614 ns at SS on the same two endpoints in
``func_full`` and ``func_half``: the timer does not cut that bypass at ``test_mode`` 0 either. The
bound moved into ``crossings_link.sdc``, which both read. The same trial's crossing check refused
the pin's entry for naming the link synchronizers, which the pin no longer reaches in the
functional modes, and the new entry for naming the link-down synchronizer, which is in the core
domain. Both entries were corrected. The trial's frozen check passed, with the base layers and M7
to M9 and their vias unchanged.

The floorplan check then refused the stage itself: it reads every flow script's routing layers,
and the stage had set them from variables. The stage now sets the block's M2 to M7 and keeps the
changed nets below M7 by giving global routing no capacity there and the detailed router a top
layer of M6. Its routed nets came out byte for byte as before.

M1: first trial on the fast grade's layout
------------------------------------------

The fast grade's mapping first took the pin through an inverter of island 11, and the flow's
timing read -0.9 ps at FF against the 90 ps minimum delay that stands in for the shift removal
check, from ``core_rst_n`` to ``u_slot0.u_link_rst.sync_q2``. The mapping now takes the pin from
the net that clears the core synchronizer's first stage, behind its hold buffers, and the
reconnected nets have +12.3 ps of hold at FF and +71.8 ps of setup at SS in the flow's timing.
The net that clears the second stage was not used because it runs on M7.

M2: release 1.5 on the 1.066 GHz layout
---------------------------------------

``signoff run signoff/bergamot_sdhc_eco_1_5.toml --record`` on the layout of 8d884b3's stage, in
1,912 s:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 391 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  rtl          6 of 6 items passed, 477 s
   PASS  bench        20 of 20 items passed, 230 s
   SIGNOFF PASS bergamot_sdhc-eco_1_5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check keeps ``base_layers`` (every cell and fill in its place), the ports, pins, pin
order, outline, placement and clock tree, and M7, M8, M9, V6 to V9 and the pad layer: 0 changes on
each, no cell added, moved, removed or resized, and 12 nets rerouted. The one clock tree change is
the stage's flop joining its leaf, listed under ``except``. The change therefore needs the masks of
M1 to M6 and V1 to V5 only. About two minutes into this run the checks' make, started beside it,
rebuilt the layout, because the stage script had just changed (9aacf08). The rebuilt DEF and
netlist are byte for byte the ones that the run began with, as a second rebuild since confirms,
and every check passed.

The same layout then passed ``signoff run signoff/bergamot_sdhc_eco_1_5.toml --release`` in 1,799 s
(run M2r), with its record check against M2's figures:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc-eco_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 (E1) against release 1.5 (M2):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.4 (E1)
     - release 1.5 (M2)
   * - setup slack at SS / TT / FF (ps)
     - +46.9 / +171.6 / +236.7
     - +46.7 / +171.6 / +236.4
   * - hold slack at SS / TT / FF (ps)
     - +28.6 / +17.6 / +8.7
     - +28.6 / +17.6 / +8.7
   * - core insertion mean / max at SS (ps), skew, sinks
     - 299.1 / 322.4, 52.1, 10,503
     - 299.2 / 322.4, 52.1, 10,504
   * - power at SS (mW), static drop
     - 73.601, 2.634%
     - 73.604, 2.634%
   * - wire length (um), vias
     - 431,306, 532,189
     - 431,385, 532,260
   * - timed endpoints, exceptions
     - 73,088, 32
     - 73,096, 36

Every own check of the grade passed on this layout (``make metal-signoff-checks-1_5``, 1,882 s
beside the sign-off), except that its first item, the floorplan check, ran before the stage's
layer settings were mended and refused them, as described under M0; it passed when run again on
the same layout. The netlist reset bench (``make reset-test``) passed at SS, TT and FF, 504 of 504
trials with pulses of a period or longer at each corner, with the core side of each slot ahead of
its link by at least 4.385 ns; on release 1.2's netlist (``make reset-test-cases``) 83 of 504
failed at SS, 70 of them a link released before its core side with the core clock stopped. Of the
pulses under a period, all 168 of 0.047 ns at SS left the links out of reset while the ports took
handshakes at edges 2 to 5, and one answered a request twice (W4's case); at TT and FF all short
pulses were clean.

M3: release 1.5 on the fast grade's layout
------------------------------------------

``signoff run signoff/bergamot_sdhc_fast_eco_1_5.toml --record``, in 1,728 s, failed one check:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1721 s
           fail synth/test=corerst: fails from seed3: BENCH FAIL, after: [159971000] ERROR slot 0 core reset of 3 clocks, 12 clocks into a switch from full rate: change of RATE_FULL refused after RATE_SWITCHING read 0
           fail final/test=corerst: fails from seed3: ...
   SIGNOFF FAIL bergamot_sdhc-fast_eco_1_5 (not signed off): 28 passed; failed: gatesim

Every other check passed: frozen with the same layers held as in M2 (0 changes on each, 16 nets
rerouted, one of them removed), equiv, rtl, crossings, the bench on the RTL at 0.833 ns, slack
(+21.4 ps of setup at SS against E2's +22.0 ps), electrical, power and drop (2.686%). The failing
trial is a core reset of three clocks twelve clocks into a switch from full rate, which the bench's
core reset run makes in both grades. After the release a STATUS read gives RATE_SWITCHING 0, and
the next change of RATE_FULL is refused, so RATE_IS_FULL fell after the read. The synthesized and
the final netlist fail alike, so the layout is not the cause. On the RTL in Verilator at 0.833 ns,
with random start states, release 1.5's RTL and bench fail from 3 of 10 starts (5, 8 and 10) and
pass from all 12 at 0.938 ns; release 1.5's RTL with release 1.3's bench passes from all 10;
release 1.2's RTL with release 1.5's bench, its error limit raised in a scratch copy, reaches the
trial at another time and passes from starts 1, 2, 3, 5, 8 and 10. With the stopped-clock trials
left out of scratch copies of the new bench, both RTLs reach the trial at about 106 us and pass
from all 12 starts. The new bench shifts the trial by about 54 us of simulated time and so meets
other phases of the word clocks, and a reset of three clocks in the middle of a switch is shorter
than the 72 core clocks that the fast grade's integration notes ask for.

A monitor added to a scratch copy of the bench, on the RTL at 0.833 ns from start 5, shows the
sequence. The switch to half rate starts 10.8 ns before the assertion, and the full-rate leg has
turned off by the assertion. After the release RATE_FULL is 1 again and the full-rate leg comes
back on, but the half-rate leg, which had already taken its request, comes on 1.5 ns later, so both
legs are on for 4.9 ns. The first STATUS read is taken while the half-rate leg's enable is still in
its synchronizer, so it reads RATE_SWITCHING 0 with RATE_IS_FULL 1; then the half-rate enable
arrives, the full-rate leg turns off and RATE_IS_FULL falls, and the next change is refused. The
legs settle 24 ns after the release. This is the mux and register file of release 1.2, which the
change does not touch: the interface's account of a core reset in mid-switch allows both clocks for
up to one cycle, but not a STATUS read of 0 before the legs have settled. The fast grade's
integration notes ask for at least 72 core clocks of reset in mid-switch, which this trial's three
clocks do not meet. The two gate-level items stand in ``signoff/pending``, and the fast grade's
release 1.5 is not signed off.

Release 1.4 of the fast grade (E2) against its release 1.5 (M3):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - fast release 1.4 (E2)
     - fast release 1.5 (M3)
   * - setup slack at SS / TT / FF (ps)
     - +22.0 / +118.8 / +170.2
     - +21.4 / +118.6 / +170.3
   * - hold slack at SS / TT / FF (ps)
     - +29.7 / +19.3 / +9.9
     - +29.7 / +19.3 / +9.9
   * - power at SS (mW), static drop
     - 82.854, 2.686%
     - 82.859, 2.686%
   * - wire length (um), vias
     - 429,653, 529,743
     - 429,907, 529,908

The fast grade's own checks passed on this layout (``make metal-signoff-checks-fast_1_5``, 2,018 s
beside the sign-off), with one fault of the Makefile found on the way: the four-state run took the
fast grade's release 1.3 file list, which lacks the new reset stage, and did not compile. The list
now comes from the release's own copy, and the run passed on its own afterwards. The netlist reset
bench passed at SS, TT and FF, 504 of 504 trials with pulses of a period or longer at each corner
(least lead 4.612 ns at SS), and release 1.3's layout, its bad case, failed 79 of 504 at SS, 68 of
them a link released before its core side.

Not run
-------

Run R16 has since run ``make signoff`` as one call, on release 1.5 with the later rate window
change (``runs/r16_release_1_5.rst``). At the time of these runs it was not, so the only release run with
``--release`` among the four new layouts is M2r, and no byte-for-byte rebuild of releases 1.0 to 1.3
was made in this work beyond ``make check-released`` on the existing builds. The netlist reset bench
ran seed 1 only, release 1.2's netlist at SS only and the fast grade at SS only.
