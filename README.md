# Bergamot-SDHC

Bergamot-SDHC is the dual-slot SD UHS-II host controller of a camera SoC, built
as one flat block, `bergamot_sdhc`, on ASAP7 at 1.066 GHz. It takes register
packets from the configuration NoC, walks each slot's ADMA3 descriptor chains
over a 128-bit AXI4 master, and moves data to and from two cards over two lanes
of 8b/10b symbols per slot. Each slot's link runs on a 156 MHz or 78 MHz PHY
word clock chosen by a glitch-free clock mux. The block holds nine SRAM macros:
an 8 KB buffer per slot and a shared descriptor store.

![Routed layout, run R6](doc/img/bergamot_sdhc_routed.png)

*The routed layout of run R6 (commit 95310a2): link domains at the west
end, the eight buffer SRAMs as four face-to-face pairs flush with the north
edge, the core clock trunk and the buses in the band below them, and the
descriptor SRAM and NoC logic at the east end. Made by `make readme-picture`.*

The design is **signed off**: sign-off gives SIGNOFF PASS in all three modes
at the slow, typical and fast corners, and the project's own checks pass, on
the layout of run R6 (commit 95310a2). `make signoff` from a clean checkout
of commit 983ef4a rebuilt that layout to GDS and passed whole, sign-off and
own checks, in 25 min 54 s (run R6c). The
specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

**RTL freeze** is declared on the RTL of commit 5361b46, which is unchanged
since, and the outline below is fixed from its netlist. From here on an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Timing is sign-off's, on the routed layout with extracted wires, 5% derates
and the specification's uncertainties, worst over the three modes. Each figure
names its run and the commit whose flow built the layout. Figures that
rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 0.938 ns (1.066 GHz), slack >= 0 | setup +48.7 ps at SS, TNS 0 | R6 (95310a2) |
| word clocks | 6.41 ns and 12.82 ns through the muxes | met in both rate modes at every corner | R6 (95310a2) |
| hold, SS and FF | >= 0 | +32.0 ps at SS, +19.1 ps at TT, +10.3 ps at FF | R6 (95310a2) |
| port budgets (AXI 450 ps, configuration 375 ps, PHY 2.6 ns at the pin) | met, registers near the mean clock arrival | met; port registers within 13.1 ps of the mean arrival | R6 (95310a2) |
| slot line rate, half duplex, 156 MHz | >= 312 MB/s | 312.01 MB/s (FIGURE slot_mbps), also at depth 8 | bench workload, R6 (95310a2) |
| grant to first data symbol, full duplex | <= 8 word clocks | 6 (FIGURE grant_latency_clocks), also at depth 8 | bench latency, R6 (95310a2) |
| core clock insertion and skew, SS / TT / FF | < 350 ps, < 80 ps | 338.4 / 254.8 / 210.5 ps, skew 59.3 / 44.2 / 36.9 ps | R6 (95310a2), own check |
| word clock insertion and skew, SS / TT / FF | < 420 ps, < 80 ps | at most 269.8 / 196.0 / 155.2 ps, skew at most 11.0 / 13.6 / 13.9 ps | R6 (95310a2), own check |
| mux switch test, both ways, both sources running | no pulse under 3.2 ns | shortest 3.2026 ns (SS), 3.2039 ns (TT), 3.2044 ns (FF) | R6 (95310a2), own check |
| timing between a mux's two sources | select synchronizers only | one setup path each way, into the select synchronizers, in every mode | R6 (95310a2), own check |
| placed cells | about 50,000 | 48,953 (no taps or fill), 41,018 from synthesis | R6 (95310a2) |
| lane FIFO depth | 8, 16 or 32 | 16 | S1 (7f62dcd) |
| outline and starting utilization | 5:1, 53%, fixed at RTL freeze | die 357.75 x 71.55 um, core 352.35 x 70.47 um, 52.83% | R6 (95310a2) |
| SLVT share | <= 25% of cells | 4.6% | R6 (95310a2), own check |
| static IR drop at SS | <= 3% per rail | 2.54% VDD, 2.63% VSS (73.5 mW, 57.0 mW of it in the SRAMs), each bump across its bundle | R6 (95310a2) |
| layers | M1 to M7 signals, M8 and M9 power | as specified; router and DRC clean | R6 (95310a2) |
| scan | full scan, shift at 100 MHz | 8 chains, 11,364 flops, all shifted in the netlist simulation | R6 (95310a2), own check |
| equivalence and netlist function | final netlist equal to the RTL | sign-off equiv, rtl and gatesim pass | R6 (95310a2) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 97.1% and 94.1%; 93% and 90% | R6 (95310a2) |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF PASS, 28 checks | R6 (95310a2); R6c from a clean checkout (983ef4a) |

The runs are recorded in [runs/](runs/README.rst), with sign-off's figures in
[runs/signoff.csv](runs/signoff.csv).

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
took 12 min 27 s at commit 983ef4a, with a whole sign-off running beside it.

`make signoff` rebuilds the layout to GDS and the hand-off views from a clean
checkout, runs the whole sign-off (`signoff run signoff/bergamot_sdhc.toml`),
and then the project's own checks on the final layout: floorplan, clock
insertion and skew at each corner, paths between each mux's sources in each
mode, SLVT share, feed points, scan shift through every chain, the netlist
switch test at each corner, the four-state check and the hand-off views. It
took 25 min 54 s on 15 cores (run R6c). `make gds` and `make views` build the
layout and views alone.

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

Nothing is open against a target. These are the thin margins, the written
deviations and the known weaknesses, each recorded in runs/ or doc/:

- The static drop holds only if each SoC bump lands across its rail's whole
  bundle of three M9 straps (doc/integration.rst). Fed on the middle strap
  alone it reads 3.47% on VSS at SS (R6). Sign-off also adds the
  specification's SRAM power to what the SRAMs' Liberty views give, so the
  reading is on the high side.
- Skew is counted over registers and SRAM clock pins. The clock gates' own
  pins arrive about 100 ps ahead of their registers and count for insertion
  only; counted as sinks they would put the core skew near 126 ps. This is a
  written deviation (doc/design_review.rst, T3).
- The core insertion at SS is 338.4 ps against 350 ps, and the switch test
  passes by 2.6 ps at SS (R6).
- The core trunk's non-default rule takes 0.16 um wires, because the kit's
  M6 and M7 width table has no double width (doc/plan.rst).
- The global route ended 181 tracks over a capacity taken at 75%, on edges
  that all had free tracks; detailed routing finished without a violation.
- The flow's own timing report after routing reads hold up to 40 ps worse
  than sign-off on the scan input ports; sign-off decides (R5).
- Four mutants survive, with the bars met (runs/f1_signoff_checks.rst).
- Sign-off's DRC sampled 58 of the die's 288 windows. The SRAMs have no
  layout in the kit, and every figure that rests on their typical-only timing
  is an estimate.
