# Skardu-ELF

Skardu-ELF is one slice of an emulation interconnect die. It joins two local emulation dies (die ports A and B, west edge) and two SerDes link adapters (adapter A north, adapter B south) through a pipelined 4x4 crossbar that moves 288-bit flits. A frame assembler for each local die stores the payloads of one emulated cycle in two frame slots of four SRAM macros each, and a barrier unit counts each source's flits against its end-of-cycle marker, releases complete frames to the die and returns credits as flits. The block is implemented flat, as one level named `skardu_elf`, on ASAP7 at a 1.35 GHz core clock, from SystemVerilog to GDS with the project's own Tcl flow.

The current design is release 2.0, one layout built by the flow from the RTL in this repository. It holds the release counters (`RELEASES_A`, `RELEASES_B`), the receive framing decode and the 42 groups of spare cells that releases 1.1 to 1.3 added as ECOs on release 1.0's layout, and it mends three faults of release 1.3: a configuration flit from an adapter is now discarded at an adapter output and sets `STATUS.stray_config`, a frame whose last flit is a data flit is released at the pipeline's cycle 6, and the link restart takes two steps, so that an acknowledgment of a restart word from before a reset no longer brings the link up after it. The two-step restart changes the die port's link protocol ([*Skardu-ELF interface*](doc/interface.rst), section "Link restart").

<img src="runs/place.png" alt="Placed layout of skardu_elf" width="300">

*Release 2.0's placed block (run 15). Frame assembler A's macros are in the upper half and B's in the lower half, the die ports on the west edge and the adapter pins on the north and south edges.*

## Targets and results

The figures come from release 2.0's whole sign-off, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit c1f89cd (`SIGNOFF PASS skardu_elf: 28 passed`, with the project's own checks and the views check passing), and from the flow of the same commit (run 15 in [*Runs*](runs/runs.rst)). Later commits change the documents only. "Open" means not met, and every open item is listed in `signoff/pending`.

| Target | Specification | Release 2.0 | State |
|---|---|---|---|
| Setup and hold by sign-off | no negative slack, both modes, SS, TT and FF, 8 ps hold uncertainty | setup +3.36 ps (SS, `adpa_in_flit[47]`), hold +8.4 ps (FF, `adpa_in_flit[52]`), transmit lanes' hold +10.6 ps (SS) | met |
| Core clock in the flow | 740 ps at SS, 5% OCV, 22 ps setup uncertainty | +3.9 ps at SS, +115.0 ps at FF | met |
| Placed cells | about 80,000 | 90,757 (73,030 after synthesis) | as planned |
| SRAM macros | 16 | 16 `fakeram_256x64` | met |
| Drain of a full slot | at most 1,024 cycles | 1,024 | met |
| Barrier decision | at most 11 core cycles | 11, the worst of a marker, one data flit and two data flits last on both die ports (10, 10, 11) | met |
| core_clk skew and insertion | at most 60 ps and 380 ps | 31.0 ps and 347.4 ps at SS | met |
| Receive clock insertion | 200 ps | means of 183 to 202 ps at SS | met |
| Receive lane skew | within ±70 ps at SS and FF | largest 44.3 ps (`rxa_data[48]`, SS) | met |
| Transmit lane offset | within ±60 ps of the half-period at SS and FF | largest 20.8 ps | met |
| Scan shift | every chain flushed | 16 of 16 | met |
| SLVT share | at most 35% of instances | 7.3% | met |
| Die area | at most 41,500 um2 | 41,445 um2, 62.01% starting utilization | met |
| Routing | signals on M1 to M7, no violation | M2 to M7, 0 router violations, DRC 0 | met |
| Static IR drop | at most 2% per rail | 0.93% VDD, 0.95% VSS | met (estimate) |
| Spare groups | in every unit's region and die port strip, within 50 um of every logic cell | 42 groups, farthest logic cell 45.4 um from its group as placed | met |
| Testbench, coverage, mutants | sign-off bars | 12 of 12 runs (17 of 17 bench items), lines 99.7%, branches 98.2%, mutants 28 of 30 and 19 of 20 | met |
| Equivalence | routed netlist equal to the RTL | proved | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, per-lane report | hand-off SDC within 0.11 ps of the flat block, models at most 0.79 ps optimistic and within the insertion spread on the pessimistic side (`make check-handoff`) | met |

## What is open

Release 2.0 is signed off. `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of c1f89cd rebuilt the layout from synthesis, printed `SIGNOFF PASS skardu_elf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, passed the project's own checks and the views check, and ended with exit status 0 after 52 minutes. No row is open in `signoff/pending`. CI from a clean clone of b969898 with an empty HOME passed 10 of 10 steps in 20 minutes.

The known weaknesses are these:

- The margins are small: +3.36 ps of setup on an adapter input and +8.4 ps of hold at FF. The hand-off model of `core_rst_n` keeps 4.9 ps to its bound at SS, after the reset synchronizer's clock was moved for it.
- The link restart rests on timing that the die must keep: it acts on a restart word within 32 cycles of sampling it, against restart words 64 cycles apart and at most 16 cycles from its pins to the packer. The 16 cycles are reasoned from the receive pipeline, not measured, and the link model keeps the timing as an ordering. A die built for the one-word restart of releases 1.0 to 1.3 does not work with release 2.0.
- Which flits in the receive FIFO survive a receive reset depends on the phase of the two clocks, and no document bounds it in cycles.
- Mutants 3 and 26 are argued equivalent, and mutant 110 is equivalent since the two-step restart ([runs/mutants.rst](runs/mutants.rst)).
- `release_count` reads the counters only once the link is up after a core reset, not in its first cycle. The wrap from 65,535 to 0 runs in `make wrap`, in CI but outside the sign-off bench, with the traffic stopped.
- The static drop, the macros' power and the timing through the macros are estimates from a typical-only macro model. The SPEF at FF is the SS one, the timing models are pessimistic, and only scan shift is constrained for test.

Each is described in [*Release status*](runs/status.rst) and [*Release 2.0*](runs/mends.rst).

## Releases

| Release | Commit | What changed | Sign-off run |
|---|---|---|---|
| 1.0 | a21acc7 (first released from 2b626df) | first release, run 13's layout | `make release` from a clean checkout of a21acc7, `SIGNOFF PASS skardu_elf: 29 passed` (first by `make release` from a clean checkout of 2b626df) |
| 1.1 | a21acc7 (first released from 6522549) | `RELEASES_A` and `RELEASES_B` as a functional ECO on release 1.0's routed layout (ECO E1) | `make release` from a clean checkout of a21acc7, `SIGNOFF PASS skardu_elf_eco1: 30 passed` (first by `make release SIGNOFF_RELEASES=1.1` from a clean checkout of 6522549) |
| 1.2 | 1b70d2d | 42 groups of spare cells on release 1.1's routed layout (ECO E2) | `make release` from a clean checkout of 1b70d2d, `SIGNOFF PASS skardu_elf_eco2: 30 passed` |
| 1.3 | 6b89b5d | receive framing fix in the metal layers on release 1.2's routed layout (ECO E3) | `make release` from a clean checkout of 6b89b5d, `SIGNOFF PASS skardu_elf_eco3: 30 passed` |
| 2.0 | c1f89cd | a new layout from release 1.3's sources with three RTL faults mended and the two-step link restart; spare groups as a flow stage | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of c1f89cd, `SIGNOFF PASS skardu_elf: 28 passed`, own checks and views check passed |

The patches, scripts and sign-off configurations of releases 1.1 to 1.3 stay in `eco/` and `signoff/`, outside the build and CI. They run at commit 226fac8, which builds releases 1.0 to 1.3. Each run is described under its commit in [*Sign-off records*](runs/signoff.rst).

## Building and testing

You need the installed tools of the team's flow, Verilator, OpenROAD and KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. The tool versions and the tool that runs each step are given in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make synth floorplan pdn place cts route spares eco final gds` | the flow, stage by stage |
| `make views`, `make lanes`, `make check-handoff` | the hand-off views in `build/views/`, the lane windows at SS and FF, and the views check |
| `make bench`, `make checks`, `make equiv` | the testbench, the project's own target checks and equivalence |
| `make wrap`, `make model` | the release counters' wrap, and the protocol models (both outside the sign-off bench) |
| `make ci` | the test command, which `.ci/run` calls: the design, bench, mutant and coverage checks beside the flow through detailed routing, the flow's slack, router violations and lane windows against `signoff/pending`, the floorplan, spare and lane skew checks, early sign-off, equivalence and the wrap |
| `make signoff` | the layout to GDS with its views and lane windows, then `signoff run`, the own checks and the views check |
| `make release` | `make signoff` from a clean checkout with sign-off's release bars |

Every target, what CI runs and the folders of the repository are described in [*Building Skardu-ELF*](doc/build.rst).
