Building Skardu-ELF
===================

The repository builds Skardu-ELF from SystemVerilog to GDS with the project's own Tcl flow, one stage after another from synthesis to the final layout, in ``build/``. The current release is 2.0. Releases 1.0 to 1.3 were built as release 1.0's layout with three ECOs on it, and their patches, scripts and sign-off configurations stay in ``eco/`` and ``signoff/``. They are outside the build and CI, and they run at commit 226fac8 (README, section "Releases").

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
   * - ``make cts``, ``make route``, ``make spares``, ``make eco``, ``make final``, ``make gds``
     - clock trees, routing, the spare cell groups placed into free sites and their tie nets routed, the ECO stage (timing repair on the extracted wires, repeated while ends are short, up to three rounds), the final layout and GDS
   * - ``make spares-plan``
     - plans the spare groups again from the routed layout and rewrites ``flow/spare_groups.tcl``, which is committed; run it whenever the layout before the spares or the plan's settings change
   * - ``make views``, ``make lanes``
     - the hand-off views in ``build/views/``: GDS, abstract LEF, netlist, SPEF at SS and FF, a timing model for each mode at SS and FF, plain SDC for both modes (``constraints.txt`` names the file for each mode and corner) and the per-lane skew report; and the lane windows at SS and FF
   * - ``make bench``
     - every run of the sign-off testbench in Verilator (``make bench-four-state`` runs them four-state in the simulator)
   * - ``make wrap``, ``make wrap-bad``
     - the release counters' wrap from 65,535 to 0, too long for the sign-off bench, and the same run on counters that stop at 65,535, which must fail
   * - ``make checks``
     - the project's own target checks (utilization, SLVT share, scan shift, four-state reset, clock skew and insertion, per-lane skew, spare groups)
   * - ``make check-spares``
     - the spare groups of the final layout against ``flow/spare_groups.tcl``: every group with its mix, within 8 um of its point and off the macros' halos, the die port groups in the west strip and clear of the capture flops, every input on its own group's tie net, every output open, no spare pin on a clock or scan net, and every logic cell within 50 um of a group
   * - ``make check-handoff``
     - the hand-off views against each other and the flat block: pins, edges and layers, SDC names, port slacks of the hand-off SDC and of the timing models (run by ``make signoff``, not by CI)
   * - ``make checks-bad``, ``make checks-bad-spares``
     - each own check, the flow's slack gate and the lane gate on an input that must fail (and on good cases that must pass), and the spare check on a plan with a group that the layout lacks and on a layout with a spare output connected
   * - ``make flow-gate``, ``make lane-gate``
     - the final stage's slack and the router's violations against ``signoff/pending``, and the lane windows of ``make lanes`` against it
   * - ``make equiv``
     - the latest netlist against the RTL
   * - ``make model``
     - the Murphi models of the credit and barrier protocol and of the link restart (outside CI)
   * - ``make ci``
     - the test command. Beside the flow it runs the design, bench, mutant and coverage checks by ``signoff``. The flow runs through detailed routing with the floorplan and scan check, early sign-off on the placed block, the flow's slack and the router's violations of every routing stage against ``signoff/pending``, the lane windows at SS and FF against ``signoff/pending``, the per-lane skew, the spare check and equivalence, and then the counters' wrap
   * - ``make signoff``
     - the layout to GDS with its views and lane windows, then ``signoff run signoff/skardu_elf.toml``, ``make checks`` and ``make check-handoff``; it fails at the end if any of them failed
   * - ``make release``
     - ``make signoff`` with sign-off's release bars (``--release``), under which any open item fails; the checkout must have no changes. The release bars compare the figures with the record, so a new release is first recorded by ``make signoff SIGNOFF_FLAGS=--record``, whose figures are committed to ``runs/signoff.csv``

``make ci`` is the test command that ``.ci/run`` calls after it has checked that ``signoff``, ``verilator`` and ``openroad`` are installed. The result of its latest run is given in *Release status*, section "Continuous integration".

Layout pictures
---------------

``make picture`` draws the placed block into ``build/place/place.png`` and ``make route-picture`` the routed block into ``build/route/route.png``. The committed pictures ``runs/place.png`` and ``runs/route.png`` come from these targets, reduced in size. The pictures of the earlier releases' ECOs (``runs/eco1.png``, ``runs/eco2.png``, ``runs/eco3.png``) stay with their run records.

Frame assembler A's eight macros are in the upper half and B's in the lower half, and each slot is a pair of macro columns facing a channel. The die ports are on the west edge and the adapter pins on the north and south edges.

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
     - one Tcl script per stage, settings by stage, the spare groups' plan and planner, and the scripts of the hand-off views
   * - ``tools/``
     - everything that names the team's four tools: make includes, the synthesis script, the equivalence job, the timer's report settings, tool versions
   * - ``scripts/``, ``tests/cases/``
     - the project's own checks, with the good cases and the bad inputs (``tests/cases/bad/``) they were seen to pass and fail on
   * - ``eco/``
     - the patches, make includes, scripts and settings of the ECOs of releases 1.1 to 1.3, outside the build; they run at commit 226fac8
   * - ``signoff/``
     - the sign-off configuration (``skardu_elf.toml``), the specification's limits and the list of open items, and the configurations of releases 1.1 to 1.3 (``skardu_elf_eco1.toml`` to ``skardu_elf_eco3.toml``), which run at commit 226fac8
   * - ``doc/``
     - the specification, the interface, integration notes, the design review and the protocol models
   * - ``runs/``
     - the table of runs, a record of each run that decided something, the sign-off records and figures (``signoff.csv``), the per-lane skew report and the layout pictures
