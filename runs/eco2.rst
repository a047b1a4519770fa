Spare cell ECO (release 1.2)
============================

Release 1.2 adds 42 groups of spare cells to release 1.1's routed layout and changes nothing else (*Skardu-ELF specification*, section "Spare cells"). The figures below come from ``make eco2 eco2-final eco2-gds`` on release 1.1's layout of the release run of a21acc7, with the stage's inputs of commit 2817a85, and from the checks that followed it. The final stages were run again at commit db350c3 with the timer's report settings, and wrote the same final DEF, netlist and SPEF byte for byte.

.. image:: eco2.png
   :width: 400
   :alt: Spare groups of release 1.2 among the macros

*The 42 spare groups (small grey clusters) with the 16 macros; the west strip's four groups sit beside the macro columns, the adapter groups along the north and south edges.*

What the ECO changed
--------------------

``eco/plan_spares.py`` planned the groups from release 1.1's final DEF and the stage took out the 413,724 fillers, added the 42 groups of 12 cells and 2 tie cells, 588 cells, and legalized them with every start cell locked. No cell landed farther than 6.5 um from its group's planned point (``spare_core_3_2_1_flop0``), and the legalizer moved two cells more than 12 rows, by 5.7 um, in the dense crossbar area. The router routed the 84 tie nets with no overflow (4 gcells within the share held back) and no violation. The stage took 37 s and the final stage 35 s.

Sign-off's frozen check against release 1.1's final DEF counted 588 cells added, none removed, moved or resized, and 151 nets rerouted: the 84 tie nets and 67 neighbours that the router moved. Five of the neighbours are core_clk leaf nets (for example ``clknet_leaf_17__032182_``), whose wires moved around the new cells.

=============================================  ======================  ======================
Figure                                         E1 (release 1.1)        E2 (release 1.2)
=============================================  ======================  ======================
placed cells (taps, fill and macros aside)     91,278                  91,866 (+588)
start cells moved, resized or removed          -                       0, 0, 0
nets rerouted (sign-off)                       1,440                   151
sign-off setup at SS, worst                    +1.25 ps                +2.1 ps
sign-off hold, transmit lanes at SS            +1.0 ps                 +1.0 ps
sign-off hold inside the block, SS / FF        +21.4 / +4.9 ps         +21.4 / +5.0 ps
sign-off shift mode, setup at SS               +5.61 ns                +5.61 ns
sign-off shift mode, hold SS / FF              +21.4 / +5.1 ps         +21.4 / +5.0 ps
flow setup at SS, worst                        +1.4 ps                 +1.4 ps
flow hold at SS / FF, worst                    +19.3 / +4.3 ps         +19.3 / +4.3 ps
router violations, rule markers                0, 0                    0, 0
SLVT share of logic cells                      7.66%                   7.61%
static IR drop, VDD / VSS                      0.91% / 1.14%           0.91% / 1.14%
power on the workload                          124.5 mW                124.5 mW
=============================================  ======================  ======================

The only figure that moved is sign-off's setup slack, on ``adpb_in_flit[173]`` in both releases. Its adapter budgets count from the core_clk register whose arrival is nearest the mean at each corner, and the five rerouted leaf nets moved the mean at SS by 0.003 ps (334.763 to 334.766 ps). Sign-off then took ``u_xbar.wait_flit_q[585]`` as the reference in place of ``u_edge_out_a.g_stream_entry[0].g_bank[0].part_q[14]``, and the same input's slack rose by 0.88 ps. The SLVT share fell because the spares are regular Vt.

Sign-off
--------

``signoff run signoff/skardu_elf_eco2.toml -j 8 --record`` on this layout (commit 2817a85's configuration) took 90 minutes and printed ``SIGNOFF PASS skardu_elf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. The record check wrote the run's 15 figures to ``runs/signoff.csv`` and compared nothing. The goals passed: cells_added 588 (at most 588), cells_removed, cells_moved and cells_resized 0, nets_rerouted 151 (at most 800). Equivalence to release 1.1's synthesized netlist and to the patched RTL passed, as did DRC, LVS, routing, IR drop and the gate-level runs of the testbench. The testbench, coverage (lines 99.7%, branches 99.1%) and mutants (28 of 30, 20 of 20) ran on release 1.1's sources and gave release 1.1's figures. The release run is in *Sign-off records*.

Own checks
----------

``make check-spares`` passed on the layout in 7 s: 42 of 42 groups with their mix, every cell within 6.53 um of its point (at most 8), none in a macro's halo, the four die port groups inside the west strip, the receive groups 1.35 um (``rxa``) and 4.64 um (``rxb``) clear of their ports' capture flops and on no receive clock net, all 1,134 spare inputs on their own group's tie nets, all 504 outputs open, no spare pin on a clock or scan net, and the farthest logic cell 45.2 um from its nearest group (``input13578``, at most 50). ``make checks-bad-spares`` saw the check fail on a plan with a group that the layout lacks (``42 of 43 planned groups present``) and on a copy of the layout in which ``spare_txb_nand0/Y`` drives a logic input. ``make eco2-equiv`` proved the netlist equal to the patched RTL in 35 s.

``make eco2-checks`` then passed the project's other checks on the layout, with release 1.1's chain table: starting utilization, SLVT share 7.61%, all 16 chains flushed in the scan shift simulation with their lengths unchanged (chain 4 still 1,376 flops), no control output unknown after a 3-cycle reset, core_clk skew 39.7 ps and insertion 368.3 ps at SS, receive clock insertion on plan, and the lane windows. The per-lane report (``runs/eco2_lane_skew.rpt``) equals release 1.1's but for two transmit lanes of die B (``txb_data[16]`` and ``txb_data[45]``), whose SS offset moved by 0.1 ps; the worst lanes stay 26.6 ps (receive) and 23.4 ps (transmit). ``make eco2-check-handoff`` passed in 916 s. The hand-off SDC gives the project's port slacks within 0.188 ps (hold of ``adpa_out_flit[108]`` at FF; release 1.1's largest difference was 0.096 ps), inside the check's 0.5 ps, and the models are at most 0.97 ps optimistic, as in release 1.1. The growth of the SDC's difference was not traced.

What failed on the way
----------------------

The stage ran twice before the goals were written into the configuration. Neither run counted rerouted nets as sign-off does, and the goals come from the specification's estimate.

1. The first plan gave the transmit parts of the west strip no group, since each holds only 36 um2 of logic, under the 40 um2 that a tile needs. Each part of the strip now gets a group whatever its area.
2. The first run legalized 158 spare cells outside the unit regions, because the legalizer keeps every cell that is not a region's member out of it: ``txb`` landed 34 um away in slot 0's channel, ``rxa`` just east of the strip and the adapter groups 8 to 12 um south or north of their strips. The stage now joins each group to the region that holds its point, and every cell lands within 6.5 um.
3. The transmit groups first stood at the centre of the transmit logic, among the transmit registers at the pins. They now stand on the strip's east side, as the receive groups do, which raised the farthest logic cell's distance from 40.8 to 45.1 um as planned. The distance limit was first set at 45 um, which the derivation does not support, and was set to the derived 50 um before the layout above was built.

Not run here
------------

No fix was made with the spares, so their use rests on the steps in *Skardu-ELF integration notes*, section "Spare cells", which no run has tried. The frozen check's ``base_layers`` item, which a metal-only fix will keep, was not run on release 1.2, since its base layers differ from release 1.1's by the spares themselves.
