Release status
==============

Release 1.3 of Skardu-ELF, the receive framing ECO on release 1.2's layout, is **signed off**. ``make release`` from a clean checkout of commit 6b89b5d rebuilt all four layouts byte for byte and printed ``SIGNOFF PASS skardu_elf_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults`` under ``--release``, the record check finding each of the 15 figures equal to those of the recorded run (``signoff run signoff/skardu_elf_eco3.toml --record`` on the build of ``make release`` at commit 7da5c40, 29 passed). Its own checks and views check passed, and the run ended with exit status 0 after 60 minutes (*Sign-off records*, section "Release 1.3, clean checkout of 6b89b5d"). Releases 1.0, 1.1 and 1.2 are **signed off** on the layouts that this repository builds. Release 1.2 was signed off by ``make release`` from a clean checkout of commit 1b70d2d, which rebuilt all three layouts byte for byte and printed ``SIGNOFF PASS skardu_elf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``, its own checks and views check passing, exit status 0 after 167 minutes (*Sign-off records*, section "Release 1.2, clean checkout of 1b70d2d"). ``make release`` from a clean checkout of commit a21acc7 rebuilt both layouts byte for byte and signed off each configuration under ``--release``, with the record check comparing every figure with the recorded runs. It printed ``SIGNOFF PASS skardu_elf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults`` for release 1.1 and ``SIGNOFF PASS skardu_elf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` for release 1.0. The project's own checks and the views check passed on both layouts, and the whole run ended with exit status 0 after 245 minutes (*Sign-off records*, section "Both releases, clean checkout of a21acc7"). Later commits add release 1.2 (*Releases* below) and change the flow's timing reports (commit db350c3). Every final DEF, netlist and SPEF of releases 1.0 and 1.1 stayed byte for byte the same.

Release 1.1's figures in the table below were recorded by its whole sign-off with ``--record`` (``SIGNOFF PASS skardu_elf_eco1: 29 passed``, record not applicable), and release 1.0's by run 13. The release run gave the same timing, power and area figures for both. It ran the current testbench, whose ``link_faults`` gained the checks of words received during a link restart, and on it release 1.0's mutant draw caught 20 of 20 in control logic, where run 13's caught 18.

One ``make release`` of releases 1.0 and 1.1 at a21acc7 took about four hours on this machine, one sign-off run at a time. The flow and the ECO with their views take 22 minutes, release 1.1's sign-off 88 minutes and its own checks and views check 13, and release 1.0's sign-off 106 minutes and its checks 15. ``make release SIGNOFF_RELEASES=1.1`` signs off release 1.1 alone in about two and a quarter hours. Since release 1.2 was added, ``make release`` signs off release 1.2 alone by default, in 167 minutes at 1b70d2d (30 to build the three layouts and release 1.2's views, 122 for sign-off and 15 for the own checks and views check), and ``SIGNOFF_RELEASES="1.2 1.1 1.0"`` signs off all three. Since release 1.3 was added, ``make release`` signs off release 1.3 alone by default, in 60 minutes at 6b89b5d on this machine (about 9 to build the four layouts and release 1.3's views, 43 for sign-off and 8 for the own checks and views check).

Targets and results
-------------------

Release 1.0's figures come from run 13, which is ``make signoff`` from a clean checkout of commit 70b4411 with ``--record`` (*Sign-off records*, section "Layout of run 13, clean checkout of 70b4411 (recorded)"). Release 1.1's figures come from ECO E1, built by ``make eco1 eco1-final eco1-gds`` on run 13's layout, and from its whole sign-off with ``--record``, the project's own checks and the views check on it (*Sign-off records*, section "Release 1.1, ECO E1 (recorded)"). The flow's setup figures of both are those of the final stage run again at commit db350c3 on the same layouts, which times the core clock mux as sign-off does (*Release counter ECO (release 1.1)*, section "The flow's adapter slack"). "Open" means not met, and every open item is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 20 14 16

   * - Target
     - Specification
     - Release 1.0 (run 13)
     - Release 1.1 (ECO E1)
     - Source
     - State
   * - Setup and hold by sign-off
     - no negative slack, both modes, SS, TT and FF, 8 ps hold uncertainty
     - worst setup +2.3 ps (``func``, SS, ``adpb_in_flit[173]``), worst hold +1.0 ps (transmit lanes, SS), +5.1 ps inside the block (FF)
     - worst setup +1.25 ps (``func``, SS, ``adpb_in_flit[173]``), worst hold +1.0 ps (transmit lanes, SS), +4.9 ps inside the block (FF)
     - sign-off
     - met
   * - Core clock in the flow
     - 1.35 GHz (740 ps) at SS, 5% OCV, 22 ps setup uncertainty
     - setup +3.9 ps at SS, +112.7 ps at FF (run 13 read +0.05 and +110.4 ps before db350c3)
     - setup +1.4 ps at SS, +111.5 ps at FF (E1 read -2.4 ps on 40 adapter B inputs and +109.2 ps before db350c3)
     - flow, final stage at db350c3
     - met
   * - Placed cells
     - about 80,000
     - 90,751 (74,645 after synthesis)
     - 91,278
     - flow
     - as planned
   * - ECO: cells added, moved, resized
     - at most 800, 0, 0 (*Release counter ECO* in the specification)
     - \-
     - 698, 0, 0 (and 171 cells of the old cones removed)
     - sign-off ``frozen`` and goals
     - met
   * - ECO: nets routed again
     - at most 2,000
     - \-
     - 1,440
     - sign-off ``frozen``
     - met
   * - SRAM macros
     - 16
     - 16 ``fakeram_256x64``
     - the same
     -
     - met
   * - Drain of a full slot
     - at most 1,024 cycles
     - 1,024
     - 1,024
     - bench run ``workload``, sign-off goals
     - met
   * - Barrier decision
     - at most 11 core cycles
     - 10
     - 10
     - bench run ``workload``, sign-off goals
     - met
   * - core_clk skew
     - at most 60 ps
     - 39.7 ps at SS, 23.5 ps at FF
     - 39.7 ps at SS, 23.5 ps at FF
     - own checks
     - met
   * - core_clk insertion
     - at most 380 ps
     - 368.2 ps at SS, 222.7 ps at FF
     - 368.3 ps at SS, 222.8 ps at FF
     - own checks
     - met
   * - Receive clock insertion
     - 200 ps
     - means of 176 to 197 ps at SS, within ±25 ps
     - the same
     - own checks
     - met
   * - Receive lane skew
     - within ±70 ps at SS and FF
     - largest 26.6 ps (``runs/lane_skew.rpt``)
     - largest 26.6 ps (``runs/eco1_lane_skew.rpt``)
     - own checks
     - met
   * - Transmit lane offset
     - within ±60 ps of the half-period at SS and FF
     - largest 23.4 ps
     - largest 23.4 ps
     - own checks, sign-off
     - met
   * - Scan shift through every chain
     - every chain flushed
     - 16 of 16
     - 16 of 16; chain 4 grew by 23 flip-flops and chain 5 by 9
     - own checks
     - met
   * - SLVT share
     - at most 35% of instances
     - 7.2%
     - 7.66%
     - own checks
     - met
   * - Outline
     - 1.25:1 at 62% starting utilization; die area at most 41,500 um2
     - 178.3 x 222.75 um core, 62.04%; die 41,457 um2
     - the same outline
     - own checks, sign-off goals
     - met
   * - Routing
     - signals on M1 to M7, no violation
     - M2 to M7, 0 router violations, DRC 0
     - M2 to M7, 0 router violations, DRC 0
     - flow, sign-off
     - met
   * - Static IR drop
     - at most 2% per rail
     - 0.91% VDD, 1.14% VSS
     - 0.91% VDD, 1.14% VSS
     - sign-off
     - met (estimate: typical-only macro model)
   * - Testbench, coverage, mutants
     - sign-off bars
     - 11 of 11 runs; lines 99.7%, branches 99.1%; mutants 28 of 30, 18 of 20
     - 12 of 12 runs; lines 99.7%, branches 99.1%; mutants 28 of 30, 20 of 20
     - sign-off
     - met
   * - Equivalence
     - routed netlist equal to the RTL
     - proved
     - ECO netlist proved equal to the patched RTL (42 s)
     - ``make equiv``, ``make eco1-equiv``, sign-off
     - met
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, per-lane report
     - read back by ``make check-handoff``: SDC within 0.09 ps, models at most 0.97 ps optimistic
     - ``make eco1-check-handoff``: SDC within 0.096 ps, models at most 0.97 ps optimistic
     - own checks
     - met

Open items
----------

``signoff/pending`` is empty. Its last row, the project's own ``eco1_flow_slack``, was closed at commit db350c3. The flow's timer had read -2.4 ps of setup at SS on 40 adapter B inputs of release 1.1, where sign-off read +1.25 ps. The cause was the flow timer's view of the core clock mux (``_085305_``), whose two core_clk inputs it took as switching together. That made the mux's late edge about 2.8 ps slower and cost every adapter input about 3.8 ps of setup in the flow, but not in sign-off. The final stage now times the two inputs one by one, and the flow reads +1.4 ps on release 1.1 and +3.9 ps on release 1.0 with the same layouts (*Release counter ECO (release 1.1)*, section "The flow's adapter slack"). The ECO's repair rounds run before the final stage and still see the 40 misses.

Known weaknesses
----------------

Each weakness below has its record in the run records.

- The margins are small: +1.25 ps of setup at SS on an adapter input in release 1.1 (+2.3 ps in release 1.0), +1.0 ps of hold on the transmit lanes at SS, and 368.3 ps of core_clk insertion against 380 ps. An ECO that adds clock sinks moves the reference of the adapter budgets, so the next one should choose its leaves to keep the mean arrival where it is.
- The ECO's goals in ``signoff/skardu_elf_eco1.toml`` were written after five trials of the edit stage in a scratch folder (*Release counter ECO (release 1.1)*, section "What failed on the way"). They come from the estimate in the specification, not from the trials' figures.
- ``release_count`` does not simulate a counter's wrap from 65,535 to 0. A run of its own, ``make eco3-wrap`` on release 1.3's sources, simulates it for both counters in 13.6 s, outside the sign-off bench, and reads the counters only with the traffic stopped (*Receive framing ECO (release 1.3)*, section "The counters' wrap"). ``release_count`` reads the counters about 30 cycles after a core reset ends rather than in its first cycle, which the link restart does not allow. It bounds a clear in mid-traffic with a figure derived from the barrier latency rather than one that the interface states.
- Mutant 109 is caught by ``link_faults`` only because the interface now states that framing and overflow events pass one per core cycle in order. With die B's receive clock at 740.65 ps or slower the check misses it, and the same mutation on die port A is not checked (*Surviving mutants of the testbench*, section "Framing pulses (mutant 109)"). Mutants 3 and 27 are argued equivalent.
- Closed from release 1.3: in releases 1.0 to 1.2 a die that acknowledges a link restart within four words of a flit header that the restart cut sets ``STATUS.rx_framing``, although it breaks no rule of the link. Release 1.3 removes this in the metal layers (*Receive framing ECO (release 1.3)*), and its ``link_faults`` covers cuts after 1 to 4 words on both die ports with the receive clocks at both ends of ±200 ppm. The same run fails on release 1.2's RTL. In exchange, an acknowledgment that no restart asked for and that falls inside a flit sets no status bit from release 1.3. A reserved word sent while the link waits sets ``rx_framing`` in every release.
- An acknowledgment of a restart word from before a reset of the slice can end the wait after that reset, and the die can then hold more link credits than the receive buffer has room for (*Skardu-ELF design review*, row T1). It holds for every release, and only a change of the packer's RTL removes it. The bench run ``stale_ack`` (``make eco3-stale-ack``, outside the sign-off bench and CI) drives it on both die ports and fails on release 1.3, as a listed miss (*Receive framing ECO (release 1.3)*, section "The stale acknowledgment").
- The timing models of the views are safe but pessimistic against the flat block, the shift model leaves out exceptions that name ``-to`` or ``-through`` pins, the SPEF at FF is the SS one (one set of extraction rules), and only scan shift is constrained for test (*Skardu-ELF integration notes*, section "Known weaknesses").
- The static drop, the macros' power and the timing through the macros rest on the macro's typical-only Liberty and are estimates.
- The flow aims the receive lanes at about -15 ps of its own reading, which lands them between about -27 and +24 ps in the lane check (*Runs*, section "Runs 11 and 12: the receive lanes' match").

What neither release covers
---------------------------

- The SRAM macro has a typical-only Liberty, so the static drop, the macros' power and the timing through the macros are estimates.
- The SPEF at FF is the SS one, and the timing models are pessimistic against the flat block.
- Only scan shift is constrained for test (``shift``). A capture cycle with ``scan_en`` low under ``scan_clk`` has no mode of its own.

Releases
--------

Release 1.3 is the metal-only ECO of ``make eco3 eco3-final eco3-gds`` on release 1.2's layout, with the views of ``make eco3-views`` in ``build/eco3/views/`` (*Skardu-ELF integration notes*, section "Release 1.3"). Two spare gates of each receive group take the change, twelve nets are routed and every cell, its place, the fill and the layers from V6 up are release 1.2's. Its figures are in *Receive framing ECO (release 1.3)*. It was recorded at 7da5c40 and signed off by ``make release`` from a clean checkout of 6b89b5d (30 passed). The spares that remain are every cell of the other 40 groups and twelve cells of each receive group, its flop among them.

Release 1.2 is the spare cell ECO of ``make eco2 eco2-final eco2-gds`` on release 1.1's layout, with the views of ``make eco2-views`` in ``build/eco2/views/`` (*Skardu-ELF integration notes*, section "Release 1.2"). It adds 42 groups of spare cells and moves, resizes or removes no start cell. Its figures are in *Spare cell ECO (release 1.2)*. ``signoff run`` on its layout with ``--record`` and without the release bars printed ``SIGNOFF PASS skardu_elf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with sign-off's worst setup slack at +2.1 ps at SS. ``make release`` from a clean checkout of commit 1b70d2d then signed it off with the release bars (30 passed, the record check comparing every figure with that run's).

Release 1.1 is the ECO layout of ``make eco1-final eco1-gds`` on release 1.0's layout, with the views of ``make eco1-views`` in ``build/eco1/views/`` (*Skardu-ELF integration notes*, section "Release 1.1"). It adds ``RELEASES_A`` and ``RELEASES_B`` and changes no port, pin, clock or mode. It was released with one open row of the flow's own slack gate, ``eco1_flow_slack`` (-2.4 ps on 40 adapter B inputs by the flow's timer, which sign-off passed at +1.25 ps). The row was closed at commit db350c3 without a change to the layout, as given under "Open items" above. It was first signed off with the release bars by ``make release SIGNOFF_RELEASES=1.1`` from a clean checkout of commit 6522549 (*Sign-off records*, section "Release 1.1, clean checkout of 6522549").

Release 1.0 was first released from commit 2b626df, whose layout is run 13's. ``make release`` from a clean checkout of it rebuilt run 13's layout byte for byte and printed ``SIGNOFF PASS skardu_elf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` under ``--release``, with the own checks and the views check passing (*Sign-off records*, section "Release 1.0, clean checkout of 2b626df"). Releases 1.0 and 1.1 were then built and signed off together from one checkout of commit a21acc7, as given at the top of this page.

Continuous integration
----------------------

Since release 1.3, CI runs release 1.3's design, bench, mutant and coverage checks, and only the design and bench checks of releases 1.0 and 1.1, whose RTL no longer changes and whose modules release 1.3's mutants and coverage cover. It builds release 1.3 on the release 1.2 layout that it has just built, gates its slack and router violations, checks the used spares, proves it against release 1.3's patched RTL and runs the counters' wrap. A run from a clean clone of commit 930c9ed with an empty HOME, alone on the machine, took 17 minutes, the function checks (1,048 s) being the longest step. Two of its 18 steps failed (the spare check of release 1.2 and release 1.3's proof, *Receive framing ECO (release 1.3)*, section "What failed on the way"), and both passed on that build after commit 7da5c40. A run from a clean clone of commit 894e023 with an empty HOME, alone on the machine, passed all 19 steps, the wrap among them (150 s), in 19 minutes. A run from a clean clone of commit 4c75657, whose bench runner fails on a failed run, passed all 19 steps in 21 minutes with an empty HOME, with testbench simulations on four cores beside it. A run from a clean clone of commit f84965b, which adds ``make eco3-stale-ack`` outside CI, passed all 19 steps in 21 minutes with an empty HOME, alone on the machine.

CI (``make ci``, called by ``.ci/run``) runs the testbench, coverage and mutants through ``signoff``, the flow at full size through detailed routing and the final netlist, the floorplan and scan check, early sign-off on the placed block, the flow's slack and router violations against ``signoff/pending``, and equivalence. It then builds the ECO on the layout it has just routed, gates its slack and router violations, proves its netlist against the patched RTL and runs the ECO configuration's design, bench and coverage checks. Last, it builds release 1.2 on that ECO's layout, gates its slack and router violations, runs the spare check and proves its netlist against release 1.1's patched RTL. Release 1.2's sources are release 1.1's, so the design, bench and coverage checks are not repeated for it. Mutants run for release 1.0's configuration, whose RTL the patches leave unchanged but for the counters, and for the ECO configurations in ``make signoff`` only. A run from a clean clone of commit a21acc7, before the release 1.2 steps were added, with an empty HOME and a release sign-off run beside it, passed all ten steps in 31 minutes, the function checks (testbench, coverage and mutants) being the longest step. A run from a clean clone of commit 1b70d2d, with the release 1.2 steps, an empty HOME and ``make release`` of the same commit building and signing off beside it, passed all 14 steps in 48 minutes. The function checks took 48 minutes of it, against 31 in the earlier run, because the release's build and sign-off shared the machine. The flow, ECO E1 and ECO E2 rebuilt the same final DEFs as the release run, and the release 1.2 steps took 3 minutes.
