# Skardu-ELF

Skardu-ELF is one slice of an emulation interconnect die. It joins two local emulation dies (die ports A and B, west edge) and two SerDes link adapters (adapter A north, adapter B south) through a pipelined 4x4 crossbar that moves 288-bit flits. A frame assembler for each local die stores the payloads of one emulated cycle in two frame slots of four SRAM macros each, and a barrier unit counts each source's flits against its end-of-cycle marker, releases complete frames to the die and returns credits as flits. The block is implemented flat, as one level named `skardu_elf`, on ASAP7 at a 1.35 GHz core clock, from SystemVerilog to GDS with the project's own Tcl flow.

<img src="runs/place.png" alt="Placed layout of skardu_elf" width="300">

*The placed block of run 13: frame assembler A's eight macros in the upper half, B's in the lower half, each slot a pair of macro columns facing a channel, die ports on the west edge, adapter pins on the north and south edges. `runs/route.png` shows the routed block. Both pictures come from `make picture` and `make route-picture`, reduced in size.*

## Targets and results

Every figure below comes from run 13 of the table of runs: `make signoff` from a clean checkout of commit 70b4411, with `--record`, which built the layout that this repository builds and ran sign-off, the project's own checks and the views check on it (*Sign-off records* in `runs/signoff.rst`). "Open" means not met, and every open item is listed in `signoff/pending`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock | 1.35 GHz (740 ps) at SS, 5% OCV, 22 ps setup uncertainty | setup slack +0.05 ps at SS and +110.4 ps at FF in the flow | flow | met |
| Setup and hold by sign-off | no negative slack, both modes, SS, TT and FF, 8 ps hold uncertainty | passes in both modes at SS, TT and FF: worst setup +2.3 ps (`func`, SS, an adapter B input), worst hold +1.0 ps (transmit lanes, SS) and +5.1 ps inside the block (FF) | sign-off | met |
| Placed cells | about 80,000 | 90,751 at the end (clock tree, hold and repair buffers included; taps, fill and macros aside), 74,645 after synthesis | flow, sign-off | as planned |
| SRAM macros | 16 | 16 `fakeram_256x64` | | met |
| Drain of a full slot | at most 1,024 cycles | 1,024 | bench run `workload`, sign-off goals | met |
| Barrier decision | at most 11 core cycles | 10 | bench run `workload`, sign-off goals | met |
| core_clk skew | at most 60 ps | 39.7 ps at SS, 23.5 ps at FF | `make checks` | met |
| core_clk insertion | at most 380 ps | 368.2 ps at SS (latest sink), 222.7 ps at FF | `make checks` | met |
| Receive clock insertion | 200 ps | means of 176 to 197 ps at SS (early and late analysis), judged within ±25 ps | `make checks` | met |
| Receive lane skew | within ±70 ps at SS and FF | all 130 lanes, largest 26.6 ps (`runs/lane_skew.rpt`) | `make checks` | met |
| Transmit lane offset | within ±60 ps of the half-period at SS and FF | all 130 lanes, largest 23.4 ps nominal; sign-off's output timing of the lanes passes with derates and uncertainty | `make checks`, sign-off | met |
| SLVT share | at most 35% of instances | 7.2% | `make checks` | met |
| Outline | about 1.25:1 at 62% starting utilization; die area at most 41,500 um2 (goal) | 178.3 x 222.75 um core (1.25:1), 62.04%; die 41,457 um2 | `make checks`, sign-off goals | met |
| Routing layers | signals on M1 to M7 | signals on M2 to M7, 0 router violations; sign-off DRC 0 violations | flow, sign-off | met |
| Static IR drop | at most 2% per rail, 3.5 mW per macro | 0.91% on VDD, 1.14% on VSS | sign-off | met (estimate: typical-only macro model) |
| Testbench, coverage, mutants | sign-off bars | 11 of 11 runs pass; lines 99.7%, branches 99.1%; mutants 28 of 30 and 18 of 20 | sign-off | met |
| Equivalence | routed netlist equal to the RTL | proved with `scan_en` and `scan_mode` at 0 | `make equiv`, sign-off | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, per-lane skew report | built by `make views` and read back by `make check-handoff`: the same pins on the same edges and layers in every view, the hand-off SDC within 0.09 ps of the project's port slacks, the timing models at most 0.97 ps optimistic against the flat block | `make check-handoff` | met |

## Status

The block is **signed off** on the layout that this repository builds (run 13). `make signoff` from a clean checkout of commit 70b4411 printed `SIGNOFF PASS skardu_elf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks and the views check passed after it (`runs/signoff.rst`). Lock had nothing to compare because that checkout stood outside the project's folder, and `signoff lock` passes here; record was not applicable because that run wrote `runs/signoff.csv`, which later runs are compared with. `signoff/pending` is empty.

The margins are small: +2.3 ps of setup at SS on an adapter input, +1.0 ps of hold on the transmit lanes at SS in sign-off, and 368.2 ps of core_clk insertion against 380 ps. An earlier whole run on run 10b's layout (clean checkout of cdc03d3) also passed, with 28 checks.

The static drop, the power of the macros and the timing through the macros rest on the macro's typical-only Liberty and are estimates. Two exceptions of the shift mode (paths into D pins and clock gate enables, which a shifting scan flop never captures) are false paths inside one clock; the scan shift simulation, which drives every functional input with new random values on each shift cycle and still flushes every chain, is the evidence for them.

The RTL is frozen at commit ed526b4. Its change after the first freeze (def4d79) came from the failing testbench run `late_ack`: after a core reset a frame now waits for the restart word (*Skardu-ELF specification*, section "Link restart"; `runs/runs.rst`, *RTL freeze*).

Known weaknesses, each with its record in `runs/`:

- The receive lanes' padding had been measured against the receive reset's path through each lane's reset gate, so the lanes' match followed how repair buffered the reset net; it now times only the lane's own path, and each lane's port buffer and reset gate stand fixed at its pin (*Runs 11 and 12*). The flow still aims the lanes at about -15 ps of its own reading, which lands them between about -27 and +24 ps in the lane check.
- Of sign-off's mutant draw, mutants 3 and 27 are equivalent at the ports. Mutant 109 merges two framing pulses when two counts meet in one core cycle. Since the interface gives the timing of `STATUS` events, a long run of framing words in `link_faults` catches it on a copy of the RTL with the mutation applied, which no sign-off draw has yet confirmed. Mutant 110 survived run 13 and is caught by the check that `late_ack` gained after it, in the release run's draw (*Surviving mutants of the testbench* in `runs/mutants.rst`).
- The timing models of `make views` are safe but pessimistic against the flat block, the shift model leaves out exceptions that name `-to` or `-through` pins, and the SPEF at FF is the SS one because the kit has one set of extraction rules (*Skardu-ELF integration notes*).

CI (`make ci`, called by `.ci/run`) runs the testbench, coverage and mutants through `signoff` beside the flow at full size through detailed routing and the final netlist, then the floorplan and scan check, early sign-off on the placed block, the flow's slack and router violations against `signoff/pending`, and equivalence. A run from a clean clone of commit 682efbc, with an empty HOME, took 23 minutes and passed all six steps.

## Release 1.0

Release 1.0 is commit 2b626df, whose layout is run 13's. `make release` runs the whole flow from a clean checkout, then `signoff run signoff/skardu_elf.toml --release`, under which any open item fails, the project's own checks and the views check. On a clean checkout of 2b626df it rebuilt run 13's layout byte for byte and printed `SIGNOFF PASS skardu_elf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the lock and record checks passing; the own checks and the views check passed after it, and the whole `make release` ended with exit status 0 after 109 minutes (*Release 1.0* in `runs/signoff.rst`). Its mutant draw caught 28 of 30 and 19 of 20. Later commits change only documents and the testbench.

What the release does not cover:

- The SRAM macro has a typical-only Liberty, so the static drop, the macros' power and the timing through the macros are estimates.
- The SPEF at FF is the SS one, because the kit has one set of extraction rules, and the timing models are pessimistic against the flat block (*Skardu-ELF integration notes*).
- Only scan shift is constrained for test (`shift`); a capture cycle with `scan_en` low under `scan_clk` has no mode of its own.
- Mutants 3, 27 and 109 of sign-off's draw survive with written arguments (`runs/mutants.rst`).


## Using the repository

You need the installed tools of the team's flow (see `tools/README.rst` for the synthesis, layout, simulation and equivalence tools and their versions), Verilator, OpenROAD and KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. `build/` is created on first use.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage; each stage reruns only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock trees, routing, the ECO stage (repeated while ends are short, up to three rounds), the final layout and GDS |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, netlist, SPEF at SS and FF, a timing model for each mode at SS and FF, plain SDC for both modes (`constraints.txt` names the file for each mode and corner) and the per-lane skew report |
| `make bench` | every testbench run in Verilator (`make bench-four-state` runs them four-state in the simulator) |
| `make checks` | the project's own target checks (utilization, SLVT share, scan shift, four-state reset, clock skew and insertion, per-lane skew) |
| `make check-handoff` | the hand-off views against each other and the flat block: pins, edges and layers, SDC names, port slacks of the hand-off SDC and of the timing models (run by `make signoff`, not by CI) |
| `make checks-bad` | each own check, and the flow's slack gate, on an input that must fail (and on good cases that must pass) |
| `make flow-gate` | the final stage's slack and the router's violations against `signoff/pending` |
| `make equiv` | the latest netlist against the RTL |
| `make model` | the Murphi models of the credit and barrier protocol (outside CI) |
| `make ci` | the test command: testbench, coverage and mutants by `signoff`, the flow through detailed routing, the floorplan and scan check, early sign-off on the placed block, the flow's slack and DRC against `signoff/pending`, and equivalence |
| `make signoff` | the whole flow from a clean checkout to GDS and the hand-off views, then `signoff run signoff/skardu_elf.toml`, the project's own checks and `make check-handoff`; it fails at the end if any of them failed |
| `make release` | `make signoff` with sign-off's release bars (`--release`), under which any open item fails; the checkout must have no changes |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench and its reference model, and simulation models of the kit's macro and clock gate |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script per stage, settings by stage, and the scripts of the hand-off views |
| `tools/` | everything that names the team's four tools: make includes, the synthesis script, the equivalence job, tool versions |
| `scripts/`, `tests/cases/` | the project's own checks, with the good cases and the bad inputs (`tests/cases/bad/`) they were seen to pass and fail on |
| `signoff/` | the sign-off configuration, the specification's limits and the list of open items |
| `doc/` | the specification, the interface, integration notes, the design review and the protocol models |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off records and figures (`signoff.csv`), the per-lane skew report and the layout pictures |
