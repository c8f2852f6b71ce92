R16: release run of releases 1.0 to 1.5
=======================================

``make signoff`` as one call from a clean clone of 5305b32, beside the locked limits, with
``build/`` linked to an empty folder. It started at 06:04 and ended at 08:39 with exit 0, 2 h 35 min
in all, with a CI run (niced) sharing the machine for its first 12 minutes. The fast grade's layout
and views were built beside releases 1.0 to 1.2, then the spare layouts of both grades and release
1.5's metal layouts, each with its views, in 19 minutes. ``make check-released`` then passed:

.. code-block:: text

   releases 1.0 to 1.3: every file as signed off

so the final DEFs and netlists of releases 1.0, 1.1, 1.2 and the fast grade, and every file their
configurations read, equal those of their recorded release runs byte for byte. The sign-off runs
went one at a time (``SIGNOFF_PARALLEL`` 1, since two at once beside the checks ran out of memory
in E0), each with ``--release``:

.. code-block:: text

   release 1.0          SIGNOFF PASS, 29 checks, record 17 of 17   (06:32)
   release 1.1          SIGNOFF PASS, 30 checks, record 17 of 17   (06:48)
   release 1.2          SIGNOFF PASS, 30 checks, record 17 of 17   (07:09)
   fast grade           SIGNOFF PASS, 29 checks, record 17 of 17   (07:29)
   release 1.4          SIGNOFF PASS, 30 checks, frozen 7 of 7, record 17 of 17   (07:49)
   fast release 1.4     SIGNOFF PASS, 30 checks, frozen 7 of 7, record 17 of 17   (08:06)
   release 1.5          SIGNOFF PASS, 30 checks, frozen 16 of 16, record 17 of 17 (08:24)
   fast release 1.5     SIGNOFF PASS, 30 checks, frozen 16 of 16, record 17 of 17 (08:39)

The own checks ran in one lane for each grade beside them, and every one passed with its bad cases
refused (no ``FAILED`` line in either lane): floorplan and chains, clock trees at each corner, mux
isolation, SLVT, feed points, scan shift, the netlist switch test and reversal and stopped-source
sweeps, the four-state run, views, abstract and timing models, and on release 1.5 the netlist reset
bench (504 of 504 full pulses at SS, TT and FF in each grade; release 1.2's netlist failed 83 trials
and the fast grade's release 1.3 netlist 79 as their bad cases).

Figures of the new layouts
--------------------------

Sign-off's figures in func_full (ps, mW):

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 14 12 12

   * - layout
     - setup SS / TT / FF
     - hold SS / TT / FF
     - power, drop
     - nets rerouted
     - bench (s)
   * - release 1.4
     - +46.9 / +171.6 / +236.7
     - +28.6 / +17.6 / +8.7
     - 73.601, 2.634%
     - 88
     - 22.3
   * - release 1.5
     - +35.5 / +171.6 / +236.3
     - +28.7 / +17.6 / +8.7
     - 73.605, 2.634%
     - 51
     - 19.1
   * - fast release 1.4
     - +22.0 / +118.8 / +170.2
     - +29.7 / +19.3 / +9.9
     - 82.854, 2.686%
     - 106
     - 22.3
   * - fast release 1.5
     - +21.8 / +118.6 / +170.2
     - +29.7 / +19.3 / +9.9
     - 82.860, 2.686%
     - 54
     - 20.1

Release 1.5 adds and moves no cell in either grade. In the 1.066 GHz grade its worst setup path is
new: from ``rst_east_pipe[1]`` through the reset tree (``rebuffer5118``, now with 19 loads), the
count's old D logic and island 11's NOR2 and inverter into ``u_regs.switch_count[9]``, +35.5 ps at
SS, 11.2 ps below M2's +46.7 ps and within the record's 2% of the period. The metal stage's own
report had read +328.7 ps through the reconnected nets; that report does not time this path as
sign-off does, and the cause was not looked into. The fast grade's worst path stays on the AXI
inputs. Core clock insertion of release 1.5 at SS is 299.3 ps mean and 323.2 ps max with 52.9 ps of
skew (fast grade 308.9, 337.7 and 57.6 ps), and SLVT is 5.3% (7.4%), as in release 1.4.

Not run
-------

Two sign-offs at a time were not tried again (E0 ran out of memory with the checks beside). The
netlist reset bench and the sweeps ran seed 1 only. No second build was made to compare R16's new
layouts with another build of the same commit.
