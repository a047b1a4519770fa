Building Skardu-ELF
===================

The repository builds Skardu-ELF from SystemVerilog to GDS with the project's own Tcl flow, in four releases. Release 1.0 is the flow's layout. Release 1.1 adds two configuration registers, ``RELEASES_A`` and ``RELEASES_B``, which count the frames that the barrier has released to each local die, as a functional ECO on release 1.0's routed layout. Release 1.2 adds 42 groups of spare cells to release 1.1's routed layout, so that a later fix can be made in the metal layers alone. Release 1.0's RTL, constraints and flow scripts are unchanged, so ``make final gds views`` still builds release 1.0. ``make eco1-final eco1-gds eco1-views`` builds release 1.1 on top of it from the patches and scripts in ``eco/``, and ``make eco2-final eco2-gds eco2-views`` builds release 1.2 on top of release 1.1. Release 1.3 changes the receive fronts' framing decode in the metal layers alone, with two spare cells of each receive group, and ``make eco3-final eco3-gds eco3-views`` builds it on top of release 1.2.

What you need
-------------

You need the installed tools of the team's flow, Verilator, OpenROAD and KLayout, the ASAP7 platform under ``$FLOW_HOME/platforms/asap7``, and the ``signoff`` command, which is the project's sign-off. *Tools* gives the synthesis, layout, simulation and equivalence tools, their versions and the steps that each runs. ``build/`` is created on first use.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make synth``, ``make floorplan``, ``make pdn``, ``make place``
     - the flow stage by stage; each stage reruns only when the content of its inputs changes
   * - ``make cts``, ``make route``, ``make eco``, ``make final``, ``make gds``
     - clock trees, routing, the ECO stage (repeated while ends are short, up to three rounds), the final layout and GDS
   * - ``make views``
     - the hand-off views in ``build/views/``: GDS, abstract LEF, netlist, SPEF at SS and FF, a timing model for each mode at SS and FF, plain SDC for both modes (``constraints.txt`` names the file for each mode and corner) and the per-lane skew report
   * - ``make bench``
     - every testbench run in Verilator (``make bench-four-state`` runs them four-state in the simulator)
   * - ``make checks``
     - the project's own target checks (utilization, SLVT share, scan shift, four-state reset, clock skew and insertion, per-lane skew)
   * - ``make check-handoff``
     - the hand-off views against each other and the flat block: pins, edges and layers, SDC names, port slacks of the hand-off SDC and of the timing models (run by ``make signoff``, not by CI)
   * - ``make checks-bad``
     - each own check, and the flow's slack gate, on an input that must fail (and on good cases that must pass)
   * - ``make flow-gate``
     - the final stage's slack and the router's violations against ``signoff/pending``
   * - ``make equiv``
     - the latest netlist against the RTL
   * - ``make model``
     - the Murphi models of the credit and barrier protocol (outside CI)
   * - ``make eco-src``, ``make eco1``, ``make eco1-final``, ``make eco1-gds``
     - release 1.1: the patched copy of the sources in ``build/eco1/src/``, the ECO's synthesis, cones, edit and repair rounds, its final layout and GDS, all in ``build/eco1/`` on top of release 1.0's layout
   * - ``make eco1-views``, ``make eco1-checks``, ``make eco1-check-handoff``, ``make eco1-equiv``, ``make eco1-bench``, ``make eco1-picture``
     - the same views, own checks, views check, equivalence and testbench for release 1.1
   * - ``make eco2``, ``make eco2-final``, ``make eco2-gds``
     - release 1.2: the spare groups placed into free sites of release 1.1's layout with every start cell locked and their tie nets routed, then its final layout and GDS, all in ``build/eco2/``
   * - ``make eco2-views``, ``make eco2-lanes``
     - release 1.2's hand-off views in ``build/eco2/views/`` and its lane windows at SS and FF
   * - ``make eco2-checks``
     - the own checks on release 1.2's layout (with release 1.1's scan chains) and ``make check-spares``
   * - ``make eco2-check-handoff``, ``make eco2-equiv``
     - the views check of release 1.2, and its netlist against release 1.1's patched RTL
   * - ``make eco2-flow-gate``
     - release 1.2's final slack and the router's violations on its tie nets against ``signoff/pending``
   * - ``make eco3-src``, ``make eco3-synth``
     - release 1.3's sources (release 1.2's with ``eco/rx_framing_rtl.patch`` and ``eco/rx_framing_tb.patch``) in ``build/eco3/src/``, and their synthesis for sign-off's comparison
   * - ``make eco3``, ``make eco3-final``, ``make eco3-gds``
     - release 1.3: the framing nets found on release 1.2's netlist (``eco/find_framing.py``), each receive group's ``AO22x1`` and ``BUFx4f`` connected, the twelve changed nets routed with every other wire held, then the final layout and GDS, all in ``build/eco3/``
   * - ``make eco3-views``, ``make eco3-lanes``, ``make eco3-paths``
     - release 1.3's hand-off views and lane windows, and the setup at SS and hold at FF through each front's changed decision beside release 1.2's
   * - ``make eco3-checks``, ``make eco3-check-handoff``, ``make eco3-equiv``, ``make eco3-flow-gate``, ``make eco3-bench``
     - the own checks on release 1.3's layout with the spare check of the used spares (``eco/framing_spares.tcl``), its views check, its netlist against release 1.3's patched RTL, its slack and router violations against ``signoff/pending``, and its testbench
   * - ``make eco3-wrap``, ``make eco3-wrap-bad``
     - the release counters' wrap from 65,535 to 0 on release 1.3's sources, and the same run on counters that stop at 65,535, which must fail
   * - ``make eco3-stale-ack``
     - the run ``stale_ack`` on release 1.3's sources, which drives a stale link acknowledgment after a reset on both die ports. It fails on release 1.3 and is a listed miss (*Receive framing ECO (release 1.3)*, section "The stale acknowledgment")
   * - ``make eco2-plan``
     - plans the groups again from release 1.1's layout and rewrites ``eco/spare_groups.tcl``, which is committed; run it only when the plan's settings change
   * - ``make check-spares``
     - the spare groups on release 1.2's layout against ``eco/spare_groups.tcl``: every group with its mix, within 8 um of its point and off the macros' halos, the die port groups in the west strip and clear of the capture flops, every input on its own group's tie net, every output open, no spare pin on a clock or scan net, and every logic cell within 50 um of a group
   * - ``make checks-bad-spares``, ``make checks-bad-used-spares``
     - the spare check on a plan with a group that the layout lacks, on a layout with a spare output connected, and (with ``SPARE_USED``) on a list of used spares with one pin on the wrong net, all of which must fail
   * - ``make ci``
     - the test command. Beside the flow it runs release 1.3's design, bench, mutant and coverage checks by ``signoff`` on release 1.3's sources, the newest, and the design and bench checks of releases 1.0 and 1.1, whose RTL no longer changes and whose modules the newer mutants and coverage also cover. The flow runs through detailed routing with the floorplan and scan check, early sign-off on the placed block, the flow's slack and DRC against ``signoff/pending``, and equivalence. It then builds release 1.1 on that layout, release 1.2 on release 1.1's and release 1.3 on release 1.2's, each with its slack gate and its equivalence proof, and with the spare check on releases 1.2 and 1.3
   * - ``make signoff``
     - releases 1.0 to 1.2 to GDS as the start of release 1.3, release 1.3 to GDS with its views, lane windows and framing paths, then ``signoff run`` on release 1.3's configuration, ``make eco3-checks`` and ``make eco3-check-handoff``; it fails at the end if any of them failed. ``SIGNOFF_RELEASES="1.3 1.2 1.1 1.0"`` also builds the views of the older releases and signs them off in turn
   * - ``make release``
     - ``make signoff`` (release 1.3 by default) with sign-off's release bars (``--release``), under which any open item fails; the checkout must have no changes. The release bars compare the figures with the record, so a new release is first recorded by ``make signoff SIGNOFF_FLAGS=--record``, whose figures are committed to ``runs/signoff.csv``

``make ci`` is the test command that ``.ci/run`` calls after it has checked that ``signoff``, ``verilator`` and ``openroad`` are installed. The result of its latest run is given in *Release status*, section "Continuous integration".

Layout pictures
---------------

``make picture`` draws the placed block into ``build/place/place.png``, ``make route-picture`` the routed block into ``build/route/route.png``, ``make eco1-picture`` the ECO's new cells among the macros into ``build/eco1/final/eco1.png`` ``make eco2-picture`` the spare groups among the macros into ``build/eco2/final/eco2.png`` and ``make eco3-picture`` release 1.3's changed wires and used spares into ``build/eco3/final/eco3.png``. The committed pictures ``runs/place.png``, ``runs/route.png``, ``runs/eco1.png``, ``runs/eco2.png`` and ``runs/eco3.png`` come from these targets, the first two reduced in size.

``runs/place.png`` shows release 1.0's placed block (run 13), which release 1.1 keeps cell for cell apart from the ECO's 698 new and 171 removed cells east of the middle, and release 1.2 apart from those and its 588 spare cells. Frame assembler A's eight macros are in the upper half and B's in the lower half, and each slot is a pair of macro columns facing a channel. The die ports are on the west edge and the adapter pins on the north and south edges.

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Folder
     - Contents
   * - ``rtl/``
     - the RTL, one module per file
   * - ``tb/``, ``model/``
     - the testbench and its reference model, and simulation models of the kit's macro and clock gate
   * - ``constraints/``
     - ``func.sdc`` and ``shift.sdc``
   * - ``flow/``
     - one Tcl script per stage, settings by stage, and the scripts of the hand-off views
   * - ``tools/``
     - everything that names the team's four tools: make includes, the synthesis script, the equivalence job, the timer's report settings, tool versions
   * - ``scripts/``, ``tests/cases/``
     - the project's own checks, with the good cases and the bad inputs (``tests/cases/bad/``) they were seen to pass and fail on
   * - ``eco/``
     - release 1.1's patches to the RTL and the testbench with its ECO's make include, synthesis budgets and scripts, release 1.2's make include, plan of spare groups (``spare_groups.tcl``), planner, cell mix and stage script, and release 1.3's patches, make include, net finder, stage script and settings, path report and list of used spares
   * - ``signoff/``
     - the sign-off configurations of release 1.0 (``skardu_elf.toml``), release 1.1 (``skardu_elf_eco1.toml``) and release 1.2 (``skardu_elf_eco2.toml``), release 1.3 (``skardu_elf_eco3.toml``), the specification's limits and the list of open items
   * - ``doc/``
     - the specification, the interface, integration notes, the design review and the protocol models
   * - ``runs/``
     - the table of runs, a record of each run that decided something, the sign-off records and figures (``signoff.csv``), the per-lane skew report and the layout pictures
