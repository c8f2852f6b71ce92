R5: whole sign-off passes, and the project's checks on the final layout
=======================================================================

R5 is the layout built by ``make gds`` from commit cc33f1f: RTL of commit 5361b46, lane FIFO depth
16, the clock trees with the shortened core trunk and the mux feeds kept in their boxes, and the
bundled M9 grid. The whole sign-off ran on it in 12 min 49 s and ended::

   PASS  slack        72 of 72 items passed, 226 s
   PASS  ir           2 of 2 items passed, 649 s
   PASS  drc          3 of 3 items passed, 678 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures (``--record``).

Timing
------

Sign-off's slack on extracted wires, worst endpoint of each mode and corner, in ps. TNS is 0
everywhere, since no endpoint fails. The two functional modes share their worst paths, which are
core paths.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func_full
     - +41.3 / +175.0 / +239.2
     - +33.4 / +20.0 / +11.0
   * - func_half
     - +41.3 / +175.0 / +239.2
     - +33.4 / +20.0 / +11.0
   * - scan_shift
     - +473.4 / +622.8 / +709.9
     - +33.4 / +20.0 / +11.0

The worst setup path runs from ``m_axi_rvalid`` to ``u_axi.r_data[7]`` (450 ps of input delay).
Port registers stand within 15.8 ps of their clock's mean arrival, and the clock slew at the
registers is at most 56.8 ps at TT (limit 60).

Clock trees
-----------

From ``make check-clock-tree`` on the final DEF with the hand-off extraction, in ps. Insertion
counts every register, clock gate and SRAM clock pin; skew counts registers and SRAM pins.

.. list-table::
   :header-rows: 1

   * - clock
     - SS mean / max, skew
     - TT mean / max, skew
     - FF mean / max, skew
   * - core_clk (limit 350, 80)
     - 305.7 / 331.9, 53.5
     - 228.3 / 248.2, 38.5
     - 186.3 / 203.9, 31.3
   * - phy0_clk_full (limit 420, 80)
     - 254.8 / 262.7, 10.8
     - 182.4 / 192.1, 12.9
     - 143.6 / 153.3, 13.0
   * - phy1_clk_full (limit 420, 80)
     - 261.1 / 269.5, 11.5
     - 185.3 / 196.0, 13.9
     - 144.7 / 155.2, 14.1

The half-rate clocks read within 2 ps of the full-rate ones. The clock gates' own pins arrive
about 100 ps ahead of the registers they drive, which is why they count for insertion only.

Switch test
-----------

``make switch-test`` at each corner, eight switches of each mux both ways with both word clocks
running, shortest high and low pulse in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - glitch-free mux output
     - test mux output
   * - SS
     - 3.2074 / 3.2026
     - 3.2056 / 3.2044
   * - TT
     - 3.2061 / 3.2039
     - 3.2051 / 3.2048
   * - FF
     - 3.2056 / 3.2044
     - 3.2049 / 3.2050

No pulse is under 3.2 ns. The margin is 2.6 ps, on the low phase of the glitch-free mux at SS,
where the legs' NAND2 stages rise 7 ps slower than they fall and the output NAND2 takes back only
part of it.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - R5
   * - placed cells (no fill, decap or tap), cell area
     - 49,206, 7,881 um2
   * - utilization of the core, routed (cells, taps and macros)
     - 56.0%
   * - wire length, vias
     - 426,971 um, 525,536
   * - router violations, DRC markers judged
     - 0, 0
   * - power at TT with the workload's activity
     - 77.2 mW (57.0 mW in the SRAMs, 1.2 mW leakage)
   * - static drop VDD / VSS
     - 2.69% / 2.90%
   * - SLVT share
     - 4.7% of cells (own check)
   * - coverage, mutants
     - 97.1% lines, 94.1% branches; 93% and 90% of mutants caught

The other own checks on the final layout passed too: the floorplan check (outline, 52.83% at the
floorplan, keep-outs, taps, pins, regions, eight chains of 1,720 or 1,721 and two of 520 flops,
layers), the mux isolation check in all three modes (one setup path each way between each mux's
sources, into its select synchronizers, and no hold path), the feed points, the scan shift
simulation of all 11,364 scan flops on the final netlist, the four-state check and the hand-off
views (``make signoff-checks``, exit 0).

What was not run or is thin
---------------------------

- The drop on VSS is 0.1 point under its limit.
- Sign-off's DRC ran on 58 of the die's 288 windows, and passes 106,034 markers in 14 rules that
  stock blocks break too.
- The SRAMs have no layout and no LVS view in the kit, so DRC and LVS take them as their LEF pins,
  and every figure that rests on their typical-only timing is an estimate.
- The flow's own timing report after routing reads hold up to 40 ps worse than sign-off's on the
  scan input ports. Sign-off's reading decides, but the flow's report is not a reliable early
  warning for those paths.
