# Bergamot-SDHC

Bergamot-SDHC is the dual-slot SD UHS-II host controller of a camera SoC, built
as one flat block, `bergamot_sdhc`, on ASAP7 at 1.066 GHz. It takes register
packets from the configuration NoC, walks each slot's ADMA3 descriptor chains
over a 128-bit AXI4 master, and moves data to and from two cards over two lanes
of 8b/10b symbols per slot. Each slot's link runs on a 156 MHz or 78 MHz PHY
word clock chosen by a glitch-free clock mux. The block holds nine SRAM macros:
an 8 KB buffer per slot and a shared descriptor store.

![Routed layout, run R9c](doc/img/bergamot_sdhc_routed.png)

*The routed layout of run R9c: link domains at the west end, the eight buffer
SRAMs as four face-to-face pairs flush with the north edge, the core clock
trunk and the buses in the band below them, and the descriptor SRAM and NoC
logic at the east end. Made by `make readme-picture`.*

This is **release 1.0** of the block, commit d0738ef. `make signoff` from a
clean checkout of that commit rebuilt the layout and the hand-off views and
passed whole in 28 min 50 s (run R11c): `signoff run --release` gave SIGNOFF
PASS in all three modes at the slow, typical and fast corners, 29 checks with
nothing open, its record check matched all 17 figures of
[runs/signoff.csv](runs/signoff.csv), and every own check passed. The same
run at f5430ca (R10c) passed in 34 min 39 s, and the figures were recorded
with `--record` in R9c; the final DEF of R9c, R10c and R11c is the same byte
for byte. Later commits change records and notes only. The specification is
in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
and the SoC team's notes in [doc/integration.rst](doc/integration.rst).

**RTL freeze** holds on the RTL of commit 5361b46, unchanged since, and the
outline is fixed from its netlist and locked in the specification's limits.

Closed since run R6:

- Sign-off with the release bars (`--release`, nothing may be open) on a
  layout that `make signoff` rebuilds from a clean checkout (R10c, R11c).
- Full scan: the 264 synchronizer flops are on the chains of their own
  domains, each first stage stitched into its second; only the six reset
  synchronizer flops and the eight glitch-free mux leg flops stay off.
- The switch test sweeps 16 source phases and lands the select in every
  quarter of both legs' cycles, both ways, both slots, at SS, TT and FF.
- Each timing model is timed against the routed block in its own mode and
  corner and is never optimistic; the abstract is held to the final DEF and GDS.
- Clock slew and core insertion keep more margin than in R6.

## Targets and results

Timing is sign-off's, on the routed layout with extracted wires, 5% derates
and the specification's uncertainties, worst over the three modes. Each figure
names its run: R11c is the release run of `make signoff` from a clean
checkout of d0738ef, and R9c the run at 9e5e720 that built the same layout and
recorded the figures. Figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 0.938 ns (1.066 GHz), slack >= 0 | setup +47.3 ps at SS, TNS 0 | R11c (d0738ef) |
| word clocks | 6.41 ns and 12.82 ns through the muxes | met in both rate modes at every corner | R9c (9e5e720) |
| hold, SS and FF | >= 0 | +29.0 ps at SS, +19.2 ps at TT, +10.3 ps at FF | R9c (9e5e720) |
| port budgets (AXI 450 ps, configuration 375 ps, PHY 2.6 ns at the pin) | met, registers near the mean clock arrival | met; port registers within 14.3 ps of the mean arrival | R9c (9e5e720) |
| slot line rate, half duplex, 156 MHz | >= 312 MB/s | 312.01 MB/s (FIGURE slot_mbps), also at depth 8 | bench workload, R9c (9e5e720) |
| grant to first data symbol, full duplex | <= 8 word clocks | 6 (FIGURE grant_latency_clocks), also at depth 8 | bench latency, R9c (9e5e720) |
| core clock insertion and skew, SS / TT / FF | < 350 ps, < 80 ps | insertion 298.7 / 224.1 / 183.8 ps mean, 319.0 / 241.5 / 200.5 ps max; skew 49.1 / 37.3 / 31.3 ps | R9c (9e5e720), own check |
| word clock insertion and skew, SS / TT / FF | < 420 ps, < 80 ps | at most 269.9 / 197.3 / 156.9 ps, skew at most 10.5 / 13.1 / 13.9 ps | R9c (9e5e720), own check |
| clock slew at TT (kit's bar) | <= 60 ps | 52.4 ps | R9c (9e5e720) |
| mux switch test, both ways, both sources running | no pulse under 3.2 ns | shortest 3.2025 ns (SS), 3.2039 ns (TT), 3.2044 ns (FF), swept over 16 phases and every quarter of both legs' cycles | R9c (9e5e720), own check |
| timing between a mux's two sources | select synchronizers only | one setup path each way, into the select synchronizers, in every mode | R9c (9e5e720), own check |
| placed cells | about 50,000 | 48,823 (no taps or fill), 41,018 from synthesis | R9c (9e5e720) |
| lane FIFO depth | 8, 16 or 32 | 16 | S1 (7f62dcd) |
| outline and starting utilization | 5:1, 53%, fixed at RTL freeze; die area 25,590 to 25,605 um2 | die 357.75 x 71.55 um (25,597 um2), core 352.35 x 70.47 um, 52.91% | R9c (9e5e720) |
| SLVT share | <= 25% of cells | 5.3% | R9c (9e5e720), own check |
| static IR drop at SS | <= 3% per rail | 2.54% VDD, 2.63% VSS (73.6 mW, 56.9 mW of it in the SRAMs), each bump across its bundle | R9c (9e5e720) |
| layers | M1 to M7 signals, M8 and M9 power | as specified; router and DRC clean | R9c (9e5e720) |
| scan | full scan, shift at 100 MHz | 8 chains, 11,628 flops, all shifted in the netlist simulation; 14 flops off with their reasons | R9c (9e5e720), own check |
| equivalence and netlist function | final netlist equal to the RTL | sign-off equiv, rtl and gatesim pass | R9c (9e5e720) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 97.6% and 94.6%; 93% and 95% | R9c (9e5e720) |
| hand-off timing models | never optimistic against the block | at most 0.15 ps better than the block (rounding), at most 56.2 ps worse | R9c (9e5e720), own check |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF PASS with `--release`, 29 checks, record matched | R11c (d0738ef) |

The runs are recorded in [runs/](runs/README.rst), with sign-off's figures in
[runs/signoff.csv](runs/signoff.csv), written by R9c's `--record`.

## Testing

The test command, which CI runs, is:

```sh
make ci
```

It runs sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` checks,
synthesis and the flow through detailed placement (stopping on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the floorplan, scan-timing, mux-isolation, SLVT and
feed-point checks, the equivalence proof of the placed netlist against the RTL,
sign-off's early run on the placed design, and every check that the project
writes on the bad case it must refuse. From a fresh clone with an empty HOME it
took 13 min 10 s at commit d0738ef, with a whole `make signoff` running beside
it.

`make signoff` rebuilds the layout to GDS and the hand-off views from a clean
checkout, runs the whole sign-off with the release bars
(`signoff run signoff/bergamot_sdhc.toml --release`), and then the project's
own checks on the final layout: floorplan and scan chains, clock insertion and
skew at each corner, paths between each mux's sources in each mode, SLVT share,
feed points, scan shift through every chain, the swept netlist switch test at
each corner, the four-state check, the hand-off views, the abstract against
the DEF and GDS, and each timing model against the routed block, with the bad
cases of the last two. It took 28 min 50 s on 15 cores (run R11c). `make gds` and
`make views` build the layout and views alone, and `make sync-resolution`
reports the synchronizers' resolution slack.

Other targets: `make sim` (all bench runs), `make sim-depth8`, `make sim-x`,
`make model` (the Murphi models of the link protocol, outside CI),
`make synth-depths`, `make picture`, `make unit`.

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
| `flow/` | layout stage scripts, floorplan to final database, and the hand-off views |
| `scripts/` | own checks, GDS merge and picture scripts |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the team's tools |

## Open items

Nothing is open against a target, and signoff/pending does not exist. These
are the thin margins, the written deviations and the known weaknesses, each
recorded in runs/ or doc/:

- A second change of a slot's rate inside a switch can make the glitch-free
  mux pass both clocks at once. On the routed netlist at SS, a full-to-half
  switch written back 5.6 to 18.8 ns after the first write gives low pulses of
  0.4 to 2.8 ns when the half-rate edge trails the full-rate one by 3.6 to
  6.0 ns (`make switch-reversal-probe`, R9c). The RTL is frozen and does not
  refuse such a write, so the interface specification asks software to wait
  until RATE_IS_FULL equals RATE_FULL and 40 ns more; under that rule the
  probe found no pulse under 3.2 ns (doc/design_review.rst, U1).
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
- The hand-off models read up to 56.2 ps worse than the block, because a
  model cannot carry the clock path that the block shares between a launching
  register and its reference register (doc/integration.rst).
- Test patterns must mask the synchronizers' first stages on capture; the
  block is signed off for shift only.
- The flow holds each reset pin's path to its reset synchronizers to 90 ps as
  a stand-in for sign-off's shift removal check, which its own constraints
  cannot make (R9).
- The core trunk's non-default rule takes 0.16 um wires, because the kit's
  M6 and M7 width table has no double width (doc/plan.rst).
- Three mutants of sign-off's draw survive, with the bars met; their reasons
  are in runs/r7_r9_closure.rst.
- Sign-off's DRC samples 58 of the die's 288 windows, and no other seed was
  drawn. The SRAMs have no layout in the kit, and every figure that rests on
  their typical-only timing is an estimate.
