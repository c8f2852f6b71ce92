M4: rate window after a core reset (release 1.5)
================================================

Run M3 left the fast grade's release 1.5 open on one gate-level case of the bench's core reset run:
a core reset of three clocks twelve clocks into a switch from full rate, after which a STATUS read
gave RATE_SWITCHING 0 and the next change of RATE_FULL was refused. The cause is in release 1.2's
register file and mux, which release 1.5's first change did not touch. The half-rate leg's first
stage had taken its request before the reset, neither leg term can see a request there, and the
reset cleared the count, so for a few nanoseconds after the release nothing held the window open
(doc/plan.rst, The rate window after a core reset).

Release 1.5 now also restarts the count at 63 on a core reset (``eco/rate_window_after_reset.patch``,
in both grades), so RATE_SWITCHING reads 1 for 63 core clocks after the core leaves reset. A reader
with no part in the change reviewed it before the first sign-off (doc/design_review.rst, Z3 to
Z8), and another writer, who did not write the RTL change, changed the bench from the
specification.

Bench
-----

The unchanged bench failed two runs on the new RTL in both grades: the half-rate run, whose first
rate change came 50 clocks after the reset and was refused, and the core reset run, whose first
STATUS read after each reset expected RATE_SWITCHING to follow RATE_IS_FULL. The new bench checks
the window on every STATUS read after a reset, sweeps one read or one change of RATE_FULL across
edges 6 to 72 after a 3-clock reset in each slot, and waits for RATE_SWITCHING 0 before a rate
change, as the integration notes now ask. Edges 65 to 70 after the pin rises are left open, since
the edge that takes the release moves by one.

.. code-block:: text

   release 1.5 RTL without the patch, 0.833 ns:
     slot 0 core reset of 3 clocks, 2 clocks into a switch from full rate: first STATUS read
     OKAY 0000000c on edge 6 after the release, RATE_SWITCHING expected 1 inside the 64 clocks
     after a core reset
   the same RTL with the bench of M3, random starts 1 to 12 at 0.833 ns:
     starts 5, 8, 10 and 12 fail "change of RATE_FULL refused after RATE_SWITCHING read 0"

With the patch, all twelve runs pass in both grades, and the core reset run passes from random
start states 1 to 16 at 0.938 ns and at 0.833 ns (Verilator). Further bad inputs, each in a scratch
copy, were refused: a window of 127 clocks, a count that never runs down, RATE_IS_FULL reading 0,
a refused CTRL write that is still written, every CTRL write refused inside the window, and a
sweep that skips edges. The twelve runs took 19 to 29 s on a loaded machine, and sign-off's bench
check reports 28.2 s of simulation in M4, within the plan's 40 s.

Trial routes
------------

Each count flop's D becomes the OR of its old D and the reset, from six OR functions of one island
per slot beside the register file and one inverter on a nearby copy of the reset tree. Three trial
routes were needed:

- 1.066 GHz grade: ``DRT-0073 No access point for spare_11_XOR2x2_0/Y``. With every other wire
  held, island 11's XOR2 output cannot be reached. That bit now takes the island's AOI21 with its
  A inputs paired, as a NOR2, and its fourth inverter.
- Fast grade: the router left one short, between the input and output nets of one NOR2's inverter
  in island 12 (``rate_window_dn_10`` and ``rate_window_d_10`` on M2), and extraction refused the
  layout. The island's fourth inverter serves instead.
- 1.066 GHz grade: sign-off's frozen check (``--only frozen,equiv``) refused the layout with
  ``layer/M7: 1 changes: net5456 (VIA67 gone from 254.416 16.272)``. A reconnected net is routed
  again in full below M7, and the reset tree net chosen for island 12 had a via to M7. ``net5118``,
  which runs on M2 to M6 only, now feeds that inverter, and the frozen check passes 16 of 16.

Both grades then routed with no violation. The metal stage's own report of slack through the
reconnected nets read the same as in M2 and M3 (+328.7 ps setup at SS and +8.8 ps hold at FF in the
1.066 GHz grade, +71.8 and +12.3 ps in the fast grade). Sign-off later found a new worst path
through island 11's cells in the 1.066 GHz grade, +35.5 ps at SS (run R16), which that report does
not show.
``equiv``, ``rtl`` and ``frozen`` passed on both layouts before the whole sign-off.

M4: whole sign-off of the fast grade
------------------------------------

``signoff run signoff/bergamot_sdhc_fast_eco_1_5.toml --record`` on the layout of c5d6114, in
about 20 minutes with the machine otherwise idle:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 166 s
   PASS  frozen       16 of 16 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 238 s
   FAIL  gatesim      24 of 26 items passed, 1162 s
           fail pending/synth/test=corerst: nothing fails under the pending row ...: remove the row
           fail pending/final/test=corerst: nothing fails under the pending row ...: remove the row
   PASS  goals        14 of 14 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bergamot_sdhc-fast_eco_1_5 (not signed off): 28 passed; failed: gatesim

Every gate-level run passed, the core reset run included, on the synthesized and on the final
netlist. The only failures are the two open rows of M3, which no longer fail, so they were removed
and ``signoff/pending`` is empty. The release run (R16) signs the layout off with ``--release``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (fast grade)
     - release 1.5 before (M3)
     - release 1.5 now (M4)
   * - setup slack at SS / TT / FF (ps)
     - +21.4 / +118.6 / +170.3
     - +21.8 / +118.6 / +170.2
   * - hold slack at SS / TT / FF (ps)
     - +29.7 / +19.3 / +9.9
     - +29.7 / +19.3 / +9.9
   * - power at SS (mW), static drop
     - 82.859, 2.686%
     - 82.860, 2.686%
   * - wire length (um), nets rerouted
     - 429,907, 16
     - 430,494, 54
   * - synthesized cells of the patched RTL
     - 41,015
     - 41,090
   * - cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0

M4 also gave 93.3% of mutants caught (95.0% of the control mutants) and 99.0% of lines and 97.0%
of branches covered, and a mean core clock arrival of 277.1 ps at SS. The spares used are 18 more in the fast grade (nine in each of islands 12 and 13) and 19 in the
1.066 GHz grade (nine in island 12, ten in island 11). The change touches M2 to M6 and their vias,
as the first change did, so the masks stay M1 to M6 and V1 to V5.

Not run
-------

The 1.066 GHz grade's layout with this change had no ``--record`` run of its own: it passed
``equiv`` and ``frozen`` in a trial, and R16's ``--release`` run passed with its figures within 2% of
those that M2 recorded (``runs/r16_release_1_5.rst``). The bench's random start states were run in Verilator only, and the
netlist reset bench runs seed 1 only.
