# Bergamot-SDHC

Bergamot-SDHC is the dual-slot SD UHS-II host controller of a camera SoC, built
as one flat block, `bergamot_sdhc`, on ASAP7 at 1.066 GHz and, as a fast
grade, at 1.2 GHz. It takes register
packets from the configuration NoC, walks each slot's ADMA3 descriptor chains
over a 128-bit AXI4 master, and moves data to and from two cards over two lanes
of 8b/10b symbols per slot. Each slot's link runs on a 156 MHz or 78 MHz PHY
word clock chosen by a glitch-free clock mux. The block holds nine SRAM macros:
an 8 KB buffer per slot and a shared descriptor store.

![Routed layout of release 1.6, run N3](doc/img/bergamot_sdhc_routed.png)

*The routed layout of release 1.6 at 1.066 GHz (run N3): link domains at the
west end, the eight buffer SRAMs as four face-to-face pairs flush with the
north edge, the core clock trunk and the buses in the band below them, and the
descriptor SRAM and NoC logic at the east end. The 19 islands of spare cells
are not told apart at this scale. Made by `make readme-picture`.*

This is **release 1.6** of the block. It mends four faults of release 1.5
that software or a card could meet with legal input: two mixed K.x.7 codes
that the receiver took for SOP or EOP, a half-duplex slot whose link hung when
ENABLE was cleared as soon as it was idle, a response timeout that expired
before a card could answer a stop command sent during a 16-block window, and
a command without response that ended before it was on the line, so that a
CTRL change written at once overtook it
([eco/link_and_command_fixes.patch](eco/link_and_command_fixes.patch)). The
specification says what software and the pins now see
([doc/interface.rst](doc/interface.rst): Link framing, Fields, Access rules,
Errors; [doc/integration.rst](doc/integration.rst)). The changes need new
gates and a register per slot, so both grades are **laid out afresh** from
release 1.5's RTL by release 1.0's stage scripts in the frozen outline, with
the flow's bounds on the reset pin's paths in
[eco/reset_pin_paths.patch](eco/reset_pin_paths.patch), and the spare stage
then adds release 1.4's 19 islands to each layout. The core reset's third
stage and the rate window, which release 1.5 built from spares in metal, are
synthesized cells here. Both layouts passed the whole sign-off with
`--record` (runs N3r and N3f,
[signoff/bergamot_sdhc_1_6.toml](signoff/bergamot_sdhc_1_6.toml),
[signoff/bergamot_sdhc_fast_1_6.toml](signoff/bergamot_sdhc_fast_1_6.toml))
and every own check ([runs/n1_release_1_6.rst](runs/n1_release_1_6.rst)).
Run R17, `make signoff` as one call from a clean checkout of d4c1edf, rebuilt
every layout in 51 min, found releases 1.0 to 1.3 unchanged byte for byte and
release 1.6 equal to N3's, and gave SIGNOFF PASS with `--release` on both
grades, with every own check passing.
The bench's new cases ([eco/bench_1_6.patch](eco/bench_1_6.patch)) were
written from the specification by writers who did not write the RTL, and fail
on release 1.5's RTL. A reader with no part in the fixes found four faults in
their first version, all mended (doc/design_review.rst, A1 to A4).

Releases 1.4 and 1.5 are no longer built: release 1.6 replaces them in both
grades. Their spare and metal stages, maps, patches and sign-off
configurations stay in the tree, and they build at commit 501be29, whose
Makefile and build inputs are those of 5305b32, where run R16 built and
signed them off (501be29 itself was not built again). Release 1.5 (run R16) took each link's
reset from a third core reset stage and restarted the rate switch count on a
core reset, in metal on release 1.4's spares, so a core reset with
`core_clk` stopped or a late core clock no longer lets a link leave reset
before the core side of its slot, and a short core reset in a switch no
longer gives RATE_SWITCHING 0 too early. A change of RATE_FULL in the 63
core clocks after a core reset is refused, so a driver waits for
RATE_SWITCHING 0 first ([doc/integration.rst](doc/integration.rst)).
Release 1.6 keeps both changes.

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
and the specification's uncertainties, worst over the three modes. Both
columns are release 1.6's spare layouts, built by run N3 at commit 2db0152,
whose whole sign-off with `--record` is run N3r (1.066 GHz) and N3f (fast
grade); the own checks ran on the same layouts. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | release 1.6, 1.066 GHz | fast grade release 1.6, 1.2 GHz |
| --- | --- | --- | --- |
| core clock | 0.938 ns (1.066 GHz), fast grade 0.833 ns (1.2 GHz), slack >= 0 | setup +34.1 ps at SS, +166.3 ps at TT, +228.5 ps at FF, TNS 0 | setup +30.4 ps at SS, +124.3 ps at TT, +164.8 ps at FF, TNS 0 |
| word clocks | 6.41 ns and 12.82 ns through the muxes | met in both rate modes at every corner | met in both rate modes at every corner |
| hold, SS and FF | >= 0 | +32.4 ps at SS, +18.6 ps at TT, +5.8 ps at FF | +29.2 ps at SS, +13.6 ps at TT, +3.6 ps at FF |
| port budgets (AXI 450 ps, configuration 375 ps, PHY 2.6 ns at the pin) | met, registers near the mean clock arrival | met; port registers within 5.0 ps of the mean arrival | met; port registers within 6.3 ps of the mean arrival |
| slot line rate, half duplex, 156 MHz | >= 312 MB/s | 312.01 MB/s (FIGURE slot_mbps) | 312.01 MB/s |
| grant to first data symbol, full duplex | <= 8 word clocks | 6 (FIGURE grant_latency_clocks) | 6 |
| core clock insertion and skew, SS / TT / FF | < 350 ps, < 80 ps | insertion 308.7 / 231.5 / 189.7 ps mean, 347.5 / 265.1 / 221.5 ps max; skew 68.3 / 53.9 / 47.2 ps (own check) | insertion 299.4 / 223.8 / 182.9 ps mean, 336.6 / 254.0 / 210.1 ps max; skew 63.6 / 49.1 / 41.9 ps |
| word clock insertion and skew, SS / TT / FF | < 420 ps, < 80 ps | at most 261.0 / 182.8 / 144.5 ps, skew at most 15.9 / 14.9 / 16.9 ps | at most 272.8 / 198.0 / 157.1 ps, skew at most 17.0 / 11.7 / 13.6 ps |
| clock slew at TT (kit's bar) | <= 60 ps | 46.2 ps | 38.7 ps |
| mux switch test, both ways, both sources running | no pulse under 3.2 ns | shortest 3.2025 ns (SS), 3.2039 ns (TT), 3.2043 ns (FF, minimum delays), swept over 16 phases and every quarter of both legs' cycles | 3.2024 / 3.2039 / 3.2043 ns, core at 0.833 ns |
| reversal writes inside a switch | no pulse under 3.2 ns | 3.2025 / 3.2039 / 3.2043 ns; every reversal inside the window refused (release 1.0: pulses down to 0.395 ns) | 3.2024 / 3.2039 / 3.2043 ns; every reversal refused |
| half-rate source stopped in a switch to half rate | no pulse under 3.2 ns | every change back refused until the source runs, no short pulse | the same |
| timing between a mux's two sources | select synchronizers only | one setup path each way, into the select synchronizers, in every mode | the same |
| placed cells | about 50,000 | 49,565 (no taps or fill), 510 of them spares and ties; 42,045 from synthesis | 49,314; 41,658 from synthesis at 0.833 ns |
| lane FIFO depth | 8, 16 or 32 | 16 | 16 |
| outline and starting utilization | 5:1, 53%, fixed at RTL freeze; die area 25,590 to 25,605 um2 | die 357.75 x 71.55 um (25,597 um2), core 352.35 x 70.47 um, 53.08% | the same outline, 53.09% |
| SLVT share | <= 25% of cells | 4.2% | 6.8% |
| static IR drop at SS | <= 3% per rail, SRAMs at 3.5 and 2 mW (fast grade 3.95 and 2.26 mW) | 2.54% on VDD, 2.63% on VSS (73.4 mW) | 2.64% on VDD, 2.68% on VSS (82.7 mW); M7 straps every 1.8 um over the SRAMs |
| layers | M1 to M7 signals, M8 and M9 power | as specified; router and DRC clean | as specified; router and DRC clean |
| scan | full scan, shift at 100 MHz | 8 chains of 11,650 flops, all shifted in the netlist simulation; 63 flops off them with their reasons, 46 of them spares | the same |
| equivalence and netlist function | final netlist equal to the RTL | sign-off equiv, rtl and gatesim pass | sign-off equiv, rtl and gatesim pass |
| spare cells | a metal-only fix possible; the spare stage moves no cell | 445 spares and 65 ties in 19 islands, 0 cells moved, no cell over 36.3 um from an island | the same islands, 0 moved |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% and 97.2%; 90% and 90% on the default draw | 99.1% and 97.1%; 90% and 90% |
| hand-off timing models | never optimistic against the block | no port more than 0.5 ps better than the block in any mode or corner, at most 49.7 ps worse | at most 48.6 ps worse |
| netlist reset bench | no port handshake lost or doubled, links after the core | 504 of 504 full pulses pass at SS, TT and FF | 504 of 504 at SS, TT and FF |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF PASS with `--record` (N3r), 29 checks, and with `--release` in `make signoff` from a clean checkout (R17, record 17 of 17) | SIGNOFF PASS with `--record` (N3f) and `--release` (R17) |

Releases 1.2 to 1.5 are recorded in runs/ with their figures (run R16 for
releases 1.4 and 1.5, R13c and R13r for release 1.2, G2r for the fast grade's
release 1.3).

Release 1.1's figures (run R12b) are kept in
[runs/r12_rate_switch_eco.rst](runs/r12_rate_switch_eco.rst) and release
1.0's (runs R9c and R11c) in [runs/r7_r9_closure.rst](runs/r7_r9_closure.rst).

The runs are recorded in [runs/](runs/README.rst), with sign-off's figures in
[runs/signoff.csv](runs/signoff.csv), written by `--record` (R9c for release
1.0, R12b for 1.1, R13r for 1.2, N3r and N3f for release 1.6). Run R13d, `make signoff` from a clean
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

It runs sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` checks
on release 1.0's configuration, the bench on release 1.6's patched RTL in
both grades (`make release-bench-1_6`, `make release-bench-fast_1_6`),
synthesis and the flow through detailed placement (stopping on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the floorplan, scan-timing, mux-isolation, SLVT and
feed-point checks, the equivalence proof of the placed netlist against the
RTL, sign-off's early run on the placed design, and every check that the
project writes on the bad case it must refuse. `.ci/run` installs what it
needs and runs it. From a fresh clone of 639dd3b with an empty HOME it passed
in 9 min 51 s alone on the machine (23 min 32 s from d992f43, at low priority
beside the sign-offs of run R17).

`make signoff` builds, from a clean checkout, release 1.6's layout in both
grades to GDS (`make release-gds-1_6`, `make release-gds-fast_1_6`), the
spare stage on each (`make spares-gds-1_6`, `make spares-gds-fast_1_6`) and
their hand-off views, and beside them the layouts and views of releases 1.0
to 1.3, which are the own checks' bad cases. It fails if a file that releases
1.0 to 1.3 were signed off with, their final DEFs and netlists among them,
differs in one byte from [signoff/released.sha256](signoff/released.sha256)
(`make check-released`). It then runs the whole sign-off with the release
bars on release 1.6 in both grades (`signoff run --release` with
`signoff/bergamot_sdhc_1_6.toml` and `signoff/bergamot_sdhc_fast_1_6.toml`)
and the project's own checks on each layout: floorplan and scan chains, clock
insertion and skew at each corner, paths between each mux's sources in each
mode, SLVT share, feed points, scan shift through every chain, the swept
netlist switch test at each corner (maximum delays at SS and TT, minimum at
FF), the four-state check, the hand-off views, the abstract against the DEF
and GDS, each timing model against the routed block, the reversal sweep (with
release 1.0's netlist as its bad case), the stopped half-rate source sweep
(release 1.1's) and the netlist reset bench (release 1.2's, and the fast
grade's release 1.3 netlist); the fast grade adds its synchronizers'
resolution slack. `make spares-signoff-1_6` and `make
spares-signoff-fast_1_6` run one grade's part alone. The sign-off runs go one
at a time in one lane (`make signoff-all`), and the own checks in one lane for
each grade beside it.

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
| `flow/` | layout stage scripts, floorplan to final database, the ECO stage of releases 1.1 and 1.2, the spare stage, release 1.5's metal stage (not built since release 1.6), and the hand-off views |
| `scripts/` | own checks, GDS merge and picture scripts |
| `signoff/` | sign-off configurations of every release, release 1.6's in both grades among them, the specification's locked limits, and the checksums of releases 1.0 to 1.3 |
| `eco/` | the RTL, bench and constraint patches of every release after 1.0, applied in order, release 1.5's metal maps, and the design descriptions of the patched copies |
| `doc/` | specification, interface, design review, integration notes, the spare maps of releases 1.4 and 1.6 (`doc/spares/`) |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the team's tools |

## Open items

Nothing stands in signoff/pending: release 1.6 is signed off in both grades
(runs N3r and N3f). These are the thin margins, the written deviations and the
known weaknesses, each recorded in runs/ or doc/. For release 1.6:

- The core clock's insertion at SS is 347.5 ps of the 350 ps cap in the
  1.066 GHz grade, at slot 1's bank 1 SRAM clock pin behind its buffer clock
  gate. The second trial layout read 353.1 ps there and failed (N2), so the
  figure moves by some 18 ps with the placement, and a later layout may need a
  change to the SRAM leaves to meet it.
- Hold at FF is +5.8 ps in the 1.066 GHz grade (scan_shift, `core_rst_n` to
  the east reset pipeline's first stage).
- In half duplex a disabled link keeps its clock until the card hands the
  lanes back; a card that never does keeps it running. A command that timed
  out behind lanes that the card keeps stays in the command FIFO, goes out
  when the lanes come back, and holds an abort until then; a PHY reset clears
  it (doc/interface.rst, Errors; doc/integration.rst).
- The bench checks the timer's restart at a grant at full rate only, and the
  invalid K29.7 forms inside a packet in full duplex only.
- Five mutants of the default draw survive: three invert reset values that
  the RTL overwrites before any use, one is reachable only past block 16,384,
  and one only delays a write burst that the specification bounds from below
  (runs/n1_release_1_6.rst). They were read in the RTL, not proved equivalent.
- The own checks' bad cases and the byte-for-byte check keep releases 1.0 to
  1.3 in the build, so `make signoff` still builds four older layouts.

For the fast grade:

- In release 1.6 its setup margin is +30.4 ps at SS on the AXI inputs (the
  1.066 GHz grade: +34.1 ps), its hold margin +3.6 ps at FF, its drop 2.68% on
  VSS (2.63%), and its core tree reaches 336.6 ps of the 350 ps cap at SS.
- A core reset in the middle of a rate switch must last 72 core clocks
  (60 ns). The 64-clock count alone ends a switch only for word clocks within
  about 1% of nominal, and the mux's legs end it for slower sources (review
  item Y5, doc/integration.rst).
- The synchronizers keep 105 ps less to resolve in the core (least 436.4 ps at
  SS in release 1.6), and the kit gives no metastability data, so the change of MTBF is given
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
