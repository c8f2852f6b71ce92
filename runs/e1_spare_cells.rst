E0 to E2: spare cells (release 1.4)
===================================

Release 1.4 adds 19 islands of spare cells to release 1.2's routed layout and to the fast grade's
(doc/plan.rst, Spare cells and metal-only ECOs). ``flow/spares.tcl`` takes the start's final
database, places 445 spares and 65 tie cells on row spots that held only fill, ties and routes
their inputs, fills the gaps again and writes the spare map. Each grade's stage ran in about a
minute on 8 threads. Both layouts were built at commit 56dddcd (make ``spares-gds-1_4`` and
``spares-gds-fast_1_4``).

E0: two sign-offs at once
-------------------------

The two ``--record`` runs were first started side by side, with the views of both layouts and
release 1.4's own checks running beside them. The machine ran out of memory after 50 minutes and
the kernel stopped one of the first run's Python processes (``rc=137``), and the second run's
routing check reported ``openroad had not finished after 30 minutes`` on one tile. Both runs were
stopped and then run one at a time, each with one lane of own checks beside it. ``make signoff``
now runs its sign-offs one at a time by default (``SIGNOFF_PARALLEL``).

E1: release 1.4 on release 1.2's layout
---------------------------------------

``signoff run signoff/bergamot_sdhc_spares.toml --record`` on the layout of 56dddcd, in 1,972 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 526 s
           note: clock_tree: frozen.except allows 46 changes
   PASS  goals        15 of 15 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bergamot_sdhc-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check reports 510 cells added, none moved, removed or resized, and 88 nets rerouted:
the 65 tie nets and 23 neighbours that the router moved. Its 46 clock tree changes are the spare
flops, listed under ``except`` because each is counted as a flop added to the tree although its
clock pin is tied low. Every own check of the grade passed with its bad cases
(``make spares-signoff-checks-1_4``, 3,591 s with a sign-off run beside it).

Release 1.2 (sign-off of run R14 and its own checks) against release 1.4 (E1):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2 (R14)
     - release 1.4 (E1)
   * - setup slack at SS / TT / FF (ps)
     - +46.9 / +171.7 / +236.6
     - +46.9 / +171.6 / +236.7
   * - hold slack at SS / TT / FF (ps)
     - +28.6 / +17.6 / +8.7
     - +28.6 / +17.6 / +8.7
   * - core insertion mean / max at SS (ps), skew
     - 299.1 / 322.4, 52.1
     - 299.1 / 322.4, 52.1
   * - core skew at FF (ps)
     - 33.1
     - 33.0
   * - word clock insertion max at SS (ps), worst skew
     - 269.9, 10.3
     - 269.9, 10.3
   * - SLVT share
     - 5.4% (2,638 of 48,968)
     - 5.3% (2,638 of 49,478)
   * - power at SS, leakage (mW)
     - 73.600, 1.5706
     - 73.601, 1.5714
   * - static drop (VDD and VSS worst)
     - 2.634%
     - 2.634%
   * - placed cells, cell area (um2)
     - 48,968, 7,920.3
     - 49,478, 7,974.3
   * - wire length (um), vias
     - 430,905, 530,457
     - 431,306, 532,189

Every figure stays within noise. The largest move is 0.2 ps of setup at TT. The spares add 54.1
um2 of cell area and 0.83 uW of leakage, which raises the starting utilization of release 1.2's
netlist in the frozen outline from 53.22% to 53.44% (54.1 um2 over the 24,830 um2 core). No cell
of the start lies farther than 36.4 um (Manhattan) from an island, or 140.9 um from one with
reset flops.

E2: release 1.4 on the fast grade's layout
------------------------------------------

The first ``--record`` run on the fast grade's spare layout failed one goal, ``cells_added/max:
510 (at most 506)``: the configuration still held the count of an earlier trial of the stage, in
which two reset synchronizers shared their nearest island. The stage now gives each synchronizer
an island of its own, so both grades have 510, and the configuration was corrected. Every other
check had passed. The run again, in 1,534 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 411 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc-fast_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Here 106 nets were rerouted, the 65 tie nets and 41 neighbours. Every own check of the grade passed
with its bad cases (``make spares-signoff-checks-fast_1_4``), except that the feed-point check
was first called with an empty configuration name by a fault in the Makefile's list. That was
mended and the check run again alone on the same layout, with a pass.

The fast grade (sign-off of run R14 and run G2's own checks) against its release 1.4 (E2):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - fast grade (R14, G2)
     - release 1.4 (E2)
   * - setup slack at SS / TT / FF (ps)
     - +22.0 / +118.6 / +170.3
     - +22.0 / +118.8 / +170.2
   * - hold slack at SS / TT / FF (ps)
     - +29.7 / +19.3 / +9.9
     - +29.7 / +19.3 / +9.9
   * - setup slack in ``scan_shift`` at SS (ps)
     - +339.4
     - +339.2
   * - core insertion mean / max at SS (ps), skew
     - 308.5 / 337.2, 57.5
     - 308.5 / 337.2, 57.5
   * - word clock insertion max at SS (ps), worst skew
     - 270.1, 10.2
     - 270.1, 10.2
   * - SLVT share
     - 7.5% (3,659 of 48,638)
     - 7.4% (3,659 of 49,148)
   * - power at SS, leakage (mW)
     - 82.853, 1.6686
     - 82.854, 1.6694
   * - static drop (worst rail)
     - 2.686%
     - 2.686%
   * - placed cells, cell area (um2)
     - 48,638, 7,965.0
     - 49,148, 8,019.1
   * - wire length (um), vias
     - 429,268, 527,990
     - 429,653, 529,743

The largest moves are 0.2 ps of setup at TT and 0.1 ps of a word clock's insertion at SS. No cell
lies farther than 37.9 um from an island, or 161.2 um from one with reset flops.

Not run
-------

``make signoff`` was not run as one call for release 1.4, and the two layouts were not signed off
with ``--release``; their ``--record`` runs are the sign-off of record. The layouts of releases
1.0 to 1.3 were not rebuilt in this work, so ``make check-released`` was run only on the builds of
run R14, where it passed, and once on a copy of the list with one sum changed, where it failed as
it must. No DRC draw beyond sign-off's default was run on either layout.
