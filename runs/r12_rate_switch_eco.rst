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
the flow's reading moved after the repair step.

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

Not run or not covered
----------------------

- The stopped half-rate source in a switch to half rate (V3) is stated, not tested in the bench.
- The reviewer's harness ran at zero delay. The netlist sweep does not model metastability.
