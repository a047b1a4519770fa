Runs
====

Each row is one run of the flow that decided something. Timing is setup at SS with 5% derates and the specified uncertainty, in the ``func`` mode, unless the row says otherwise. Cell counts leave out taps, fill and macros. A dash means the stage did not measure that figure.

=====  ==========  ===========  =========  ==========  =========  ========  =====  =============  ==========================================
Run    NUM_DIES    Stage        WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Cells          Notes
=====  ==========  ===========  =========  ==========  =========  ========  =====  =============  ==========================================
1      64, 48, 32  synthesis    -201/-97   -105,359    -          -         -      94,596 (64)    sizing study, see *Sizing from the first
                                                                                                  synthesis*
2      64          placement    -16.3      -206.8      -          -         -      about 90,000   transmit lanes worst
3      32          placement    -46.3      -4,178      -          -         -      about 83,000   transmit lanes worst, lane flops far
                                                                                                  from their pins
4      32          placement    +6.3       0           -          -         -      82,582         lane flops placed by their pins, stronger
                                                                                                  repair
5      32          global       -          -           -          13,470    -      89,762         receive region dragged the FIFO storage
                   route                                          gcells                          into the west strip; stopped
6      32          final        +0.2       0           +7.9 (FF)  0         0      89,815         receive region holds pin flops only,
                                                                  (22 in                          macros on the M4 grid, slots spaced,
                                                                  reserve)                        channel mouths blocked; ECO margin 2 ps
7      32          final        +0.3       0           +11.0 FF   0         0      89,928         clean checkout of 1a8ecd2: receive
                                                                  (20 in                          settle count fix, chain stitcher
                                                                  reserve)                        follows deep buffer trees
=====  ==========  ===========  =========  ==========  =========  ========  =====  =============  ==========================================

Placement of the transmit lanes
-------------------------------

Run 3 was the first placement at 32 tracked dies. Its worst paths all ran from the transmit registers to ``txa_data`` and ``txb_data``:

::

   txa_clk: worst slack -46.3 ps
   txb_clk: worst slack -43.5 ps
   core_clk: worst slack 14.4 ps

A transmit lane is an ``SDFHx1`` (output QN only), an inverter and the pin. ``clock_forward`` delays the forwarded clock by about 81 ps at SS, and the lane has about 38 ps of the window left after that. Global placement had put the lane registers next to the drain logic that feeds them, up to 40 um from their pins. Run 4 moves each lane's register and inverter level with its own pin after global placement, removes the port buffer that repair had added on each lane (a buffer there spends most of the window), and lets timing repair spend more area. The lanes then met with the rest of the block.

===========  ==========  ===========
Clock        Run 3 (ps)  Run 4 (ps)
===========  ==========  ===========
core_clk     +14.4       +28.8
rxa_clk      +91.0       +90.2
rxb_clk      +86.5       +86.4
txa_clk      -46.3       +6.3
txb_clk      -43.5       +6.3
===========  ==========  ===========

Both runs take the forwarded clocks' latency from a model set in the flow (81 ps for ``clock_forward``, 200 ps for the receive trees), since no tree exists before the clock tree stage. Hold was not checked at placement. Whether a lane driven by an inverter alone satisfies sign-off's port-buffer rule is not yet known.

Testbench on the first RTL
--------------------------

The first full run of the nine testbench runs on the integrated RTL passed seven and failed two.

``link_faults`` sent a header and three payload words from die A, then asserted ``rxa_rst_n``, and the die went quiet. The receive domain takes its reset two edges after the input falls, so the idle word captured in between was taken as the fifth word, and a flit with a junk last payload word was delivered. The receive logic now holds each word one more edge than the reset takes, so the reset reaches it first and the partial flit is dropped.

``reset_core`` required ``adp*_in_ready`` low at the second edge of a core reset, reading the interface's "at the first edge that takes the reset" as the asynchronous assertion. The reset pipeline that the review's fifth case asks for (a synchronizer and two timed register stages, ready taking the reset one edge before the logic) puts ready low at the third edge and the logic in reset at the third edge. The interface now counts the edges exactly, and the testbench holds the design to that count in every run. All nine runs pass on the RTL since.

Four-state reset simulation
---------------------------

The project's own four-state simulation of the synthesized netlist from unknown registers found ``adp*_out_valid``, ``tx*_frame`` and ``tx*_data`` going unknown about 20 cycles after a 3-cycle reset. The receive FIFO's two settle counters had no reset, so they stayed unknown through a short reset, and the unknown reopening travelled through the packer and the barrier to the pins. The counters now restart in reset. The FIFO's unit testbench then measured reopening at 23 cycles at worst after the later reset (22 before), and the specification says 24.

Mutants
-------

The first mutant run (sign-off ``mutants``, 30 drawn over all modules and 20 in control logic) caught 17 of 30 over all modules, against a bar of 26. Survivors cluster in the barrier's lane merge and source decode, the crossbar's switch paths, clock phase at the die ports (zero-delay simulation cannot see a clock inverted at a die port while the die model drives data for the whole cycle), the receive FIFO's closed state on die B, and register writes that the testbench never read back. Each survivor gets a better test; the design and the draw are not changed.

Routing the committed flow
--------------------------

Run 5 took the committed placement into the back end and stopped at global route with 13,470 overflowing gcells, 19.5% of the die. A development copy of an earlier placement of the same netlist had routed. The congestion map put the overflow over the west part of both macro arrays for the full height of the block, and the placed wirelength had grown from 768k to 910k.

The receive front had gained a register stage (the fix of the link-fault run above). The placement region that holds each die port's capture registers in the west strip selects its cells by name, and the new names made it catch the whole 1,040-flop FIFO storage as well. The FIFO's readers sit by the packers, so every storage output crossed the first slot. Storage nets alone went from 6k to 66k of wirelength per port. Each receive region now holds only the pin flops. Four more causes showed on the congestion map and the router's log, and each got its fix in the same run:

* The upper macro of each column sat 24 nm off the M4 track grid, so the router found no access point for 1,112 macro pins. The floorplan now raises each macro onto the tracks.
* Slot 0's right column and slot 1's left column stood 20 nm apart, which left 884 M4 spacing markers. The slots now keep two halos apart.
* Crossbar input logic filled the mouths of the macro channels. Soft blockages cover the outer 15 um of each channel.
* The legalizer pushed the adapter port buffers and the free cells left inside a placement region out to its edge, where they piled up. Both now join the region's group.

Global route then left 22 gcells one track over the capacity held back for detailed routing, at macro pin edges. Routing now stops only where demand passes the full capacity, and detailed routing closed all 22 with no violation.

===================================  ===========  ===========
Figure                               Run 5        Run 6
===================================  ===========  ===========
placed wirelength (HPWL)             910k um      742k um
global route wirelength              1.55 m       1.03 m
overflowing gcells                   13,470       0 (22 in reserve)
router violations                    -            0
setup at SS after ECO                -            +0.2 ps
hold at FF                           -            +7.9 ps
===================================  ===========  ===========

The ECO repaired setup at zero margin to within 0.2 ps of two adapter input paths and stopped. It now aims 2 ps past zero. The transmit lanes, timed apart by the lane check, still miss hold at SS by 9.4 ps (txa) and 7.1 ps (txb): their registers and inverters now sit beside the pins, which brings the data about 9 ps earlier than the inverter size was chosen for.

Partial sign-off on a development copy
--------------------------------------

Before the committed flow routed, the timing and layout groups of sign-off ran on the development copy's routed layout (an earlier RTL, so only layout and timing findings count). Placement, grid, macros, parasitics, routing, power and the static drop passed. It found:

::

   fail port_buffers: 15 ports meet logic with no buffer or pad between: core_clk, rxa_clk, rxb_clk, scan_in[10], ...
   fail slew/func/SS: 3 pins over; worst load_slew21514/A 0.4321 ns (at most 0.32)
   fail setup/func/SS: -0.007494 ns, adpa_in_flit[194] to u_edge_in_a.pin_flit_q[194]
   fail removal/shift/SS: -0.44345 ns, rxa_rst_n to u_rxa_reset.u_sync.first_stage
   fail hold/shift/SS: -0.38793 ns, scan_in[14] to u_die_rx_a.storage[3][5]/SI; 739 of 43799 endpoints miss

The shift-mode removal misses came from the tester's port budget applied to the reset inputs. The tester holds every reset deasserted while it shifts, so the shift constraints now hold the resets by case analysis. The shift-mode hold misses are real: the flow repairs hold in the functional mode only, and the scan inputs have no minimum delay in the shift mode. They, the port buffers on the clock and scan inputs, and the slew misses are open for the next round.

Rebuild from a clean checkout
-----------------------------

Run 7 rebuilt the whole flow, synthesis to the final netlist, from a clean clone of commit 1a8ecd2 into an empty build folder, as CI does. It took about seven minutes after synthesis. Two changes separate it from run 6: the receive FIFO's settle counter no longer reads the unreset write pointer, which had left the four-state reset check unknown 30 cycles after a 3-cycle reset, and the scan chain stitcher follows the core reset status through its whole buffer tree, so no chain ends on a synchronizer's first stage. The first rebuild, before the second change, stopped at global route on one gcell two tracks over at a macro edge; up to eight such gcells now pass to detailed routing.

On run 7 the project's own checks gave: utilization 62.09%, SLVT 9.1% of logic cells, all 16 chains flushed, no control output unknown after a 3-cycle reset, core_clk skew 41.7 ps and insertion at most 226.5 ps, all 130 receive lanes within ±70 ps (largest 65.7 ps) and all 130 transmit lanes within ±60 ps (largest 37.4 ps) at SS and FF, and receive clock insertion of 127 to 144 ps against 200 ± 25 ps, which fails. The flow's own stage report puts the same receive trees at 188 to 209 ps at SS and core_clk insertion at 306 ps, so the check and the flow count insertion differently; that is not resolved. The final netlist was proved equal to the RTL in 33 s.
