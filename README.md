# Bergamot-SDHC

Bergamot-SDHC is the dual-slot SD UHS-II host controller of a camera SoC, built
as one flat block, `bergamot_sdhc`, on ASAP7 at 1.066 GHz. It takes register
packets from the configuration NoC, walks each slot's ADMA3 descriptor chains
over a 128-bit AXI4 master, and moves data to and from two cards over two lanes
of 8b/10b symbols per slot. Each slot's link runs on a 156 MHz or 78 MHz PHY
word clock chosen by a glitch-free clock mux. The block holds nine SRAM macros:
an 8 KB buffer per slot and a shared descriptor store.

![Placed layout, run P5](doc/img/bergamot_sdhc_placed.png)

*The placed design of run P5 (commit b958143): link domains fenced at the west
end, the eight buffer SRAMs as four face-to-face pairs, the descriptor SRAM and
the NoC logic at the east end. The picture is made by `make readme-picture`.*

The design is **not signed off**. It is placed, not yet clock-tree built or
routed, and the RTL is not frozen. The specification is in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% derates and the specification's
uncertainties. Placement figures use ideal clocks and estimated wires, and every
figure that rests on the SRAMs' typical-only views is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock setup | 0.938 ns (1.066 GHz), slack >= 0 | +34.2 ps at placement, ideal clocks | P5, b958143 |
| word clock setup | 6.41 ns and 12.82 ns | +131.0 ps (full rate), +561.3 ps (half rate) | P5, b958143 |
| hold, SS and FF | >= 0 | -5.5 ps at SS on the PHY RX inputs before repair; FF not timed | P5, b958143 |
| slot line rate, half duplex, 156 MHz | >= 312 MB/s | 312.01 MB/s (FIGURE slot_mbps), also at depth 8 | bench workload, b958143 |
| grant to first data symbol, full duplex | <= 8 word clocks | 6 (FIGURE grant_latency_clocks), also at depth 8 | bench latency, b958143 |
| placed cells | about 50,000 | 44,715 and 1,914 taps, before the tree and hold repair | P5, b958143 |
| lane FIFO depth | 8, 16 or 32 | 16 | S1, 7f62dcd |
| outline and starting utilization | 5:1, 53% | core 352.35 x 70.47 um, 52.83% | P5, b958143 |
| SLVT share | <= 25% of cells | 2.9% | P5, b958143 |
| static IR drop | <= 3% per rail | 1.82% VDD, 1.91% VSS (flow estimate, default activity) | P5, b958143 |
| core insertion and skew | < 350 ps, < 80 ps | no tree yet | open |
| word clock insertion and skew | < 420 ps, < 80 ps | no tree yet | open |
| mux switch test, no pulse under 3.2 ns | netlist with routed delays | RTL unit bench with kit cells at zero delay: 40 switches, none under 3.2 ns; netlist test not run | open |
| shift paths timed in scan_shift | every scan input | 11,364 of 11,364 | P5, b958143 |
| equivalence, placed netlist to RTL | proved | equivalent | P5, b958143 |
| mutants caught | 85% of 30, 70% of 20 in control logic | 93%, 90% | sign-off mutants, b958143 |
| sign-off | SIGNOFF PASS in all modes and corners | early run passes (lock, placement, sdc, constrained, exceptions); lock, design, bench and mutants pass; full run not possible before routing | P5, b958143 |

The runs are recorded in [runs/](runs/README.rst).

## Testing

The test command, which CI runs, is:

```sh
make ci
```

It runs sign-off's `lock`, `design`, `bench` and `mutants` checks, synthesis and the flow
through detailed placement (stopping on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the floorplan
and scan-timing checks with their bad cases, the equivalence proof of the placed
netlist against the RTL, and sign-off's early run on the placed design. From an
empty build folder it took 7 min 22 s on this machine (run F1).

Other targets: `make sim` (all bench runs), `make sim-depth8`, `make sim-x`
(no control output unknown after reset, four-state), `make model` (the Murphi
models of the link protocol, outside CI), `make synth-depths`, `make picture`.
`bash tests/unit/run_unit_link.sh` runs the link units' benches.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), and the team's synthesis,
simulation, layout and equivalence tools, listed with their versions and the
step each one runs in [tools/README.rst](tools/README.rst). Open tools used:
OpenROAD (timing checks and pictures), Verilator, KLayout, rumur (Debian
package, for `make model`) and ImageMagick (Debian package, for
`make readme-picture`). The kit is ASAP7 as installed with the flow scripts
(`$FLOW_HOME/platforms/asap7`); no kit file is copied here.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench, reference model, card and memory models |
| `tests/unit/`, `tests/cases/` | unit benches; inputs that the checks must refuse |
| `model/` | Murphi models of the link protocol and the grant pipeline |
| `constraints/` | SDC by mode (`func_full`, `func_half`, `scan_shift`) and for the flow |
| `flow/` | layout stage scripts |
| `scripts/` | floorplan, scan-timing and picture scripts |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the team's tools |

## Open items

- Clock trees, routing, GDS and the full sign-off in all three modes at both
  corners are not done yet; hand-off views are not built.
- The netlist switch test of the glitch-free muxes with routed delays is not
  written.
- Hold at FF, and hold repair on the PHY RX inputs and SRAM inputs, come with
  the tree.
- 320 outputs carry no slew limit in the constraints; `m_axi_wdata[113]`
  reached 443 ps at placement.
- RTL freeze is not declared.
