# Skardu-ELF

Skardu-ELF is one slice of an emulation interconnect die. It joins two local emulation dies (die ports A and B, west edge) and two SerDes link adapters (adapter A north, adapter B south) through a pipelined 4x4 crossbar that moves 288-bit flits. A frame assembler for each local die stores the payloads of one emulated cycle in two frame slots of four SRAM macros each, and a barrier unit counts each source's flits against its end-of-cycle marker, releases complete frames to the die and returns credits as flits. The block is implemented flat, as one level named `skardu_elf`, on ASAP7 at a 1.35 GHz core clock, from SystemVerilog to GDS with the project's own Tcl flow.

<img src="runs/place.png" alt="Placed layout of skardu_elf" width="300">

*The placed block (run 6 of the table of runs): frame assembler A's eight macros in the upper half, B's in the lower half, each slot a pair of macro columns facing a channel, die ports on the west edge, adapter pins on the north and south edges. `runs/route.png` shows the routed block.*

## Targets and results

Figures come from commit FIGURE_COMMIT and the runs named. "Open" means not met or not yet measured; every open item is listed in `signoff/pending`.

TARGET_TABLE

## Status

STATUS_TEXT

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
