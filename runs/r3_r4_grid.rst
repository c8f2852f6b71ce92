R3 and R4: the supply grid against the drop and the deck
========================================================

Both runs are whole sign-off runs on layouts that differ from R2 in the supply grid and in the
SRAM clock leaves. R3 (commit 1cc46d8) gave each rail one 7 um M9 strap every 20 um, centred on its
feed points, and 2 um M8 straps at 6 um. R4 (the flow of commit cc33f1f before its clock tree
changes) replaced each 7 um strap with a bundle of three 2 um straps 3.33 um apart.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
     - R4
   * - M9 per rail in each 20 um
     - two 2 um straps, 5 um apart
     - one 7 um strap
     - three 2 um straps, 3.33 um apart
   * - static drop VDD / VSS
     - 3.08% / 4.74%
     - 1.80% / 1.77%
     - 2.69% / 2.90%
   * - DRC
     - pass
     - ``M9.W.5``, 33 shapes over 2 um wide
     - pass
   * - setup / hold slack, worst (ps)
     - +33.4 / +10.6
     - +18.9 / +11.0
     - +16.5 / +10.8
   * - sign-off verdict
     - FAIL (4 checks)
     - FAIL (drc)
     - SIGNOFF PASS, 28 checks
   * - core insertion, max at SS (own check)
     - 364.1 ps
     - 468.9 ps
     - 358.1 ps

R3 showed where the drop was: widening the M9 strap under each feed point alone took the VSS drop
from 4.74% to 1.77%, so the spreading from the 2 x 2 um source on a 2 um strap had been most of
it. The deck's ``Max. width of M9 : 2000nm`` rule, which the LEF does not state, then ruled the
wide strap out. The grid generator refused a second strap of a net closer than about 2 um, so the
outer straps of each bundle are drawn as copies of the middle one, with its vias down to M8. R4's
drop is within the 3% limit with 0.1 point to spare on VSS, at sign-off's power of 77.2 mW, of
which 56.9 mW is in the SRAMs.

The clock figures are from the project's own check on the same layouts with extracted wires. In
R3 the SRAM leaf buffers of slot 0's buffer were driven straight from the clock gate's output,
whose single drive slowed the whole gated tree (a register at 468.9 ps). R4 drives them from the
level below the gate, and the SRAM pins came last at 358.1 ps, over the 350 ps cap at SS, with a
mean of 328.2 ps. The trunk has since lost one feed buffer and the core clock pin its tree buffer.

The switch test on the R2 layout failed at SS at the test mux output (3.1952 ns high) and at FF
with unknown configuration responses. The FF failure was the bench: it released the resets
before the glitch-free mux flops, which have no reset, had settled, and a link reset synchronizer
started from an unknown state. The SS failure was the layout: each link feed buffer stood 46 um
from its NAND2, outside the mux region that the legalizer kept it from. Both are fixed in the
flow and bench of commit cc33f1f.
