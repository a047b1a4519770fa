Receive framing ECO (release 1.3)
=================================

Release 1.3 stops a link acknowledgment among a flit's payload words from setting ``STATUS.rx_framing`` (*Skardu-ELF interface*, section "Receive lanes"). It is a metal-only ECO on release 1.2's routed layout: one spare ``AO22x1`` and one spare ``BUFx4f`` of each receive group take the change, and every cell, its place and the fill stay release 1.2's (*Skardu-ELF specification*, section "Metal-only ECO"). The figures below come from ``make release RELEASE_FLAGS=--record`` from a clean checkout of commit 7da5c40, which built releases 1.0 to 1.3 and release 1.3's views in 17 minutes and passed release 1.3's own checks and views check, and from the recorded sign-off run on the same build (section "Sign-off" below). A second clean build of commit 930c9ed by CI gave the same final DEFs of all four layouts, byte for byte.

.. image:: eco3.png
   :width: 400
   :alt: Changed wires and used spares of release 1.3

*The twelve changed nets (green and yellow wires) and the two used spare gates (red) over the macros. The receive groups stand at the inner end of the receive regions on the west side, between the frame A and frame B arrays, and the framing logic lies east of them in the band between the arrays.*

What the ECO changed
--------------------

``eco/find_framing.py`` found each front's framing decision net on release 1.2's netlist by its function and proved the old and the patched decision against the two RTL lines over all 1,024 states of their ten register inputs::

   u_die_rx_a: decision net _040244_ from _093457_ AO221x1_ASAP7_75t_R, 3 loads
   u_die_rx_a: old and patched decision equal the RTL in all 1024 states of 10 inputs
   u_die_rx_b: decision net _040661_ from _093874_ AO221x2_ASAP7_75t_R, 3 loads
   u_die_rx_b: old and patched decision equal the RTL in all 1024 states of 10 inputs

``make eco3`` then connected the spares and routed the changed nets with every other net held, in 50 s, and the final stage took 33 s. Its report (``build/eco3/eco/eco_changes.rpt``)::

   Cells moved 0, resized 0, removed 0, added 0
   Held nets with changed wires 0
   Nets routed (12): wire before and after in um
     u_die_rx_b.framing_open_eco 0.0 85.9
   Router rule markers 0

The wire of each net is given in the specification's section "Metal-only ECO". The longest is 85.9 um, within the 100 um of section "Spare cells".

=============================================  ======================  ======================
Figure                                         E2 (release 1.2)        E3 (release 1.3)
=============================================  ======================  ======================
placed cells (taps, fill and macros aside)     91,866                  91,866
cells added, removed, moved, resized           588, 0, 0, 0            0, 0, 0, 0
nets rerouted (stage report)                   -                       12
changed path, setup at SS, front A / B         +298.0 / +265.8 ps      +76.5 / +152.7 ps
changed path, hold at FF, front A / B          +69.3 / +81.8 ps        +103.5 / +123.1 ps
flow setup at SS / FF, worst                   +1.4 / +111.5 ps        +1.4 / +111.5 ps
flow hold at SS / FF, worst                    +19.3 / +4.3 ps         +19.3 / +4.3 ps
router violations, rule markers                0, 0                    0, 0
SLVT share of logic cells                      7.61%                   7.61%
core_clk skew, insertion at SS                 39.7, 368.3 ps          39.7, 368.3 ps
receive clock insertion at SS                  within 175 to 225 ps    the same
worst receive lane, transmit lane              26.6, 23.4 ps           26.6, 23.4 ps
scan chains flushed, longest chain             16 of 16, 1,376         16 of 16, 1,376
hand-off SDC difference, model optimism        0.188 ps, 0.97 ps       0.188 ps, 0.97 ps
=============================================  ======================  ======================

The changed paths start at the capture registers and end at the framing count, in the receive clock, and ``make eco3-paths`` times them one corner a session. Front A's setup fell most, since its path now runs about 113 um of wire to the group and back, and it keeps 76.5 ps at SS. The hold of both fronts rose, as the new wires and the buffer add delay. These paths do not reach the block's worst slack, so the flow's worst figures are release 1.2's.

The per-lane report (``runs/eco3_lane_skew.rpt``) equals release 1.2's but for one figure: the late FF arrival of ``rxa_data[0]``'s capture clock reads 184.5 ps for 184.4 ps. The frozen check keeps the receive clock tree and its wires, so the 0.1 ps comes from the coupling of the new wires in the extracted parasitics.

Sign-off
--------

``signoff run signoff/skardu_elf_eco3.toml -j 12 --record --out build/signoff_eco3_record`` on the build of ``make release`` at commit 7da5c40 took 39 minutes and printed ``SIGNOFF PASS skardu_elf_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. The record check wrote the run's 15 figures to ``runs/signoff.csv`` and compared nothing. The frozen check passed 15 of 15 items against release 1.2's final DEF with ``base_layers`` and the layers from V6 up kept, and the goals passed at cells_added, cells_removed, cells_moved and cells_resized 0 (at most 0) and nets_rerouted 12 (at most 12). Sign-off's slack figures are release 1.2's: worst setup +2.135 ps and worst hold +1.004 ps. Its static drop is 0.91% on VDD and 1.14% on VSS, and the equivalence, DRC, LVS, routing, gate-level and crossing checks passed. On release 1.3's sources the testbench passed 17 of 17 items, coverage reached 99.66% of lines and 99.07% of branches, and the mutants 28 of 30 (93.3%) and 20 of 20 in control logic, with survivors 3 and 27 as in release 1.2.

``make eco3-checks`` passed in the same build (utilization, SLVT share 7.61%, all 16 chains flushed with their lengths unchanged, the four-state reset check, core_clk skew 39.7 ps and insertion 368.3 ps, receive clocks, lane windows and the spare check with the used spares), and ``make eco3-check-handoff`` passed in 297 s.

``make release`` from a clean checkout of commit 6b89b5d then rebuilt the four layouts byte for byte and signed release 1.3 off with the release bars: ``SIGNOFF PASS skardu_elf_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the record check finding each of the 15 figures equal to the recorded run's, in 43 minutes of sign-off. Its own checks and views check passed, and the run ended with exit status 0 after 60 minutes (*Sign-off records*, section "Release 1.3, clean checkout of 6b89b5d").

The tests that failed on release 1.2
------------------------------------

The testbench patch (``eco/rx_framing_tb.patch``) extends ``link_faults``: each reset alone in mid-traffic, cuts after 1, 2, 3 and 4 words of a flit on both die ports, an acknowledgment at once after the cut with ``STATUS`` read, an acknowledgment with no restart pending, stray acknowledgments, a reserved word during the wait, an access at the word after each acknowledgment, and the receive clocks at both ends of ±200 ppm. Run on release 1.2's RTL the run failed with 30 errors, each a ``STATUS`` read whose ``rx_framing`` bit was set (register 0x001 read 4 or 8 where 0 was expected). On release 1.3's sources ``make eco3-bench`` passed 12 of 12 runs, and a four-state run of ``link_faults`` with the simulator passed too.

What failed on the way
----------------------

The stage ran in a scratch folder twice, on a first design without the buffers, before the goals were written into ``signoff/skardu_elf_eco3.toml``. The goal of 12 rerouted nets comes from the gate plan in the specification, whose estimate was 10 to 12. The buffered design changes exactly 12.

1. The first design drove the wire back to the count from the ``AO22x1`` alone. ``make eco3-paths`` read a slew of 266 ps at SS on front B's output and setup of +58.8 and +59.8 ps. The group's ``BUFx4f`` now drives that wire.
2. The first sign-off trial let layers from V4 up change and kept the rest. Its frozen check failed, because four of the changed nets had old wires on M5 and M6 that the stage takes off. The kept layers now start at V6, as the specification's section "Metal-only ECO" explains.
3. The router's closing summary counts about a million short cuts, because each held via is seen twice, once as the net's wire and once as its special copy. The stage takes the copies off before it checks, and ``check_drc`` on the restored layout finds none.
4. ``make release RELEASE_FLAGS=--record`` stopped its sign-off at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, because the release bars compare every figure with the record and cannot write it. The own checks and the views check that follow it ran and passed. The record was then written by a sign-off run of its own on that build, and the Makefile's comment and *Building Skardu-ELF* no longer offer the two flags together.
5. CI at commit 930c9ed failed two steps. The spare check stopped on release 1.2 because no used-spare list was given, which the check then required, and release 1.3's proof found no synthesis of the patched RTL, which the metal-only stage does not build. Commit 7da5c40 fixed both, and the two steps passed on the same build.

The hand-off SDC's difference
-----------------------------

The views check's largest SDC difference grew from 0.096 ps in release 1.1 to 0.188 ps in release 1.2, and is 0.188 ps in release 1.3. The hand-off SDC times the adapter ports from one core_clk register, the one whose arrival is nearest the mean, and its comment lines name it with its distance from the two corners' own choices: ``u_packer_b.queue_flit[0][191]`` within 0.10 ps in release 1.1 and ``u_packer_b.queue_flit[1][190]`` within 0.19 ps in release 1.2 and 1.3 (``views: func core_clk: ... one pin u_packer_b.queue_flit[1][190]$_SDFFE_PP0P_/CLK within 0.19 ps``). The largest differences, 0.177 ps of setup on ``adpa_in_flit[101]`` and 0.188 ps of hold on ``adpa_out_flit[108]`` at FF, match that distance. The cause is the one that moved sign-off's reference in release 1.2: the spares' tie nets rerouted five core_clk leaf nets, which moved the mean arrival (*Spare cell ECO (release 1.2)*).

Not run here
------------

- The wrap of ``RELEASES_A`` and ``RELEASES_B`` from 65,535 to 0 is not in the sign-off testbench, whose runs must fit its time budget. ``make eco3-wrap`` runs it on its own (section "The counters' wrap").
- An acknowledgment from before a reset of the slice can end the wait after that reset and leave the die with extra link credits (*Skardu-ELF design review*, row T1). The run ``stale_ack`` shows it and fails (section "The stale acknowledgment"), and only a change of the packer's RTL would remove it.
- The metal-only stage was not tried with any other spare, and the other 40 groups are untouched.

The counters' wrap
------------------

``eco/release_wrap_tb.patch`` adds a run ``release_wrap`` to release 1.3's testbench, and ``make eco3-wrap`` runs it alone, outside the sign-off bench. Each die is the only source of its own frames, with frame lengths of 1 and markers of count 0, so each die completes a frame about every 10 core cycles. The run sends 65,538 frames to each die in 657,226 cycles (13.6 s of simulation) and reads both counters from both die ports after frame 65,532 and after each of the next six frames, against the model and the frames seen on the lanes::

   [656718] after frame 65535: die port A reads RELEASES_A 65535, RELEASES_B 65535; model 65535 and 65535, lanes 65535 and 65535
   [656789] after frame 65536: die port A reads RELEASES_A 0, RELEASES_B 0; model 0 and 0, lanes 0 and 0

``make eco3-wrap-bad`` runs it on a copy whose counters stop at 65,535, and the run failed as it must (``RELEASES_A reads 65535 on die port A, expected 0``). The counters are read only while the traffic is stopped, so a read or a clearing write in the cycle of the wrap is not simulated. Both targets judge the bench runner's summary line (``1 passed, 0 failed``), since they pass its output through ``tee``. Until commit 6b89b5d the runner exited 0 when a run failed, so the exit status of ``make bench`` and ``make eco3-bench`` was no verdict; since then ``make bench`` and ``make bench-four-state`` fail when a run fails or none passed. ``make bench`` on the wrap copy whose counters stop at 65,535 exited 2, and on release 1.3's wrap sources 0. ``make bench-four-state`` on the run ``stale_ack``, which fails (section "The stale acknowledgment"), exited 2 too. The sign-off bench judges each run itself.

The stale acknowledgment
------------------------

``eco/stale_ack_tb.patch`` adds a run ``stale_ack`` to release 1.3's testbench, written from the interface and row T1 of the design review without reading the RTL, and ``make eco3-stale-ack`` runs it alone. On die port A the core is reset while die A holds its acknowledgment of a restart word, and die A sends the acknowledgment 60 cycles later, once the FIFO has reopened. It ends the link wait, so the next restart word finds the link up. Die A starts two flits at the end of the 1,040-cycle gap, the restart word cuts the second after one word, and die A sets its count to 6 and then gets two credits back. On die port B the same happens after a receive reset, with a 256-flit frame on die B's transmit lanes delaying the restart word. Adapter ready is then held low while each die sends five frames to remote dies. The start of the two flits is swept one receive edge at a time until the restart word cuts one (try 8 on die A, try 4 on die B)::

   [10309] core reset, try 8: die A holds 8 link credits after its second acknowledgment, the restart word cut a flit after 1 of its 5 words
   [10711] adapter A ready held low: die A sent 17 of 25 flits and holds 0 link credits
   [10726] adapter A ready held low, read by die B: STATUS 01 (rx_overflow A 1, B 0; rx_framing A 0, B 0; stray_config 0)
   BENCH ERROR @10843: frame of remote die 12 from die A never completes: adapter A passed 2 of its 4 data flits and a marker of 4

Die B gave the same pattern (8 credits, ``STATUS`` 02, the frame of remote die 13 lost). The run failed with 14 errors in 16,287 cycles, 0.35 s of simulation after a 3-minute build, as row T1 expects. It stays a listed miss, outside the sign-off bench and CI, until the packer is changed. The run checks the specification's promise that a die that keeps to its credits never overflows the buffer, to which the interface's section "Link restart" names this exception. It was run on release 1.3's sources only, and failed the same way in the four-state simulator (``make bench-four-state`` on its bench configuration). After the overflow each die still held 7 credits, one above the buffer's room. Which of the lost flits returned a credit was not looked into.
