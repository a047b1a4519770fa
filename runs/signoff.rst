Sign-off records
================

Release 1.3, clean checkout of 6b89b5d
--------------------------------------

``make release`` ran from a clean checkout of commit 6b89b5d on a machine whose ``/var/cache`` was empty, with ``build/`` a new link there. By default it signs off the newest release alone, building releases 1.0 to 1.2 as its start. The flow rebuilt run 13's layout, ECO E1 release 1.1's, ECO E2 release 1.2's and ECO E3 release 1.3's, all byte for byte (final DEFs 664fcd6b..., cb3167a2..., 205197e4... and 1aa2bc0e..., the same as the build of the recorded run at 7da5c40), with release 1.3's views, lane reports and changed paths, in about 9 minutes. Then ``signoff run signoff/skardu_elf_eco3.toml -j 12 --release`` ran every check with the release bars and compared its figures with release 1.3's rows of ``runs/signoff.csv``. It took 43 minutes, of which the timing audit took 25 after the other checks. Its lines, as printed, with the notes cut:

::

   PASS lane-skew: receive lanes within ±70 ps (0 over, largest 26.6), transmit lanes within ±60 ps (0 over, largest 23.4) at SS and FF
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  design       14 of 14 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  frozen       15 of 15 items passed, 275 s
   PASS  grid         7 of 7 items passed, 292 s
   PASS  bench        17 of 17 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 417 s
   PASS  macros       7 of 7 items passed, 500 s
   PASS  crossings    6 of 6 items passed, 502 s
   PASS  electrical   13 of 13 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 537 s
   PASS  slack        39 of 39 items passed, 542 s
   PASS  corners      11 of 11 items passed, 542 s
   PASS  rtl          6 of 6 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 726 s
   PASS  power        5 of 5 items passed, 780 s
   PASS  drc          3 of 3 items passed, 958 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  routing      5 of 5 items passed, 979 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  exceptions   3 of 3 items passed, 2578 s
   PASS  constrained  19 of 19 items passed, 2578 s
   PASS  clocks       16 of 16 items passed, 2578 s
   PASS  sdc          24 of 24 items passed, 2580 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS skardu_elf_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's 15 figures with the recorded run's and found each equal, among them setup +2.135 ps, hold +1.004 ps, 124.5 mW and 860,100 um of wire. The goals passed with no cell added, removed, moved or resized (at most 0 each) and 12 nets rerouted (at most 12). The frozen check passed 15 of 15 items against release 1.2's final DEF with ``base_layers`` and the layers from V6 up kept. The testbench passed 17 of 17 items on release 1.3's sources, and the mutant draw caught 28 of 30 and 20 of 20 in control logic, with survivors 3 and 27 as before. The project's own checks then passed on release 1.3's layout (``make eco3-checks``: utilization 62.04%, SLVT share 7.61%, all 16 chains flushed with their lengths unchanged, no control output unknown after reset, core_clk skew 39.7 ps and insertion 368.3 ps, receive clock insertion on plan, receive lanes within 26.6 ps and transmit lanes within 23.4 ps, and the spare check with 42 of 42 groups and each of the 14 used spare pins on its listed net). The views check (``make eco3-check-handoff``) passed in 352 s, the hand-off SDC within 0.188 ps of the project's port slacks and the models at most 0.97 ps optimistic. The run printed ``signoff: releases 1.3 passed`` and ended with exit status 0 after 60 minutes. Releases 1.0 to 1.2 were built but not signed off in this run; their layouts are those of their last release runs (below).

Release 1.2, clean checkout of 1b70d2d
--------------------------------------

``make release`` ran from a clean checkout of commit 1b70d2d, inside the project's folder, with an empty ``build/``. By default it now signs off the newest release alone, building releases 1.0 and 1.1 as its start. The flow rebuilt run 13's layout, ECO E1 release 1.1's and ECO E2 release 1.2's, all byte for byte (final DEFs 664fcd6b..., cb3167a2... and 205197e4..., the same as the recorded runs), in 30 minutes including release 1.2's hand-off views and lane reports. Then ``signoff run signoff/skardu_elf_eco2.toml -j 12 --release`` ran every check with the release bars and compared its figures with release 1.2's rows of ``runs/signoff.csv``. It took 122 minutes, of which the timing audit took 80 after the other checks. Its lines, as printed, with the notes cut:

::

   PASS lane-skew: receive lanes within ±70 ps (0 over, largest 26.6), transmit lanes within ±60 ps (0 over, largest 23.4) at SS and FF
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 165 s
   PASS  design       14 of 14 items passed, 188 s
   PASS  structure    6 of 6 items passed, 216 s
   PASS  bench        17 of 17 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 381 s
   PASS  grid         7 of 7 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 574 s
   PASS  frozen       8 of 8 items passed, 895 s
   PASS  crossings    6 of 6 items passed, 910 s
   PASS  rtl          6 of 6 items passed, 1006 s
   PASS  placement    4 of 4 items passed, 1018 s
   PASS  macros       7 of 7 items passed, 1075 s
   PASS  lvs          7 of 7 items passed, 1179 s
   PASS  gatesim      24 of 24 items passed, 1523 s
   PASS  electrical   13 of 13 items passed, 1626 s
   PASS  parasitics   3 of 3 items passed, 1630 s
   PASS  slack        39 of 39 items passed, 1642 s
   PASS  corners      11 of 11 items passed, 1644 s
   PASS  power        5 of 5 items passed, 1939 s
   PASS  drc          3 of 3 items passed, 2392 s
   PASS  mutants      2 of 2 items passed, 2425 s
   PASS  routing      5 of 5 items passed, 2451 s
   PASS  ir           2 of 2 items passed, 2526 s
   PASS  exceptions   3 of 3 items passed, 7327 s
   PASS  constrained  19 of 19 items passed, 7328 s
   PASS  clocks       16 of 16 items passed, 7329 s
   PASS  sdc          24 of 24 items passed, 7331 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS skardu_elf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal the recorded run's: 588 cells added and 151 nets rerouted, none removed, moved or resized, setup +2.1 ps at SS and hold +1.0 ps on the transmit lanes. The project's own checks then passed on release 1.2's layout (``make eco2-checks``: utilization, SLVT share 7.61%, all 16 chains flushed, no control output unknown after reset, core_clk skew 39.7 ps and insertion 368.3 ps at SS, receive clocks, lane windows, and the spare check with every group in place and the farthest logic cell 45.2 um from a group), and the views check (``make eco2-check-handoff``) passed in 782 s, the hand-off SDC within 0.188 ps of the project's port slacks and the models at most 0.97 ps optimistic. The run printed ``signoff: releases 1.2 passed`` and ended with exit status 0 after 167 minutes. Releases 1.0 and 1.1 were built but not signed off in this run; they were last signed off from a clean checkout of a21acc7 (below), and their layouts are the same.

Release 1.2, recorded run on the layout of 2817a85
--------------------------------------------------

``signoff run signoff/skardu_elf_eco2.toml -j 8 --record`` ran in the project's checkout on release 1.2's layout (ECO E2, *Spare cell ECO (release 1.2)*), which ``make eco2 eco2-final eco2-gds`` had built from the scripts of commit 2817a85 on release 1.1's layout of the release run of a21acc7. It wrote release 1.2's rows of ``runs/signoff.csv`` (commit 1b70d2d) and took 90 minutes, of which the timing audit took 43 after the other checks. Its lines, as printed, with the notes cut:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 114 s
   PASS  structure    6 of 6 items passed, 151 s
   PASS  design       14 of 14 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  bench        17 of 17 items passed, 580 s
   PASS  frozen       8 of 8 items passed, 588 s
   PASS  placement    4 of 4 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 726 s
   PASS  electrical   13 of 13 items passed, 789 s
   PASS  parasitics   3 of 3 items passed, 792 s
   PASS  slack        39 of 39 items passed, 800 s
   PASS  corners      11 of 11 items passed, 803 s
   PASS  lvs          7 of 7 items passed, 864 s
   PASS  rtl          6 of 6 items passed, 1115 s
   PASS  crossings    6 of 6 items passed, 1167 s
   PASS  grid         7 of 7 items passed, 1313 s
   PASS  macros       7 of 7 items passed, 1763 s
   PASS  power        5 of 5 items passed, 2166 s
   PASS  gatesim      24 of 24 items passed, 2363 s
   PASS  routing      5 of 5 items passed, 2473 s
   PASS  ir           2 of 2 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 2710 s
   PASS  mutants      2 of 2 items passed, 2836 s
   PASS  exceptions   3 of 3 items passed, 5389 s
   PASS  constrained  19 of 19 items passed, 5390 s
   PASS  clocks       16 of 16 items passed, 5391 s
   PASS  sdc          24 of 24 items passed, 5392 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS skardu_elf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against release 1.1's final DEF counted 588 cells added, none removed, moved or resized, and 151 nets rerouted, with every name under ``except`` matching a change. Setup was +2.1 ps at SS on ``adpb_in_flit[173]``, hold +1.0 ps on ``txa_data[34]`` at SS and +5.0 ps inside the block at FF, the static drop 0.91% on VDD and 1.14% on VSS, and the power on the workload 124.5 mW. The testbench, coverage and mutants ran on release 1.1's sources and gave release 1.1's figures. The record check compared nothing in this run, since it wrote the figures.

Both releases, clean checkout of a21acc7
----------------------------------------

``make release`` ran from a clean checkout of commit a21acc7, inside the project's folder, with an empty ``build/``, and signed off both configurations with the release bars, one sign-off run at a time. The flow rebuilt run 13's layout and the ECO rebuilt E1's layout, both byte for byte (the same final DEFs as run 13 and as the recorded run of release 1.1), in 22 minutes including the hand-off views and lane reports. Each configuration's figures were compared with its rows of ``runs/signoff.csv``.

Release 1.1 (``signoff run signoff/skardu_elf_eco1.toml -j 12 --release``) took 88 minutes. Its lines, as printed, with the notes cut:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 107 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  structure    6 of 6 items passed, 144 s
   PASS  design       14 of 14 items passed, 240 s
   PASS  bench        17 of 17 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  frozen       7 of 7 items passed, 563 s
   PASS  rtl          6 of 6 items passed, 707 s
   PASS  crossings    6 of 6 items passed, 752 s
   PASS  grid         7 of 7 items passed, 771 s
   PASS  lvs          7 of 7 items passed, 811 s
   PASS  macros       7 of 7 items passed, 982 s
   PASS  parasitics   3 of 3 items passed, 1072 s
   PASS  electrical   13 of 13 items passed, 1072 s
   PASS  slack        39 of 39 items passed, 1080 s
   PASS  corners      11 of 11 items passed, 1080 s
   PASS  gatesim      24 of 24 items passed, 1132 s
   PASS  power        5 of 5 items passed, 1249 s
   PASS  ir           2 of 2 items passed, 1601 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  routing      5 of 5 items passed, 1810 s
   PASS  mutants      2 of 2 items passed, 1847 s
   PASS  exceptions   3 of 3 items passed, 5279 s
   PASS  constrained  19 of 19 items passed, 5280 s
   PASS  clocks       16 of 16 items passed, 5280 s
   PASS  sdc          24 of 24 items passed, 5282 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS skardu_elf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal the recorded run's, with setup +1.25 ps and hold +1.0 ps at their worst. The testbench ran 12 runs, including the four new steps of ``link_faults``, with lines 99.7% and branches 99.1% covered, and the draw caught 28 of 30 mutants and 20 of 20 in control logic, mutants 3 and 27 surviving as before. The project's own checks then passed on the ECO's layout in 2 minutes (utilization, SLVT share 7.66%, all 16 chains flushed, no control output unknown after reset, core_clk skew at most 39.7 ps and insertion at most 368.3 ps, receive clock insertion on plan, receive lanes within 26.6 ps and transmit lanes within 23.4 ps), and the views check (``make eco1-check-handoff``) passed in 655 s, the hand-off SDC within 0.096 ps of the project's port slacks and the models at most 0.97 ps optimistic.

Release 1.0 (``signoff run signoff/skardu_elf.toml -j 12 --release``) took 106 minutes, of which the timing audit took 71 after the other checks. Its lines, as printed, with the notes cut:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 93 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 132 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  placement    4 of 4 items passed, 216 s
   PASS  grid         7 of 7 items passed, 337 s
   PASS  crossings    6 of 6 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  rtl          6 of 6 items passed, 793 s
   PASS  macros       7 of 7 items passed, 929 s
   PASS  lvs          7 of 7 items passed, 968 s
   PASS  gatesim      22 of 22 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  electrical   13 of 13 items passed, 1419 s
   PASS  parasitics   3 of 3 items passed, 1423 s
   PASS  slack        39 of 39 items passed, 1433 s
   PASS  corners      11 of 11 items passed, 1435 s
   PASS  power        5 of 5 items passed, 1588 s
   PASS  ir           2 of 2 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2029 s
   PASS  routing      5 of 5 items passed, 2091 s
   PASS  exceptions   3 of 3 items passed, 6370 s
   PASS  constrained  19 of 19 items passed, 6371 s
   PASS  clocks       16 of 16 items passed, 6371 s
   PASS  sdc          24 of 24 items passed, 6373 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS skardu_elf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 13's, with setup +2.3 ps and hold +1.0 ps at their worst. The testbench ran 11 runs on the current testbench, ``link_faults`` with its new steps included, with lines 99.7% and branches 99.1% covered, and the draw caught 28 of 30 and 20 of 20, mutants 3 and 27 surviving. The own checks passed on run 13's layout (SLVT share 7.24%, all 16 chains flushed, core_clk skew at most 39.7 ps and insertion at most 368.2 ps, receive lanes within 26.6 ps and transmit lanes within 23.4 ps), and the views check (``make check-handoff``) passed in 828 s, the hand-off SDC within 0.086 ps of the project's port slacks and the models at most 0.97 ps optimistic.

The whole run printed ``signoff: releases 1.1 1.0 passed`` and ended with exit status 0 after 245 minutes. A CI run (``.ci/run``) from a clean clone of the same commit, with an empty HOME, ran beside it during release 1.1's timing audit and passed all ten steps in 31 minutes.

An earlier run of ``make release`` on commit 7185d3a, which differs from a21acc7 in the testbench and documents only, was cut by a restart of the machine after release 1.1 had passed (``SIGNOFF PASS skardu_elf_eco1: 30 passed``, 94 minutes, own checks passed) and before release 1.0's sign-off began.

Testbench after 7185d3a
-----------------------

``link_faults`` gained the checks of words received during a link restart (*Words received during a link restart* in ``runs/link_restart.rst``), while the RTL, the ECO's patches, the constraints and both layouts did not change. On the project's checkout at commit bbd6076, with both layouts built, ``signoff run --only lock,design,bench,coverage,mutants,gatesim -j 4`` gave:

::

   signoff/skardu_elf.toml                     signoff/skardu_elf_eco1.toml
   PASS  lock         2 of 2 items passed      PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed    PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed    PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed      PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed    PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      PASS  mutants      2 of 2 items passed

The two columns are excerpts of two logs, set side by side. Release 1.0's configuration ran 11 runs, with lines 99.7% and branches 99.1% covered, in 838 s. Release 1.1's ran 12, with lines 99.7% and branches 99.1%, in 1,415 s beside a sign-off run. Both draws caught 28 of 30 mutants and 20 of 20 in control logic, with mutants 3 and 27 surviving as before. The gate-level runs passed on the synthesized and final netlists of each layout from four initial states.

Release 1.1, ECO E1 (recorded)
------------------------------

``signoff run signoff/skardu_elf_eco1.toml -j 12 --record`` ran in the project's checkout on the ECO's layout (ECO E1, *Release counter ECO*), which ``make eco1 eco1-final eco1-gds`` had built on run 13's layout from the scripts of commit 23dab4e. A release build from a clean checkout later gave the same final DEF. The run wrote release 1.1's rows of ``runs/signoff.csv`` (commit 6522549). Sign-off took 84 minutes, of which the timing audit took 49 after the other checks. Its lines, as printed, with the notes cut:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 113 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  structure    6 of 6 items passed, 158 s
   PASS  design       14 of 14 items passed, 191 s
   PASS  bench        17 of 17 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  coverage     3 of 3 items passed, 469 s
   PASS  frozen       7 of 7 items passed, 596 s
   PASS  crossings    6 of 6 items passed, 827 s
   PASS  grid         7 of 7 items passed, 846 s
   PASS  lvs          7 of 7 items passed, 874 s
   PASS  electrical   13 of 13 items passed, 895 s
   PASS  parasitics   3 of 3 items passed, 902 s
   PASS  slack        39 of 39 items passed, 911 s
   PASS  corners      11 of 11 items passed, 913 s
   PASS  macros       7 of 7 items passed, 925 s
   PASS  rtl          6 of 6 items passed, 983 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  power        5 of 5 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1825 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  routing      5 of 5 items passed, 2113 s
   PASS  exceptions   3 of 3 items passed, 5057 s
   PASS  constrained  19 of 19 items passed, 5058 s
   PASS  clocks       16 of 16 items passed, 5058 s
   PASS  sdc          24 of 24 items passed, 5061 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS skardu_elf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against release 1.0's final layout kept ports, pins, pin order, outline, placement and clock tree, with the 171 removed cells and the 32 new registers under its exceptions, and gave the ECO's figures against its goals:

===============  ============  =======
Figure           Goal          E1
===============  ============  =======
cells_added      at most 800   698
cells_removed                  171
cells_moved      0             0
cells_resized    0             0
nets_rerouted    at most 2000  1,440
===============  ============  =======

=================================  ===========================  ==========================
Worst slack                        Release 1.0 (run 13)         Release 1.1 (E1)
=================================  ===========================  ==========================
setup, ``func``, SS                +2.3 ps, ``adpb_in_flit``    +1.25 ps, the same input
                                   bit 173
hold, transmit lanes, SS           +1.0 ps, ``txa_data[34]``    +1.0 ps, the same lane
transmit lanes, setup, SS          +4.6 ps, ``txb_data[24]``    +4.6 ps, the same lane
hold, ``func``, FF                 +5.1 ps                      +4.9 ps
=================================  ===========================  ==========================

The setup of ``adpb_in_flit[173]`` lost 1.05 ps, because the 32 new registers moved the mean ``core_clk`` arrival that sign-off counts the adapter budgets from (*Release counter ECO*). Coverage was 99.7% of lines and 99.1% of branches. Mutants of the patched RTL: 28 of 30 caught and 20 of 20 in control logic; the two survivors are mutants 3 and 27, argued equivalent in *Surviving mutants of the testbench*, and mutant 109, drawn again, was caught by ``link_faults``. Power on the workload at TT was 124.5 mW (124.4 mW in run 13), and the static drop 0.91% on VDD and 1.14% on VSS.

On the same layout the project's own checks passed (``make eco1-checks``): utilization, SLVT share 7.66%, all 16 chains flushed, no control output unknown after reset, core_clk skew at most 39.7 ps and insertion at most 368.3 ps, receive clock insertion on plan, receive lanes within 26.6 ps and transmit lanes within 23.4 ps. ``make eco1-check-handoff`` passed in 795 s on release 1.1's views: the hand-off SDC gave the port slacks of the project's SDC within 0.096 ps, and the timing models were at most 0.97 ps optimistic and at most 123 ps pessimistic against the flat block. ``make eco1-equiv`` proved the ECO's netlist equal to the patched RTL in 42 s.

Release 1.1, clean checkout of 6522549
--------------------------------------

``make release SIGNOFF_RELEASES=1.1`` ran from a clean checkout of commit 6522549, inside the project's folder, with an empty ``build/``. The flow rebuilt run 13's layout and the ECO built E1's layout, both byte for byte (the same final DEFs as run 13 and as the recorded run above). Then ``signoff run signoff/skardu_elf_eco1.toml -j 12 --release`` ran every check with the release bars, under which any open item fails, and compared its figures with release 1.1's rows of ``runs/signoff.csv``. It printed ``SIGNOFF PASS skardu_elf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``PASS record 17 of 17 items passed`` and every figure equal to the recorded run's. Sign-off took 93 minutes and the build before it 27. The project's own checks then passed on the ECO's layout, and the views check (``make eco1-check-handoff``) passed in 709 s. The whole run ended with exit status 0 after 134 minutes. Release 1.0's configuration was not signed off in this run (``SIGNOFF_RELEASES=1.1``); one ``make release`` of both releases takes about four hours.

Release 1.0's testbench after 2b626df
-------------------------------------

The testbench changed after release 1.0 (``link_faults`` checks a clear that meets waiting framing events, for mutant 109), while release 1.0's RTL, constraints and layout did not. ``signoff run signoff/skardu_elf.toml --only lock,design,bench,coverage,mutants,gatesim -j 4`` on the project's checkout at commit 6522549 gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  gatesim      22 of 22 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 886 s

Coverage was 99.7% of lines and 99.1% of branches, and the mutant draw caught 28 of 30 and 20 of 20, with mutant 109 caught by ``link_faults`` and mutants 3 and 27 surviving as before.

Release 1.0, clean checkout of 2b626df
--------------------------------------

``make release`` ran from a clean checkout of commit 2b626df, inside the project's folder so that the lock check compared the locked files, with an empty ``build/``. The flow rebuilt run 13's layout byte for byte (the same final DEF as the recorded run), then ``signoff run signoff/skardu_elf.toml -j 12 --release`` ran every check with the release bars, under which any open item fails, and compared its figures with ``runs/signoff.csv``. Sign-off took 81 minutes. Its lines, as printed, with the notes cut:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  design       14 of 14 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 138 s
   PASS  placement    4 of 4 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  crossings    6 of 6 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  rtl          6 of 6 items passed, 532 s
   PASS  grid         7 of 7 items passed, 663 s
   PASS  lvs          7 of 7 items passed, 678 s
   PASS  macros       7 of 7 items passed, 732 s
   PASS  electrical   13 of 13 items passed, 897 s
   PASS  parasitics   3 of 3 items passed, 899 s
   PASS  slack        39 of 39 items passed, 905 s
   PASS  corners      11 of 11 items passed, 905 s
   PASS  power        5 of 5 items passed, 1068 s
   PASS  gatesim      22 of 22 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 1404 s
   PASS  routing      5 of 5 items passed, 1472 s
   PASS  exceptions   3 of 3 items passed, 4849 s
   PASS  constrained  19 of 19 items passed, 4850 s
   PASS  clocks       16 of 16 items passed, 4850 s
   PASS  sdc          24 of 24 items passed, 4851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS skardu_elf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slacks equal those of the recorded run. The testbench of 2b626df includes the check that ``late_ack`` gained for mutant 110, which the draw now counts as caught: mutants 28 of 30 and 19 of 20. The project's own checks passed after it, and the views check (``make check-handoff``) passed.

Layout of run 13, clean checkout of 70b4411 (recorded)
------------------------------------------------------

``make signoff SIGNOFF_FLAGS="--record --out build/signoff_record"`` ran from a clean checkout of commit 70b4411 with an empty ``build/``: the flow built run 13's layout, then ``signoff run signoff/skardu_elf.toml -j 12 --record`` ran every check in both modes at SS, TT and FF with no open item and wrote ``runs/signoff.csv``, the figures that later runs are compared with. The project's own checks followed. Sign-off took 93 minutes, of which the timing audit took 59 after the other checks. The lock check was not applicable, because that checkout had no lock folder beside it; ``signoff lock`` passes in the project's own checkout. Its lines, as printed, with the notes and the lock check's reason cut:

::

   N/A   lock
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 100 s
   PASS  placement    4 of 4 items passed, 109 s
   PASS  structure    6 of 6 items passed, 134 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  design       14 of 14 items passed, 146 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  crossings    6 of 6 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  rtl          6 of 6 items passed, 771 s
   PASS  lvs          7 of 7 items passed, 906 s
   PASS  macros       7 of 7 items passed, 995 s
   PASS  gatesim      22 of 22 items passed, 1120 s
   PASS  parasitics   3 of 3 items passed, 1415 s
   PASS  electrical   13 of 13 items passed, 1415 s
   PASS  slack        39 of 39 items passed, 1425 s
   PASS  power        5 of 5 items passed, 1428 s
   PASS  corners      11 of 11 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 1793 s
   PASS  mutants      2 of 2 items passed, 1835 s
   PASS  ir           2 of 2 items passed, 1874 s
   PASS  routing      5 of 5 items passed, 2000 s
   PASS  exceptions   3 of 3 items passed, 5549 s
   PASS  constrained  19 of 19 items passed, 5550 s
   PASS  clocks       16 of 16 items passed, 5550 s
   PASS  sdc          24 of 24 items passed, 5553 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS skardu_elf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst slack of each kind:

=====================  ==========  ==========  ==========
Item                   SS (ps)     TT (ps)     FF (ps)
=====================  ==========  ==========  ==========
setup, func            +2.3        +76.1       +111.7
hold, func             +21.4       +12.2       +5.1
transmit lanes, setup  +4.6        +13.6       +19.3
transmit lanes, hold   +1.0        +24.7       +35.7
setup, shift           +5,609      +5,718      +5,782
hold, shift            +21.4       +12.2       +5.1
=====================  ==========  ==========  ==========

The worst setup end is an input of adapter B (``adpb_in_flit[173]``), and the worst hold at FF is inside adapter B's output edge. The transmit lanes' hold at SS is +1.0 ps: sign-off's derates on the part of the tree that the lanes and the forwarded clock do not share take most of that window (*Runs 8 and 8a*). Coverage was 99.7% of lines and 99.1% of branches, mutants 28 of 30 and 18 of 20, power 124.4 mW on the workload at TT (60.4 mW of it in the macros), and the static drop 1.14% (8.0 mV) at worst. The project's own checks all passed: utilization, SLVT share, all 16 chains flushed, no control output unknown after reset, core_clk skew at most 39.7 ps and insertion at most 368.2 ps, receive clock insertion on plan, receive lanes within 26.6 ps and transmit lanes within 23.4 ps (``runs/lane_skew.rpt``). The views check (``make check-handoff``) then passed in 769 s: the hand-off SDC gave the port slacks of the project's SDC within 0.09 ps in every mode and corner, and the timing models were at most 0.97 ps optimistic against the flat block and at most 123 ps pessimistic (``shift`` at SS). The whole ``make signoff`` ended with exit status 0 after 121 minutes.

Layout of run 10b, clean checkout of cdc03d3
--------------------------------------------

``make signoff`` ran from a clean checkout of commit cdc03d3 with an empty ``build/``: the flow reproduced run 10b's layout (90,846 placed cells, the same flow slacks), then ``signoff run signoff/skardu_elf.toml -j 12`` ran every check in both modes at SS, TT and FF with no open item, and the project's own checks followed. It took 103 minutes for sign-off, of which the timing audit took 62 after the other checks. The lock check was not applicable, because that checkout had no lock folder beside it; it passes in the project's own checkout. Its lines, as printed, with the notes and the lock check's reason cut:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 104 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  placement    4 of 4 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  grid         7 of 7 items passed, 209 s
   PASS  macros       7 of 7 items passed, 262 s
   PASS  crossings    6 of 6 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  rtl          6 of 6 items passed, 885 s
   PASS  lvs          7 of 7 items passed, 1075 s
   PASS  gatesim      20 of 20 items passed, 1323 s
   PASS  electrical   13 of 13 items passed, 1722 s
   PASS  parasitics   3 of 3 items passed, 1728 s
   PASS  slack        39 of 39 items passed, 1738 s
   PASS  corners      11 of 11 items passed, 1739 s
   PASS  power        5 of 5 items passed, 1989 s
   PASS  drc          3 of 3 items passed, 2216 s
   PASS  mutants      2 of 2 items passed, 2267 s
   PASS  ir           2 of 2 items passed, 2380 s
   PASS  routing      5 of 5 items passed, 2478 s
   PASS  exceptions   3 of 3 items passed, 6171 s
   PASS  constrained  19 of 19 items passed, 6174 s
   PASS  clocks       16 of 16 items passed, 6174 s
   PASS  sdc          24 of 24 items passed, 6177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS skardu_elf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst slack of each kind:

=====================  ==========  ==========  ==========
Item                   SS (ps)     TT (ps)     FF (ps)
=====================  ==========  ==========  ==========
setup, func            +6.4        +82.7       +117.0
hold, func             +32.7       +16.7       +7.0
transmit lanes, setup  +10.7       +15.6       +19.2
transmit lanes, hold   +18.6       +34.8       +42.6
setup, shift           +5,588      +5,713      +5,784
hold, shift            +20.9       +12.5       +5.4
=====================  ==========  ==========  ==========

Coverage was 99.7% of lines and 97.8% of branches, mutants 28 of 30 and 17 of 20, power 126.7 mW on the workload at TT (60.4 mW of it in the macros), and the static drop 0.99% on VDD and 0.95% on VSS. The record check compared the figures with those of run 9 in ``runs/signoff.csv`` and all were within 2%. The project's own checks then all passed: utilization 62.03%, SLVT 18.1% of logic cells, all 16 chains flushed, no control output unknown after reset, core_clk skew 37.3 ps and insertion 331.3 ps, receive clock insertion on plan, receive lanes within 36.4 ps and transmit lanes within 16.4 ps.

The layout that the repository builds moved on after this run (runs 12 and 13 in the table of runs), so this pass is not the sign-off of the current layout.

Layout of e699a3c (run 9)
-------------------------

One whole ``signoff run signoff/skardu_elf.toml -j 12 --record`` ran on the routed, scan-stitched layout of commit e699a3c in both modes at SS, TT and FF, with no open item listed. It took 99 minutes, and wrote ``runs/signoff.csv``, the figures that later runs are compared with. Its lines, as printed, with the notes cut:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed          (lines 99.7%, branches 97.8%)
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _075154_/A1 0.3426 ns (at most 0.32), _075155_/A1 0.3413 ns
           fail slew/shift/SS: the same 2 pins
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        5 of 5 items passed          (126.1 mW on the workload at TT)
   PASS  drc          3 of 3 items passed          (0 violations)
   PASS  mutants      2 of 2 items passed          (28 of 30, 17 of 20)
   PASS  ir           2 of 2 items passed          (VDD 0.91%, VSS 0.95%)
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          24 of 24 items passed
   PASS  goals        2 of 2 items passed          (drain 1,024 cycles, barrier 10 cycles)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL skardu_elf (not signed off): 27 passed; failed: electrical

The worst slack of each kind, from the slack check's items:

=====================  ==========  ==========  ==========
Item                   SS (ps)     TT (ps)     FF (ps)
=====================  ==========  ==========  ==========
setup, func            +3.1        +82.5       +117.0
hold, func             +34.7       +18.1       +6.3
transmit lanes, setup  +10.8       +15.7       +19.3
transmit lanes, hold   +18.1       +34.2       +42.0
setup, shift           +5,600      +5,725      +5,793
hold, shift            +22.6       +15.3       +8.1
=====================  ==========  ==========  ==========

The exceptions check again names the two shift-mode false paths to D pins and clock gate enables, which the scan shift simulation with random functional inputs stands for. The two pins over the slew limit are the receive clock muxes' inputs from the inverted ``scan_mode``, driven by one ``INVx2`` at the east edge. Run 9 had repeated the ``scan_clk`` and ``scan_mode`` nets, but not that one.

Layout of e96a55b (run 10b)
---------------------------

Run 10 put repeaters on every test input net of the clock muxes, and sign-off's electrical check found 0.47 ns at the inputs of the halfway repeaters that the ``INVx2`` now drove (4 pins). Run 10b drives each such net from a ``BUFx12f`` beside its driver. ``signoff run --only slack,electrical -j 4`` on run 10b's layout (commit e96a55b):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   figures: setup_slack_func_SS_ns=0.006423 hold_slack_func_SS_ns=0.018585 setup_slack_func_TT_ns=0.015576
   hold_slack_func_TT_ns=0.016733 setup_slack_func_FF_ns=0.019218 hold_slack_func_FF_ns=0.006984
   setup_slack_shift_SS_ns=0.82629 hold_slack_shift_SS_ns=0.020869 hold_slack_shift_FF_ns=0.005386

The other checks have not run on this layout. It differs from run 9 in the buffers on the test input nets of the three clock muxes (21 against 12), with the clock tree, repair and routing that follow; the placement stage is the same.


Layout of d437230 (run 8)
-------------------------

One whole ``signoff run signoff/skardu_elf.toml -j 10`` ran on the routed, scan-stitched layout of commit d437230 in both modes at SS, TT and FF. It took 99 minutes, of which the timing audit (sdc, constrained, exceptions, clocks) took 83. Its lines, as printed, with the notes cut:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed          (lines 99.7%, branches 97.8%)
   PASS  grid         7 of 7 items passed
   FAIL  crossings    6 of 7 items passed
           fail pending/*: nothing fails under the pending row skardu_elf:crossings: remove the row
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _075154_/A1 0.3639 ns (at most 0.32), _075155_/A1 0.3628 ns
           fail slew/shift/SS: the same 2 pins
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rxa_rst_n, rxb_rst_n
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        38 of 41 items passed
           fail setup/func/SS: -0.005849 ns, adpa_in_flit[188] to u_edge_in_a.pin_flit_q[188]; 69 of 44043 endpoints miss
           fail pending/output_hold/func/SS: nothing fails under the pending row: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row: remove the row
   PASS  corners      11 of 11 items passed
   PASS  power        5 of 5 items passed          (126.3 mW on the workload)
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed          (1.02%)
   PASS  drc          3 of 3 items passed          (0 violations; 88 of 437 windows drawn)
   PASS  mutants      2 of 2 items passed          (28 of 30, 17 of 20)
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  sdc          22 of 24 items passed
           fail input_delay/shift: scan_in[0], ... and 13 more: [-0.3373, 3.663] ns against the mean clock arrival at SS
           fail output_delay/shift: adpa_in_ready, ... and 725 more: [0.3373, 4.337] ns against the mean clock arrival at SS
   PASS  goals        2 of 2 items passed          (drain 1,024 cycles, barrier 10 cycles)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for skardu_elf: run once with --record, and commit it

Hold passed in both modes at every corner, with the transmit lanes and the scan inputs, and every other setup end passed. The exceptions check names the two shift-mode false paths to D pins and clock gate enables as paths inside one clock that need the project's own evidence: the scan shift simulation, which drives every functional input with new random values on each shift cycle and still flushes every chain, is that evidence. The static drop rests on the macro's typical-only Liberty, so it is an estimate. The causes and fixes are in *Runs 8 and 8a* and *Run 9 and its trials* of the table of runs.
