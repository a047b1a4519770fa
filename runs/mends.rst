Release 2.0: three RTL faults mended in a new layout
====================================================

Release 1.3 was release 1.0's layout with three ECOs on it, the last in the metal layers alone. Three faults needed RTL changes that no ECO of that kind could make: configuration flits left through the adapter outputs, a frame whose last flit was a data flit was released a cycle late, and an acknowledgment of a restart word from before a reset could end the link wait after it. Release 2.0 mends all three in one new layout, built by the flow from release 1.3's sources with the mends (run 14, and run 15 with the reset synchronizer's clock moved, which is the release). The ECOs' patches were applied to the tree first, so run 14a is the same flow on release 1.3's RTL.

Stray configuration flits at the adapter outputs
------------------------------------------------

Only the frame assemblers raised the stray configuration event. The crossbar routes a configuration flit by its ``dest`` like any other flit, and ``edge_out`` sent whatever reached it, so a configuration flit from an adapter with ``dest`` 2 left on ``adpa_out_flit`` unchanged and ``STATUS`` read 0. The testbench had sent its adapter configuration flit with ``dest`` 0 only. ``edge_out`` now takes a configuration flit off the crossbar side, stores nothing and raises the event, which ``config_regs`` ORs with the frame assemblers'. The run ``collisions`` opens with the four cases (adapter A and B in, ``dest`` 2 and 3): nothing leaves either adapter and ``STATUS`` reads 0x10.

A data flit last at the barrier
-------------------------------

The barrier retired a data flit from its in-flight count on ``write_done_valid``, which the frame assembler drove from its write register, one cycle after the flit left the crossbar, and the release decision reads the registered zero test of that count. Every frame whose last flit was a data flit was therefore released a cycle after the specification's cycle 6. The goal run ``measure_barrier`` timed only a marker as the last flit, so ``bench_barrier_cycles`` read 10 on release 1.3. The frame assembler now retires a data flit at the edge at which it takes it from the crossbar (``retire_valid``), and the macro write of that flit still comes two cycles before the first read of the drain. ``measure_barrier`` now times three orders on both die ports and reports the worst:

=======================================  ==================  ==================
Last flit of the frame                   Release 1.3         Release 2.0
=======================================  ==================  ==================
marker                                   10                  10
one data flit                            11                  10
two data flits, both adapters, one edge  12                  11
``bench_barrier_cycles``                 10 (marker only)    11 (goal 11)
=======================================  ==================  ==================

The figures are the frame header word on the die's transmit lanes; the first credit flit reaches adapter A's output register a cycle earlier in each case. Release 1.3's column comes from the new bench with a die model that takes the link up on any acknowledgment, since the new die model cannot bring release 1.3's link up (below).

The stale acknowledgment
------------------------

``flit_packer`` set its link up on the first acknowledgment that it took after a reset, whichever restart word it answered, and ``die_tx`` sent its restart word without the packer going back to its wait. A die that held its acknowledgment of a restart word across a core reset therefore ended the wait after the reset, and the restart word that the reset caused found the link up. With the timings of the failing case (a receive reset on die port B, the acknowledgment held, a core reset 22 cycles later, the acknowledgment 375 cycles after it, a run of flits cut by the next restart word) the die held 7 or 8 link credits for the 6-flit buffer, and with adapter ready held low a word was dropped with ``STATUS.rx_overflow`` and a frame never completed.

Nothing in the slice outlives a reset, and the die may hold an acknowledgment for any time, so a single restart word cannot be told from one sent before the reset. The restart now takes two steps. Each restart word names its step in ``data[0]`` and each acknowledgment returns it. The packer takes an acknowledgment only for the restart word that ``die_tx`` sent last and only with its step, and only the acknowledgment of step 1 brings the link up. The die sends no flit after acknowledging step 0, so an old acknowledgment of step 0 that ends the first wait early costs nothing, and one of step 1 is dropped in the first wait.

The Murphi link model, written for the change, found that this was not enough: with two resets in quick succession, restart words of both resets could be in flight toward a die that takes its words late, and their acknowledgments ended both waits (``link_no_spacing``). ``die_tx`` now keeps two restart words at least 64 cycles apart, and the die must act on a restart word within 32 cycles of sampling it. With at most 16 cycles from the die's pins to the packer, every acknowledgment sent before the die acted on the last restart word has been taken and dropped before the next restart word goes out. The model passes with that (``link`` with up to three resets, ``link_large`` with four), and the one-word restart and the steps without the spacing show their credit overflow.

A review of the amended protocol by reading, against the requirements and the documents alone, worked resets at every point of the restart and found no way round it. It found two deadlocks and seven gaps in the documents as written. In the RTL the slice starts the restart again at every reopening of the receive FIFO and sends no restart word before the idle gap after a core reset ends, so the deadlocks do not occur; the documents now say so, with the other gaps (*Skardu-ELF design review*, rows U1 to U9).

The run ``stale_ack`` joins the sign-off bench in place of ``late_ack``, whose case it holds. It drives the failing case on die port B and the same on die port A, with an old acknowledgment of step 0 and of step 1:

=========================================================  ===================  ===================
Figure (die port B, the failing case)                      Release 1.3          Release 2.0
=========================================================  ===================  ===================
link credits that the die holds when the link is up        8                    6
``STATUS.rx_overflow`` with adapter B's ready held low     set                  clear
frames completed                                           one never completes  5 of 5
=========================================================  ===================  ===================

Release 1.3's column is the earlier form of the run on release 1.3's sources (``make eco3-stale-ack`` at commit 226fac8). The step-0 word came 1,045 cycles after the core reset ended, the die acknowledged it at once, and the step-1 word followed 64 cycles later. The three flits that the die sent after its old acknowledgment are dropped, as the interface now says of every flit sent after a reset and before the die has acted on the restart word.

The change is a change of the link protocol. A die of releases 1.0 to 1.3 acknowledges one restart word and sends flits, and a slice of release 2.0 waits for the acknowledgment of step 1, so old dies and the new slice do not interwork. Every run of the new bench fails on release 1.3 for that reason, at the first link-up.

Run 14
------

Run 14a, the flow on release 1.3's sources as a new run, closed as before: setup +4.1 ps at SS and hold +10.7 ps at FF in the flow. The restart spacing added 50 cells after synthesis (73,046 against 72,996). With the spare groups placed after routing, the tie nets and the router's detours cost 2.4 to 4.5 ps on the adapter inputs, and the ECO stage's first repair round closed them (runs 14b and 14). With the restart spacing, the scan stitch stopped at placement (run 14c): placement repair had put a buffer behind the inverter between the two stages of die port B's core reset status synchronizer, and the stitch followed only one cell. It now follows a few buffers and inverters.

Run 14 is the flow of commit ed31cf7. The flow rebuilt its final DEF byte for byte in a second checkout. ``make signoff SIGNOFF_FLAGS=--record`` on a clone of that commit, with the layout copied from the first build, printed, with the notes cut:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  rtl          6 of 6 items passed, 466 s
   PASS  equiv        6 of 6 items passed, 471 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  slack        39 of 39 items passed, 913 s
   PASS  coverage     3 of 3 items passed, 1033 s
   PASS  bench        17 of 17 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1729 s
   PASS  sdc          24 of 24 items passed, 3133 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_drain_cycles=1024 bench_barrier_cycles=11 synth_cells=73030 die_area_um2=41445 ... power_mw=124.78 period_ns=0.74 setup_slack_ns=0.00345 hold_slack_ns=0.007456
   SIGNOFF PASS skardu_elf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout (``checks: all passed``: utilization 62.01%, SLVT 7.3%, 16 of 16 chains, the four-state reset, core_clk skew 31.0 ps and insertion 347.4 ps, receive means 183 to 202 ps, lanes 44.3 and 20.8 ps, the spare groups). The views check failed on one port:

::

   handoff: hand-off SDC func SS: 2891 slacks, largest difference setup 0.000 ps (none), hold 0.000 ps (none), within 0.5 ps
   handoff: FAIL model wrapper, func SS: core_rst_n setup 694.12 ps, flat 745.93 ps, pessimistic by 51.81 ps, over the 48.04 ps insertion spread
   handoff: FAIL model wrapper, func FF: core_rst_n setup 705.93 ps, flat 739.73 ps, pessimistic by 33.80 ps, over the 30.85 ps insertion spread

The model is safe, since it gives core_rst_n 694 ps of slack where the flat block has 746, but it is over the check's bound. Run 15 below removes the miss.

Run 15: the reset synchronizer's clock
--------------------------------------

The timing model puts the reset inputs' ``set_max_delay -ignore_clock_latency`` into a setup arc against ``core_clk``. The arc is the reset's data delay and the recovery time less the synchronizer's early clock arrival, and a budget through the model then adds the model's late insertion, that of the reference register near the mean. The model of ``core_rst_n`` is therefore pessimistic by the reference register's late arrival less the synchronizer's early arrival, plus what the arc's recovery time differs by. With the derates the synchronizer's arrivals at SS were 294.5 ps early and 343.8 ps late, at the median of the tree (283.6 to 313.0 ps early, 333.0 to 361.8 ps late). Its early arrival was 1.4 ps before the reference register's (295.9 ps) and the recovery time added 2.4 ps, which put the model 3.8 ps over the bound at SS.

A first try moved both stages to the nearby leaf whose late arrival on the extracted wires is nearest the mean. It changed the synchronizer's arrival by 1.4 ps only, because it already sat at the mean, and it was dropped. The spares stage, which routes changed nets of the routed layout anyway, now moves both stages' clock pins to the leaf within 60 um whose early arrival at FF is nearest the median plus 4.5 ps (about 8 ps at SS): from 174.7 to 178.4 ps at FF. No other cell or clock pin changed, and the flow's slacks stayed as they were (setup +3.9 ps at SS, hold +9.6 ps at FF).

======================================  =====================  =====================
Views check, model of ``core_rst_n``     Run 14                 Run 15
======================================  =====================  =====================
pessimism at SS (bound 48.0 ps)         51.8 ps                43.1 ps
pessimism at FF (bound 30.9 ps)         33.8 ps                25.6 ps
``make check-handoff``                  FAIL                   PASS
======================================  =====================  =====================

Run 15 is release 2.0. ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c1f89cd with an empty build folder rebuilt the development layout byte for byte (final DEF 42b588b8...) and printed ``SIGNOFF PASS skardu_elf: 28 passed``, with ``make checks`` and ``make check-handoff`` passing and exit status 0 after 52 minutes (*Sign-off records*, section "Release 2.0, clean checkout of c1f89cd (recorded)"). Sign-off's setup slack is +3.36 ps at SS on ``adpa_in_flit[47]`` and its hold slack +8.4 ps at FF on ``adpa_in_flit[52]``. The own checks gave run 14's figures.

=============================  =====================  =====================
Figure                         Release 1.3            Release 2.0
=============================  =====================  =====================
worst setup, sign-off          +2.1 ps (SS)           +3.36 ps (SS)
worst hold, sign-off           +1.0 ps (lanes, SS)    +8.4 ps (adapter, FF)
transmit lanes' hold, SS       +1.0 ps                +10.6 ps
core_clk skew, insertion, SS   39.7 ps, 368.3 ps      31.0 ps, 347.4 ps
receive lane skew, largest     26.6 ps                44.3 ps
power on the workload          124.5 mW               124.8 mW
static drop, VDD and VSS       0.91%, 1.14%           0.93%, 0.95%
placed cells                   91,866                 90,757
coverage, lines and branches   99.7%, 99.1%           99.7%, 98.2%
=============================  =====================  =====================

What was not run
----------------

- The whole sign-off of run 15 ran the testbench of commit ed895ba and later, with its three restart cases (a receive reset across the idle gap, receive resets inside it and a die that acts late). The recorded run 14 ran the testbench without them.
- The 16 cycles from the die's pins to the packer are reasoned from the receive pipeline, not measured. Only one cut position of a late die was covered.
- Release 1.3's columns of the barrier and stray configuration cases come from the new bench with a die model that takes the link up on any acknowledgment, in a scratch copy, since the bench of this release cannot bring release 1.3's link up.
- Releases 1.0 to 1.3 were not built or signed off again.
