# Skardu-ELF

Skardu-ELF is one slice of an emulation interconnect die. It joins two local emulation dies (die ports A and B, west edge) and two SerDes link adapters (adapter A north, adapter B south) through a pipelined 4x4 crossbar that moves 288-bit flits. A frame assembler for each local die stores the payloads of one emulated cycle in two frame slots of four SRAM macros each, and a barrier unit counts each source's flits against its end-of-cycle marker, releases complete frames to the die and returns credits as flits. The block is implemented flat, as one level named `skardu_elf`, on ASAP7 at a 1.35 GHz core clock, from SystemVerilog to GDS with the project's own Tcl flow.

<img src="runs/place.png" alt="Placed layout of skardu_elf" width="300">

*The placed block (run 6 of the table of runs): frame assembler A's eight macros in the upper half, B's in the lower half, each slot a pair of macro columns facing a channel, die ports on the west edge, adapter pins on the north and south edges. `runs/route.png` shows the routed block.*

## Targets and results

Figures marked 1a8ecd2 come from the flow rebuilt from a clean checkout of that commit. The whole sign-off ran on the layout built at commit ab161e0, before the last two changes to the receive front and the chain stitcher (see Status). "Open" means not met; every open item is listed in `signoff/pending`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock | 1.35 GHz (740 ps) at SS, 5% OCV, 22 ps setup uncertainty | setup slack +0.3 ps at SS, +120.7 ps at FF | flow, rebuild of 1a8ecd2 | met in the flow |
| Setup by sign-off | no negative slack, every mode and corner | setup passes in `func` at SS, TT and FF | sign-off, layout of ab161e0 | met |
| Hold | met at SS and FF, 8 ps uncertainty | `func` +30.1 ps at SS, +11.0 ps at FF (flow); sign-off: transmit lanes -9.9 ps at SS, `shift` mode -359 ps | flow 1a8ecd2; sign-off ab161e0 | open |
| Placed cells | about 80,000 | 82,840 after placement, 89,928 at the end (clock tree and repair buffers), taps, fill and macros aside | flow 1a8ecd2 | as planned |
| SRAM macros | 16 | 16 `fakeram_256x64` | | met |
| Drain of a full slot | at most 1,024 cycles | 1,024 | bench run `workload` | met |
| Barrier decision | at most 11 core cycles | 10 | bench run `workload` | met |
| core_clk skew | at most 60 ps | 41.7 ps at SS, 20.5 ps at FF | flow 1a8ecd2 | met |
| core_clk insertion | at most 380 ps | 306 ps at SS, 180 ps at FF | flow 1a8ecd2 | met |
| Receive clock insertion | 200 ps | 188 to 209 ps at SS by the flow's report, 127 to 144 ps by the project's check | flow and check, 1a8ecd2 | open: measures disagree |
| Receive lane skew | within ±70 ps at SS and FF | largest 65.7 ps, all 130 lanes | `make checks`, 1a8ecd2 | met |
| Transmit lane offset | within ±60 ps of the half-period at SS and FF | largest 37.4 ps nominal; hold with uncertainty and OCV misses by 9.9 ps at SS | `make checks` 1a8ecd2; sign-off ab161e0 | open |
| SLVT share | at most 35% of instances | 9.1% | `make checks`, 1a8ecd2 | met |
| Outline | about 1.25:1 at 62% starting utilization | 178.1 x 222.5 um core (1.25:1), 62.09% | `make checks`, 1a8ecd2 | met |
| Routing layers | signals on M1 to M7 | signals on M2 to M7, 0 router violations | flow 1a8ecd2 | met |
| Static IR drop | at most 2% per rail, 3.5 mW per macro | 1.07% VDD, 1.04% VSS by sign-off; 1.42% and 1.19% by the floorplan estimate | sign-off ab161e0; flow 1a8ecd2 | met (estimate: typical-only macro model) |
| Testbench, coverage, mutants | sign-off bars | 10 of 10 runs pass; coverage passes; mutants 28 of 30 and 17 of 20 | sign-off | met |
| Equivalence | routed netlist equal to the RTL | proved in the functional mode | `make equiv`, 1a8ecd2 | met |

## Status

The block is **not signed off**. One whole `signoff run signoff/skardu_elf.toml` ran on the routed, scan-stitched layout of commit ab161e0 in both modes at SS, TT and FF (record: `runs/signoff.rst`). It passed lock, size, design, structure, placement, grid, bench, LVS (against the kit's cell layouts, with the macro as a black box), equivalence, coverage, the RTL check, macros, parasitics, corners, power, the static drop, routing and gate-level simulation (20 of 20 runs on the synthesized and final netlists). It failed on the items that `signoff/pending` lists with their figures:

- hold of the transmit lanes at SS (9.9 ps short) and hold in the `shift` mode, which the flow does not repair yet;
- port buffers: the clock and scan inputs reach logic with no buffer;
- a scan chain that ended on a synchronizer's first stage (the stitcher is fixed at 1a8ecd2, not yet signed off).

The DRC deck, the mutant draw and the timing audit (sdc, constrained, exceptions, clocks) had not finished when these figures were written, so they are not claimed here. An earlier mutant run met both bars, and the early sign-off of the placed block passes sdc, constrained and exceptions.

After that run, the four-state reset check found the receive FIFO's settle counter reading an unreset pointer; the fix (commit 0436c9f) and the stitcher fix were rebuilt from a clean checkout at 1a8ecd2, where the flow meets setup and hold in `func`, routes with no violation, proves equal to the RTL, and passes every own check but the receive clock insertion. Receive clock insertion stays open because the flow's report and the project's check disagree by about 55 ps on the same trees. The RTL is not frozen yet.

CI (`make ci`, called by `.ci/run`) runs the testbench, coverage and mutants through `signoff` beside the flow at full size through detailed routing and the final netlist, then the floorplan and scan check, early sign-off on the placed block, the flow's slack and router violations against `signoff/pending`, and equivalence. A clean run takes about 30 minutes on this machine.

## Using the repository

You need the installed tools of the team's flow (see `tools/README.rst` for the synthesis, layout, simulation and equivalence tools and their versions), Verilator, OpenROAD and KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. `build/` is created on first use.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage; each stage reruns only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | clock trees, routing, the ECO stage, the final layout, GDS and the hand-off views |
| `make bench` | every testbench run in Verilator (`make bench-poppy` in the team's simulator) |
| `make checks` | the project's own target checks (utilization, SLVT share, scan shift, four-state reset, clock skew and insertion, per-lane skew) |
| `make equiv` | the latest netlist against the RTL |
| `make model` | the Murphi models of the credit and barrier protocol (outside CI) |
| `make ci` | the test command: testbench, coverage and mutants by `signoff`, the flow through detailed routing, the floorplan and scan check, early sign-off on the placed block, the flow's slack and DRC against `signoff/pending`, and equivalence |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run signoff/skardu_elf.toml` and the project's own checks |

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
