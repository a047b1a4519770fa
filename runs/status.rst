Release status
==============

Release 2.0 of Skardu-ELF is **signed off**. It is one layout that the flow builds from the repository's RTL (run 15 in *Runs*), with the three RTL faults of release 1.3 mended (*Release 2.0*). ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c1f89cd, with an empty build folder, rebuilt the layout from synthesis, printed ``SIGNOFF PASS skardu_elf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, passed the project's own checks and the views check, and ended with exit status 0 after 52 minutes (*Sign-off records*, section "Release 2.0, clean checkout of c1f89cd (recorded)"). The later commits change the documents only.

Targets and results
-------------------

The table of targets is in the README. Its figures come from the recorded sign-off run above and, for the flow's own timing, from the final stage of run 15:

.. list-table::
   :header-rows: 1
   :widths: 22 26 36 16

   * - Target
     - Specification
     - Release 2.0
     - Source
   * - Setup and hold by sign-off
     - no negative slack, both modes, SS, TT and FF
     - setup +3.36 ps at SS (``adpa_in_flit[47]``); hold +8.4 ps at FF (``adpa_in_flit[52]``), +42.3 ps inside the block at SS; transmit lanes' output hold +10.6 ps at SS (``txa_data[33]``); shift hold +10.6 ps at FF
     - sign-off ``slack``
   * - Core clock in the flow
     - 740 ps at SS
     - +3.9 ps at SS, +115.0 ps at FF; hold +43.1 ps and +9.6 ps
     - flow, final stage
   * - Barrier decision
     - at most 11 core cycles
     - frame header after a marker, one data flit and two data flits last: 10, 10 and 11 on both die ports; first credit flit 9, 9 and 10
     - bench run ``workload``, sign-off goals
   * - core_clk tree
     - skew at most 60 ps, insertion at most 380 ps
     - skew 31.0 ps and insertion 298.9 to 347.4 ps at SS, skew 20.2 ps and insertion up to 208.8 ps at FF
     - own checks
   * - Receive clocks
     - 200 ps
     - means 187.1 to 201.7 ps (``rxa_clk``) and 183.3 to 198.3 ps (``rxb_clk``) at SS
     - own checks
   * - Lane skew
     - receive within ±70 ps, transmit within ±60 ps, SS and FF
     - receive largest 44.3 ps (``rxa_data[48]``, SS), transmit largest 20.8 ps (``txa_data[33]``, SS)
     - own checks, ``runs/lane_skew.rpt``
   * - Power on the workload
     - 3.5 mW per active macro in the drop
     - 124.8 mW at TT (16 macros at 3.6 mW in it)
     - sign-off ``power`` (estimate)
   * - Static IR drop
     - at most 2% per rail
     - 0.93% VDD, 0.95% VSS
     - sign-off ``ir`` (estimate)
   * - Coverage and mutants
     - sign-off bars
     - lines 99.7% (909 of 912), branches 98.2% (323 of 329); mutants 28 of 30 over all modules and 19 of 20 in control logic
     - sign-off

Open items
----------

``signoff/pending`` is empty. Its one row of this release, ``handoff``, was closed by run 15: the views check had found the timing model of ``core_rst_n`` 51.8 ps pessimistic at SS against its bound of 48.0 ps, and with the core reset synchronizer clocked from a leaf about 8 ps later the model is 43.1 ps pessimistic at SS and 25.6 ps at FF, within 48.0 and 30.9 ps (*Release 2.0*, section "Run 15").

Known weaknesses
----------------

- The margins are small: +3.36 ps of setup at SS on an adapter input and +8.4 ps of hold at FF, and the hand-off model of ``core_rst_n`` keeps 4.9 ps to its bound at SS. The adapter budgets count from the mean core_clk arrival, so a change that adds or moves clock sinks moves them.
- The two-step restart rests on timing that the die must keep: it acts on a restart word within 32 cycles of sampling it, restart words are 64 cycles apart, and a word takes at most 16 cycles from the die's pins to the packer while the link is down. The 16 cycles are reasoned from the receive pipeline, not measured. The link model keeps the timing as an ordering (*Protocol models*, section "What the models leave out"). A die built for the one-word restart of releases 1.0 to 1.3 does not bring the link up with release 2.0.
- Which complete flits in the receive FIFO survive a receive reset depends on the phase of the two clocks, and no document bounds it in cycles (*Skardu-ELF design review*, row U9).
- Mutants 3 and 26 are argued equivalent, and mutant 110 is equivalent since the two-step restart (*Surviving mutants of the testbench*). The check of ``late_ack`` that caught mutant 110 up to release 1.3 went with that run into ``stale_ack``, where its case no longer arises.
- ``release_count`` reads the counters once the link is up after a core reset, not in its first cycle. The wrap from 65,535 to 0 runs in ``make wrap`` (in CI, outside the sign-off bench), with the traffic stopped.
- Only one cut position (after 4 of 5 words) is covered for a die that acts late, and only after a receive reset.
- The timing models of the views are safe but pessimistic against the flat block, the SPEF at FF is the SS one (one set of extraction rules), and only scan shift is constrained for test.
- The static drop, the macros' power and the timing through the macros rest on the macro's typical-only Liberty and are estimates.

Releases
--------

Release 2.0 is the layout of ``make final gds`` and the views of ``make views``. Releases 1.0 to 1.3 were release 1.0's layout (run 13) with three ECOs on it: the release counters (1.1), spare groups (1.2) and a metal-only fix of the receive framing (1.3). Their patches, scripts and sign-off configurations stay in ``eco/`` and ``signoff/`` outside the build and CI, and they run at commit 226fac8, which builds all four and at which release 1.3 was last signed off by ``make release`` from a clean checkout of 6b89b5d. The README lists each release with its commit and sign-off run.

Continuous integration
----------------------

CI (``make ci``, called by ``.ci/run``) runs the design, bench, mutant and coverage checks through ``signoff`` beside the flow, which runs at full size through detailed routing and the final netlist. It then runs the floorplan and scan check, early sign-off on the placed block, the flow's slack and the router violations of every routing stage against ``signoff/pending``, the lane windows at SS and FF against ``signoff/pending``, the per-lane skew and spare checks, equivalence and the counters' wrap.

A run from a clean clone of commit ed895ba with an empty HOME passed all 10 steps in 23 minutes, with a sign-off run sharing the machine for its first half. The function checks (1,387 s) were the longest step, then the early sign-off (513 s), the counters' wrap (415 s), the flow (281 s) and the lane windows (134 s). Its mutant draw gave the same survivors as the recorded sign-off (3, 26 and 110).

A run from a clean clone of commit b969898, the signed-off layout of c1f89cd with its documents, with an empty HOME and alone on the machine, passed all 10 steps in 20 minutes. The function checks (1,179 s) were again the longest step, then the early sign-off (420 s), the flow (220 s) and the lane windows (126 s).
