R2: second routed layout, and the supply grid
=============================================

R2 is the layout after the fixes that R1 called for (commit f087fd0 with the flow of that day),
with the whole sign-off run on it in 15 min 41 s (``signoff run ... --record``). Timing closed in
every mode and corner, and the netlist checks that R1 could not read now pass.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - setup slack, worst mode at SS / TT / FF (ps)
     - +31.0 / +175.2 / +243.9
     - +33.4 / +166.6 / +226.6
   * - hold slack, worst mode at SS / TT / FF (ps)
     - -61.0 / -52.7 / -51.1 (scan_shift)
     - +33.3 / +20.1 / +10.6
   * - placed cells, cell area
     - 48,194, 7,815 um2
     - 49,180, 7,890 um2
   * - wire length, router violations, DRC
     - 443,274 um, 0, 0
     - 429,091 um, 0, 0
   * - power at TT with the workload's activity
     - not read
     - 77.1 mW, of which 56.9 mW in the SRAMs
   * - static IR drop, VDD / VSS
     - not read
     - 3.08% / 4.74% (limit 3%)
   * - sign-off checks passed
     - 15
     - 24

Passed in R2: lock, design, bench, coverage, mutants, gatesim (24 runs on the synthesized and
final netlists), size, equiv, rtl, placement, macros, grid, routing, power, DRC, LVS, parasitics,
corners, slack (72 of 72), clocks, sdc, constrained, exceptions and goals.

Failures and their causes
-------------------------

- **ir.** ``drop/VSS 4.7383 % (at most 3), 33.2 mV at u_slot1.u_buf.u_bank0_hi.u_macro``. The
  sign-off reads M8 and M9 at 0.4 ohm a square and feeds each rail at 2 x 2 um points on its M9
  straps. Even the VSS node nearest a feed point sat 11 mV above ground, so most of the drop was
  in spreading from the point through the 2 um M9 strap, and the rest in carrying each rail
  50 um east and west on 1.6 um M8 straps. The grid now has one 7 um M9 strap per rail every
  20 um, centred on the feed points, and 2 um M8 straps at 6 um pitch. The SRAMs draw 56.9 mW
  in this reading: the 3.5 and 2 mW per macro of the specification are added to what their
  Liberty views give, not put in place of it.
- **electrical.** Two scan input ports (``input5661/A`` at 411 ps of slew against 320) and
  ``core_rst_n`` without a buffer. The scan input buffers had joined the link region of the
  chain they feed and were drawn 300 um from their pins, and the port buffering had skipped the
  reset input, whose loads include asynchronous clears. Port buffers now stay beside their pins,
  and the reset inputs get a buffer by name.
- **structure, crossings.** The ``[[allow]]`` and ``[[crossing]]`` entries were written while the
  run was in progress, from its drafts. A separate ``--only crossings`` run passed with them
  (9 of 9 items).

The project's clock check on the same netlist with extracted wires found the core insertion at
SS at 323.0 ps on average and 364.1 ps at most, over the 350 ps cap, on
``u_slot1.u_buf.u_bank1_lo.u_macro/clk``: the SRAM clock pins came about 40 ps after the
registers. Their leaf buffers are now driven from one level higher. Skew was 53.0 ps, and every
word clock met its targets (insertion under 320 ps, skew under 15 ps).
