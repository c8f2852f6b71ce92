R6: final layout, drop read at SS
=================================

R6 is the layout built by ``make gds`` from commit 95310a2, the last change before this record:
the trunk rule at 0.144 um spacing and sign-off's drop read at SS, 0.63 V, with each bump site
fed across its bundle of three M9 straps. The whole sign-off ran on it in 12 min 3 s
(``signoff run signoff/bergamot_sdhc.toml --record``) and ended::

   PASS  slack        72 of 72 items passed, 188 s
   PASS  ir           2 of 2 items passed, 607 s
   PASS  drc          3 of 3 items passed, 644 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff-checks`` on the same layout then passed every own check (exit 0). ``make signoff``
from a clean checkout of commit 983ef4a, which holds this layout's flow and its recorded figures,
rebuilt the same layout from synthesis to GDS and passed whole in 25 min 54 s: SIGNOFF PASS with
sign-off's record check matching all 17 figures of ``runs/signoff.csv``, then every own check
(run R6c). The layout of R5 had passed the same way at commit 7a32f21 in 29 min 3 s (run R5c).

The drop
--------

Before the layout changed, the R5 layout was read at SS in two ways (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - sources of each bump site
     - VDD drop
     - VSS drop
   * - one 2 x 2 um point on the middle strap of its bundle
     - 3.23% (20.4 mV)
     - 3.47% (21.9 mV)
   * - one point on each of the bundle's three straps
     - 2.54% (16.0 mV)
     - 2.63% (16.6 mV)

With one point, the nodes next to a feed sat only 2 to 4 mV from the rail, so most of the drop is
carried east and west on M8 to the SRAMs between the sites. The second reading is the landing
that the integration notes now ask of the SoC. R6 reads 2.54% and 2.63% (16.0 and 16.6 mV against
18.9 mV) at 73.5 mW, of which 57.0 mW is in the SRAMs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func_full and func_half (ps)
     - +48.7
     - +178.6
     - +243.2
   * - setup slack, scan_shift (ps)
     - +461.8
     - not read
     - not read
   * - hold slack, every mode (ps)
     - +32.0
     - +19.1
     - +10.3
   * - core insertion mean / max, skew (ps, own check)
     - 307.2 / 338.4, 59.3
     - 229.7 / 254.8, 44.2
     - 187.8 / 210.5, 36.9
   * - word clock insertion max, skew (ps, own check)
     - 269.8, 11.0
     - 196.0, 13.6
     - 155.2, 13.9
   * - switch test, shortest pulse at the mux / test mux (ns)
     - 3.2026 / 3.2044
     - 3.2039 / 3.2049
     - 3.2044 / 3.2049

TNS is 0 in every mode and corner. Other figures: 48,953 placed cells (7,862 um2, 56.0% of the core
with taps and macros), 427,180 um of wire, 530,807 vias, no router violation and no DRC marker
judged, the global route 181 tracks over a 75% capacity with free tracks on every such edge, port
registers within 13.1 ps of their mean clock arrival, 56.7 ps of clock slew at TT, SLVT 4.6% of
cells.

What is thin
------------

- The core insertion at SS is 338.4 ps against 350 ps.
- The switch test passes by 2.6 ps at SS.
- The drop holds only with each bump across its bundle.
- Sign-off's DRC sampled 58 of 288 windows.
