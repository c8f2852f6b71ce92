Runs
====

Each row is one run of the flow or of a check that decided something. Slack is
at the SS corner with 5% derates and the specification's uncertainties. Before
the clock tree, clocks are ideal and wires are estimated from placement, so the
figures are estimates. The SRAM timing rests on typical-only views.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - core area (um2)
     - cells
   * - S1
     - 7f62dcd
     - synthesis at depths 8, 16, 32
     - -188 (ideal, no wires)
     - not read
     - not timed
     - n/a
     - n/a
     - n/a
     - 37,617 / 40,429 / 45,542
   * - P1
     - e0a3458
     - detailed placement
     - +15.7
     - 0
     - -5.8 (PHY RX inputs)
     - 0
     - not run
     - 24,640
     - 43,624
   * - C1
     - 79df26e
     - scan_shift timing on P1's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,700 of 11,206 scan inputs untimed, then 0
   * - P2
     - 19daa2d
     - detailed placement
     - -15.4
     - -15.4
     - -5.7 (PHY RX inputs)
     - 0
     - not run
     - 24,830
     - 44,872 with taps
   * - P3
     - 62f2018
     - detailed placement
     - +57.3
     - 0
     - -5.4 (PHY RX inputs)
     - 0
     - not run
     - 24,640
     - 44,193 and 1,906 taps

   * - P4
     - 9184e67 and the timeout change
     - detailed placement
     - +43.7
     - 0
     - -5.8 (PHY RX inputs)
     - 0
     - not run
     - 24,830
     - not counted
   * - P5
     - b958143
     - detailed placement
     - +34.2
     - 0
     - -5.5 (PHY RX inputs)
     - 0
     - not run
     - 24,830
     - 44,715 and 1,914 taps
   * - F1
     - b958143
     - sign-off lock, design, bench, mutants; early run on P5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 93% and 90% caught

   * - W1
     - b958143 and a first clock tree
     - netlist switch test on P5 and on a clock-tree database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mux output 3.2028 ns at least; test mux output 3.1809 ns at SS (fail)
   * - R1
     - c46bd6e
     - routed, GDS, whole sign-off
     - +31.0
     - 0
     - -61.0 (scan_shift, SS)
     - 177
     - 0
     - 24,830
     - 48,194
   * - R2
     - f087fd0
     - routed, GDS, whole sign-off
     - +33.4
     - 0
     - +10.6 (FF)
     - 112
     - 0
     - 24,830
     - 49,180
   * - R3
     - 1cc46d8
     - routed, GDS, whole sign-off
     - +18.9
     - 0
     - +11.0 (FF)
     - not read
     - 33 (M9 width)
     - 24,830
     - 49,821
   * - R4
     - cc33f1f, grid only
     - routed, GDS, whole sign-off (PASS)
     - +16.5
     - 0
     - +10.8 (FF)
     - not read
     - 0
     - 24,830
     - 49,174
   * - R5
     - cc33f1f
     - routed, GDS, whole sign-off (PASS) and own checks
     - +41.3
     - 0
     - +11.0 (FF)
     - 158
     - 0
     - 24,830
     - 49,206
   * - R5c
     - 7a32f21
     - ``make signoff`` from a clean checkout (PASS, own checks pass)
     - +41.3
     - 0
     - +11.0 (FF)
     - 158
     - 0
     - 24,830
     - 49,206
   * - R6
     - 95310a2
     - routed, GDS, whole sign-off with the drop at SS (PASS), own checks pass
     - +48.7
     - 0
     - +10.3 (FF)
     - 181
     - 0
     - 24,830
     - 48,953
   * - R6c
     - 983ef4a
     - ``make signoff`` from a clean checkout (PASS, own checks pass, record matches R6)
     - +48.7
     - 0
     - +10.3 (FF)
     - 181
     - 0
     - 24,830
     - 48,953
   * - R6r
     - b07dc6d
     - ``signoff run --release`` on R6 (PASS)
     - +48.7
     - 0
     - +10.3 (FF)
     - 181
     - 0
     - 24,830
     - 48,953
   * - R7
     - 8017137
     - routed, GDS, whole sign-off with ``--release`` (PASS); core insertion 344.0 ps
     - +64.8
     - 0
     - +10.1 (FF)
     - 117
     - 0
     - 24,830
     - 48,741
   * - R8
     - 22860a9
     - routed, GDS, whole sign-off with ``--release`` (FAIL, shift removal)
     - +58.3
     - 0
     - -15.6 (scan_shift removal, FF)
     - 89
     - 0
     - 24,830
     - 49,067
   * - R9c
     - 9e5e720
     - ``make signoff`` from a clean checkout (own checks pass), sign-off with ``--record`` (PASS)
     - +47.3
     - 0
     - +10.3 (FF)
     - 54
     - 0
     - 24,830
     - 48,823
   * - R10c
     - f5430ca
     - ``make signoff`` from a clean checkout with ``--release`` (PASS, own checks pass, record matches R9c)
     - +47.3
     - 0
     - +10.3 (FF)
     - 54
     - 0
     - 24,830
     - 48,823
   * - R11c
     - d0738ef
     - ``make signoff`` from a clean checkout of release 1.0 with ``--release`` (PASS, own checks pass, record matches R9c)
     - +47.3
     - 0
     - +10.3 (FF)
     - 54
     - 0
     - 24,830
     - 48,823
   * - R12a
     - before 7c35fc7 (stage not committed)
     - rate switch ECO on R11c's layout, 70 cells added, sign-off without the release bars: FAIL on setup only
     - -8.1
     - -11.9
     - met (not read)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,892
   * - R12b
     - 481cc7c
     - ECO with the new flops on the leaf of the register they feed and the new cells repaired; ``signoff run --record`` PASS, own checks pass
     - +47.3
     - 0
     - +9.5 (FF)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,899
   * - R12s
     - 481cc7c, baa5a96
     - ``drc`` and ``mutants`` with ``--seed 1, 2, 3`` on R12b's layout: DRC pass in every draw; mutants 80, 83, 77% before the new checks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 24,830
     - 48,899
   * - R12c
     - 4d21299
     - ``make signoff`` from a clean checkout: release 1.0 PASS with ``--release``, own checks pass on both layouts; the ECO's sign-off FAIL on gatesim of the final netlist (a bench check in shift mode)
     - +47.3
     - 0
     - +9.5 (FF)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,899
   * - R12d
     - 38e337f
     - ``make signoff`` from a clean checkout of release 1.1 in 63 min 5 s: both configurations PASS with ``--release``, own checks pass on both layouts
     - +47.3
     - 0
     - +9.5 (FF)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,899
   * - R12e
     - c7b464c
     - ECO bench after the tidying: ``--only design,bench`` and ``--only gatesim,mutants`` PASS (24 of 24; mutants 90%, 90%), four-state check passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,830
     - 48,899
   * - R13a
     - before 079e881 (stage not committed)
     - release 1.2 ECO on R12b's layout with the ports gated by the core reset synchronizer's own output; the stage's reading misses setup on the seven handshake outputs
     - -378.3 (stage's reading)
     - not read
     - +16.8 (FF, stage's reading)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,960
   * - R13b
     - before 079e881 (stage not committed)
     - the ports' own reset synchronizer at the east edge; sign-off without the release bars FAIL on removal in scan_shift at its clears only
     - met (not read)
     - 0
     - -89.3 (removal, scan_shift SS)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,959
   * - R13c
     - ac6b799
     - new clears under the flow's minimum delay and hold repair of the new cells; sign-off's timing, frozen, structure, equiv, crossings and electrical checks and every own check pass
     - +46.9
     - 0
     - +8.7 (FF)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,968
   * - R13r
     - 1877c3f
     - ``signoff run --record`` on R13c's layout: SIGNOFF PASS, 29 checks, 15 figures written; mutants 96.7% and 90%, coverage 99.0% and 97.1%
     - +46.9
     - 0
     - +8.7 (FF)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,968
   * - R13s
     - 1877c3f
     - ``mutants`` with ``--seed 1, 2, 3`` on R13c's layout: 90/85%, 90/90%, 96.7/90%, every draw PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,830
     - 48,968
   * - R13t
     - e18ba97
     - 1.2 bench with AXI offers at every edge around a short core reset: ``--only design,bench`` PASS on 1.2's RTL; the same corerst run fails on 1.1's RTL for 1- and 2-clock resets (error limit raised in a scratch copy)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R13d
     - 1fb7f52
     - release run, ``make signoff`` from a clean checkout: releases 1.0, 1.1 and 1.2 to GDS and views, ``signoff run --release`` SIGNOFF PASS on all three (record matched), every own check passes; 2 h 57 min 24 s
     - +46.9
     - 0
     - +8.7 (FF)
     - n/a (incremental)
     - 0
     - 24,830
     - 48,968
   * - R13e
     - 1fb7f52
     - second build of the three layouts (``make gds eco-gds``) in another build folder: final DEFs and netlists equal to R13d's byte for byte, GDS equal apart from record dates; 9 min 14 s
     - n/a (not timed)
     - n/a
     - n/a
     - n/a (incremental)
     - not run
     - 24,830
     - 48,968
   * - R13u
     - 1fb7f52
     - ``mutants`` with ``--seed 1, 2, 3`` on the bench of 1fb7f52: 90/85%, 90/90%, 96.7/90%, every draw PASS, same survivors as R13s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,830
     - 48,968
   * - G0
     - 6f935be
     - fast grade: release 1.2's routed layout timed at 0.833 ns by sign-off (``--only slack,clocks`` and ``power,ir``): setup fails, 291 endpoints in five classes; drop 2.85% and 2.96% at 82.6 mW
     - -58.1
     - -5,748
     - +8.7 (FF)
     - n/a
     - n/a
     - 24,830
     - 48,968
   * - G0m
     - 7e65f41
     - fast grade: ``mutants`` and ``coverage`` on its configuration, default draw and ``--seed 1, 2, 3``: 96.7/90%, 90/85%, 90/90%, 96.7/90%, every draw PASS, same survivors as R13s and R13u; coverage 99.0%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - G1
     - e001286
     - fast grade, synthesis at 0.833 ns and M7 straps every 1.8 um, to GDS; sign-off's timing, power and drop: clock slew 60.134 ps at TT against 60 (failed), core insertion 348.5 ps at SS
     - +11.3
     - 0
     - +10.6 (FF)
     - 108
     - 0 (router)
     - 24,830
     - 48,723
   * - G2
     - a1c9010
     - fast grade, M7 straps every 1.8 um over the SRAMs alone, to GDS; sign-off's timing, clocks, power and drop pass (2.69%), every own check passes
     - +22.0
     - 0
     - +9.9 (FF)
     - 150
     - 0 (router)
     - 24,830
     - 48,638
   * - G2r
     - a1c9010
     - fast grade: ``signoff run --record`` on G2's layout: SIGNOFF PASS, 28 checks, 15 figures written; clock slew 51.1 ps at TT, port registers within 4.8 ps of the mean arrival
     - +22.0
     - 0
     - +9.9 (FF)
     - n/a
     - 0
     - 24,830
     - 48,638
   * - G2d
     - 2a85826
     - fast grade: ``drc`` with ``--seed 1, 2, 3`` on G2's layout, 58 windows each: PASS, markers only in the rules that stock blocks break too
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 24,830
     - 48,638
   * - R14
     - 2a85826
     - release 1.3: the steps of ``make signoff`` from a clean checkout, 2 h 49 min: the four layouts and views, ``signoff run --release`` on the fast grade (29 checks) and on releases 1.0, 1.1 and 1.2, each SIGNOFF PASS with its record check 17 of 17, and every own check of each; the fast layout equal to G2's and releases 1.0 to 1.2 equal to R13d's byte for byte; CI passed in 29 min 21 s
     - +22.0
     - 0
     - +9.9 (FF)
     - 150
     - 0
     - 24,830
     - 48,638
   * - E0
     - 56dddcd
     - release 1.4: the two ``--record`` runs side by side with views and own checks: out of memory (one run stopped by the kernel), the other's routing check timed out; both stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,830
     - n/a
   * - E1
     - 56dddcd
     - release 1.4 on release 1.2's layout: 445 spares and 65 ties in 19 islands, no start cell moved; ``signoff run --record`` SIGNOFF PASS (29 checks), every own check passes
     - +46.9
     - 0
     - +8.7 (FF)
     - n/a
     - 0
     - 24,830
     - 49,478
   * - E2
     - 56dddcd, configuration goal corrected after
     - release 1.4 on the fast grade's layout, as E1; first run failed its ``cells_added`` goal (506 written for 510), then ``signoff run --record`` SIGNOFF PASS (29 checks); every own check passes
     - +22.0
     - 0
     - +9.9 (FF)
     - n/a
     - 0
     - 24,830
     - 49,148
   * - M0
     - 8d884b3
     - release 1.5 trial on the 1.066 GHz layout: 12 nets rerouted, frozen layers unchanged; trial sign-off -0.614 ns through the link synchronizers' test bypass and two crossing entries refused, both mended
     - -614
     - n/a
     - +8.7 (FF)
     - n/a
     - 0
     - 24,830
     - 49,478
   * - M1
     - 8d884b3
     - release 1.5 trial on the fast grade's layout: the pin through an inverter missed the 90 ps removal stand-in by 0.9 ps at FF in the flow's timing; mapping changed
     - n/a
     - n/a
     - -0.9 (flow, FF)
     - n/a
     - 0
     - 24,830
     - 49,148
   * - M2
     - 8d884b3 and 9aacf08 (same layout)
     - release 1.5 on the 1.066 GHz layout: ``signoff run --record`` SIGNOFF PASS (29 checks), base layers and M7 to M9 unchanged; own checks and the netlist reset bench pass
     - +46.7
     - 0
     - +8.7 (FF)
     - n/a
     - 0
     - 24,830
     - 49,478
   * - M2r
     - 0585a8d
     - release 1.5 on the 1.066 GHz layout: ``signoff run --release`` SIGNOFF PASS (30 checks), record 17 of 17; CI from a fresh clone of 0585a8d with an empty HOME passed in 23 min 22 s
     - +46.7
     - 0
     - +8.7 (FF)
     - n/a
     - 0
     - 24,830
     - 49,478
   * - M3
     - 9aacf08
     - release 1.5 on the fast grade's layout: ``signoff run --record`` SIGNOFF FAIL, gatesim core reset run from one random start (pending); every other check passes
     - +21.4
     - 0
     - +9.9 (FF)
     - n/a
     - 0
     - 24,830
     - 49,148
   * - R15
     - 9ebd637
     - ``make signoff`` from a clean clone: every layout and view rebuilt in 19 min, ``make check-released`` passed (releases 1.0 to 1.3 byte for byte), release 1.0 SIGNOFF PASS with ``--release``; stopped on purpose during release 1.1's sign-off once release 1.5 was to change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,830
     - n/a
   * - M4t
     - c00c497, f61e1e7
     - trial routes of the rate window change: no pin access to one XOR2 (1.066 GHz), one short (fast), M7 changed on a rerouted reset net (frozen check); then ``equiv``, ``rtl`` and ``frozen`` pass on both grades
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 24,830
     - 49,478 / 49,148
   * - M4
     - c5d6114
     - release 1.5 with the rate window change on the fast grade's layout: ``signoff run --record``, every check passes; gatesim fails only on its two pending rows, which nothing fails under any more
     - +21.8
     - 0
     - +9.9 (FF)
     - n/a
     - 0
     - 24,830
     - 49,148
   * - R16
     - 5305b32
     - ``make signoff`` as one call from a clean clone: every release rebuilt, releases 1.0 to 1.3 byte for byte, SIGNOFF PASS with ``--release`` on all eight configurations (record 17 of 17 each), every own check passed; 2 h 35 min
     - +35.5 (1.5), +21.8 (fast 1.5)
     - 0
     - +8.7 (FF)
     - n/a
     - 0
     - 24,830
     - 49,478 / 49,148
   * - N1
     - 501be29 and the first fixes, not committed
     - release 1.6 laid out afresh in both grades with the spare stage; 1.066 GHz sign-off fails bench (old timeout rule), crossings (third stage's clear, mux handshake behind a repair buffer) and record; own timing models optimistic by 37 ps on the port gates
     - +64.3
     - 0
     - +8.2 (FF)
     - n/a
     - 0
     - 24,830
     - 49,565
   * - N2
     - d938a18
     - the fixes after review, the port gates' bound in the flow: models pass; removal in shift misses by 1.3 ps on the third stage's clear, core insertion 353.1 ps at SS (cap 350); sign-off stopped after lvs
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 24,830
     - 49,565
   * - N3r
     - 2db0152
     - release 1.6 at 1.066 GHz with the third stage's clear in the flow: ``signoff run --record``, SIGNOFF PASS; every own check passed
     - +34.1
     - 0
     - +5.8 (FF)
     - n/a
     - 0
     - 24,830
     - 49,565
   * - N3f
     - 2db0152
     - the fast grade's release 1.6: ``signoff run --record``, SIGNOFF PASS; every own check passed
     - +30.4
     - 0
     - +3.6 (FF)
     - n/a
     - 0
     - 24,830
     - 49,314
   * - R17
     - d4c1edf
     - ``make signoff`` as one call from a clean clone: releases 1.0 to 1.3 rebuilt byte for byte, release 1.6 of both grades rebuilt equal to N3's, SIGNOFF PASS with ``--release`` on both (record 17 of 17 each), every own check passed; 50 min 34 s
     - +34.1 (1.6), +30.4 (fast 1.6)
     - 0
     - +3.6 (FF, fast)
     - n/a
     - 0
     - 24,830
     - 49,565 / 49,314

From R1 on, slack is sign-off's, on extracted wires with propagated clocks, worst over the three
modes. Overflow is the global route stage's last count of tracks over capacity, where each
layer's capacity is taken at 75% (its layer adjustment of 0.25); the edges over it all had free
tracks, and the detailed router ended each of these runs without a violation. DRC is the
router's own check and sign-off's deck. Records of the runs that decided something are in this folder, and
``signoff.csv`` holds the figures that sign-off's record check compares against.
