# Skardu-ELF

Skardu-ELF is one slice of an emulation interconnect die. It joins two local emulation dies (die ports A and B, west edge) and two SerDes link adapters (adapter A north, adapter B south) through a pipelined 4x4 crossbar that moves 288-bit flits. A frame assembler for each local die stores the payloads of one emulated cycle in two frame slots of four SRAM macros each, and a barrier unit counts each source's flits against its end-of-cycle marker, releases complete frames to the die and returns credits as flits. The block is implemented flat, as one level named `skardu_elf`, on ASAP7 at a 1.35 GHz core clock, from SystemVerilog to GDS with the project's own Tcl flow.

The current design is release 1.1. It adds two configuration registers, `RELEASES_A` and `RELEASES_B`, which count the frames that the barrier has released to each local die, as a functional ECO on release 1.0's routed layout. Release 1.0's RTL, constraints and flow scripts are unchanged: `make final gds views` still builds release 1.0, and `make eco1-final eco1-gds eco1-views` builds release 1.1 on top of it from the patches and scripts in `eco/`.

<img src="runs/place.png" alt="Placed layout of skardu_elf" width="300">

*The placed block of release 1.0 (run 13), which release 1.1 keeps cell for cell apart from the ECO's 698 new and 171 removed cells east of the middle (`runs/eco1.png`): frame assembler A's eight macros in the upper half, B's in the lower half, each slot a pair of macro columns facing a channel, die ports on the west edge, adapter pins on the north and south edges. `runs/route.png` shows the routed block. Both pictures come from `make picture` and `make route-picture`, reduced in size.*

## Targets and results

Release 1.0's figures come from run 13: `make signoff` from a clean checkout of commit 70b4411, with `--record` (*Sign-off records* in `runs/signoff.rst`). Release 1.1's figures come from ECO E1, built by `make eco1 eco1-final eco1-gds` on run 13's layout, and its whole sign-off with `--record`, the project's own checks and the views check on it (*Release 1.1* in `runs/signoff.rst`). "Open" means not met, and every open item is listed in `signoff/pending`.

| Target | Specification | Release 1.0 (run 13) | Release 1.1 (ECO E1) | Source | State |
|---|---|---|---|---|---|
| Setup and hold by sign-off | no negative slack, both modes, SS, TT and FF, 8 ps hold uncertainty | worst setup +2.3 ps (`func`, SS, `adpb_in_flit[173]`), worst hold +1.0 ps (transmit lanes, SS), +5.1 ps inside the block (FF) | worst setup +1.25 ps (`func`, SS, `adpb_in_flit[173]`), worst hold +1.0 ps (transmit lanes, SS), +4.9 ps inside the block (FF) | sign-off | met |
| Core clock in the flow | 1.35 GHz (740 ps) at SS, 5% OCV, 22 ps setup uncertainty | setup +0.05 ps at SS, +110.4 ps at FF | -2.4 ps at SS on 40 adapter B inputs, whose budget register moved; every other end met, +109.2 ps at FF | flow | release 1.1 open in the flow's own gate (`eco1_flow_slack`), met by sign-off |
| Placed cells | about 80,000 | 90,751 (74,645 after synthesis) | 91,278 | flow | as planned |
| ECO: cells added, moved, resized | at most 800, 0, 0 (*Release counter ECO* in the specification) | - | 698, 0, 0 (and 171 cells of the old cones removed) | sign-off `frozen` and goals | met |
| ECO: nets routed again | at most 2,000 | - | 1,440 | sign-off `frozen` | met |
| SRAM macros | 16 | 16 `fakeram_256x64` | the same | | met |
| Drain of a full slot | at most 1,024 cycles | 1,024 | 1,024 | bench run `workload`, sign-off goals | met |
| Barrier decision | at most 11 core cycles | 10 | 10 | bench run `workload`, sign-off goals | met |
| core_clk skew | at most 60 ps | 39.7 ps at SS, 23.5 ps at FF | 39.7 ps at SS, 23.5 ps at FF | own checks | met |
| core_clk insertion | at most 380 ps | 368.2 ps at SS, 222.7 ps at FF | 368.3 ps at SS, 222.8 ps at FF | own checks | met |
| Receive clock insertion | 200 ps | means of 176 to 197 ps at SS, within ±25 ps | the same | own checks | met |
| Receive lane skew | within ±70 ps at SS and FF | largest 26.6 ps (`runs/lane_skew.rpt`) | largest 26.6 ps (`runs/eco1_lane_skew.rpt`) | own checks | met |
| Transmit lane offset | within ±60 ps of the half-period at SS and FF | largest 23.4 ps | largest 23.4 ps | own checks, sign-off | met |
| Scan shift through every chain | every chain flushed | 16 of 16 | 16 of 16; chain 4 grew by 23 flip-flops and chain 5 by 9 | own checks | met |
| SLVT share | at most 35% of instances | 7.2% | 7.66% | own checks | met |
| Outline | 1.25:1 at 62% starting utilization; die area at most 41,500 um2 | 178.3 x 222.75 um core, 62.04%; die 41,457 um2 | the same outline | own checks, sign-off goals | met |
| Routing | signals on M1 to M7, no violation | M2 to M7, 0 router violations, DRC 0 | M2 to M7, 0 router violations, DRC 0 | flow, sign-off | met |
| Static IR drop | at most 2% per rail | 0.91% VDD, 1.14% VSS | 0.91% VDD, 1.14% VSS | sign-off | met (estimate: typical-only macro model) |
| Testbench, coverage, mutants | sign-off bars | 11 of 11 runs; lines 99.7%, branches 99.1%; mutants 28 of 30, 18 of 20 | 12 of 12 runs; lines 99.7%, branches 99.1%; mutants 28 of 30, 20 of 20 | sign-off | met |
| Equivalence | routed netlist equal to the RTL | proved | ECO netlist proved equal to the patched RTL (42 s) | `make equiv`, `make eco1-equiv`, sign-off | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, per-lane report | read back by `make check-handoff`: SDC within 0.09 ps, models at most 0.97 ps optimistic | `make eco1-check-handoff`: SDC within 0.096 ps, models at most 0.97 ps optimistic | own checks | met |

## Status

Both releases are **signed off** on the layouts that this repository builds. `make release` from a clean checkout of commit a21acc7 rebuilt both layouts byte for byte and signed off each configuration under `--release`, with the record check comparing every figure with the recorded runs. It printed `SIGNOFF PASS skardu_elf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults` for release 1.1 and `SIGNOFF PASS skardu_elf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` for release 1.0. The project's own checks and the views check passed on both layouts, and the whole run ended with exit status 0 after 245 minutes (*Both releases, clean checkout of a21acc7* in `runs/signoff.rst`). Later commits change only documents.

Release 1.1's figures in the table were recorded by its whole sign-off with `--record` (`SIGNOFF PASS skardu_elf_eco1: 29 passed`, record not applicable), and release 1.0's by run 13. The release run gave the same timing, power and area figures for both. It ran the current testbench, whose `link_faults` gained the checks of words received during a link restart, and on it release 1.0's mutant draw caught 20 of 20 in control logic, where run 13's caught 18.

One `make release` of both releases takes about four hours on this machine, one sign-off run at a time: the flow and the ECO with their views in 22 minutes, release 1.1's sign-off in 88 and its own checks and views check in 13, release 1.0's sign-off in 106 and its checks in 15. `make release SIGNOFF_RELEASES=1.1` signs off release 1.1 alone in about two and a quarter hours.

Open items:

- `signoff/pending` lists one row of the project's own, `eco1_flow_slack`: the flow's own timer reads -2.4 ps of setup at SS on 40 adapter B inputs of release 1.1, because the 32 new registers moved the mean core_clk arrival and with it the register that the flow counts the adapter budgets from. Sign-off's slack check, which counts from its own mean, passes (+1.25 ps on `adpb_in_flit[173]`). No new cell is on those paths, and the repair rounds hold every start cell, so the ECO cannot mend it there (*Release 1.0's two small margins* in `runs/eco1.rst`).

Known weaknesses, each with its record in `runs/`:

- The margins are small: +1.25 ps of setup at SS on an adapter input in release 1.1 (+2.3 ps in release 1.0), +1.0 ps of hold on the transmit lanes at SS, and 368.3 ps of core_clk insertion against 380 ps. An ECO that adds clock sinks moves the adapter budgets' reference; the next one should choose its leaves to keep the mean arrival where it is.
- The ECO's goals in `signoff/skardu_elf_eco1.toml` were written after five trials of the edit stage in a scratch folder (*What failed on the way* in `runs/eco1.rst`), from the estimate in the specification, not from the trials' figures.
- `release_count` does not simulate a counter's wrap from 65,535 to 0 (about 45 s of simulation), reads the counters about 30 cycles after a core reset ends rather than in its first cycle, which the link restart does not allow, and bounds a clear in mid-traffic with a figure derived from the barrier latency rather than one that the interface states.
- Mutant 109 is caught by `link_faults` only because the interface now states that framing and overflow events pass one per core cycle in order; with die B's receive clock at 740.65 ps or slower the check misses it, and the same mutation on die port A is not checked (`runs/mutants.rst`). Mutants 3 and 27 are argued equivalent.
- A die that acknowledges a link restart within four words of a flit header that the restart cut sets `STATUS.rx_framing`, although it breaks no rule of the link, because the receive front counts the cut flit's payload words and does not see the restart. A reserved word sent while the link waits sets it too. No word is lost or duplicated. The interface and the integration notes state this and tell a die to pad a cut flit with idle words, and only an ECO of the receive front would remove it. `link_faults` checks both cases, but no acknowledgment in the fourth payload slot, and only at the bench's default clock periods (*Words received during a link restart* in `runs/link_restart.rst`).
- The timing models of the views are safe but pessimistic against the flat block, the shift model leaves out exceptions that name `-to` or `-through` pins, the SPEF at FF is the SS one (one set of extraction rules), and only scan shift is constrained for test (*Skardu-ELF integration notes*).
- The static drop, the macros' power and the timing through the macros rest on the macro's typical-only Liberty and are estimates.
- The flow aims the receive lanes at about -15 ps of its own reading, which lands them between about -27 and +24 ps in the lane check (*Runs 11 and 12* in `runs/runs.rst`).

CI (`make ci`, called by `.ci/run`) runs the testbench, coverage and mutants through `signoff`, the flow at full size through detailed routing and the final netlist, the floorplan and scan check, early sign-off on the placed block, the flow's slack and router violations against `signoff/pending`, and equivalence; then it builds the ECO on the layout it has just routed, gates its slack and router violations, proves its netlist against the patched RTL and runs the ECO configuration's design, bench and coverage checks. Its mutants run in `make signoff` only. A run from a clean clone of commit a21acc7, with an empty HOME and a release sign-off run beside it, passed all ten steps in 31 minutes, the function checks (testbench, coverage and mutants) being the longest step.

## Releases

Release 1.1 is the ECO layout of `make eco1-final eco1-gds` on release 1.0's layout, with the views of `make eco1-views` in `build/eco1/views/` (*Skardu-ELF integration notes*, section "Release 1.1"). It adds `RELEASES_A` and `RELEASES_B` and changes no port, pin, clock or mode. It is released with one open row of the flow's own slack gate, `eco1_flow_slack` (-2.4 ps on 40 adapter B inputs by the flow's timer, which sign-off passes at +1.25 ps), listed under Status.

Release 1.0 was first released from commit 2b626df, whose layout is run 13's. `make release` from a clean checkout of it rebuilt run 13's layout byte for byte and printed `SIGNOFF PASS skardu_elf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` under `--release`, with the own checks and the views check passing (*Release 1.0, clean checkout of 2b626df* in `runs/signoff.rst`). Both releases are now built and signed off from one checkout of the current commits, as the status above gives.

What neither release covers:

- The SRAM macro has a typical-only Liberty, so the static drop, the macros' power and the timing through the macros are estimates.
- The SPEF at FF is the SS one, and the timing models are pessimistic against the flat block.
- Only scan shift is constrained for test (`shift`); a capture cycle with `scan_en` low under `scan_clk` has no mode of its own.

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
| `make eco-src`, `make eco1`, `make eco1-final`, `make eco1-gds` | release 1.1: the patched copy of the sources in `build/eco1/src/`, the ECO's synthesis, cones, edit and repair rounds, its final layout and GDS, all in `build/eco1/` on top of release 1.0's layout |
| `make eco1-views`, `make eco1-checks`, `make eco1-check-handoff`, `make eco1-equiv`, `make eco1-bench`, `make eco1-picture` | the same views, own checks, views check, equivalence and testbench for release 1.1 |
| `make ci` | the test command: testbench, coverage and mutants by `signoff`, the flow through detailed routing, the floorplan and scan check, early sign-off on the placed block, the flow's slack and DRC against `signoff/pending`, and equivalence; then the ECO on that layout with its own slack gate and equivalence, and the ECO configuration's design, bench and coverage checks (its mutants run in `make signoff` only) |
| `make signoff` | both releases from a clean checkout to GDS and the hand-off views, then for release 1.1 and release 1.0 in turn `signoff run` on its configuration, the project's own checks and the views check; it fails at the end if any of them failed |
| `make release` | `make signoff` with sign-off's release bars (`--release`), under which any open item fails; the checkout must have no changes, and `RELEASE_FLAGS=--record` also records the figures |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench and its reference model, and simulation models of the kit's macro and clock gate |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script per stage, settings by stage, and the scripts of the hand-off views |
| `tools/` | everything that names the team's four tools: make includes, the synthesis script, the equivalence job, tool versions |
| `scripts/`, `tests/cases/` | the project's own checks, with the good cases and the bad inputs (`tests/cases/bad/`) they were seen to pass and fail on |
| `eco/` | release 1.1's patches to the RTL and the testbench, and the ECO's make include, synthesis budgets and scripts |
| `signoff/` | the sign-off configurations of release 1.0 (`skardu_elf.toml`) and release 1.1 (`skardu_elf_eco1.toml`), the specification's limits and the list of open items |
| `doc/` | the specification, the interface, integration notes, the design review and the protocol models |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off records and figures (`signoff.csv`), the per-lane skew report and the layout pictures |
