N1 to N3: release 1.6, laid out afresh in both grades
=====================================================

Release 1.6 mends four faults of release 1.5 in the link and command paths
(``eco/link_and_command_fixes.patch``, doc/plan.rst, Release 1.6). The changes add gates in both
domains and a register per slot, so both grades were laid out afresh from the patched copy by
release 1.0's stage scripts in the frozen outline (``build/r1_6``, ``build/fast_1_6``), and the
spare stage then added release 1.4's 19 islands (``build/r1_6_spares``, ``build/fast_1_6_spares``).
Each full chain took about 8 minutes of layout at 8 threads, and the spare stage one more.

First trial (N1)
----------------

The first layouts carried the first version of the fixes. Sign-off on the 1.066 GHz layout failed
six checks and passed the physical ones (setup +64.3 ps, hold +8.2 ps, 73.40 mW)::

   FAIL  bench        19 of 20 items passed
         fail run/test=errors: BENCH FAIL
   FAIL  crossings    7 of 11 items passed
         fail unlisted/func_full: 8 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
         to u_slot0.u_link_rst.sync_q2 (phy0_clk_full), ...
         fail synchroniser/u_regs.enable_q: in mode func_half, logic ahead of
         u_slot1.u_clk_mux.u_full_sync1 joins u_regs.rate_full_q[1], u_slot1.u_clk_mux.u_half_sync2
         and can glitch (a clock mux's select goes under gated_by)

- The bench failed on three timeout checks that count 65,536 clocks from the CMD write, the rule
  that release 1.6 changes (65,677 to 65,699 clocks). Coverage, mutants and gatesim failed with it.
- The core reset pin now clears the links' reset synchronizers through the third stage's own
  clear, which release 1.5's configuration, written for a spare flop, did not list. The release
  1.6 configurations list it.
- Slot 1's half-rate leg enable reaches its NAND through a repair buffer, so case analysis on the
  NAND pin no longer makes the enable constant and the mux's own handshake shows as a crossing
  that joins two domains. The configurations now give each leg's first stage the other leg's
  enable, and the leg enables the rate select, as ``gated_by``.

The own checks on the 1.066 GHz layout failed the timing models (3 of 9 pass)::

   optimistic: cfg_req_ready setup +32.82 ps (model 178.82, block 146.00)
   m_axi_wvalid setup  block 68.902  model 106.252  +37.350

The seven handshake outputs are gated by ``core_rst_n`` itself. A fresh placement put the gates at
x = 246 um beside the ports' reset synchronizer, behind five repair buffers of the reset tree, which now
also reaches the third stage at x = 158 um. The pin's path to the ports took 417 ps and became the
worst path at those ports, and the models carry no arc from a reset pin (``flow/views.tcl``). The
flow's constraints now hold that path to 330 ps (``eco/reset_pin_paths.patch``). The fast grade's
first sign-off was stopped after its routing check, when the layouts were rebuilt under it.

A reader then reviewed the fixes (doc/design_review.rst, A1 to A4), and the second version of the
patch makes the timer measure the card's silence and keeps the link clock until the lanes are
driven again.

Second trial (N2)
-----------------

With the second version and the port gates' bound, the timing models passed (largest pessimism
47.9 ps). Sign-off on the 1.066 GHz layout failed one timing item, and the own clock check one
target::

   fail removal/scan_shift/SS: -0.001308 ns (at least 0), core_rst_n to
        u_link_release.stage_q$_DFF_PN0_/RESETN
   FAIL core_clk SS func_full: insertion mean 303.9 max 353.1 ps (under 350), skew 78.5 ps
        latest u_slot1.u_buf.u_bank1_lo.u_macro/clk

The flow holds every reset synchronizer's clear to 90 ps from its pin as a stand-in for the shift
removal check (run R9), and the third stage's clear was not in its list, as release 1.2's new
synchronizer was not in R13b. The list now names it. The late SRAM pin is slot 1's bank 1 clock,
behind the buffer clock gate, a BUFx12f with 18 loads and the SRAM's own leaf buffer and its 40 um
wire (346.4 ps late at SS in a check run by hand). It was 335.6 ps on N1, so the figure moves by
about 18 ps with the placement. No change was made for it. The sign-off of N2 was stopped after its
lvs check, since the layout had to be built again.

Third trial and sign-off (N3, N3r, N3f)
---------------------------------------

The third layouts take the third stage's clear into the flow's minimum delay. The own clock check
read 347.5 ps at SS in the 1.066 GHz grade and 336.6 ps in the fast grade. ``signoff run --record``
then passed on both (N3r on the 1.066 GHz grade, N3f on the fast grade), with release 1.6's first
bench patch; the bench's later cases (the second writer's A1, A2 and A4 checks) ran after the
record in the simulator alone.

.. code-block:: text

   N3r  SIGNOFF PASS bergamot_sdhc-1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
        setup +34.1 ps (m_axi_arready to u_axi.reserved[3]), hold +5.8 ps at FF (scan_shift,
        core_rst_n to rst_east_pipe[0]), 73.41 mW, drop 2.54% VDD / 2.63% VSS
        mutants 27 of 30 and 18 of 20; coverage 99.07% lines, 97.18% branches
   N3f  SIGNOFF PASS bergamot_sdhc-fast_1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
        setup +30.4 ps (m_axi_arready to u_axi.ar_last_slot), hold +3.6 ps at FF (scan_shift,
        core_rst_n to rst_east_pipe[0]), 82.75 mW, drop 2.64% VDD / 2.68% VSS
        mutants 27 of 30 and 18 of 20 (the same five survivors); coverage 99.07% and 97.07%

The own checks passed on both layouts, with every bad case refused (reversal sweep on release
1.0's netlist, stopped source on release 1.1's, reset bench on release 1.2's and the fast grade's
release 1.3 netlist, abstract and model cases).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (R16)
     - 1.6, 1.066 GHz (N3r)
     - fast 1.5 (R16)
     - fast 1.6 (N3f)
   * - setup SS / TT / FF (ps)
     - +35.5 / +171.6 / +236.3
     - +34.1 / +166.3 / +228.5
     - +21.8 / +118.6 / +170.2
     - +30.4 / +124.3 / +164.8
   * - hold SS / TT / FF (ps)
     - +28.7 / +17.6 / +8.7
     - +32.4 / +18.6 / +5.8
     - +29.7 / +19.3 / +9.9
     - +29.2 / +13.6 / +3.6
   * - core insertion SS, mean / max (ps), skew
     - 299.3 / 323.2, 52.9
     - 308.7 / 347.5, 68.3
     - 308.9 / 337.7, 57.6
     - 299.4 / 336.6, 63.6
   * - power (mW), drop VSS
     - 73.605, 2.634%
     - 73.414, 2.633%
     - 82.860, 2.686%
     - 82.747, 2.684%
   * - synthesized cells
     - 41,987 (release 1.2's synthesis, spares in metal)
     - 42,045
     - 40,939
     - 41,658
   * - SLVT share
     - 5.3%
     - 4.2%
     - 7.4%
     - 6.8%

Release run (R17) and CI
------------------------

``make signoff`` as one call from a clean clone of d4c1edf took 50 min 34 s and exited 0. It
rebuilt releases 1.0 to 1.3, which ``make check-released`` found equal to their signed-off files
byte for byte, and release 1.6 of both grades, whose synthesis, final DEFs and netlists before and
after the spare stage equal N3's byte for byte (``cmp``). ``signoff run --release`` passed on both
with the final bench (record 17 of 17 each), and every own check passed in both lanes with its bad
cases refused::

   SIGNOFF PASS bergamot_sdhc-1_6: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bergamot_sdhc-fast_1_6: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone lies outside the work folder, so sign-off found no locked limits beside it to compare,
as in CI; ``signoff lock`` passed in the work folder, and N3r and N3f ran there with lock passing.

CI (``.ci/run``) from a fresh clone of d4c1edf with an empty HOME passed in 607 s, but its ``ci``
rule expanded the list of release 1.6's bench targets before the Makefile defined it, so it ran
neither release 1.6 bench. With the targets named by hand (d992f43), a fresh clone passed in 1,412 s
with both benches, at low priority beside R17's sign-offs, over the 20 minutes that CI aims at.
A fresh clone of 639dd3b then passed in 591 s alone on the machine, both benches included.

Mutants
-------

The default draw on release 1.6's netlist left five survivors. Mutant 3 (``u_axi.b_drop`` stuck at
0 in ``dw_done``) lets the B response of a burst flushed by a link reset count as a completion,
which only delays the slot's next write burst by 7 clocks, and the specification bounds that gap
from below only. Mutant 100 (``rx_block_index[14]`` stuck at 0) is reachable only past block
16,384. Mutants 6, 18 and 108
invert a reset value that the RTL overwrites before any use: the SRAM wrapper's
``read_pending``, which only enables a register that nothing reads before the next read, and
``assembly_count`` and ``rx_blocks_left``, which are loaded at every packet start and at every read
launch. We read those lines and found no input that could tell them apart; the tool did not prove
them equivalent, and no test was added.

Not checked
-----------

- The bench's inside-packet K29.7 check runs in full duplex only, and the timer's restart at a
  grant is checked at full rate only. At half rate the core-side grant leads the FCRDY at the card
  by about twice as many clocks.
- The netlist reset bench also ran seeds 2 and 3 on both layouts after R17 and passed, with
  summaries equal to seed 1's line for line, so its seed does not move these trials. The switch
  sweeps ran seed 1 only.
- N3r and N3f ran the bench before its last three cases were added; R17 ran the final bench.
