# Bergamot-SDHC

Bergamot-SDHC is the dual-slot SD UHS-II host controller of a camera SoC, built
as one flat block, `bergamot_sdhc`, on ASAP7 at 1.066 GHz and, as a fast
grade, at 1.2 GHz. It takes register
packets from the configuration NoC, walks each slot's ADMA3 descriptor chains
over a 128-bit AXI4 master, and moves data to and from two cards over two lanes
of 8b/10b symbols per slot. Each slot's link runs on a 156 MHz or 78 MHz PHY
word clock chosen by a glitch-free clock mux. The block holds nine SRAM macros:
an 8 KB buffer per slot and a shared descriptor store.

![Routed layout of release 1.2, run R13c](doc/img/bergamot_sdhc_routed.png)

*The routed layout of release 1.2 (run R13c): link domains at the west end,
the eight buffer SRAMs as four face-to-face pairs flush with the north edge,
the core clock trunk and the buses in the band below them, and the descriptor
SRAM and NoC logic at the east end. The two ECOs' cells sit among the logic
they join and are not told apart at this scale. Made by `make
readme-picture`.*

This is **release 1.5** of the block, made on the spare cells of release 1.4
by **metal-only changes**, with every cell in its place. It closes the first
case of review item W1: each link's reset is now cleared with the core reset
pin and released one core clock after the core's reset synchronizer, from a
new third stage (`sdhc_reset_stage`,
[eco/link_reset_from_core_sync.patch](eco/link_reset_from_core_sync.patch)),
so a core reset with `core_clk` stopped, or a core clock that starts late
after power-up, no longer lets a link leave reset before the core side of its
slot and resend or lose a command. It also restarts each slot's rate switch
count at its full length on a core reset
([eco/rate_window_after_reset.patch](eco/rate_window_after_reset.patch)), so
a short core reset in the middle of a switch to half rate can no longer give
a STATUS read of RATE_SWITCHING 0 while the half-rate leg is still to turn on
(the fast grade's failure in run M3, [runs/m4_rate_window.rst](runs/m4_rate_window.rst)).
Software sees one change from it: a change of RATE_FULL in the 63 core clocks
after a core reset is refused, so a driver waits for RATE_SWITCHING 0 first
([doc/integration.rst](doc/integration.rst)). The changes take 23 spares in
the 1.066 GHz grade and 25 in the fast grade, placed by
[flow/metal.tcl](flow/metal.tcl), which reconnects the pins that
[eco/metal_1_5.map](eco/metal_1_5.map) and
[eco/metal_fast_1_5.map](eco/metal_fast_1_5.map) name and routes only those
nets, every other wire held. Sign-off's frozen check finds every cell and fill
in its place and M7 to M9 with their vias unchanged, so the change needs the
masks of M1 to M6 and V1 to V5 only. Run R16, `make signoff` as one call from a clean checkout of 5305b32,
rebuilt every release in 2 h 35 min, found releases 1.0 to 1.3 unchanged
byte for byte, and gave SIGNOFF PASS with `--release` on all eight
configurations, release 1.4 and 1.5 of both grades included
([signoff/bergamot_sdhc_eco_1_5.toml](signoff/bergamot_sdhc_eco_1_5.toml),
[signoff/bergamot_sdhc_fast_eco_1_5.toml](signoff/bergamot_sdhc_fast_eco_1_5.toml),
[runs/r16_release_1_5.rst](runs/r16_release_1_5.rst)), and every own check
passed on each layout. Both grades carry
the bench's stopped-clock, late power-up, B handshake and rate window cases
([eco/bench_1_5.patch](eco/bench_1_5.patch)), which fail on the RTL without
the changes, and a netlist reset bench with the layout's delays
([tests/netlist/reset_test_tb.sv](tests/netlist/reset_test_tb.sv)), which
fails on release 1.2's netlist.

Release 1.4 adds **spare cells** to both grades,
so that a later fix that needs no new transistors can be made in the metal
and via layers alone: 445 spares in 19 islands, with 65 tie cells holding
their inputs, placed by [flow/spares.tcl](flow/spares.tcl) in release 1.2's
routed layout and in the fast grade's, with no start cell moved or resized
([picture of the islands](doc/img/bergamot_sdhc_spares.png), spare maps in
[doc/spares/](doc/spares/)). Each grade has its own sign-off configuration
([signoff/bergamot_sdhc_spares.toml](signoff/bergamot_sdhc_spares.toml),
[signoff/bergamot_sdhc_fast_spares.toml](signoff/bergamot_sdhc_fast_spares.toml))
with the grade's locked limits and a `[frozen]` table on its start, and both
passed the whole sign-off with `--record` (runs E1 and E2 at commit 56dddcd,
[runs/e1_spare_cells.rst](runs/e1_spare_cells.rst)). Every timing, clock,
power and drop figure of both grades stayed within 0.2 ps and 0.002 mW of
the release below. The plan of both releases and its review are in
[doc/plan.rst](doc/plan.rst) and [doc/design_review.rst](doc/design_review.rst)
(Spare cells and metal-only ECOs).

Release 1.3 (commit 2a85826, run R14) adds a **fast grade**
to release 1.2: the same design, cycle for cycle, with `core_clk` at 1.2 GHz
(0.833 ns), laid out afresh in the same outline
([signoff/bergamot_sdhc_fast.toml](signoff/bergamot_sdhc_fast.toml), locked
limits `signoff/bergamot_sdhc_fast.limits.toml`). Its RTL and bench are release
1.2's, its constraints are release 1.2's with
[eco/fast_grade_constraints.patch](eco/fast_grade_constraints.patch), which
sets the period and every one-period bound, and its layout runs release 1.0's
stage scripts in `build/fast` with M7 supply straps every 1.8 um over the
SRAMs. Its plan is in [doc/plan.rst](doc/plan.rst) (Fast grade), its review in
[doc/design_review.rst](doc/design_review.rst), its figures for the SoC in
[doc/integration.rst](doc/integration.rst) and its runs in
[runs/g_fast_grade.rst](runs/g_fast_grade.rst), with a
[picture of its routed layout](doc/img/bergamot_sdhc_fast_routed.png).

Release 1.2 (commit 1fb7f52) is release 1.1 with a
second functional ECO on release 1.1's routed layout, which closes three
weaknesses that release 1.1 listed: a short core reset could let a port take a
transfer that the reset then dropped (review item V5), a half-rate source
stopped in a switch to half rate let the switch window close (V3), and the
word right behind the card's DIRSW was still decoded, so an FCRDY there was
taken as a grant. Release 1.0 (commit d0738ef) and release 1.1 (commit
38e337f) still build byte for byte the same layouts from this checkout: their
RTL and bench are `rtl/` and `tb/` with the patches in [eco/](eco/) applied in
order, and every ECO release is built by one ECO stage,
[flow/eco.tcl](flow/eco.tcl), on the routed layout of the release before it.
Each ECO layout has its own sign-off configuration with the same locked
limits, a `[frozen]` table and goals on the cells it adds and moves
([signoff/bergamot_sdhc_rate_eco.toml](signoff/bergamot_sdhc_rate_eco.toml)
for 1.1,
[signoff/bergamot_sdhc_eco_1_2.toml](signoff/bergamot_sdhc_eco_1_2.toml) for
1.2). Release 1.2's layout passed the whole sign-off with `--record` in run
R13r, which wrote the figures that the release runs compare against. The specification is in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and
the SoC team's notes in [doc/integration.rst](doc/integration.rst). Release
1.2 is recorded in [runs/r13_release_1_2_eco.rst](runs/r13_release_1_2_eco.rst)
and release 1.1 in [runs/r12_rate_switch_eco.rst](runs/r12_rate_switch_eco.rst).

**RTL freeze** holds on the RTL of commit 5361b46, unchanged since in `rtl/`,
and the outline is fixed from its netlist and locked in the specification's
limits. Release 1.1's RTL is that RTL with `eco/rate_switch_guard.patch`, and
release 1.2's adds `eco/port_reset_leg_guard.patch`.

Closed in release 1.2:

- V5: every configuration and AXI handshake is gated by the reset pin, a copy
  of the core reset synchronizer beside the east ports and both stages of the
  reset pipeline, so a core reset of one clock period or longer keeps the
  ports closed until the logic behind them has left reset, and the first
  handshake comes at the sixth or seventh clock edge after the release. The
  integration notes ask for resets of at least one core clock period where
  release 1.1 needed 4 clocks, and still ask for `core_clk` to run through
  every reset. The bench offers a configuration header and each AXI channel at
  every edge from 3 before a reset of 1 to 4 clocks to 8 after its release.
- V3: each slot's half-rate leg enable comes back to the register file through
  a two-flop synchronizer, and RATE_SWITCHING stays 1 until the leg that
  RATE_FULL selects is on and the other off. A change back is refused while a
  stopped source holds a leg half switched. The mux cells are unchanged.
- The word after the card's DIRSW: the receiver's flush now gates its detect
  stage too.
- Each was first seen failing in the bench on release 1.1's RTL, the stopped
  half-rate source also in the netlist sweep on release 1.1's layout, which
  is now that sweep's bad case. The change was read by a reader who had no
  part in it; its three findings (W1 to W3) are in doc/design_review.rst.

## Targets and results

Timing is sign-off's, on the routed layout with extracted wires, 5% derates
and the specification's uncertainties, worst over the three modes. The
release 1.2 column is its ECO layout, built by run R13c and again by R13d,
the release run of `make signoff` from a clean checkout of 1fb7f52, whose
sign-off figures equal those that R13r recorded. The fast grade column is run
G2's layout (inputs of commit a1c9010), whose whole sign-off with `--record` is
run G2r, built again byte for byte from a clean checkout of 2a85826 in run R14. Figures that rest on the SRAMs' typical-only views
are estimates.

| target | specification | release 1.2, 1.066 GHz | run | fast grade, 1.2 GHz | run |
| --- | --- | --- | --- | --- | --- |
| core clock | 0.938 ns (1.066 GHz), fast grade 0.833 ns (1.2 GHz), slack >= 0 | setup +46.9 ps at SS, +171.7 ps at TT, +236.6 ps at FF, TNS 0 | R13c, R13d | setup +22.0 ps at SS, +118.6 ps at TT, +170.3 ps at FF, TNS 0, at 0.833 ns | G2r, R14 |
| word clocks | 6.41 ns and 12.82 ns through the muxes | met in both rate modes at every corner | R13c | met in both rate modes at every corner | G2r |
| hold, SS and FF | >= 0 | +28.6 ps at SS, +17.6 ps at TT, +8.7 ps at FF | R13c | +29.7 ps at SS, +19.3 ps at TT, +9.9 ps at FF | G2r |
| port budgets (AXI 450 ps, configuration 375 ps, PHY 2.6 ns at the pin) | met, registers near the mean clock arrival | met; port registers within 19.1 ps of the mean arrival | R13c | met; port registers within 4.8 ps of the mean arrival | G2r |
| slot line rate, half duplex, 156 MHz | >= 312 MB/s | 312.01 MB/s (FIGURE slot_mbps) | bench workload, R13c | 312.01 MB/s | bench workload at 0.833 ns, G2r |
| grant to first data symbol, full duplex | <= 8 word clocks | 6 (FIGURE grant_latency_clocks) | bench latency, R13c | 6 | bench latency at 0.833 ns, G2r |
| core clock insertion and skew, SS / TT / FF | < 350 ps, < 80 ps | insertion 299.1 / 224.5 / 184.1 ps mean, 322.4 / 243.8 / 202.5 ps max; skew 52.1 / 39.3 / 33.1 ps | R13c, own check | insertion 308.5 / 230.6 / 188.4 ps mean, 337.2 / 256.9 / 214.0 ps max; skew 57.5 / 46.2 / 40.3 ps | G2, own check |
| word clock insertion and skew, SS / TT / FF | < 420 ps, < 80 ps | at most 269.9 / 197.3 / 156.9 ps, skew at most 10.3 / 12.9 / 13.7 ps | R13c, own check | at most 270.1 / 196.2 / 155.1 ps, skew at most 10.2 / 12.8 / 13.7 ps | G2, own check |
| clock slew at TT (kit's bar) | <= 60 ps | 55.2 ps | R13c | 51.1 ps (G1: 60.134 ps, failed) | G2r |
| mux switch test, both ways, both sources running | no pulse under 3.2 ns | shortest 3.2025 ns (SS), 3.2039 ns (TT), 3.2043 ns (FF, minimum delays), swept over 16 phases and every quarter of both legs' cycles | R13c, own check | 3.2026 / 3.2039 / 3.2043 ns, core at 0.833 ns | G2, own check |
| reversal writes inside a switch | no pulse under 3.2 ns | 3.2025 / 3.2039 / 3.2043 ns over 4,032 trials a corner; every reversal inside the window refused | R13c, own check | 3.2026 / 3.2039 / 3.2043 ns over 4,032 trials a corner; every reversal inside the 53.3 ns window refused | G2, own check |
| half-rate source stopped in a switch to half rate | no pulse under 3.2 ns | 3.2025 / 3.2039 / 3.2043 ns over 16 phases a slot; every change back refused until the source runs (release 1.1: pulses down to 0.395 ns) | R13c, own check | 3.2026 / 3.2039 / 3.2043 ns; every change back refused until the source runs | G2, own check |
| timing between a mux's two sources | select synchronizers only | one setup path each way, into the select synchronizers, in every mode | R13c, own check | one setup path each way, into the select synchronizers, in every mode | G2, own check |
| placed cells | about 50,000 | 48,968 (no taps or fill); 97 of them placed by release 1.2's ECO and 77 by release 1.1's; 41,987 from the twice-patched synthesis (sign-off's synth_cells) | R13r | 48,638 (no taps or fill); 40,939 from synthesis at 0.833 ns | G2r |
| lane FIFO depth | 8, 16 or 32 | 16 | S1 (7f62dcd) | 16 | release 1.2's RTL |
| outline and starting utilization | 5:1, 53%, fixed at RTL freeze; die area 25,590 to 25,605 um2 | die 357.75 x 71.55 um (25,597 um2), core 352.35 x 70.47 um, 52.91% | R13c | release 1.0's outline; 53.23% with the netlist at 0.833 ns | G2r, own check |
| SLVT share | <= 25% of cells | 5.4% | R13c, own check | 7.5% | G2, own check |
| static IR drop at SS | <= 3% per rail, SRAMs at 3.5 and 2 mW (fast grade 3.95 and 2.26 mW) | 2.54% on VDD, 2.63% on VSS (73.6 mW, 56.9 mW of it in the SRAMs), each bump across its bundle | R13r | 2.65% on VDD, 2.69% on VSS (82.9 mW, 64.0 mW of it in the SRAMs at 3.95 and 2.26 mW each); M7 straps every 1.8 um over the SRAMs | G2r |
| layers | M1 to M7 signals, M8 and M9 power | as specified; router and DRC clean | R13r | as specified; router and DRC clean | G2r |
| scan | full scan, shift at 100 MHz | 8 chains, 11,648 flops, all shifted in the netlist simulation; 16 flops off with their reasons | R13c, own check | 8 chains, 11,648 flops, all shifted; 16 flops off | G2, own check |
| equivalence and netlist function | final netlist equal to the RTL | sign-off equiv (against the twice-patched synthesis), rtl and gatesim pass | R13r | sign-off equiv, rtl and gatesim pass | G2r |
| ECO bounds | start cells not moved, cells added at the patch's count | 0 moved, 97 added, 28 removed, 0 resized, 280 nets rerouted | R13r | laid out afresh, no ECO |  |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% and 97.1%; 96.7% and 90% on the default draw; 90/85%, 90/90% and 96.7/90% on draws 1, 2 and 3 | R13r, R13d; draws R13s, R13u | 99.0% and 96.9%; 96.7% and 90% on the default draw; 90/85%, 90/90% and 96.7/90% on draws 1, 2 and 3 | G2r; draws G0m |
| hand-off timing models | never optimistic against the block | no port more than 0.5 ps better than the block in any mode or corner, at most 48.8 ps worse | R13c, own check | no port more than 0.5 ps better, at most 40.5 ps worse | G2, own check |
| spare cells (release 1.4) | a metal-only fix possible; start cells not moved | 445 spares and 65 ties in 19 islands, 1.0% of the cells, 54.1 um2, 0.83 uW of leakage; 0 cells moved; no cell over 36.4 um from an island; every other figure of this column within 0.2 ps | E1 | the same islands, 510 cells, 0 moved; no cell over 37.9 um from an island; every other figure of this column within 0.2 ps | E2 |
| metal-only change (release 1.5) | W1 closed in metal, base layers frozen | 23 spares used (4 for the link reset, 19 for the rate window), 51 nets rerouted; 0 cells added or moved; base layers, M7 to M9 and V6 to V9 unchanged; reset bench 504 of 504 full pulses at SS, TT, FF; setup +35.5 ps at SS (new worst path through the rate window's cells) | R16 | 25 spares used (7 for the link reset, 18 for the rate window), 54 nets rerouted and 1 removed, the same layers frozen; reset bench 504 of 504 at SS, TT, FF; setup +21.8 ps at SS | M4, R16 |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF PASS with `--release` on releases 1.0, 1.1, 1.2, 1.4 and 1.5 in one `make signoff` call from a clean checkout, 29 or 30 checks, record 17 of 17 each | R16 | SIGNOFF PASS with `--release` on the fast grade and its releases 1.4 and 1.5 in the same call, record 17 of 17 each | R16 |

Release 1.1's figures (run R12b) are kept in
[runs/r12_rate_switch_eco.rst](runs/r12_rate_switch_eco.rst) and release
1.0's (runs R9c and R11c) in [runs/r7_r9_closure.rst](runs/r7_r9_closure.rst).

The runs are recorded in [runs/](runs/README.rst), with sign-off's figures in
[runs/signoff.csv](runs/signoff.csv), written by `--record` (R9c for release
1.0, R12b for 1.1 and R13r for 1.2). Run R13d, `make signoff` from a clean
checkout of 1fb7f52 beside the locked limits, rebuilt all three releases and
passed whole in 2 h 57 min: SIGNOFF PASS with `--release` on each, and every
own check passed. A second build of the layouts from that commit (R13e) gave
the same final DEFs and netlists byte for byte.

For release 1.3, `make signoff` was not run as one command. Run R14 ran its
steps from a clean checkout of 2a85826, in the same clone and one sign-off at
a time: the four layouts and their views, then `signoff run --release` on the
fast grade and on releases 1.0, 1.1 and 1.2 (SIGNOFF PASS on each, every
record check 17 of 17), and every own check of each passed, in 2 h 49 min
([runs/g_fast_grade.rst](runs/g_fast_grade.rst)). Releases 1.0 to 1.2 rebuilt
there to the same final DEFs and netlists as R13d's. The `signoff` target's own
recipe, which runs these steps in one call, and the Makefile change after
2a85826 (`make views` also builds the fast grade's views, and `make signoff`
keeps it out of the releases' build) were checked with `make -n` only.

## Testing

The test command, which CI runs, is:

```sh
make ci
```

It runs sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` checks,
the bench on release 1.2's patched RTL (`make eco-bench`), on the fast
grade's design description at 0.833 ns (`make fast-bench`) and on release
1.5's patched RTL (`make metal-bench-1_5`), synthesis and the
flow through detailed placement (stopping on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan, scan-timing, mux-isolation, SLVT and feed-point checks, the
equivalence proof of the placed netlist against the RTL, sign-off's early run
on the placed design, and every check that the project writes on the bad case
it must refuse.
`.ci/run` installs what it needs and runs it. From a fresh clone of 5305b32
with an empty HOME it passed in 11 min 47 s, at low priority beside the
builds of run R16.

`make signoff` rebuilds release 1.0's layout to GDS, the layouts of releases
1.1 and 1.2 on top of it, the fast grade's beside them, release 1.4's spare
layouts of both grades on top of those, and the hand-off views of all, from a
clean checkout. It fails if a file that releases 1.0 to 1.3 were signed off
with, their final DEFs and netlists among them, differs in one byte from
[signoff/released.sha256](signoff/released.sha256) (`make check-released`). It runs the whole sign-off with the release bars on each
(`signoff run --release` with `signoff/bergamot_sdhc.toml`,
`signoff/bergamot_sdhc_rate_eco.toml` and `signoff/bergamot_sdhc_eco_1_2.toml`),
and then the project's own checks on each final layout: floorplan and scan
chains, clock insertion and skew at each corner, paths between each mux's
sources in each mode, SLVT share, feed points, scan shift through every chain,
the swept netlist switch test at each corner (maximum delays at SS and TT,
minimum at FF), the four-state check, the hand-off views, the abstract against
the DEF and GDS, and each timing model against the routed block, with the bad
cases of the last two. Each ECO layout adds the reversal sweep, with release
1.0's netlist as its bad case, and release 1.2 adds the stopped half-rate
source sweep, with release 1.1's netlist as its bad case. The fast grade's
layout and views are built beside the releases', and it is signed off last
(`signoff run --release` with `signoff/bergamot_sdhc_fast.toml`), with release
1.2's own checks at its own period and its synchronizers' resolution slack;
`make fast-signoff` runs that part alone. Release 1.4's layouts take the own
checks of the release below, with the spare flops listed off the chains
(`make spares-signoff-1_4`, `make spares-signoff-fast_1_4`), and release
1.5's add the netlist reset bench (`make reset-test`, with release 1.2's
netlist as its bad case in `make reset-test-cases`;
`make metal-signoff-checks-1_5` and its fast twin run them all). The sign-off
runs go one at a time in one lane (`make signoff-all` runs every
configuration), and the own checks in one lane for each grade beside it.
Run R16 ran `make signoff` as one call from a clean checkout of 5305b32 and passed whole in 2 h 35 min.
`make gds`, `make eco`, `make views`,
`make fast-gds` and `make fast-views` build the layouts and views alone (`make
eco-1_2` one release), and `make sync-resolution` reports the synchronizers'
resolution slack.

Other targets: `make sim` (all bench runs of release 1.0), `make sim-depth8`,
`make sim-x`, `make model` (the Murphi models of the link protocol, outside
CI), `make synth-depths`, `make picture`, `make unit`, `make eco-bench-1_1`,
`make switch-reversal-probe` (release 1.0's reversal probe), `make fast-synth`,
`make fast-place`, `make fast-global-route`, `make fast-picture`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), and the team's synthesis,
simulation, layout and equivalence tools, listed with their versions and the
step each one runs in [tools/README.rst](tools/README.rst). Open tools used:
OpenROAD (own timing checks and pictures), Verilator, KLayout (GDS merge),
rumur (Debian package, for `make model`) and ImageMagick (Debian package, for
`make readme-picture`). The kit is ASAP7 as installed with the flow scripts
(`$FLOW_HOME/platforms/asap7`); no kit file is copied here.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench, reference model, card and memory models |
| `tests/unit/`, `tests/netlist/`, `tests/cases/` | unit benches; netlist benches (scan shift, switch test); inputs that the checks must refuse |
| `model/` | Murphi models of the link protocol and the grant pipeline |
| `constraints/` | SDC by mode (`func_full`, `func_half`, `scan_shift`) and for the flow |
| `flow/` | layout stage scripts, floorplan to final database, the ECO stage of every ECO release, the spare stage, and the hand-off views |
| `scripts/` | own checks, GDS merge and picture scripts |
| `signoff/` | sign-off configurations of release 1.0, of the two ECO releases, of the fast grade and of release 1.4 in both grades, the specification's locked limits, and the checksums of the signed-off releases |
| `eco/` | the ECO releases' RTL and bench patches, applied in order, the fast grade's constraints patch, and the design descriptions of the patched copies |
| `doc/` | specification, interface, design review, integration notes, release 1.4's spare maps (`doc/spares/`) |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the team's tools |

## Open items

Nothing stands in signoff/pending: every release of both grades is signed
off (run R16). These are the thin margins, the
written deviations and the known weaknesses, each recorded in runs/ or doc/.
For the fast grade:

- Its setup margin is +22.0 ps at SS on the AXI inputs, with 480 endpoints
  within 100 ps (release 1.2: +46.9 ps), its drop 2.69% on VSS (2.63%), and
  its core tree reaches 337.2 ps of the 350 ps cap at SS (322.4 ps).
- A core reset in the middle of a rate switch must last 72 core clocks
  (60 ns). The 64-clock count alone ends a switch only for word clocks within
  about 1% of nominal, and the mux's legs end it for slower sources (review
  item Y5, doc/integration.rst).
- `make signoff` was not run as one command for release 1.3 (run R14 ran its
  steps as separate targets); run R16 has since run it as one call for every
  release.
- The synchronizers keep 105 ps less to resolve in the core (least 449.7 ps at
  SS), and the kit gives no metastability data, so the change of MTBF is given
  only as a formula (doc/plan.rst, Fast grade).
- Its grid differs from the other releases' by M7 straps every 1.8 um over the
  SRAMs; the supply pins and the abstract's straps are the same.
- Its bench took 46 s in run G2r, with other runs sharing the machine, against
  the plan's 40 s.

For release 1.4:

- A spare flop's clock pin is tied low, so a change that takes one must
  route that pin to a leaf of its domain, which changes the clock tree by one
  sink and is timed then.
- The spare stage's routing moved 23 neighbouring nets besides the 65 tie
  nets (E1); the timing figures moved by at most 0.2 ps.
- Two sign-offs at once, with views and own checks beside them, ran out of
  memory (E0), so `make signoff` runs them one at a time.

For release 1.5:

- The change needs new masks for M1 to M6 and V1 to V5: the `test_mode`
  nets beside the core reset synchronizer already run on M6, so rerouting
  them changes M6 (doc/plan.rst, W1's change).
- In the fast grade the buffer that fed the links from the reset pin's tree
  is left unloaded by the change, and its net removed.
- The bench's twelve runs grew from 36.65 s to 37.09 s on a shared machine
  with the link reset cases, and the rate window's sweep adds 22 to 26 us of
  simulated time; sign-off reported 19.1 and 20.1 s of simulation in R16
  (the plan's bar is 40 s). The reads run gave back only 0.4 s, since the
  rest could not be taken back without dropping one of its transfers past
  block 255.
- Software sees one change in release 1.5: a change of RATE_FULL in the 63
  core clocks after a core reset is refused, about 50 clocks after
  LINK_READY has risen, so a driver written for release 1.4 that clears
  RATE_FULL at once gets SLVERR and must wait for RATE_SWITCHING 0 (review
  item Z5).
- In the 1.066 GHz grade the rate window's cells make a new worst setup path,
  from the core reset pipeline through the reset tree and island 11 into the
  rate switch count, +35.5 ps at SS against +46.7 ps before (R16). The metal
  stage's own report of slack through the reconnected nets did not show it
  (+328.7 ps); why was not looked into, so that report is not to be trusted
  on its own.
- Pulses of `core_rst_n` shorter than a core period still let the ports take
  handshakes while the links stay out of reset at SS (W4, netlist reset
  bench); the specification asks for a period or more.
- The netlist reset bench offers configuration requests only, so the AXI
  handshakes are checked for their gating, not for transfers; it ran seed 1
  only, and release 1.2's netlist at SS only.
- Two minutes into run M2 the layout was rebuilt under the running sign-off,
  to identical bytes, by the own checks' make beside it (runs/m1_metal_eco.rst).

For all releases:

- Up to release 1.4, a core reset of a few clocks in the middle of a switch
  to half rate can give a STATUS read of RATE_SWITCHING 0 before the
  half-rate leg's stale request has turned that leg on, so that the next
  change of RATE_FULL is refused (run M3). Release 1.5 closes it with running
  word clocks; with a stopped half-rate source RATE_SWITCHING can still rise
  again when the source restarts, which the integration rule on running word
  clocks covers (review item Z7).

- A core reset returns RATE_FULL to 1 without waiting for the window, so a
  switch to half rate can be turned back in progress while the link domains
  are in reset. A core reset of fewer than 64 core clocks then releases them on
  the mux's settling clocks after one clean clock of reset (review V2). The
  integration notes ask for 64 clocks in mid-switch; release 1.2 does not
  change it.
- A half-rate source stopped between its leg's two stages, in a switch to half
  rate, followed by a core reset: RATE_FULL returns to 1, the full-rate leg
  comes back on, and when the source restarts its leg can be on beside the
  full-rate leg for up to one half-rate cycle, after the link domain has left
  reset. The mux has no reset and its cells are kept, so the integration notes
  ask for both word clocks to run through a core reset (plan, Rate switch
  window).
- Up to release 1.4, `core_clk` must run from every assertion of
  `core_rst_n` until 4 clocks after its release (review W1); release 1.5
  closes that case. In every release `core_clk` must run while a PHY reset is
  asserted until LINK_READY is 1 again (review W3), since a link then leaves
  reset on its own word clock and the core side of its slot cannot follow.
- `core_rst_n` must stay low for at least one core clock period (review W4).
  The ports and the core take the reset through two copies of the
  synchronizer at the two ends of the strip, and a narrower pulse can clear
  one copy and not the other. One synchronizer for both would close it in the
  RTL and is not done. The bench's core resets all span a clock edge, so it
  does not show what the ports' copy adds, which is cover for the reset tree's
  delay to the core's copy (W6); no bench simulates the reset pin with the
  layout's delays.
- The new worst setup path is the reset pin through the port gate to
  `m_axi_bready`, +46.9 ps at SS.
- The switch test passes by 2.5 ps at SS: the shortest pulse is the
  duty-cycle distortion of the running full-rate clock, not of a switch.
- The static drop holds only if each SoC bump lands across its rail's whole
  bundle of three M9 straps (doc/integration.rst). Fed on the middle strap
  alone it read 3.47% on VSS at SS (R6). Sign-off also adds the
  specification's SRAM power to what the SRAMs' Liberty views give.
- Skew is counted over registers and SRAM clock pins. The clock gates' own
  pins arrive about 100 ps ahead of their registers and count for insertion
  only; counted as sinks they would put the core skew over 80 ps. This is a
  written deviation (doc/design_review.rst, T3).
- The hand-off models read up to 48.8 ps worse than the block, because a
  model cannot carry the clock path that the block shares between a launching
  register and its reference register (doc/integration.rst).
- Test patterns must mask the synchronizers' first stages on capture; the
  block is signed off for shift only.
- The flow holds each reset pin's path to its reset synchronizers to 90 ps as
  a stand-in for sign-off's shift removal check, which its own constraints
  cannot make (R9). Release 1.2's new synchronizer first missed that check
  because its clears were not in the list (R13b).
- The core trunk's non-default rule takes 0.16 um wires, because the kit's
  M6 and M7 width table has no double width (doc/plan.rst).
- Mutants: the default draw leaves 3, 99 and 107 (96.7% and 90%). 107
  changes a register that is cleared or reloaded before use; 3 and 99 are
  not settled, as in release 1.1. Draws 1 to 3 leave only mutants that
  cannot change an output by our reading (runs/r12_rate_switch_eco.rst and
  runs/r13_release_1_2_eco.rst), among them the ports' reset synchronizer's
  first stage stuck at 1, which the reset pipeline outlasts.
- The bench measures the link clock in the stopped-source case from the PHY
  transmit pins, so it catches a short phase only where it brings two rising
  edges under 6.4 ns apart; the netlist sweep measures the mux outputs
  directly. The bench does not count AXI B handshakes around a short core
  reset, so `m_axi_bready` is checked only by the closed-port check on the
  first five edges after the release.
- Release 1.2's twelve bench runs took 39.8 s together on the machine of run
  R13d, run alone, against the plan's 40 s. The reads run takes 18 s of it for
  its two 257-block pairs.
- Metastability is modelled in neither the bench nor the netlist sweeps, and
  the sweeps run seed 1 only.
- Sign-off's DRC samples 58 of the die's 288 windows in a draw.
- The SRAMs have no layout in the kit, and every figure that rests on their
  typical-only timing is an estimate.
