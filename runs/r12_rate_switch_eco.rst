R12: the rate switch guard as an ECO on release 1.0
===================================================

Release 1.1 adds the rate switch guard of the fourth review's U1 to release 1.0's routed layout.
The register file answers SLVERR to a change of RATE_FULL while STATUS.RATE_SWITCHING is 1, which
is 64 core clocks from the change and while RATE_IS_FULL differs from RATE_FULL (plan, Rate switch
window). The RTL change is ``eco/rate_switch_guard.patch``, the bench change
``eco/bench.patch``, and the ECO stage ``flow/eco_rate_switch.tcl``, which reads
release 1.0's ``build/pnr/final.odb`` and writes ``build/eco/pnr``. Every figure below is from
sign-off or the project's own checks on that layout, at the commit named in ``runs/README.rst``.

First ECO layout (R12a)
-----------------------

The netlist step took the patched synthesis onto the routed block once the copy of the netlist
kept the block's scan cells and scan paths (tools/README.rst, Rate switch ECO). It added 70 cells
(14 flops, 42 gates, 12 inverters, 2 tie cells) and removed one AND4 whose function the new logic
took over. The new flops took the clock leaf of the nearest core flop, and the legalizer moved
only the new cells. Detailed routing of the touched nets ended with no violation in under a
minute. Sign-off passed every logic check (equiv, rtl, frozen, structure, crossings) and failed
setup::

   FAIL  slack        70 of 72 items passed, 559 s
         fail setup/func_full/SS: -0.008072 ns (at least 0), u_regs.switch_count[0]$_DFFE_PP_/QN
         to u_regs.full_duplex_q[0]$_DFFE_PP_/D; 2 of 23949 endpoints miss, by 0.01185 ns in all

The path had 13 stages of x1 cells from the window counter through the refusal into the CTRL
registers, and it started on a leaf of tap 2 whose clock arrived 54 ps after the capturing
register's leaf of tap 1. The nearest flop had been the wrong reference: the counters feed the
CTRL registers, which sit 30 um west of where the new cells were placed.

Timing of the new logic (R12b)
------------------------------

Two changes went into the ECO stage. Each new flop now hangs on the clock leaf of the nearest
start register that its output reaches through logic. All 14 went onto leaf 4 of tap 2, which
also clocks four of the six CTRL registers (ENABLE of both slots, RATE_FULL of slot 0 and
FULL_DUPLEX of slot 1), and which now has 43 sinks instead of 29. Before legalization the new cells alone are repaired for setup with a 50 ps
margin, every start cell and net held. The repair sized 46 of the new cells, added 6 buffers and
one hold buffer, so the ECO adds 77 cells. The stage takes 48 s with eight threads.

The flow's own reading of the new paths after extraction::

   worst setup slack through the new cells at slow: 104.5
   worst hold slack through the new cells at fast: 22.3

The flow's summary of the whole design moved more than sign-off did. Its worst core path became
the configuration input ``cfg_req_valid`` to ``u_regs.wdata[5]`` at +29.4 ps, where release 1.0's
summary and R12a's had read +88.9 ps on their worst core path. That path has no new cell, its
input budget counts from the core clock's arrival as the flow's constraints read it, and
sign-off's worst setup path is the same as release 1.0's at the same slack. We did not find why
the flow's reading moved after the repair step. The cause was found with release 1.2: the two
summaries were read with different parasitics (``runs/r13_release_1_2_eco.rst``, The flow summary
after release 1.1's ECO).

``signoff run signoff/bergamot_sdhc_rate_eco.toml --record`` then passed whole in 21 min 21 s
(29 checks, 15 figures written), and the project's own checks all passed on the layout and its
views (14 min 21 s). Sign-off's ECO figures: cells added 77, removed 1, resized 0, moved 0, nets
rerouted 205.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R9c)
     - release 1.1 (R12b)
   * - setup slack SS / TT / FF (ps)
     - +47.3 / +173.8 / +236.8
     - +47.3 / +173.8 / +236.9
   * - hold slack SS / TT / FF (ps)
     - +29.0 / +19.2 / +10.3
     - +29.0 / +18.8 / +9.5
   * - core insertion at SS, mean / max (ps), skew (ps)
     - 298.7 / 319.0, 49.1
     - 298.8 / 320.9, 50.8
   * - clock slew at TT (ps)
     - 52.4
     - 53.6
   * - placed cells
     - 48,823
     - 48,899
   * - synthesized cells (sign-off's synth_cells)
     - 41,009
     - 41,550
   * - static drop at SS, power
     - 2.54% VDD, 2.63% VSS at 73.6 mW
     - 2.63% (worst rail) at 73.6 mW
   * - switch test, shortest pulse SS / TT / FF (ns)
     - 3.2025 / 3.2039 / 3.2044
     - 3.2025 / 3.2039 / 3.2044
   * - coverage lines / branches, mutants all / control
     - 97.6% / 94.6%, 93% / 95%
     - 97.6% / 94.7%, 90% / 90%

The worst setup path is release 1.0's own and did not move. The core tree's longest arrival at SS grew by
1.9 ps, with 14 more sinks on one leaf of tap 2. The worst hold path at TT and FF is
``u_slot1.u_link_core.data_shift[127]`` to ``next_word[127]``, as in release 1.0, and its capturing
flop hangs on the same leaf of tap 2. We read the 0.4 and 0.8 ps of hold lost there as that leaf's
clock arriving later under its 14 new sinks. No cell or pin of that path changed. The patched
synthesis has 541 more cells than release 1.0's: synthesis of the whole design moved, while the ECO
placed 77.

Reversal sweep
--------------

The netlist switch test's new sweep writes RATE_FULL back at every core period from 6 (the first
the port allows) to 68 after an accepted change, both orders, both slots, 16 phase steps, at SS,
TT and FF, with each corner's SDF: 4,032 trials a corner. On the ECO netlist no pulse is under
3.2 ns and every reversal inside the window is refused. On release 1.0's netlist the same sweep
finds the pulses of U1, which is its bad case.

.. list-table::
   :header-rows: 1

   * - netlist
     - corner
     - shortest pulse (ns)
     - trials under 3.2 ns
     - answers
   * - release 1.1 (R12b)
     - SS / TT / FF
     - 3.2025 / 3.2039 / 3.2044
     - 0
     - 3,776 of 3,776 inside the window SLVERR, 256 of 256 after it OKAY
   * - release 1.0 (R9c layout)
     - SS
     - 0.3951
     - 16, offsets 10 to 16 (9.4 to 15.0 ns)
     - every reversal OKAY
   * - release 1.0 (R9c layout)
     - TT
     - 0.3974
     - 18, offsets 10 to 16
     - every reversal OKAY
   * - release 1.0 (R9c layout)
     - FF
     - 0.3984
     - 17, offsets 13 to 16
     - every reversal OKAY

Each trial lands the reversal at one of the eight planned arrival points, one point an offset, so
the sweep on release 1.0 found short pulses at offsets 10 to 16 where the probe, with eight
landings an offset, had found 5.6 to 18.8 ns. Offsets 1 to 5 cannot be reached through the port.
Metastability is not modelled, and only maximum delays and seed 1 were run.

The switch test itself now reads STATUS until RATE_SWITCHING is 0 before each switch. On release
1.0's netlist, where the bit reads 0, it gave the same figures as before.

Bench
-----

The bench on the patched RTL found that the specification had said a core reset clears
RATE_SWITCHING, while the RTL keeps it until RATE_IS_FULL equals RATE_FULL again (review item V1).
The specification was corrected to the RTL, and the bench's core reset checks follow it. Each new
check was run against a copy of the RTL with the old behaviour or with release 1.0's register
file, and failed there. The twelve runs take 16 s together.

Other draws (R12s)
------------------

The release DRC had read 58 of the die's 288 windows and one mutant draw, so sign-off's ``drc``
and ``mutants`` ran again on the ECO layout with ``--seed 1``, ``2`` and ``3``, each into a folder
of its own, beside one another.

DRC passed in all three draws, on 58 other windows each, with nothing outside the 14 rules that
stock blocks break too (112,646, 106,817 and 107,306 such markers, not judged).

The mutant draws failed their bar on the bench as it stood after the rate switch tests::

   seed 1: 24 of 30 caught (80%), control 16 of 20 (80%)
   seed 2: 25 of 30 caught (83%), control 16 of 20 (80%)
   seed 3: 23 of 30 caught (77%), control 16 of 20 (80%)

Release 1.0's bench had met the bar on the default draw only. Each survivor was read against the
RTL, and where it could change an output, reproduced in the draw's own mutated netlist or a
scratch copy of the RTL and given a check from the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - draw, mutant
     - change
     - outcome
   * - 1/2, 2/29
     - ``sdhc_axi_master`` ``~wq_valid[1]`` inverted in ``wq_len``
     - caught: both slots' write bursts meet at the address channel (collide run), WLAST on the
       wrong beat
   * - 1/3, 14/13
     - slot 0 test mux ``clk_scan`` stuck at 0
     - caught: in test mode both PHY transmit ports must follow ``scan_clk`` (regs run)
   * - 1, 103
     - ``merge_drain_next`` bit 0 stuck at 1
     - caught: a response whose lane 0 ends a byte early is UNEXPECTED and the next command
       completes (reads run)
   * - 2, 100
     - the flush term of the read data drop stuck at 0
     - caught: read data held past a link reset and its return is dropped (phy0rst, phy1rst)
   * - 2, 11
     - slot 0 RX FIFO read pointer synchronizer bit stuck at 1
     - caught: the FIFO filled to its depth at every pointer phase gives no RX_OVERFLOW, one more
       entry does (reads run)
   * - 2, 102
     - slot 1 ``decode_valid`` stuck at 1 in ``control_symbol``
     - caught: FCRDY and DIRSW while the host owns the lanes are ignored (reads run)
   * - 2, 113
     - slot 1 ``dropping`` condition inverted
     - caught: a DATA packet after the abort's response is UNEXPECTED (abort run)
   * - 3, 14
     - slot 0 link reset synchronizer's first stage stuck at 1
     - caught: the first RD+ comma comes six word clocks after the PHY reset pin is released
       (phy0rst, phy1rst)
   * - 3, 17
     - slot 1 ``abort_pending`` cleared only by a link drop
     - caught: CTRL.ABORT reads 0 after the abort (abort run)
   * - 1: 9, 11, 24, 30, 94, 96, 105; 2: 7, 17, 28, 97; 3: 10, 108
     - 13 mutants
     - cannot change an output: each changes a register that is cleared, reloaded or not read
       before any port sees it, or a compare whose other values never occur
   * - 3: 2, 20, 28, 92, 95, 109
     - ``framer_state`` reset value, ``block_index_carry``, ``moved`` in ADMA 0, ``slice_push``,
       ``pf_ok``, ``lnk_pop_gnt``
     - not settled: 2, 20, 28 and 109 can change an output by our reading (a command one word
       clock early after a reset, slot 1 write headers from block 256, window ends under AW
       contention, a slot 1 link pop that waits for data that never comes) and have no check
       yet. 92 and 95 were not analysed.

The default draw's survivors (3, 6, 17, 99, 107) were read again too. 17 and 107 change registers
that are cleared or reloaded before any use. In earlier runs their proofs finished and replaced
them, here they ran out of time.

With the new checks (commit baa5a96) the same three draws and the default one were run again, one
at a time on an otherwise idle machine::

   seed 1:  26 of 30 caught (87%), control 17 of 20 (85%), PASS
   seed 2:  27 of 30 caught (90%), control 19 of 20 (95%), PASS
   seed 3:  26 of 30 caught (87%), control 16 of 20 (80%), PASS
   default: 27 of 30 caught (90%), control 18 of 20 (90%), PASS; coverage 99.0% lines, 96.8% branches

Every survivor left is one of the 13 that cannot change an output, one of the six not settled, or
one of the default draw's five. The twelve runs take 19.5 s together.

Clean checkout (R12c, R12d)
---------------------------

``make signoff`` from a clean clone of 4d21299 (the first release commit), beside the locked
limits, rebuilt release 1.0 and the ECO in 63 min 56 s and gave the same final DEF, byte for byte,
for both layouts as R12b. Release 1.0's ``signoff run --release`` passed (29 checks, record
matched), and every own check passed on both layouts, the reversal sweep and its bad case on
release 1.0's netlist included. The ECO's ``signoff run --release`` failed one check::

   FAIL  gatesim      23 of 24 items passed, 1038 s
         fail final/test=regs: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
         ERROR test mode: TX 0e9 20e in reset, expected 17C

The bench's new test-mode check held ``scan_en`` at 1. On the RTL that only opens the clock gates,
but on the final netlist every flop is a scan flop and shifts, so the functional reset never
reached the transmit registers. The runs on the RTL and on the synthesized netlist had passed.
The check now sets ENABLE in both slots without a core reset, runs in capture (``scan_en`` 0), and
sees K28.5 on all four transmit ports while the PHY resets pass straight through in test mode.
With it, sign-off's ``gatesim`` passed on both netlists (24 of 24 items), and the regs run still
fails on the mutant that stops slot 0's scan clock.

``make signoff`` from a clean clone of 38e337f (R12d) then passed whole in 63 min 5 s, exit 0, with
the same final DEF for both layouts::

   SIGNOFF PASS bergamot_sdhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 1102 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc-rate_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-offs ran with ``--release``. Every own check passed on both layouts, with the reversal
sweep on the ECO netlist and its bad case on release 1.0's. The ECO's coverage was 99.0% of lines
and 96.8% of branches, and its default mutant draw 90% and 90%.

After the release (R12e)
------------------------

A reading of the change after the release tidied the bench patch at c7b464c: one check now calls
``queue_lanes`` for the card words it had built by hand, and ``wait_queue_sent`` reports a card
queue that never drains instead of going on. On that bench ``make eco-bench`` passed, the
four-state check passed, and sign-off's ``gatesim`` (24 of 24 items) and ``mutants`` (90%, 90%,
the same five survivors) passed on the ECO layout. The ECO synthesis now re-runs only when the
patched RTL or constraints change, and ``make readme-picture`` draws the ECO layout.

Not run or not covered
----------------------

- The stopped half-rate source in a switch to half rate (V3) is stated, not tested in the bench.
- The reviewer's harness ran at zero delay. The netlist sweep does not model metastability, and
  ran with maximum delays and seed 1 only.
- Six survivors of draw 3 are not settled, four of them with an effect on an output by our reading.
- Reading the PHY side for the mutants, the FCRDY detection is not gated while the receiver is
  flushed, so an FCRDY in the word right after the card's DIRSW may be taken as a grant. This was
  not simulated.
- Why the flow's own summary moved after the repair step was not found (see R12b).
