R1: first routed layout and first whole sign-off
================================================

R1 is the first layout taken through the clock trees, routing, fill and the GDS merge, from the
netlist of run P5 (the RTL of commit b958143) with the flow of commit c46bd6e. The router left no
violation after its rounds of repair, and the whole sign-off ran on it in 12 min 52 s
(``signoff run signoff/bergamot_sdhc.toml``, 15 cores shared with the next layout run).

.. list-table::
   :header-rows: 1

   * - figure
     - R1
   * - setup slack, func_full at SS / TT / FF (ps)
     - +31.0 / +175.2 / +243.9
   * - hold slack, func_full at SS / TT / FF (ps)
     - +29.5 / +18.0 / +9.8
   * - hold slack, scan_shift at SS / TT / FF (ps)
     - -61.0 / -52.7 / -51.1
   * - core clock mean arrival at SS / TT / FF (ps)
     - 238 / 179 / 148
   * - clock slew at registers, TT (ps)
     - 57.5 (limit 60)
   * - placed cells, cell area
     - 48,194, 7,815 um2
   * - router violations, DRC
     - 0, 0
   * - wire length
     - 443,274 um

What passed: lock, design, bench, coverage, mutants (93% and 90%), size, grid, macros, routing,
DRC, LVS, corners, sdc, constrained and goals.

Failures and their causes
-------------------------

- **Netlist reading (equiv, rtl, structure, crossings, gatesim, power, ir).** Every check that
  reads the final netlist stopped in its reader::

     ERROR: Cannot add cell `\core_tap0' because a signal with the same name was already created

  The hand-placed clock buffers drove nets of their own names. The nets now end in ``_net``.
- **parasitics.** The same 18 nets (trunk, taps, link feeds, SRAM leaf buffers) had no
  parasitics, for the same reason.
- **placement.** ``check_placement: region placement (20)``: the mux cells sit in their own small
  regions, which lay inside the link regions. The link regions now take three boxes each and leave
  the mux boxes out.
- **electrical.** ``114 ports meet logic with no buffer or pad between``: timing repair had
  folded the port buffers into the logic behind them. Port buffers and their port nets are now
  kept from the repairs.
- **clocks.** ``phy0_clk_full ... drives 2 registers with no tree between``: the two flops of
  each mux leg were clocked straight from the PHY pin. Each pair now has a buffer of its own,
  while the pin still drives the leg's NAND2 directly.
- **slack.** Hold in scan_shift at every corner, 50 endpoints, all first stages of the lane FIFO
  pointer synchronizers, for example
  ``u_slot0.u_tx_fifo0.write_gray[0]/QN to u_slot0.u_tx_fifo0.u_sync_write_gray.sync_q1[0]/D``
  at -61.0 ps. The pointer exceptions named the registers, so they also removed these paths'
  hold check in shift, where both ends run on the shift clock and the flow never repaired them.
  The hold exceptions now name the functional clocks.
- **exceptions.** Lines of ``constraints/crossings_link.sdc`` that no longer matched, because the
  file was edited while the run was in progress. Checked again in the next run.
- **record.** No ``runs/signoff.csv`` yet.

Timing in the flow's own report read up to 15 ps worse on hold than sign-off's, because the
routed repair and the report used the router's quick extraction. Both now extract every net in
full, and the constraints are read again after extraction so the port budgets count from the
routed tree.
