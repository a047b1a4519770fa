Release status
==============

Release 2.0 of Skardu-ELF passes sign-off and the project's own checks, and is **not signed off in full**: the views check fails on the timing model of ``core_rst_n`` (below). It is one layout that the flow builds from the repository's RTL (run 14 in *Runs*), with the three RTL faults of release 1.3 mended (*Release 2.0*). ``make signoff SIGNOFF_FLAGS=--record`` on a clone of commit ed31cf7, with the layout built from that commit, printed ``SIGNOFF PASS skardu_elf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and the project's own checks passed on the same layout (*Sign-off records*, section "Release 2.0, commit ed31cf7 (recorded)"). The later commits change the testbench (three more restart cases) and the documents only, and the flow rebuilds the same final DEF from them.

Targets and results
-------------------

The table of targets is in the README. Its figures come from the recorded sign-off run above and, for the flow's own timing, from the final stage of run 14:

.. list-table::
   :header-rows: 1
   :widths: 22 26 36 16

   * - Target
     - Specification
     - Release 2.0
     - Source
   * - Setup and hold by sign-off
     - no negative slack, both modes, SS, TT and FF
     - setup +3.45 ps at SS (``adpa_in_flit[47]``); hold +7.5 ps at FF (``adpa_in_flit[52]``), +44.3 ps inside the block at SS; transmit lanes' output hold +10.6 ps at SS (``txa_data[33]``); shift hold +10.6 ps at FF
     - sign-off ``slack``
   * - Core clock in the flow
     - 740 ps at SS
     - +3.9 ps at SS, +115.0 ps at FF; hold +44.8 ps and +9.6 ps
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

``signoff/pending`` holds one row, ``handoff``. The views check finds the timing model of ``core_rst_n`` pessimistic by 51.8 ps at SS and 33.8 ps at FF against the flat block, over its bound of the core_clk insertion spread (48.0 and 30.9 ps). The model turns the reset inputs' ``set_max_delay -ignore_clock_latency`` into a setup arc that holds the capture register's own clock arrival, and the wrapper then adds the model's late insertion. The core reset synchronizer's clock arrives at 343.8 ps at SS in the late analysis, at the late end of the model's insertion range (295.9 to 344.0 ps). Every other port of the models is within its bound (at most 0.79 ps optimistic), and the hand-off SDC is within 0.11 ps of the flat block. The model is safe, since it gives the port less slack than the flat block (*Release 2.0*, section "Run 14"). No attempt to move the synchronizer's clock arrival has been made.

Known weaknesses
----------------

- The margins are small: +3.45 ps of setup at SS on an adapter input and +7.5 ps of hold at FF. The adapter budgets count from the mean core_clk arrival, so a change that adds or moves clock sinks moves them.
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
