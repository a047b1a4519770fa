Release counter ECO (release 1.1)
=================================

Release 1.1 adds the release counters ``RELEASES_A`` and ``RELEASES_B`` to release 1.0 as a functional ECO on run 13's routed layout (*Skardu-ELF specification*, section "Release counter ECO"). Every figure below comes from ``make eco1 eco1-final eco1-gds`` and the checks that followed it in the project's checkout at commit 23dab4e, with run 13's layout in ``build/`` as the start, except the flow's figures read again at commit db350c3, which say so. Sign-off's figures are in *Sign-off records* (``runs/signoff.rst``).

What the ECO changed
--------------------

The patched RTL's synthesis gave 666 gates in the fan-in cones of the 32 changed answer bits and the 32 new counter registers, reading 211 pins of the layout (``build/eco1/cones/cones.rpt``). The edit added those 698 cells, removed the 171 cells of the old cones that then drove nothing, and took 22 cone inputs from a nearer buffer of the same signal. Placement legalized the new cells with every start cell locked. Each counter register took the core_clk leaf of a nearby configuration or barrier register whose clock arrival lies within 1.9 ps of the mean, and went into the scan chain in front of a nearby configuration register. The router routed the 1,022 nets whose pins had changed, with no overflow and no violation. The three repair rounds that follow found nothing that they could change. Each saw 40 adapter B inputs miss setup by up to 2.4 ps, on paths with no new cell, and every start cell was held. The rounds still see those 40 misses. The report settings that closed the flow's reading at commit db350c3 reach only the final stage, because giving them to the repair rounds would change the layout (see "The flow's adapter slack" below).

=============================================  ======================  ======================
Figure                                         Run 13 (release 1.0)    ECO (release 1.1)
=============================================  ======================  ======================
placed cells (taps, fill and macros aside)     90,751                  91,278 (+698, -171)
start cells moved or resized                   -                       0 and 0
nets routed again                              -                       1,022
scan chain 4 / chain 5 length                  1,353 / 1,354           1,376 / 1,363
flow setup at SS, worst, as built              0.0 ps                  -2.4 ps (adapter B
                                                                       inputs, below)
flow setup at SS / FF, worst, at db350c3       +3.9 / +112.7 ps        +1.4 / +111.5 ps
flow hold at SS / FF, worst                    +19.3 / +4.3 ps         +19.3 / +4.3 ps
router violations, rule markers                0, 0                    0, 0
SLVT share of logic cells                      7.2%                    7.66%
core_clk skew / insertion at SS                39.7 / 368.2 ps         39.7 / 368.3 ps
receive / transmit lanes, largest offset       26.6 / 23.4 ps          26.6 / 23.4 ps
=============================================  ======================  ======================

The own checks all passed on the ECO's layout (``make eco1-checks``): starting utilization, SLVT share, all 16 chains flushed in the scan shift simulation, no control output unknown after a 3-cycle reset, core_clk skew and insertion, receive clock insertion, and the lane windows (``runs/eco1_lane_skew.rpt``). ``make eco1-equiv`` proved the ECO's routed netlist equal to the patched RTL in 42 s.

Release 1.0's two small margins
-------------------------------

No new cell lies on either path. The transmit lanes (+1.0 ps of hold at SS on ``txa_data[34]``) keep their cells, wires and clock branch, and the lane check gives the same offsets as run 13. The adapter B inputs (+2.3 ps of setup at SS on ``adpb_in_flit[173]``) also keep theirs, but their budget counts from the core_clk register whose arrival is nearest the mean, and the 32 new sinks moved the mean by about 0.2 ps at SS. The flow's timer then took a register that the tree reaches 2.5 ps later (``u_xbar.switch_head_flit_q[860]`` in place of ``u_packer_b.assembly_flit[223]``), and read -2.4 ps on 40 adapter B inputs. The repair rounds could not mend that, since every cell on those paths is a start cell. Sign-off's own slack check of the layout passed in both modes at every corner (``signoff run --only frozen,slack,clocks,electrical,goals``, stopped after slack); its worst adapter figure is in *Sign-off records*. The flow gate listed the flow's reading under the project's own key ``eco1_flow_slack`` in ``signoff/pending``, and the moved register was taken as its cause. The cause turned out to be the flow timer's view of the core clock mux, given below, and the row was closed at commit db350c3.

The flow's adapter slack
------------------------

The flow read less setup slack on the adapter inputs than sign-off on both layouts, 2.25 ps less on run 13's and 3.65 ps less on the ECO's. Each adapter input's budget counts from a core_clk register, and the late edge at the output of the core clock mux (``_085305_``, an ``OA222x2`` whose pins B2 and C2 both take core_clk) was slower in the flow than in sign-off. The flow's timer took the mux's two core_clk inputs as switching together, and its delay report of the mux gave 2.8 ps for that on the late edge and nothing on the early edge. Sign-off times the inputs one by one. The extra delay cost every adapter input about 3.8 ps of setup in the flow. The choice of reference register accounts for under 1 ps either way. The flow picks the one register nearest the mean at both corners at once, in one session with both corners, and sign-off picks one for each corner in separate sessions.

The final stage (``flow/final.tcl``) now sources the timer's report settings after it has written the layout. ``REPORT_HOOK`` in ``flow/backend.mk`` names the settings, which are kept with the tools (*Tools*). The reports then time the mux inputs one by one, and the final DEF, netlist and SPEF of every release stayed byte for byte the same. The repair rounds run before the final stage and were not changed, because the setting there would change the layout, so they still see the 40 misses.

=============================  ===============  ===============  ===============
Setup at SS, worst             Run 13           E1               E2
                               (release 1.0)    (release 1.1)    (release 1.2)
=============================  ===============  ===============  ===============
flow, before db350c3           +0.05 ps         -2.4 ps          -2.4 ps
flow, at db350c3               +3.9 ps          +1.4 ps          +1.4 ps
sign-off                       +2.3 ps          +1.25 ps         +2.1 ps
=============================  ===============  ===============  ===============

The flow's hold figures (+19.3 ps at SS, +4.3 ps at FF) did not change. The flow now reads 0.2 ps more than sign-off on release 1.1 and 1.6 ps more on release 1.0. About 1 ps of that comes from the mux's early edge, which the flow's timer makes slower than sign-off does (20.2 ps against 16.2 ps), and the rest from the different reference registers. Release 1.2's sign-off figure rose because sign-off chose another reference register there (*Spare cell ECO (release 1.2)*).

What failed on the way
----------------------

Five trials of the edit and repair stages ran in a scratch folder before the ECO's goals were written into its sign-off configuration. They are recorded here in order.

1. Cones from a synthesis with the full period: after the edit the release pulse reached the answer registers 300 ps late at SS, because synthesis had rippled it through the increment as the carry of a 16-bit chain. With start cells free, three repair rounds reached +2.6 ps in the flow, but sign-off's frozen check counted 118 start cells resized and 40 moved (repair shifts neighbours aside to fit a larger cell, even locked ones).
2. The same cones with every start cell ``dont_touch``: repair stopped at -71 ps, since the release register could no longer be sized, and one start cell still moved by a site.
3. Repair before routing, on placement parasitics: it also repaired old paths whose placement estimate is worse than their extracted wires (186 hold buffers on adapter inputs) and moved 9 start cells. Dropped.
4. The counter written as a select between the count and the count plus one, with the full period: synthesis folded the select back into the carry, and the edit left -262 ps (-70 ps after held repair).
5. The same RTL synthesized with the ECO's budgets (``eco/synth.sdc``): the edit left -0.0 ps in the flow before any repair, with every start cell held and fixed in place during repair. This is the ECO as built. With the least loaded leaves, the flow read -0.04 ps on two adapter B inputs; the leaves nearest the mean arrival give the figures above.

Testbench of the counters
-------------------------

The bench run ``release_count`` was written from *Skardu-ELF interface*, section "Registers", without the patch, with the model answering both registers. All 12 runs pass on the patched copy in Verilator (about 0.3 s for ``release_count``) and ``release_count`` passes in the four-state simulator. It fails on release 1.0's RTL, which reads zero at the new addresses (21 errors), and on a copy of the patched RTL in which the clear wins over a release in the same cycle (``no clear met a release in its cycle``). The sweep of the clear around a release showed the collision outcome in one trial of 14. No mutant of sign-off's draw fell in the counter logic (*Surviving mutants of the testbench*).

Not run here
------------

The rest of sign-off on this layout, with the gate-level runs of the testbench, coverage, mutants, DRC, LVS and IR drop, is in *Sign-off records* (*Release 1.1, ECO E1*); it passed. The wrap-around of a counter from 65,535 to 0 is not simulated: at about 10 cycles a release it would take the bench run about 45 s. A read in the very first cycle after a core reset cannot reach the registers, because the die's link waits for its restart then, so ``release_count`` reads the counters about 30 core cycles after the reset ends; a count that is wrong only in those first cycles would not be seen. The bound that ``release_count`` uses for a clear in mid-traffic (a frame whose header comes 14 or more cycles after the clear's answer was released after it) is derived from the interface's barrier latency, which states no such figure itself.
