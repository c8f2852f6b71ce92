Fast grade, runs G0 onwards
===========================

The fast grade is release 1.2's design with the core clock at 0.833 ns, laid out afresh in the
frozen outline (doc/plan.rst, Fast grade). Each attempt's reason is written here before it runs.

G0: release 1.2 at 0.833 ns
---------------------------

Commit 7e65f41 (constraints patch and configuration), on release 1.2's routed layout of run R13e
(``build/eco_1_2/pnr``, equal to R13d's). Sign-off with the fast configuration:

.. code-block:: text

   signoff run signoff/bergamot_sdhc_fast.toml --only slack,clocks -D layout=build/eco_1_2/pnr
   FAIL  slack        68 of 72 items passed, 451 s
     fail output_setup/func_full/SS: -0.058101 ns (at least 0), rst_east_pipe[1]$_DFF_P_/QN to m_axi_awvalid; 8 of 385 endpoints miss, by 0.21 ns in all
     fail setup/func_full/SS: -0.057878 ns (at least 0), cfg_req_valid to u_regs.wdata[5]$_DFFE_PP_/D; 283 of 23963 endpoints miss, by 5.538 ns in all
   (func_half the same; clocks passed)

   signoff run signoff/bergamot_sdhc_fast.toml --only power,ir -D layout=build/eco_1_2/pnr
   PASS  ir           2 of 2 items passed
   figures: power_mw=82.632, leakage 1.57 mW, SRAMs 64.03 mW; drop 2.85% VDD, 2.96% VSS

``scripts/report_slack_classes.tcl`` on sign-off's SS extraction, ``func_full``:

.. code-block:: text

   endpoints under 100 ps: 1453; failing 291, worst -58.1 ps, total -5748.5 ps
   histogram of endpoint slack (ps, 20 ps bins):
       -60 to   -40      36
       -40 to   -20      81
       -20 to     0     174
         0 to    20     142
        20 to    40     264
        40 to    60     180
        60 to    80     246
        80 to   100     330
   endpoints under 100 ps by class (count, failing, worst, worst path):
     reset_port_gate         7      0     30.3 ps  core_rst_n -> m_axi_bready
     config_input           59     27    -57.9 ps  cfg_req_valid -> u_regs.wdata[5]$_DFFE_PP_/D
     config_output           3      0     74.5 ps  rst_east_pipe[0]$_DFF_P_/QN -> cfg_req_ready
     axi_input             480    217    -52.9 ps  m_axi_arready -> u_axi.reserved[3]$_DFF_P_/D
     axi_output            153      8    -58.1 ps  rst_east_pipe[1]$_DFF_P_/QN -> m_axi_awvalid
     buffer_sram_write       9      0     57.8 ps  u_slot1.u_adma.write_to_card$_SDFFE_PP0P_/QN -> ..._u_macro/wd_in[40]
     descriptor_store       11      0     60.6 ps  u_desc_buf.stage_rd_ptr[2]$_DFFE_PP_/QN -> u_desc_buf.sram_wdata[2]$_DFFE_PP_/D
     buffer_logic           11      0     73.0 ps  u_slot0.u_adma.write_to_card$_SDFFE_PP0P_/QN -> u_slot0.u_buf.count[7]$_SDFFE_PP0P_/D
     adma                  276     37    -41.6 ps  u_slot1.u_adma.pf_addr[0]$_DFFE_PP_/QN -> u_slot1.u_adma.pf_addr[40]$_DFFE_PP_/D
     axi_master              6      0      4.7 ps  u_axi.skid_rd_ptr[2]$_DFFE_PP_/QN -> u_axi.m_axi_wdata[33]$_DFFE_PP_/D
     register_file          44      2    -49.5 ps  u_regs.rate_is_full_q[1]$_DFF_P_/QN -> u_regs.cfg_rsp_data[1]$_DFFE_PP_/D
     link_core             389      0     20.8 ps  u_slot0.u_link_core.phase[0]$_SDFFE_PP0P_/QN -> u_slot0.u_link_core.xfer_blocks[7]$_SDFFE_PP0P_/D
     link_domain             5      0     56.6 ps  u_slot1.u_link_core.stage_valid[1]$_SDFF_PP0_/QN -> u_slot1.u_rx_fifo1.rd_empty$_SDFF_PP1_/D

The script's own extraction (the views' SPEF of R13d) read -82.7 ps where sign-off read -58.1 ps,
so every class figure here comes from sign-off's extraction. The first version of the script also
read the port budgets against ideal clocks (-367.9 ps), because the constraints' helper places the
budgets at the mean arrival only once the tree counts as built. Both were corrected before these
figures.

Synthesis at 0.833 ns (``make fast-synth``): 40,948 cells, 12,237.5 um2 with the macros, SLVT
2.7%, its estimate of the layout missing the clock by 118 ps on ``rst_east_pipe[1]`` to
``m_axi_bready``. The floorplan step in the frozen outline: 53.23% (release 1.2's netlist in the
same outline: 53.22%). The fast bench (``make fast-bench``) passes all twelve runs at 0.833 ns:
``slot_mbps`` 312.01, ``grant_latency_clocks`` 6.

The drop leaves 0.25 mV, so the grid is changed before the first layout: M7 straps every 1.8 um
and M6 straps 0.8 um wide, read at 2.49% and 2.60% on a scratch copy of release 1.2's database
with its G0 power (doc/plan.rst, Power and drop). That reading is an estimate in OpenROAD's grid
analysis, not sign-off's.

G1: synthesis at the period, release 1.0's flow, the denser grid
----------------------------------------------------------------

Reason, written before the run: every failing class of G0 is a core path of a netlist built for
0.938 ns, and the worst misses 58 ps. The netlist synthesized at 0.833 ns uses 3,445 more LVT
cells where release 1.2's used RVT, and the flow's repair may use SLVT. We expect the ADMA,
register file and AXI master paths to close and the three port classes to end within a few tens of
picoseconds of zero, and hold, insertion and skew to stay as in release 1.2 (+8.7 ps hold at FF,
322 ps insertion at SS). Judged at placement and global route.

Before G1 the reader of the plan found that the kit's deck takes no M6 strap over 0.64 um (review
item Y1), so G1 ran with M7 straps every 1.8 um across the whole core and M6 as it was.

G1 took 9 minutes from synthesis to GDS. The flow's own figures, then sign-off's:

.. list-table::
   :header-rows: 1

   * - stage
     - core setup, SS (ps)
     - hold, FF (ps)
     - other
   * - detailed placement (ideal clocks)
     - +9.3
     - +23.2 (SS)
     - 48,723 cells at the end, the flow's drop estimate 1.47% and 1.41%
   * - clock tree
     - +2.2
     - +10.0
     -
   * - global route
     - +5.0
     - +9.9
     - overflow 108 tracks on 106 edges at 75% capacity, none short of tracks (release 1.0: 54);
       M6 50.2% used, M7 2.4% of a third of its former capacity
   * - routed, extracted
     - +41.6 (flow), +11.3 (sign-off)
     - +2.7 (flow), +10.6 (sign-off)
     - sign-off's worst setup path ``m_axi_rvalid`` to ``u_axi.r_data[117]``

Sign-off on G1 (``--only slack,clocks,electrical,sdc,constrained,exceptions`` and ``--only
power,ir``): slack, electrical, constrained, exceptions and sdc passed, power 82.5 mW (leakage 1.63
mW), drop 2.51% on VDD and 2.56% on VSS. The clocks check failed:

.. code-block:: text

   FAIL  clocks       24 of 27 items passed, 1362 s
     fail slew/func_full/TT: 60.134 ps (at most 60), u_slot0.u_link_phy.rx_in_code[0]$_DFF_P_/CLK; 3 of 11664 pins over

The own checks read the core tree at 303.1 ps mean and 348.5 ps max insertion at SS with 78.3 ps
of skew, the latest sink slot 1's ``u_bank1_hi`` SRAM clock (release 1.2: 322.4 ps and 52.1 ps, the
latest a register). SLVT 6.8%, floorplan check passed.

Both come from the M7 straps. The failing link leaf net is as long as release 1.2's (88 um) but
runs 38.7 um on M4 against 15.2 um, and 13.9 um on M6 against 36.4 um, because the signals that
lost M7 moved to M5 and M6. The SRAM clock leaves rise 40 um beside their macros, where M7 is now
mostly supply. The drop experiments show where the M7 straps earn their keep: over the SRAMs
alone, from their halo to the north edge, they give VSS 2.80% against 2.72% for the whole core, on
release 1.2's power.

G2: M7 straps every 1.8 um over the SRAMs alone
-----------------------------------------------

Reason, written before the run: the clock slew and insertion of G1 follow from the M7 straps in the
link zone, the channels and the band, which hold clock nets and no SRAM current. G2 copies the M7
straps every 1.8 um only over the nine SRAMs, from 2 um below each to the north edge of the core,
and keeps 5.4 um elsewhere. Expected: the link leaf nets and the SRAM clock rises back on M6 and M7,
clock slew at TT near release 1.2's 55 ps, the core insertion near 320 ps, and the drop about 0.1
points above G1's 2.56%. Setup and hold as G1.

G2 took 9 minutes to GDS. Placement was the same as G1's to the flow's own figures (+9.3 ps), since
the placer does not see the M7 straps. Global route: +8.0 ps setup at SS and +8.7 ps hold at FF,
overflow 150 tracks on 147 edges at 75% capacity and none short of tracks, M7 9.3% of 295,338
tracks (G1: 2.4% of 118,669). The router ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 0.938 ns (R13c)
     - G1
     - G2
   * - setup, SS / TT / FF (ps)
     - +46.9 / +171.7 / +236.6
     - +11.3 / +112.6 / +163.2
     - +22.0 / +118.6 / +170.3
   * - hold, SS / TT / FF (ps)
     - +28.6 / +17.6 / +8.7
     - +26.4 / +17.9 / +10.6
     - +29.7 / +19.3 / +9.9
   * - clock slew at TT (ps, bar 60)
     - 55.2
     - 60.134, failed
     - 51.1
   * - core insertion mean / max, skew, SS (ps)
     - 299.1 / 322.4, 52.1
     - 303.1 / 348.5, 78.3
     - 308.5 / 337.2, 57.5
   * - power, drop VDD / VSS at SS
     - 73.6 mW, 2.54% / 2.63%
     - 82.5 mW, 2.51% / 2.56%
     - 82.9 mW, 2.65% / 2.69%
   * - leakage at SS
     - not read
     - 1.63 mW
     - 1.67 mW (release 1.2's layout at 0.833 ns: 1.57 mW)
   * - SLVT share
     - 5.4%
     - 6.8%
     - 7.5%
   * - placed cells (no taps or fill)
     - 48,968
     - 48,723
     - 48,638
   * - cell area in the core, sign-off (um2)
     - 7,920
     - not read
     - 7,965

G2's worst setup path is ``m_axi_awready`` to ``u_axi.wq_valid[1]`` (+22.0 ps), its worst hold path a
Gray pointer synchronizer of slot 0's TX FIFO at FF (+9.9 ps). The leakage is 0.10 mW over release
1.2's at the same clock, against the budget of 1.5 mW. G2 is the fast grade's layout.

Own checks on G2 (``make fast-signoff-checks``): floorplan and chains, clock trees at SS, TT and FF,
mux isolation in each mode, SLVT share, feed points, scan shift through all eight chains, the switch
test at 0.833 ns (3.2026 / 3.2039 / 3.2043 ns at SS / TT / FF, every run at 0.833 ns), the
four-state check at 0.833 ns, the views, the abstract and its bad cases, the models and their bad
cases, and the synchronizer resolution: the least first-to-second stage slack in the core is
449.7 ps at SS (mean 665.3 ps), against 503.9 ps (mean 761.5 ps) for release 1.2 at 0.938 ns.

Mutant draws on the fast grade's configuration (run G0m, before the first layout, at commit 7e65f41,
with release 1.2's RTL and bench): default 96.7% and 90%, seed 1 90% and 85%, seed 2 90% and 90%, seed 3 96.7% and 90%,
each PASS with the same survivors as release 1.2's draws (R13s, R13u). Coverage 99.0% of lines.

The sweeps on G2 at 0.833 ns, 16 phase steps at each corner: reversal sweep, 4,032 trials a corner,
shortest pulse 3.2026 / 3.2039 / 3.2043 ns, every one of the 3,776 reversals inside the 64-clock
window answered SLVERR and all 256 after it OKAY; its bad case (release 1.0's netlist) refused.
Stopped half-rate source: every change back refused while the source was stopped, shortest pulse
3.2026 / 3.2039 / 3.2043 ns; its bad case (release 1.1's netlist, pulses down to 0.3951 ns)
refused. All own checks took 34 minutes with two sign-off runs sharing the machine.

G2r: the whole sign-off of G2
-----------------------------

``signoff run signoff/bergamot_sdhc_fast.toml --record -D layout=build/fast/pnr``, 28 minutes with
the own checks sharing the machine:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 311 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        72 of 72 items passed, 333 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  gatesim      24 of 24 items passed, 1642 s
   PASS  clocks       27 of 27 items passed, 1650 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bergamot_sdhc-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures beside those above: coverage 98.97% of lines and 96.94% of branches, clock slew 51.1 ps at
TT, port registers within 4.8 ps of the mean arrival (bar 41.65 ps), 0 DRC violations and 0 router
violations, wire 429,268 um (M7 10,965 um), 40,939 synthesized cells.

DRC draws on G2 (run G2d): ``signoff run signoff/bergamot_sdhc_fast.toml --only drc --seed N``
with N = 1, 2 and 3, each on 58 further windows of the die's 288, passed with markers only in the
rules that stock blocks break too (14 to 16 rules); with the draw of G2r that is four draws.
The sign-off windows are not mapped to the die here, so as a further reading the kit's deck ran on a
crop of G2's GDS over slot 0's four SRAMs (x 100 to 170 um, y 25 um to the north edge) and on the
same crop of release 1.2's GDS. The crops' cut edges give markers in both; the fast crop's markers
are of the same rules as release 1.2's, with the same counts on M7, V6 and V7 (V6.M7.AUX.2 49,
V7.M8.AUX.2 350, V7.W.1 7), so the added M7 straps and vias bring no rule of their own. That run is
not a sign-off check and is not repeated by make.

R14: the release run of the fast grade from a clean checkout
------------------------------------------------------------

A fresh clone of commit 2a85826 beside the locked limits, with an empty build folder, ran what
``make signoff`` runs for the fast grade, and rebuilt releases 1.0 to 1.2 beside it:
``make -k gds eco-gds views`` and ``make -k fast-gds fast-views`` side by side, then ``make
fast-signoff-run`` (``signoff run --release``) and ``make fast-signoff-checks``.

.. code-block:: text

   fast build rc=0 at 841 s
   releases build rc=0 at 1790 s
   fast sign-off rc=0 at 3377 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bergamot_sdhc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   fast checks rc=0 at 5667 s
   same as R13d: pnr/final.def, pnr/final.v, eco/pnr/final.def, eco/pnr/final.v,
     eco_1_2/pnr/final.def, eco_1_2/pnr/final.v

The fast grade's final DEF, netlist and synthesized netlist equal G2's byte for byte (the GDS differs
in its record dates), and every own check of the fast grade passed with its bad cases refused, in
1 h 34 min from the start of the run. Releases 1.0 to 1.2 rebuilt from this commit equal R13d's
layouts byte for byte, so their R13d sign-off stands for them. Their sign-off runs then started one
at a time in the same clone, each release's own checks beside the next run:

.. code-block:: text

   release 1.0: signoff run --release, SIGNOFF PASS, 29 checks, record 17 of 17 (22 min)
   release 1.0: own checks, rc=0
   release 1.1: signoff run --release, SIGNOFF PASS, 30 checks, frozen and record 17 of 17 (27 min)
   release 1.1: own checks, rc=0
   release 1.2: signoff run --release, SIGNOFF PASS, 30 checks, frozen and record 17 of 17 (30 min)
   release 1.2: own checks, rc=0

The run began at 19:31 and its last step ended at 22:20, 2 h 49 min in all, with the DRC draws of
G2d and a CI run sharing the machine for its first hour. Every step that ``make signoff`` runs was
run here, as the same make targets in the same clean clone, but not through the ``signoff`` target
itself, whose recipe (the fast grade's build beside the releases', then the five sign-off steps in
turn) was checked with ``make -n`` only.

CI (``.ci/run``, which calls ``make ci``) passed from a fresh clone of 2a85826 with an empty HOME in
29 min 21 s, with this run and the DRC draws sharing the machine.
