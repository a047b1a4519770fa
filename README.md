# Skardu-ELF

Skardu-ELF is one slice of an emulation interconnect die. It joins two local emulation dies (die ports A and B, west edge) and two SerDes link adapters (adapter A north, adapter B south) through a pipelined 4x4 crossbar that moves 288-bit flits. A frame assembler for each local die stores the payloads of one emulated cycle in two frame slots of four SRAM macros each, and a barrier unit counts each source's flits against its end-of-cycle marker, releases complete frames to the die and returns credits as flits. The block is implemented flat, as one level named `skardu_elf`, on ASAP7 at a 1.35 GHz core clock, from SystemVerilog to GDS with the project's own Tcl flow.

The current design is release 1.3. Release 1.1 added two configuration registers, `RELEASES_A` and `RELEASES_B`, which count the frames released to each local die, as a functional ECO on release 1.0's routed layout. Release 1.2 adds 42 groups of spare cells to release 1.1's routed layout and changes nothing else, so that a later fix can be made in the metal layers alone. Release 1.3 is the first such fix: on release 1.2's routed layout, with every cell, its place and the fill kept, two spare gates of each receive front's group stop a link acknowledgment among a flit's payload words from setting `STATUS.rx_framing`.

<img src="runs/place.png" alt="Placed layout of skardu_elf" width="300">

*Release 1.0's placed block (run 13), which releases 1.1 and 1.2 keep cell for cell apart from their ECOs' cells. Frame assembler A's macros are in the upper half and B's in the lower half, the die ports on the west edge and the adapter pins on the north and south edges. The spare groups are shown in [runs/eco2.png](runs/eco2.png), and release 1.3's changed wires in [runs/eco3.png](runs/eco3.png).*

## Targets and results

Release 1.3's figures come from ECO E3 ([runs/eco3.rst](runs/eco3.rst)), built by `make release` from a clean checkout of commit 7da5c40 and signed off on that build by a recorded `signoff run` (SIGNOFF PASS skardu_elf_eco3, 29 passed). `make release` from a clean checkout of commit 6b89b5d rebuilt all four layouts byte for byte and signed release 1.3 off with the release bars (SIGNOFF PASS skardu_elf_eco3, 30 passed), every figure equal to the recorded run's. Release 1.2's figures come from ECO E2 ([runs/eco2.rst](runs/eco2.rst)) and `make release` from a clean checkout of commit 1b70d2d, which gave the recorded run's figures, release 1.1's from ECO E1 and release 1.0's from run 13, as rebuilt from a clean checkout of a21acc7. The flow's timing is that of commit db350c3. An earlier release's figure is given only where it differs ([*Release status*](runs/status.rst)).

| Target | Specification | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 | State |
|---|---|---|---|---|---|---|
| Setup and hold by sign-off | no negative slack, both modes, SS, TT and FF, 8 ps hold uncertainty | same as 1.2 | setup +2.1 ps (SS, `adpb_in_flit[173]`), hold +1.0 ps (transmit lanes, SS), +5.0 ps inside the block (FF) | setup +1.25 ps, hold inside +4.9 ps | setup +2.3 ps, hold inside +5.1 ps | met |
| Core clock in the flow | 740 ps at SS, 5% OCV, 22 ps setup uncertainty | same as 1.2 | +1.4 ps at SS, +111.5 ps at FF | | +3.9 ps at SS, +112.7 ps at FF | met |
| Placed cells | about 80,000 | same as 1.2 | 91,866 | 91,278 | 90,751 | as planned |
| ECO: cells added, removed, moved, resized | release 1.3 at most 0, 0, 0, 0; release 1.2 at most 588, 0, 0, 0; release 1.1 at most 800, -, 0, 0 | 0, 0, 0, 0 | 588, 0, 0, 0 | 698, 171, 0, 0 | | met |
| ECO: nets rerouted | release 1.3 at most 12, release 1.2 at most 800, release 1.1 at most 2,000 | 12 (at most 12) | 151 | 1,440 | | met |
| Spare groups | in every unit's region and die port strip, within 50 um of every logic cell | 42 groups; 2 cells of each receive group used | 42 groups, farthest logic cell 45.2 um | none | none | met |
| SRAM macros | 16 | same as 1.2 | 16 `fakeram_256x64` | | | met |
| Drain of a full slot | at most 1,024 cycles | same as 1.2 | 1,024 | | | met |
| Barrier decision | at most 11 core cycles | same as 1.2 | 10 | | | met |
| core_clk skew and insertion | at most 60 ps and 380 ps | same as 1.2 | 39.7 ps and 368.3 ps at SS | | insertion 368.2 ps | met |
| Receive clock insertion | 200 ps | same as 1.2 | means of 176 to 197 ps at SS | | | met |
| Receive lane skew | within ±70 ps at SS and FF | largest 26.6 ps, one arrival 0.1 ps off 1.2 | largest 26.6 ps | | | met |
| Transmit lane offset | within ±60 ps of the half-period at SS and FF | same as 1.2 | largest 23.4 ps | | | met |
| Scan shift | every chain flushed | same as 1.2 | 16 of 16 | | | met |
| SLVT share | at most 35% of instances | same as 1.2 | 7.61% | 7.66% | 7.24% | met |
| Die area | at most 41,500 um2 | same as 1.2 | 41,457 um2, 62.04% starting utilization | | | met |
| Routing | signals on M1 to M7, no violation | same as 1.2 | M2 to M7, 0 router violations, DRC 0 | | | met |
| Static IR drop | at most 2% per rail | same as 1.2 | 0.91% VDD, 1.14% VSS | | | met (estimate) |
| Testbench, coverage, mutants | sign-off bars | 17 of 17 bench items, lines 99.7%, branches 99.1%, mutants 28 of 30 and 20 of 20; counters' wrap in a run of its own | 12 of 12 runs, lines 99.7%, branches 99.1%, mutants 28 of 30 and 20 of 20 | | 11 of 11 runs | met |
| Equivalence | routed netlist equal to the RTL | proved against release 1.3's patched RTL | proved against release 1.1's patched RTL | | | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, per-lane report | same as 1.2 | SDC within 0.19 ps, models at most 0.97 ps optimistic | SDC within 0.096 ps, models at most 0.97 ps optimistic | SDC within 0.09 ps | met |

## What is open

Releases 1.0 to 1.3 are signed off. Release 1.3 passed `make release` from a clean checkout of 6b89b5d with its own checks and views check (exit status 0 after 60 minutes), and CI from a clean clone of f84965b passed 19 of 19 steps in 21 minutes, alone on the machine. No row is open in `signoff/pending`. The flow's own slack gate, which read -2.4 ps on 40 adapter B inputs of release 1.1, now agrees with sign-off, since the final stage times the clock mux's two core_clk inputs one by one.

The known weaknesses are these:

- The margins are small: +2.1 ps of setup on an adapter input, +1.0 ps of hold on the transmit lanes and 368.3 ps of core_clk insertion against 380 ps. The register that the adapter budgets count from is one of many near the mean arrival, and its choice moved release 1.2's setup slack by 0.9 ps.
- Release 1.3 used four spare cells; no other spare has been tried.
- A link acknowledgment from before a reset of the slice can end the wait after it and leave the die with extra link credits (every release; only a packer RTL change removes it). `make eco3-stale-ack` drives the case and fails on release 1.3, with the die at 8 link credits and a frame lost; it is a listed miss, outside CI and the sign-off bench.
- The ECOs' goals come from the specification's estimates, not from the trials of the edit stages.
- `release_count` does not read the counters in the first cycles after a core reset; the wrap runs only in `make eco3-wrap`, outside the sign-off bench, with the traffic stopped.
- Mutant 109 is caught only on die port B, and only while its receive clock is faster than 740.65 ps. Mutants 3 and 27 are argued equivalent.
- In releases 1.0 to 1.2 an acknowledgment within four words of a flit header cut by a link restart sets `STATUS.rx_framing`; release 1.3 removes it.
- The static drop, the macros' power and the timing through the macros are estimates from a typical-only macro model. The SPEF at FF is the SS one, the timing models are pessimistic, and only scan shift is constrained for test.

Each is described in [*Release status*](runs/status.rst), [runs/eco2.rst](runs/eco2.rst) and [runs/eco3.rst](runs/eco3.rst).

## Releases

| Release | Commit | What changed | Sign-off run |
|---|---|---|---|
| 1.0 | a21acc7 (first released from 2b626df) | first release, run 13's layout | `make release` from a clean checkout of a21acc7, `SIGNOFF PASS skardu_elf: 29 passed` (first by `make release` from a clean checkout of 2b626df) |
| 1.1 | a21acc7 (first released from 6522549) | `RELEASES_A` and `RELEASES_B` as a functional ECO on release 1.0's routed layout (ECO E1) | `make release` from a clean checkout of a21acc7, `SIGNOFF PASS skardu_elf_eco1: 30 passed` (first by `make release SIGNOFF_RELEASES=1.1` from a clean checkout of 6522549) |
| 1.2 | 1b70d2d | 42 groups of spare cells on release 1.1's routed layout (ECO E2) | `make release` from a clean checkout of 1b70d2d, `SIGNOFF PASS skardu_elf_eco2: 30 passed` |
| 1.3 | 6b89b5d | receive framing fix in the metal layers on release 1.2's routed layout (ECO E3) | `make release` from a clean checkout of 6b89b5d, `SIGNOFF PASS skardu_elf_eco3: 30 passed` (recorded by `signoff run --record` on the build of `make release` at 7da5c40, 29 passed) |

Each run is described under its commit in [*Sign-off records*](runs/signoff.rst).

## Building and testing

You need the installed tools of the team's flow, Verilator, OpenROAD and KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. The tool versions and the tool that runs each step are given in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make synth floorplan pdn place cts route eco final gds` | release 1.0's flow, stage by stage |
| `make views`, `make check-handoff` | release 1.0's hand-off views in `build/views/`, and their check |
| `make bench`, `make checks`, `make equiv` | the testbench, the project's own target checks and equivalence |
| `make eco-src eco1 eco1-final eco1-gds` | release 1.1 on release 1.0's layout, in `build/eco1/` |
| `make eco1-views`, `make eco1-checks`, `make eco1-check-handoff`, `make eco1-equiv`, `make eco1-bench` | the same checks and views for release 1.1 |
| `make eco2 eco2-final eco2-gds`, `make eco2-views`, `make eco2-checks`, `make eco2-check-handoff`, `make eco2-equiv` | release 1.2 on release 1.1's layout, in `build/eco2/`, with its views and checks (`make check-spares` among them) |
| `make eco3-src eco3-synth eco3 eco3-final eco3-gds`, `make eco3-views`, `make eco3-paths`, `make eco3-checks`, `make eco3-check-handoff`, `make eco3-equiv`, `make eco3-bench` | release 1.3 on release 1.2's layout, metal only, in `build/eco3/`, with the changed paths' timing, its views and checks |
| `make eco3-wrap`, `make eco3-stale-ack` | release 1.3's counters' wrap, and the stale acknowledgment run, which fails as a listed miss |
| `make ci` | the test command, which `.ci/run` calls; it builds all four layouts and runs release 1.3's design, bench, mutant and coverage checks, and the design and bench checks of releases 1.0 and 1.1 (release 1.2's sources are release 1.1's) |
| `make signoff` | all four layouts, then `signoff run`, the own checks and the views check of release 1.3 (`SIGNOFF_RELEASES="1.3 1.2 1.1 1.0"` adds the older ones) |
| `make release` | `make signoff` from a clean checkout with sign-off's release bars |

Every target, what CI runs and the folders of the repository are described in [*Building Skardu-ELF*](doc/build.rst).
