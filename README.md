# Bergamot-SDHC

Bergamot-SDHC is the dual-slot SD UHS-II host controller of a camera SoC, built
as one flat block, `bergamot_sdhc`, on ASAP7 at 1.066 GHz. It takes register
packets from the configuration NoC, walks each slot's ADMA3 descriptor chains
over a 128-bit AXI4 master, and moves data to and from two cards over two lanes
of 8b/10b symbols per slot. Each slot's link runs on a 156 MHz or 78 MHz PHY
word clock chosen by a glitch-free clock mux. The block holds nine SRAM macros:
an 8 KB buffer per slot and a shared descriptor store.

![Routed layout of release 1.1, run R12d](doc/img/bergamot_sdhc_routed.png)

*The routed layout of release 1.1 (run R12d at 38e337f, the same DEF as
R12b): link domains at the west end, the eight buffer SRAMs as four
face-to-face pairs flush with the north edge, the core clock trunk and the
buses in the band below them, and the descriptor SRAM and NoC logic at the
east end. The ECO's 77 cells sit among the register file's logic and are not
told apart at this scale. Made by `make readme-picture`.*

This is **release 1.1** of the block, commit 38e337f. It is release 1.0 (commit d0738ef,
signed off by run R11c) with one functional change made as an ECO on its
routed layout: the register file refuses a second change of a slot's rate
while the glitch-free mux is still switching, which closes the fourth review's
U1. Release 1.0's RTL, scripts and database are unchanged and `make` still
builds them; the change is a patch in [eco/](eco/) that `make` applies to a
copy of the RTL, and the ECO stage is
[flow/eco_rate_switch.tcl](flow/eco_rate_switch.tcl). The ECO layout has its
own sign-off configuration,
[signoff/bergamot_sdhc_rate_eco.toml](signoff/bergamot_sdhc_rate_eco.toml),
with the same locked limits, a `[frozen]` table and goals on the cells it
adds and moves. `make signoff` from a clean checkout of 38e337f rebuilt both
layouts and their views and passed whole in 63 min 5 s (run R12d): `signoff
run --release` gave SIGNOFF PASS on release 1.0's configuration (29 checks,
record matched) and on the ECO's (30 checks, record matched), and every own
check passed on both layouts. The ECO's figures were recorded with `--record`
in R12b (481cc7c), whose layouts R12d rebuilt byte for byte. The same run at
4d21299 (R12c) had failed the ECO's gate-level simulation on one bench check,
mended in 38e337f. Later commits change records and notes, make the README
picture from the ECO layout, stop a bench change from re-running the ECO
synthesis, and tidy two checks of the ECO bench (one now reports a card queue
that never drains); on that bench sign-off's design, bench, gatesim and
mutants checks passed again (run R12e). The
specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), and the SoC team's notes in
[doc/integration.rst](doc/integration.rst). The ECO is recorded in
[runs/r12_rate_switch_eco.rst](runs/r12_rate_switch_eco.rst).

**RTL freeze** holds on the RTL of commit 5361b46, unchanged since in `rtl/`,
and the outline is fixed from its netlist and locked in the specification's
limits. Release 1.1's RTL is that RTL with `eco/rate_switch_guard.patch`.

Closed in release 1.1:

- U1, a second change of RATE_FULL inside a switch: the register file answers
  it SLVERR and leaves CTRL unchanged while STATUS.RATE_SWITCHING is 1 (64
  core clocks from the change, and while RATE_IS_FULL differs from RATE_FULL).
  A netlist sweep of reversal writes at every core period to past the window,
  16 phases, SS, TT and FF, finds no pulse under 3.2 ns on the ECO netlist and
  pulses down to 0.395 ns on release 1.0's (R12b).
- The change was reviewed by a reader who had no part in it; its five findings
  are in doc/design_review.rst (V1 to V5).
- Three more DRC and mutant draws were run on the ECO layout. DRC found
  nothing; the mutant draws first failed their bar, and new checks in the
  bench now meet it in every draw (R12s).

## Targets and results

Timing is sign-off's, on the routed layout with extracted wires, 5% derates
and the specification's uncertainties, worst over the three modes. The
measured column is release 1.1's ECO layout. R12d is the release run of `make
signoff` from a clean checkout of 38e337f, and R12b the run at 481cc7c that
built the same layout and recorded its figures. Figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 0.938 ns (1.066 GHz), slack >= 0 | setup +47.3 ps at SS, +173.8 ps at TT, +236.9 ps at FF, TNS 0 | R12b |
| word clocks | 6.41 ns and 12.82 ns through the muxes | met in both rate modes at every corner | R12b |
| hold, SS and FF | >= 0 | +29.0 ps at SS, +18.8 ps at TT, +9.5 ps at FF | R12b |
| port budgets (AXI 450 ps, configuration 375 ps, PHY 2.6 ns at the pin) | met, registers near the mean clock arrival | met; port registers within 18.1 ps of the mean arrival | R12b |
| slot line rate, half duplex, 156 MHz | >= 312 MB/s | 312.01 MB/s (FIGURE slot_mbps) | bench workload, R12b |
| grant to first data symbol, full duplex | <= 8 word clocks | 6 (FIGURE grant_latency_clocks) | bench latency, R12b |
| core clock insertion and skew, SS / TT / FF | < 350 ps, < 80 ps | insertion 298.8 / 224.2 / 183.9 ps mean, 320.9 / 242.6 / 201.5 ps max; skew 50.8 / 38.3 / 32.2 ps | R12b, own check |
| word clock insertion and skew, SS / TT / FF | < 420 ps, < 80 ps | at most 269.9 / 197.3 / 156.9 ps, skew at most 10.5 / 13.1 / 13.9 ps | R12b, own check |
| clock slew at TT (kit's bar) | <= 60 ps | 53.6 ps | R12b |
| mux switch test, both ways, both sources running | no pulse under 3.2 ns | shortest 3.2025 ns (SS), 3.2039 ns (TT), 3.2044 ns (FF), swept over 16 phases and every quarter of both legs' cycles | R12b, own check |
| reversal writes inside a switch | no pulse under 3.2 ns | 3.2025 / 3.2039 / 3.2044 ns over 4,032 trials a corner; every reversal inside the window refused | R12b, own check |
| timing between a mux's two sources | select synchronizers only | one setup path each way, into the select synchronizers, in every mode | R12b, own check |
| placed cells | about 50,000 | 48,899 (no taps or fill); 41,550 from the patched synthesis (sign-off's synth_cells), 77 of them placed by the ECO | R12b |
| lane FIFO depth | 8, 16 or 32 | 16 | S1 (7f62dcd) |
| outline and starting utilization | 5:1, 53%, fixed at RTL freeze; die area 25,590 to 25,605 um2 | die 357.75 x 71.55 um (25,597 um2), core 352.35 x 70.47 um, 52.91% | R12b |
| SLVT share | <= 25% of cells | 5.3% | R12b, own check |
| static IR drop at SS | <= 3% per rail | 2.63% on the worst rail (73.6 mW, 56.9 mW of it in the SRAMs), each bump across its bundle | R12b |
| layers | M1 to M7 signals, M8 and M9 power | as specified; router and DRC clean, also on three more DRC draws | R12b, R12s |
| scan | full scan, shift at 100 MHz | 8 chains, 11,642 flops, all shifted in the netlist simulation; 14 flops off with their reasons | R12b, own check |
| equivalence and netlist function | final netlist equal to the RTL | sign-off equiv (against the patched synthesis), rtl and gatesim pass | R12b |
| ECO bounds | start cells not moved, cells added at the patch's count | 0 moved, 77 added, 1 removed, 0 resized, 205 nets rerouted | R12b |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% and 96.8%; 90% and 90% on the default draw; 87/85%, 90/95% and 87/80% on draws 1, 2 and 3 | R12d (38e337f); draws R12s (baa5a96) |
| hand-off timing models | never optimistic against the block | no port more than 0.5 ps better than the block in any mode or corner, at most 48.8 ps worse | R12b, own check |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF PASS with `--release`, 30 checks, record matched | R12d (38e337f) |

Release 1.0's figures (runs R9c and R11c) are kept in
[runs/r7_r9_closure.rst](runs/r7_r9_closure.rst); its synthesis gave 41,009
cells (sign-off's synth_cells in R9c).

The runs are recorded in [runs/](runs/README.rst), with sign-off's figures in
[runs/signoff.csv](runs/signoff.csv), written by R9c's `--record`.

## Testing

The test command, which CI runs, is:

```sh
make ci
```

It runs sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` checks,
the bench on release 1.1's patched RTL (`make eco-bench`), synthesis and the
flow through detailed placement (stopping on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan, scan-timing, mux-isolation, SLVT and feed-point checks, the
equivalence proof of the placed netlist against the RTL, sign-off's early run
on the placed design, and every check that the project writes on the bad case
it must refuse. From a fresh clone with an empty HOME it took 13 min 8 s at
commit 38e337f, with a whole `make signoff` running beside it.

`make signoff` rebuilds release 1.0's layout to GDS, the ECO layout on top of
it, and the hand-off views of both from a clean checkout. It runs the whole
sign-off with the release bars on each
(`signoff run signoff/bergamot_sdhc.toml --release` and
`signoff run signoff/bergamot_sdhc_rate_eco.toml --release`), and then the
project's own checks on each final layout: floorplan and scan chains, clock
insertion and skew at each corner, paths between each mux's sources in each
mode, SLVT share, feed points, scan shift through every chain, the swept
netlist switch test at each corner, the four-state check, the hand-off views,
the abstract against the DEF and GDS, and each timing model against the
routed block, with the bad cases of the last two. On the ECO layout it adds
the reversal sweep, and the same sweep on release 1.0's netlist, which must
fail. `make gds`, `make eco` and `make views` build the layouts and views
alone, and `make sync-resolution` reports the synchronizers' resolution slack.

Other targets: `make sim` (all bench runs), `make sim-depth8`, `make sim-x`,
`make model` (the Murphi models of the link protocol, outside CI),
`make synth-depths`, `make picture`, `make unit`,
`make switch-reversal-probe` (release 1.0's reversal probe).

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
| `flow/` | layout stage scripts, floorplan to final database, the ECO stage, and the hand-off views |
| `scripts/` | own checks, GDS merge and picture scripts |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, the specification's locked limits |
| `eco/` | the ECO's RTL and bench patches, and the design description of the patched copy |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the team's tools |

## Open items

Nothing is open against a target, and signoff/pending does not exist. These
are the thin margins, the written deviations and the known weaknesses, each
recorded in runs/ or doc/:

- A half-rate source that stops during a switch to half rate, after its leg's
  first stage took the request, lets the window close, and STATUS then reads
  as after a finished switch. If software changes the rate back and the source
  restarts, the mux can give one short pulse (review V3). The interface
  specification forbids rate changes with a source stopped; closing it in
  hardware needs the half-rate leg's enable brought back to the register file,
  which this ECO does not do.
- A core reset returns RATE_FULL to 1 without waiting for the window, so a
  switch to half rate can be turned back in progress while the link domains
  are in reset. A core reset of fewer than 64 core clocks then releases them on
  the mux's settling clocks after one clean clock of reset (review V2).
- A core reset of fewer than 4 core clocks can let the configuration port take
  a request flit that the reset drops, so its response never comes. This is in
  release 1.0's RTL and is not changed by the ECO; the integration notes
  require longer resets (review V5).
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
- The hand-off models read up to 48.8 ps worse than the block (56.2 ps in
  release 1.0), because a model cannot carry the clock path that the block
  shares between a launching register and its reference register
  (doc/integration.rst).
- Test patterns must mask the synchronizers' first stages on capture; the
  block is signed off for shift only.
- The flow holds each reset pin's path to its reset synchronizers to 90 ps as
  a stand-in for sign-off's shift removal check, which its own constraints
  cannot make (R9).
- The core trunk's non-default rule takes 0.16 um wires, because the kit's
  M6 and M7 width table has no double width (doc/plan.rst).
- Mutants: the default draw leaves 3, 6, 17, 99 and 107 (90% and 90%, bars
  85% and 70%); 17 and 107 change registers that are cleared or reloaded
  before use, and only their proofs ran out of time. Three more draws
  (`--seed 1, 2, 3`) failed the 85% bar on the bench as it stood after the
  rate switch tests (80, 83 and 77%). New checks caught eleven of their
  survivors, 13 cannot change an output, and six are not settled
  (runs/r12_rate_switch_eco.rst, R12s). With them all four draws pass
  (87, 90, 87 and 90%; control 85, 95, 80 and 90%).
- Read but not simulated: the PHY side's FCRDY detection is not gated while
  the receiver is flushed, so an FCRDY in the word right after the card's
  DIRSW may be taken as a grant, where the interface specification says
  symbols after DIRSW are ignored.
- Sign-off's DRC samples 58 of the die's 288 windows in a draw. Four draws
  (the default and seeds 1, 2 and 3) of the ECO layout found nothing outside
  the rules that stock blocks break.
- The SRAMs have no layout in the kit, and every figure that rests on their
  typical-only timing is an estimate.
