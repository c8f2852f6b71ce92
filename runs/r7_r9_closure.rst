R6r to R11c: release bars, full scan and the swept switch test
===============================================================

These runs take the signed-off layout of R6 to the release bars and mend what a reading of R6 as a
hand-off found: the switch test did not sweep the source phases, 264 synchronizer flops were off
the scan chains, and the clock slew and core insertion had little margin. Every layout below was
built by ``make gds`` and judged by a whole ``signoff run --release`` and the project's own checks,
unless a line says otherwise.

Release bars on R6 (R6r)
------------------------

``signoff run signoff/bergamot_sdhc.toml --release`` on the layout of R6 ended, after 22 min 0 s::

   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against R6's own run the release bars added two goals, the locked die area (25,597 um2 against
25,590 to 25,605), and the record check, which compared the 17 figures of ``signoff.csv``. Nothing
was open, so nothing else changed. DRC still ran on 58 of the die's 288 windows. From here on
``make signoff`` runs with ``--release``.

Full scan and the scan clock (R7)
---------------------------------

The synchronizers went onto the chains of their own domains, each first stage stitched straight
into its second (commit f00979c), and the scan clock got a buffer beside its pin (8017137). The
release sign-off passed in 18 min 18 s, with setup +64.8 ps at SS and clock slew 44.0 ps at TT
(R6: 56.7). Two of the project's checks then showed what the changes had moved:

- The core insertion at SS rose to 344.0 ps (R6: 338.4), on slot 1's SRAM clock pins. The tree
  builder had hung slot 1's buffer clock gate on a leaf buffer of its own below tap 1, one stage
  deeper than slot 0's gate, which sat on the tap.
- The new model check read the shift models' hold on ``phy0_rst_n`` and ``phy1_rst_n`` up to
  1.31 ps better than the block. Each pin drove a repair buffer 53 um inside, so the model lumped
  8.7 fF on the pin, and its driver came out slower than into the real wire.

R8
--

The buffer clock gate now takes the net above such a leaf (45d1e25), and each PHY reset gets its
buffer at the pin inside its link region (22860a9). The core insertion at SS came down to 333.9 ps
and the model check passed all nine models, but the release sign-off failed::

   FAIL  slack        69 of 72 items passed, 645 s
     fail removal/scan_shift/FF: -0.015623 ns (at least 0), phy1_rst_n to
          u_slot1.u_link_rst.sync_q2$_DFF_PN0_/RESETN; 2 of 6 endpoints miss

In shift the reset synchronizers run on ``scan_clk``, and sign-off times the reset pins from the
scan clock's mean arrival (215 ps at FF). The link trees take the scan clock at their west end,
257 ps at FF, so the reset path needs 74 ps where it now had 59. The 53 um wire had supplied the
difference by chance. The flow never saw the check: its constraints leave the reset pins unclocked,
so that their functional bound holds, and a hold false path from them covers every clock. The same
run also failed ``exceptions`` on a reset line and ``record`` on the hold figure, because
``constraints/resets.sdc`` was being edited while the run read it; that edit was undone.

Two ways to give the flow the removal check were tried on trial layouts and dropped:

- Timing the reset pins against ``scan_clk`` in the flow's constraints (late delay 4000 ps, then 0)
  made their paths to the functional registers cross the exclusive clock groups, so the flow
  stopped timing them. Sign-off then found ``core_rst_n`` to slot 0's link-down synchronizer 138
  ps over its 938 ps bound, after a chain of 20 buffers across the strip.
- Repairing hold a second time under the shift constraints would need a second set of constraints
  in one session of the router, which adds to the first rather than replacing it.

R9
--

The flow's constraints now give the reset pins an unclocked arrival, without which the timer
started no path at them and their 938 ps bound had gone unchecked in the flow, spare the reset
synchronizers' clears from the hold false path, and hold each pin's path to those clears to at
least 90 ps, a minimum delay that stands in for the shift removal check and gets the hold repair
(commit 71b39aa). A first try at 80 ps, with the false path still covering the clears, added
nothing: the timer found no path at all, and sign-off read 67 ps against the 74 ps needed at FF.
With 90 ps the slack check passed all 72 items on the trial layout (setup +47.3 ps, hold +10.3 ps).

R9c
---

``make signoff`` from a clean checkout of commit 9e5e720 rebuilt a final DEF identical byte for
byte to the trial layout's, and the views, and every own check passed, in 16 min 40 s. Its sign-off
step had been started with ``--release --record``, which the command refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so sign-off ran once more on the same build with ``--record`` alone, in 15 min 58 s::

   PASS  slack        72 of 72 items passed, 255 s
   PASS  clocks       27 of 27 items passed, 951 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff.csv`` now holds that run's figures. ``lock`` had nothing to compare in the clean checkout,
which has no copy of the locked limits beside it. CI (``.ci/run``) passed from a fresh clone of the
same commit with an empty HOME in 12 min 41 s, beside the clean build.

R10c: the release run
---------------------

``make signoff`` from a clean checkout of commit f5430ca, beside the locked limits, rebuilt the
layout (its final DEF equal byte for byte to R9c's) and the views, ran the whole sign-off with the
release bars and then every own check, and passed whole in 34 min 39 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 309 s
   PASS  drc          3 of 3 items passed, 885 s
   PASS  clocks       27 of 27 items passed, 1100 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed with the figures of R9c (switch sweep 3.2025 ns at SS, models at most
56.2 ps pessimistic and 0.15 ps optimistic, 11,628 scan flops shifted, abstract 15 items).

The release commit d0738ef adds the rate reversal probe (a bench mode that is off in the sweep) and
the records. ``make signoff`` from a clean checkout of it passed whole in 28 min 50 s (run R11c),
with the same final DEF, SIGNOFF PASS with ``--release`` (29 checks, record 17 of 17) and every
own check, and CI (``.ci/run``) passed from a fresh clone of it with an empty HOME in 13 min 10 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R7
     - R8
     - R9c
   * - setup slack at SS / TT / FF, functional modes (ps)
     - +48.7 / +178.6 / +243.2
     - +64.8 / +185.7 / +230.7
     - +58.3 / +184.9 / +244.6
     - +47.3 / +173.8 / +236.8
   * - hold slack at SS / TT / FF (ps)
     - +32.0 / +19.1 / +10.3
     - +31.6 / +18.8 / +10.1
     - -15.6 at FF (shift removal)
     - +29.0 / +19.2 / +10.3
   * - clock slew at TT, sign-off (ps, kit's bar 60)
     - 56.7
     - 44.0
     - 43.9
     - 52.4
   * - core insertion at SS mean / max, skew (ps, own check)
     - 307.2 / 338.4, 59.3
     - 306.3 / 344.0, 63.0
     - 306.5 / 333.9, 52.9
     - 298.7 / 319.0, 49.1
   * - switch test, shortest pulse at SS (ns)
     - 3.2026 (eight switches)
     - not run
     - 3.2025 (sweep)
     - 3.2025 (sweep)
   * - scan flops on the chains
     - 11,364
     - 11,628
     - 11,628
     - 11,628
   * - model check, largest optimism (ps)
     - +214.5 (reset pins, earlier check)
     - +1.31 (shift, PHY reset hold)
     - +0.14
     - +0.15
   * - placed cells, wire (um), global route overflow
     - 48,953, 427,180, 181
     - 48,741, 431,520, 117
     - 49,067, 432,134, 89
     - 48,823, 427,795, 54
   * - drop at SS, VDD / VSS
     - 2.54% / 2.63%
     - 2.63% (worst rail)
     - 2.63% (worst rail)
     - 2.54% / 2.63%

Switch test sweep
-----------------

We now sweep the netlist switch test over 16 phase steps of the half-rate sources, spaced 0.40 ns
over one full-rate period, with each half-rate source at exactly twice the full-rate period. Every
corner and step is a simulation of its own, and four of them run side by side. In each run both
slots first make two calibration switches to measure the CTRL write latency, then switch eight
times each way. Each write is launched on the core clock edge that lands the select within half a
core period of its planned point, and the planned points cover every quarter of both legs' cycles.
The run fails if any leg's quarter stays empty, if the SDF does not reach every cell, or if a
result is missing.

On R6's netlist the sweep found the same shortest pulse as the single run, 3.2026 ns at SS, in all
16 steps, and the shortest pulse during a switch equalled it: it is the duty-cycle distortion of the
running full-rate clock. On R9c it is 3.2025 ns at SS, 3.2039 ns at TT and 3.2044 ns at FF. The
shortest pulse at a link register's clock pin, reported for information, was 3.2027 ns at SS. The
whole sweep takes under a minute. A second change of RATE_FULL inside a switch is outside the
sweep and is a known weakness (``doc/design_review.rst``, U1).

Rate reversal probe
-------------------

We simulated a second change of RATE_FULL inside a switch on the routed netlist of R9c with SS
delays, over all 16 phase steps (``make switch-reversal-probe``, 90 s). Each slot wrote RATE_FULL
back at whole core periods up to 40 ns after a rate change, in both orders, and again at the
earliest time the rate-change rule allows. The hand analysis is confirmed. When the half-rate edge
trails the full-rate one by 3.6 to 6.0 ns, a full-to-half switch written back between 5.6 and
18.8 ns after the first write gives low pulses of 0.395 to 2.799 ns at the glitch-free and test mux
outputs, the phase lead less 3.21 ns. A half-to-full switch written back, and any phase up to
3.2 ns, gave no pulse under 3.2 ns, and under the rule no pulse was shorter than 3.2025 ns. TT and
FF were not run, and the simulator does not model metastability in the synchronizers.

.. list-table::
   :header-rows: 1

   * - phase steps (half-rate edge after full-rate, ns)
     - shortest pulse inside the window (ns)
     - window reversals under 3.2 ns
     - shortest under the rule (ns)
   * - 0 to 8 (0 to 3.205)
     - 3.2025
     - 0 of 1,216 in each step
     - 3.2025
   * - 9 (3.606)
     - 0.3951
     - 45
     - 3.2025
   * - 12 (4.808)
     - 1.5969
     - 24
     - 3.2025
   * - 15 (6.009)
     - 2.7988
     - 6
     - 3.2025

Model check
-----------

The first model check on R6's views failed every pair. The delay arcs of the models carry no
derate while their checks do (PHY outputs up to 23 ps better at SS), the reset pins' bound that
ignores clock latency read the capture latency as slack (214 ps), and the scan clock's unbuffered
pin made shift inputs up to 2 ps better. The integration notes now ask the top to derate the model
instance's delays, the functional models carry no arc on the reset pins, and the scan clock has its
pin buffer. The largest pessimism on R9c is 44.8 ps in the functional modes and 56.2 ps in shift,
both at SS, mostly the clock path that the block credits between a launching register and its
reference register.

Mutants
-------

We re-read the four survivors of the default mutant draw against the specification and answered
the one that a short run can reach. Mutant 108 (slot 0's block-number carry on transmit) first
shows in block 256, so the reads run now ends with a 257-block write on slot 0 beside a 257-block
read on slot 1, and the card model's block-number check fails it. Mutant 99 first shows in block
16,640 of a read, about 28 ms of simulated time, which at the simulator's 72 us a second would add
some 390 s to a 40 s bench budget. Mutant 6 never reaches a port, because the SRAM wrapper's output
register differs only in reset and the clock after it, when no read is marked valid. Mutant 3
delays the first AW burst after a link reset by 2 to 6 clocks in a scratch run, but the
specification bounds a burst's issue only from below, so no check of it follows from the
specification. The control score rose from 90% to 95%.

Not run
-------

- DRC still samples 58 of 288 windows; no other seed was drawn.
- The rate reversal probe ran at SS only.
