# Skardu-ELF

Skardu-ELF is one slice of an emulation interconnect die. It joins two local emulation dies (die ports A and B, west edge) and two SerDes link adapters (adapter A north, adapter B south) through a pipelined 4x4 crossbar that moves 288-bit flits. A frame assembler for each local die stores the payloads of one emulated cycle in two frame slots of four SRAM macros each, and a barrier unit counts each source's flits against its end-of-cycle marker, releases complete frames to the die and returns credits as flits. The block is implemented flat, as one level named `skardu_elf`, on ASAP7 at a 1.35 GHz core clock, from SystemVerilog to GDS with the project's own Tcl flow.

<img src="runs/place.png" alt="Placed layout of skardu_elf" width="300">

*The placed block (runs 9 to 10b of the table of runs share this placement): frame assembler A's eight macros in the upper half, B's in the lower half, each slot a pair of macro columns facing a channel, die ports on the west edge, adapter pins on the north and south edges. `runs/route.png` shows the routed block. Both pictures come from `make picture` and `make route-picture`, reduced in size.*

## Targets and results

The flow, `make checks` and `make equiv` figures come from commit e96a55b (run 10b of the table of runs), the layout that this repository builds. The whole sign-off ran on the layout of commit e699a3c (run 9), which differs only in the buffers on the clock muxes' test inputs; on run 10b's layout sign-off's slack and electrical checks ran again (`runs/signoff.rst`). "Open" means not met, and every open item is listed in `signoff/pending`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock | 1.35 GHz (740 ps) at SS, 5% OCV, 22 ps setup uncertainty | setup slack +0.2 ps at SS, +113.0 ps at FF | flow | met |
| Setup and hold by sign-off | no negative slack, both modes, SS, TT and FF, 8 ps hold uncertainty | passes in both modes at SS, TT and FF: worst setup +6.4 ps (`func`, SS), worst hold +5.4 ps (`shift`, FF), transmit lanes included (run 10b) | sign-off | met |
| Placed cells | about 80,000 | 90,846 at the end (clock tree, hold and repair buffers included; taps, fill and macros aside), 74,314 after synthesis | flow, sign-off | as planned |
| SRAM macros | 16 | 16 `fakeram_256x64` | | met |
| Drain of a full slot | at most 1,024 cycles | 1,024 | bench run `workload`, sign-off goals | met |
| Barrier decision | at most 11 core cycles | 10 | bench run `workload`, sign-off goals | met |
| core_clk skew | at most 60 ps | 37.3 ps at SS, 27.5 ps at FF | `make checks` | met |
| core_clk insertion | at most 380 ps | 331.3 ps at SS (latest sink), 201.2 ps at FF | `make checks` | met |
| Receive clock insertion | 200 ps | mean 182 to 197 ps at SS (early and late analysis), judged within ±25 ps | `make checks` | met |
| Receive lane skew | within ±70 ps at SS and FF | all 130 lanes, largest 36.4 ps | `make checks` | met |
| Transmit lane offset | within ±60 ps of the half-period at SS and FF | all 130 lanes, largest 16.4 ps nominal; sign-off's output timing of the lanes passes with derates and uncertainty | `make checks`, sign-off | met |
| SLVT share | at most 35% of instances | 18.1% | `make checks` | met |
| Outline | about 1.25:1 at 62% starting utilization | 178.2 x 222.75 um core (1.25:1), 62.03% | `make checks` | met |
| Routing layers | signals on M1 to M7 | signals on M2 to M7, 0 router violations; sign-off DRC 0 violations | flow, sign-off | met |
| Static IR drop | at most 2% per rail, 3.5 mW per macro | 0.91% on VDD, 0.95% on VSS (run 9) | sign-off | met (estimate: typical-only macro model) |
| Testbench, coverage, mutants | sign-off bars | 10 of 10 runs pass; lines 99.7%, branches 97.8%; mutants 28 of 30 and 17 of 20 | sign-off | met |
| Equivalence | routed netlist equal to the RTL | proved with `scan_en` and `scan_mode` at 0 | `make equiv`, sign-off | met |

## Status

The block is **not signed off**, because no whole sign-off run has yet passed on the layout that this repository builds (run 12, commit dee08e0). A whole `make signoff` from a clean checkout of commit cdc03d3 passed on run 10b's layout (28 checks, lock, frozen, antenna, rebuilt, levels and faults not applicable, then the project's own checks), without `--record`.

The whole `signoff run signoff/skardu_elf.toml --record` on the layout of e699a3c (run 9) took 99 minutes and passed 27 checks in both modes at SS, TT and FF: lock, size, design, structure, placement, bench, coverage, grid, macros, crossings, equivalence, the RTL check, LVS (against the kit's cell layouts, with the macro as a black box), gate-level simulation (20 of 20 runs on the synthesized and final netlists), parasitics, slack, corners, power, DRC, mutants, the static drop, routing, exceptions, constrained, clocks, sdc and goals. It failed only on the slew of two receive clock mux inputs, 0.343 ns against 0.32 ns, on the inverted `scan_mode` net. Run 10b drives that net and the mux's other test input nets from a strong buffer with repeaters, and `signoff run --only slack,electrical` passes on its layout; the other checks have not run on it. `signoff/pending` is empty, since no miss is known on this layout. The next step is one whole run on commit e96a55b. Records and report lines are in `runs/signoff.rst`, and the figures of the run 9 record in `runs/signoff.csv` (written by `signoff run --record`).

The static drop and the timing through the macros rest on the macro's typical-only Liberty and are estimates. Two exceptions of the shift mode (paths into D pins and clock gate enables, which a shifting scan flop never captures) are false paths inside one clock; the scan shift simulation, which drives every functional input with new random values on each shift cycle and still flushes every chain, is the evidence for them.

The RTL is frozen at commit def4d79, the last RTL change (the forwarded clock's drive, from sign-off's output timing of the transmit lanes). A later RTL change needs a reason from a report, a review or a failing test.

CI (`make ci`, called by `.ci/run`) runs the testbench, coverage and mutants through `signoff` beside the flow at full size through detailed routing and the final netlist, then the floorplan and scan check, early sign-off on the placed block, the flow's slack and router violations against `signoff/pending`, and equivalence. A run from a clean clone of commit a6ebb36, with an empty HOME, took 27 minutes and passed all six steps; the flow there reproduced run 10b to the tenth of a picosecond.

## Using the repository

You need the installed tools of the team's flow (see `tools/README.rst` for the synthesis, layout, simulation and equivalence tools and their versions), Verilator, OpenROAD and KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. `build/` is created on first use.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage; each stage reruns only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock trees, routing, the ECO stage, the final layout and GDS |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, netlist, SPEF at SS and FF, a timing model for each mode at SS and FF, plain SDC for both modes (`constraints.txt` names the file for each mode and corner) and the per-lane skew report |
| `make bench` | every testbench run in Verilator (`make bench-four-state` runs them four-state in the simulator) |
| `make checks` | the project's own target checks (utilization, SLVT share, scan shift, four-state reset, clock skew and insertion, per-lane skew) |
| `make check-handoff` | the hand-off views against each other and the flat block: pins, edges and layers, SDC names, port slacks of the hand-off SDC and of the timing models (run by `make signoff`, not by CI) |
| `make checks-bad` | each own check, and the flow's slack gate, on an input that must fail (and on good cases that must pass) |
| `make flow-gate` | the final stage's slack and the router's violations against `signoff/pending` |
| `make equiv` | the latest netlist against the RTL |
| `make model` | the Murphi models of the credit and barrier protocol (outside CI) |
| `make ci` | the test command: testbench, coverage and mutants by `signoff`, the flow through detailed routing, the floorplan and scan check, early sign-off on the placed block, the flow's slack and DRC against `signoff/pending`, and equivalence |
| `make signoff` | the whole flow from a clean checkout to GDS and the hand-off views, then `signoff run signoff/skardu_elf.toml`, the project's own checks and `make check-handoff` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench and its reference model, and simulation models of the kit's macro and clock gate |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script per stage, settings by stage |
| `tools/` | everything that names the team's four tools: make includes, the synthesis script, the equivalence job, tool versions |
| `scripts/`, `tests/` | the project's own checks, with the bad inputs they were seen to fail on |
| `signoff/` | the sign-off configuration, the specification's limits and the list of open items |
| `doc/` | the specification, the interface, integration notes, the design review and the protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
