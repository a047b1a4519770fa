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
8a     32          final        -0.04      -0.04       +5.0 FF    0         0      90,652         port buffers (clocks BUFx4 RVT), scan
                                                                                                  input hold, lanes INVx2 and BUFx3;
                                                                                                  core_clk insertion 373 ps
8      32          final        +0.4       0           +10.5 FF   0         0      90,480         clock port buffers BUFx6f SLVT
                                                                                                  (d437230); whole sign-off
9, 9b  32          final        -9.2       -51.9       +4.1 FF    0         0      -              scan_clk freed in the flow; 9 die B
                                                                                                  receive lanes up to 82 ps (9b); dropped
9c     32          final        -1.8       -2.8        +2.2 FF    0         0      -              SLVT core tree; rxa_clk 240 ps and
                                                                                                  receive lanes up to 85 ps; dropped
9d     32          final        -0.1       -0.1        +6.5 FF    0         0      91,139         budgets read on extracted wires, scan
                                                                                                  nets repeated, control port buffers
                                                                                                  kept; sign-off slack passes
9      32          final        +0.3       0           +6.1 FF    0         0      91,298         shift budgets at the mean arrival,
                                                                                                  ECO finishes a few cells at a time
                                                                                                  (e699a3c); whole sign-off
10     32          final        +0.1       0           +5.8 FF    0         0      -              repeaters on every test input net of
                                                                                                  the clock muxes; sign-off slew 0.47 ns
10b    32          final        +0.2       0           +7.3 FF    0         0      90,846         each test input net from a BUFx12f
                                                                                                  (e96a55b); sign-off slack and
                                                                                                  electrical pass
11     32          final        -2.6       -5.2        +1.3 FF    0         0      90,322         trial 9's change (scan_clk freed) on
                                                                                                  run 10b's flow; lanes up to 46.4 ps
11o    32          final        -9.7       -122.5      +1.0 FF    0         0      89,916         trial 9's change on d437230; die B
                                                                                                  lanes 0 to 18 at -48 to -57 ps SS
11a    32          final        -2.0       -8.2        +8.8 FF    0         0      90,637         lane cells in a row at the pins from
                                                                                                  placement, lane offset on its own path;
                                                                                                  core_clk 350 ps; lanes 31.2 ps; dropped
11at   32          final        -0.1       -0.2        +0.9 FF    0         0      91,165         run 11a with trial 9's change; lanes
                                                                                                  35.4 ps
11b    32          final        +0.2       0           +5.0 FF    0         0      90,872         lane offset on its own path, lane
                                                                                                  cells fixed where placed; lanes 43.2 ps
11bt   32          final        -0.6       -0.6        -1.6 FF    0         0      91,189         run 11b with trial 9's change; lanes
                                                                                                  65.6 ps; dropped
12     32          final        +0.1       0           +5.5 FF    0         0      90,869         lane offset on its own path, lane
                                                                                                  cells at the pins after the tree, ECO
                                                                                                  rounds (dee08e0); lanes 24.4 ps
12t    32          final        -0.0       -0.0        +1.5 FF    0         0      90,437         run 12's flow with trial 9's change,
                                                                                                  one ECO round; lanes 36.4 ps
13     32          final        +0.05      0           +4.3 FF    0         0      90,751         restart before any frame after a
                                                                                                  core reset (ed526b4, RTL); ECO closed
                                                                                                  in its first round; lanes 26.6 ps;
                                                                                                  whole sign-off passes (70b4411),
                                                                                                  and the release run of 2b626df
E1t    32          ECO edit     -300       -5,161      +4.3 FF    0         0      91,037         release counters on run 13, cones of a
                                                                                                  full-period synthesis; repair with free
                                                                                                  start cells resized 118 of them; dropped
E1     32          ECO final    -2.4       -45.6       +4.3 FF    0         0      91,278         release counters with the ECO's synthesis
                                                                                                  budgets; no start cell moved or resized;
                                                                                                  -2.4 ps only on adapter B inputs, first
                                                                                                  put down to their budget register (see
                                                                                                  row E1r)
13r    32          final        +3.9       0           +4.3 FF    0         0      90,751         run 13 re-timed at db350c3: the final
                                                                                                  stage times the clock mux's two core_clk
                                                                                                  inputs one by one, as sign-off does;
                                                                                                  layout unchanged; +112.7 ps at FF
E1r    32          ECO final    +1.4       0           +4.3 FF    0         0      91,278         E1 re-timed at db350c3 as run 13r;
                                                                                                  layout unchanged; its repair rounds still
                                                                                                  see the 40 misses (see *Release counter
                                                                                                  ECO*); +111.5 ps at FF
E2     32          ECO final    +1.4       0           +4.3 FF    0         0      91,866         42 spare groups on E1; no start cell
                                                                                                  moved; see *Spare cell ECO (release
                                                                                                  1.2)*
E3     32          ECO final    +1.4       0           +4.3 FF    0         0      91,866         metal only on E2: two spares of each
                                                                                                  receive group, 12 nets routed, every
                                                                                                  other wire held; see *Receive framing
                                                                                                  ECO (release 1.3)*
14a    32          final        +4.1       0           +10.7 FF   0         0      -              a new run of release 1.3's sources (the
                                                                                                  ECO patches applied to the tree), no
                                                                                                  spares; the flow closes unchanged
14b    32          final        +4.0       0           +11.5 FF   0         0      -              the three mends, spares as a stage after
                                                                                                  routing (-4.5 ps after them, repaired by
                                                                                                  the ECO stage); sign-off slack +1.09 ps
14c    32          placement    -          -           -          -         -      -              with the restart spacing; the scan
                                                                                                  stitch found no second stage behind a
                                                                                                  synchronizer: a repair buffer after the
                                                                                                  inverter; the stitch follows buffers
14     32          final        +3.9       0           +9.6 FF    0         0      90,757         ed31cf7: -2.4 ps after the spares, closed
                                                                                                  by the ECO stage's first round; sign-off
                                                                                                  passes, views check misses on core_rst_n
15     32          final        +3.9       0           +9.6 FF    0         0      90,757         release 2.0 (c1f89cd): the core reset
                                                                                                  synchronizer on a leaf 8 ps later; whole
                                                                                                  make signoff passes from a clean checkout;
                                                                                                  see *Release 2.0*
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

Own checks without wires
------------------------

The receive clock check read 127 to 144 ps where the flow read 188 to 209 ps. The checks ran ``extract_parasitics`` and then timed the design, but the timer takes extracted values only from a SPEF file, so every wire counted as zero. On the layout of run 7 one register of die A read 124.5 and 138.8 ps (early and late) after extraction alone, and 177.6 and 193.7 ps once the SPEF was read back. The checks now write and read the SPEF and stop when more than 1% of the drivers have no parasitics. Every figure of the own timing checks before this (the run 7 paragraph above and the receive, lane and clock tree figures of runs 6 and 7) counted no wire delay.

Runs 8 and 8a: shift hold, port buffers and transmit lanes
-----------------------------------------------------------

The sign-off run on the layout of ab161e0 failed on three things that run 8 addresses.

* **Shift-mode hold.** Of about 738 ends, 712 were functional inputs reaching D pins and clock gate enables, which the shift mode never captures (``scan_en`` high selects SI, and opens every gate). The shift constraints now cut those paths, and the scan shift simulation drives every functional input with new random values on each shift cycle while all 16 chains still flush. The other 16 were the scan inputs, which the flow did not time: it now times each against its chain's clock, and hold repair pads them.
* **Port buffers.** Inputs that ``buffer_ports`` skips (the clocks, and inputs under case analysis) get a buffer beside the pin. With ``BUFx4`` RVT on the clocks (run 8a) core_clk insertion rose to 373 ps and the adapter inputs lost about 6 ps of setup, so the clocks take a ``BUFx6f`` SLVT (run 8, 326 ps).
* **Transmit lanes.** Sign-off gave the lanes -9.9 ps of hold at SS and +27.8 ps of setup: its derates take about 29 ps from the hold edge of the window and 11 ps from the setup edge, because only part of the tree is common to the forwarded clock (falling edge) and the data (rising edge). Nominal offsets measured over the candidate cells put the lanes at -38 to -12 ps at SS with ``INVx3`` and a ``BUFx2`` drive in ``clock_forward``, and at -23 to +5 ps with ``INVx2`` and ``BUFx3``. Sign-off then gave +4.2 ps hold and +22.0 ps setup at SS, +35.5 and +22.6 ps at FF (``signoff run --only slack`` on run 8a).

The whole sign-off on run 8 (commit d437230, in *Sign-off records*) passed slack for the lanes and the shift mode, crossings, DRC, mutants, the exceptions, constrained and clocks audit, and failed on:

::

   fail slew/func/SS: 2 pins over; worst _075154_/A1 0.3639 ns (at most 0.32), _075155_/A1 0.3628 ns
   fail port_buffers: 2 ports meet logic with no buffer or pad between: rxa_rst_n, rxb_rst_n
   fail setup/func/SS: -0.005849 ns, adpa_in_flit[188] to u_edge_in_a.pin_flit_q[188]; 69 of 44043 endpoints miss
   fail input_delay/shift: scan_in[0], ...: [-0.3373, 3.663] ns against the mean clock arrival at SS
   fail output_delay/shift: adpa_in_ready, ... and 725 more: [0.3373, 4.337] ns against the mean clock arrival at SS

Run 9 and its trials
--------------------

* **Adapter input setup.** The flow read +0.4 ps where sign-off read -5.8 ps. The adapter budgets count from the register nearest the mean clock arrival, chosen as the SDC is read, and the flow read its SDC before the wires were known, so it counted from a register 8 ps earlier at SS. The flow now reads its constraints again after each extraction and after the global route estimate. Its ECO then saw -8 to -16 ps on about 170 ends. It closes them, and may spend more area per picosecond than the other stages.
* **Scan mode slew.** The two failing pins are the receive muxes' ``scan_mode`` inputs, at the west edge, 180 um from the port buffer at the east edge. The flow's constraints hold ``scan_mode`` and ``scan_clk`` low, so repair never saw those nets. Each mux now gets a repeater beside it and one halfway on both nets.
* **Reset port buffers.** Setup repair at placement removed the buffers of ``rxa_rst_n`` and ``rxb_rst_n``. The buffers of the clock, reset and scan inputs are now kept from repair.
* **Shift port budgets.** The tester's budgets count from the mean ``scan_clk`` arrival, as the adapters' do. The shift constraints now say so, and the flow times the scan inputs against the mean arrival of their chains' clocks.

Three trials were dropped. Run 9 freed ``scan_clk`` in the flow's constraints so that repair would see its net, and read the constraints again in the clock tree stage as well. Run 9b also fixed each receive lane's port buffer and gate before the padding. Run 9c also built the core tree from SLVT buffers (mean insertion 268 ps against 292 ps). From run 9 on, die B's receive lanes 0 to 9 came out of the clock tree stage 40 to 55 ps early at SS, and in runs 9b and 9c nine lanes ended at up to 82 and 85 ps, past the ±70 ps window; run 9c's SLVT tree also put rxa_clk at 240 ps, past 225 ps. The cause of the early lanes was found later (*Runs 11 and 12: the receive lanes' match*). Run 9d keeps ``scan_clk`` held in the flow and repeats its net and the ``scan_mode`` net by script instead, and its lanes came back to 48.5 ps at most. Run 9d (the kept changes without the shift budgets) routed clean and passed every own check, and ``signoff run --only slack,electrical`` passed slack in both modes at every corner (setup +0.7 ps at SS, hold +4.8 ps at FF).

Run 9 then added the shift budgets at the mean ``scan_clk`` arrival, which moved placement, and its ECO stopped 0.09 ps short on one adapter input end of die B (``pin_flit_q[96]``), both at 20% and at 100% of area per 1% of period (the tool's highest; a first try at 200% stopped the ECO with an error). A last setup pass that times each change on its own closed it, and the final layout reads +0.3 ps of setup at SS and +6.1 ps of hold at FF in the flow, with no router violation.

On run 9 the project's own checks gave: utilization 62.03%, SLVT 11.1% of logic cells, all 16 chains flushed under random functional inputs, no control output unknown after a 3-cycle reset, core_clk skew at most 39.0 ps and insertion at most 332.9 ps (SS, late), receive clock insertion 179.8 to 194.6 ps (rxa_clk) and 181.8 to 196.2 ps (rxb_clk) mean at SS against 200 ± 25 ps, all 130 receive lanes within ±70 ps (largest 49.7 ps) and all 130 transmit lanes within ±60 ps (largest 16.5 ps) at SS and FF. The final netlist was proved equal to the RTL in 36 s.

Runs 10 and 10b: the last slew
------------------------------

The whole sign-off of run 9 failed only on the slew of two pins, 0.3426 and 0.3413 ns against 0.32 ns: the ``A1`` inputs of the two receive clock muxes. That net is the inverted ``scan_mode``, which one ``INVx2`` drives from the east edge to the three muxes, and run 9 had repeated only the ``scan_clk`` and ``scan_mode`` nets. Run 10 repeated every test input net of each mux; the ``INVx2`` then drove three halfway buffers, and sign-off read 0.47 ns at their inputs. Run 10b starts each such net at a ``BUFx12f`` beside its driver. Without the case analysis that hides these nets from the flow's timer, the open timer reads at most 115 ps at any repeater input and 11 ps at the mux pins, and sign-off's electrical and slack checks pass on the layout (*Sign-off records*).

On run 10b the project's own checks gave: utilization 62.03%, SLVT 18.1% of logic cells, all 16 chains flushed, no control output unknown after a 3-cycle reset, core_clk skew at most 37.3 ps and insertion at most 331.3 ps at SS, receive clock insertion with means of 182 to 197 ps at SS, all 130 receive lanes within ±70 ps (largest 36.4 ps) and all 130 transmit lanes within ±60 ps (largest 16.4 ps) at SS and FF. The final netlist was proved equal to the RTL.

What was not run on run 10b: the whole sign-off. Its other checks ran on run 9, whose layout has the same placement stage.


Runs 11 and 12: the receive lanes' match
----------------------------------------

In trials 9 to 9c die B's receive lanes 0 to 9 came out of the clock tree stage 40 to 55 ps early at SS, and the cause had not been isolated. Trial 9's change (``scan_clk`` freed in the flow's constraints) was rebuilt twice. On run 10b's flow (run 11) the lanes ended within 46.4 ps. On the flow of d437230, which trial 9 started from (run 11o), die B's lanes 0 to 18 ended at -48 to -57 ps at SS in the lane check, the same lanes and direction as in trial 9, though inside the window this time.

The per-lane figures of die B showed two things. First, on run 10b and run 11o alike, the port buffers of lanes 8 to 63 stood in one cluster at x = 17 to 20 um, y = 102 to 105 um, beside the receive clock's entry, and those of lanes 0 to 7 at x = 35 um: placement had pushed them out of the receive strip, whose group they did not belong to, up to 35 um from their pins. Second, a stage-by-stage trace of the clock tree stage (lane offsets printed after the tree, after each padding round, after legalization, after design repair, after setup repair and after hold repair) showed the offsets of die B's lanes 0 to 30 falling by about 70 ps at SS, and not at FF, during setup repair, after the padding had centred them:

::

   after_repair_design rxb slow min  -1.7 max 31.5  lanes 0, 5, 10: 31.5 24.6 28.7
   after_setup         rxb slow min -54.5 max 16.8  lanes 0, 5, 10: -44.5 -51.5 -47.3

Setup repair does not touch the lanes' cells. The offset that the flow pads against took the latest arrival at the capture flop's D pin from any launch of the receive clock, and that pin is also reached from the receive domain's reset register (``u_rxb_reset.rst``) through the lane's synchronous reset gate. On lane 5 the arrival report read 845 ps late at SS where the lane's own path arrives at 683 ps. The reset path went through a chain of seven buffers that setup repair inserts (``rebuffer*``), so the flow's reading of a lane followed whichever way repair buffered the reset net: the padding had been measuring the reset tree, not the lane.

The fix is at that cause, in two parts:

* The lane offset is timed only on the path from the lane's own pin (``receive_offsets`` in the flow's corner procedures).
* After the tree is built, each lane's port buffer and reset gate are given the same cells (``BUFx2`` and ``AND2x2``, RVT) in a row at the lane's pin, inside the receive strip's group, and repair leaves them alone. Placement up to the tree is as before, so the core tree is unchanged.

A first form that moved those cells at placement (run 11a) gave lanes within 31.2 ps but a different core tree (350 ps of insertion against 325), and 12 adapter input ends missed by up to 2.0 ps after the ECO. A second that only fixed the cells where placement had put them (run 11b) passed with 43.2 ps, but with trial 9's change (run 11bt) one die A lane reached -65.6 ps at SS: the detour to a far buffer routes differently from its estimate. Run 12 keeps the core tree of run 10b and puts the cells at the pins. Its ECO ended 0.31 ps short on one adapter input after routing the repaired nets again, so the ECO now repeats on its own result while ends are short, up to three rounds; the second round closed it with three cells resized in place.

Lane check (largest offset of any receive lane at SS or FF, ±70 ps allowed) and receive insertion:

=======================================  ==============  ==================  =======================
Run                                      Largest offset  Lane                Receive insertion, SS
=======================================  ==============  ==================  =======================
10b (before)                             36.4 ps         ``rxa_data[12]``    182 to 197 ps (means)
11, trial 9 on run 10b's flow            46.4 ps         ``rxb_data[6]``     on plan
11o, trial 9 on d437230                  56.9 ps         ``rxb_data[18]``    183 and 202 ps (flow)
12 (after)                               24.4 ps         ``rxb_data[6]``     on plan
12t, trial 9 on run 12's flow            36.4 ps         ``rxa_data[33]``    on plan
=======================================  ==============  ==================  =======================

Run 12's offsets lie between -24.4 and +18.5 ps at SS and FF. The lane check, the receive clock check (means within 175 to 225 ps) and the core clock tree check (skew 37.1 ps, insertion 331.2 ps) passed on runs 12 and 12t. Run 12t ended 0.04 ps short of setup on one end, with one ECO round; it was run for the lanes, not for closure.

What was not run: trials 9b and 9c themselves were not rebuilt, and run 11o's change was made on d437230's scripts as they stand in the history, without the parts of trial 9 that were not recorded.


RTL freeze
----------

The RTL was frozen at commit def4d79, whose change (``BUFx3`` as the forwarded clock's drive) came from sign-off's output timing of the transmit lanes. Runs 8 to 12, and the first three whole sign-off runs in *Sign-off records*, build that RTL. A later RTL change needs a reason from a report, a review or a failing test.

One such change followed. The testbench run ``late_ack``, written while answering the surviving mutants (*Surviving mutants of the testbench*), failed on def4d79: a die that acknowledges, after a core reset, a restart word sent before the reset can have its flits complete a frame inside the 1,040-cycle gap, and that frame's header then left ahead of the restart word, which the die would count as payload. Commit ed526b4 holds frames after a core reset until the restart word has gone out (``die_tx``), and the specification and interface say so. Every bench run passes on it in both simulators, ``late_ack`` included. The RTL is frozen again at ed526b4, and run 13 builds it.
