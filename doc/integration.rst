Skardu-ELF integration notes
============================

Skardu-ELF is delivered as one flat hard block, ``skardu_elf``, for ASAP7. It is a rectangle 182.52 um wide and 227.07 um tall, with signal pins on M4 to M7 and supply pins on M9. Eight of these slices sit on the emulation interconnect die. Each slice connects two local emulation dies on its west edge to SerDes link adapter A on its north edge and adapter B on its south edge. The block is built with ``NUM_DIES`` = 32 tracked dies. The signals at the pins, the flit format and the register map are given in *Skardu-ELF interface*, and the structure and budgets behind them in *Skardu-ELF specification*. These notes give what you need to place, clock, reset, power and connect the block.

The current release is 2.0. Every measured figure in these notes is from its sign-off at commit c1f89cd, on the layout of run 15 with its 90,757 placed cells, as listed in *Runs* and *Sign-off records*, unless it names run 14, the layout before the core reset synchronizer's clock was moved. ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of that commit printed ``SIGNOFF PASS skardu_elf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and the project's own checks (utilization, SLVT share, scan shift, four-state reset, core clock tree, receive clocks, lane skew and spare groups) and the check of the hand-off views passed on the same layout.

Release 2.0
-----------

Release 2.0 replaces releases 1.0 to 1.3 with one layout that the flow builds from the repository's RTL. It keeps what the ECOs of releases 1.1 to 1.3 added: the release counters ``RELEASES_A`` and ``RELEASES_B`` at addresses 0x007 and 0x008, the receive fronts' framing decode of release 1.3 and the 42 groups of spare cells (*Spare cells* below). The ports, pins, pin order, outline, clocks, modes and the block's constraints are those of release 1.3. Releases 1.0 to 1.3 still build at commit 226fac8.

What changes for you against release 1.3:

- The link restart takes two steps. Your die must acknowledge a restart word of step 0 and then one of step 1, and act on every restart word within 32 cycles of sampling it (*Link restart* below). A die built for the one-word restart of releases 1.0 to 1.3 does not bring the link up with release 2.0.
- A configuration flit from an adapter that reaches an adapter output is discarded there and sets ``STATUS.stray_config``. Release 1.3 sent it out unchanged.
- A frame whose last flit is a data flit is released at cycle 6 (*Skardu-ELF specification*, section "Pipeline and barrier latency"), as one that ends with a marker. Release 1.3 released it a cycle later.
- The layout is new, so every measured figure below is new: the slacks, the clock arrivals and insertion, the lane windows, the power and the static drop. Use release 2.0's hand-off SDC, because the reference registers of its adapter budgets are registers of the new layout. The scan chains have new lengths, chains 4 and 5 are now the two that return their input unchanged, and loading the longest takes 1,367 cycles (*Scan* below).

Hand-off views
--------------

``make views`` builds every view into ``build/views/`` from a clean checkout, running the flow as far as it needs, and ``make check-handoff`` reads them back. It checks the views against each other and against the flat block: the pins with their edges and layers, the names in the SDC, and the port slacks of the hand-off SDC and of the timing models. Every view comes from the same final layout.

===================  ==========================================================================
View                 Contents
===================  ==========================================================================
GDS                  The final layout with the kit's cell layouts merged. The kit has no layout
                     for ``fakeram_256x64``, so its 16 instances are empty cells that your merge
                     must fill.
LEF                  Abstract with the outline, the signal pins by edge and layer, the
                     obstructions, and the M9 straps as supply pins.
Netlist              Final Verilog netlist with the scan chains stitched.
SPEF                 Parasitics of the routed layout for SS and for FF. The two files hold the
                     same wires (see *Known weaknesses*).
Liberty              Timing models at SS and FF for each mode, ``func`` and ``shift`` (the
                     latter at the tester's 100 MHz).
SDC                  Hand-off constraints of ``func`` and ``shift`` in plain SDC. The port
                     budgets that count from a mean clock arrival name their reference register
                     pin. Where no one register serves both corners, each corner has its own
                     file, and ``constraints.txt`` names the file for each mode and corner.
Lane skew report     Per-lane skew of both directions of both die ports, at SS and FF.
===================  ==========================================================================

Pins
----

================  ======  ====================================================================  =====
Edge              Layers  Ports, in order along the edge                                        Pins
================  ======  ====================================================================  =====
west, upper half  M4, M6  ``rxa_data[63:0]``, ``rxa_frame`` and ``rxa_clk`` toward the middle,   132
                          ``txa_data[63:0]``, ``txa_frame`` and ``txa_clk`` toward the corner
west, lower half  M4, M6  ``rxb_*`` toward the middle, ``txb_*`` toward the corner, as for A    132
north             M5, M7  ``adpa_in_flit[287:0]``, ``adpa_in_valid``, ``adpa_in_ready`` in the    580
                          west half, ``adpa_out_flit[287:0]``, ``adpa_out_ready``,
                          ``adpa_out_valid`` in the east half
south             M5, M7  ``adpb_*``, as for adapter A                                          580
east, middle      M4, M6  from south to north ``scan_in[10:0]``, ``core_clk``,                    39
                          ``scan_in[15:11]``, ``scan_clk``, ``scan_en``, ``scan_mode``,
                          ``core_rst_n``, ``rxa_rst_n``, ``rxb_rst_n``, ``scan_out[15:0]``
top               M9      ``VDD`` and ``VSS`` straps
================  ======  ====================================================================  =====

The pins of an edge alternate between its two layers. Each forwarded clock pin sits in the middle of its own group of lanes, and ``adp*_out_ready`` sits in the middle of its output bus. The east pins, the three resets among them, take the middle 80 um of that edge. The LEF gives each pin's place. Connect to the pins at the edge and route nothing over the block, because its signals use M2 to M7 and its grid fills M8 and M9.

Clocks
------

Insertion is the delay from the block's clock pin to the clock pins of its registers. The mean arrival is sign-off's, the one that the port budgets count from. The range and skew are from the project's clock checks, over the early and the late bound of the extracted wires and with the macros' clock pins included for ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 13 19 10 18 26 14

   * - Clock
     - Source
     - Period
     - Mean arrival at SS, FF
     - Range at SS, FF
     - Skew at SS, FF
   * - ``core_clk``
     - chip PLL
     - 740.7 ps
     - 317.7 ps, 190.6 ps
     - 298.9 to 347.4 ps, 177.7 to 208.8 ps
     - 31.0 ps, 20.2 ps
   * - ``rxa_clk``
     - forwarded by die A
     - 740.5 ps
     - 192.8 ps, 114.6 ps
     - 185.1 to 208.4 ps, 109.1 to 127.7 ps
     - 9.3 ps, 10.4 ps
   * - ``rxb_clk``
     - forwarded by die B
     - 740.5 ps
     - 189.4 ps, 112.0 ps
     - 177.8 to 201.3 ps, 105.2 to 119.4 ps
     - 9.0 ps, 6.1 ps
   * - ``txa_clk``, ``txb_clk``
     - output, ``core_clk`` inverted
     - 740.7 ps
     - leaves with its lanes
     -
     -
   * - ``scan_clk``
     - tester, ``shift`` only
     - 10 ns
     - 360.9 ps, 219.7 ps
     -
     -

``core_clk`` is the only clock that your tree must balance. The adapter ports are timed against the mean arrival of ``core_clk`` at the block's registers, so balance the adapters' own registers to that point and not to the ``core_clk`` pin. That point lies 318 ps after the pin at SS, 236 ps at TT and 191 ps at FF, and the hand-off SDC names the register whose arrival is nearest it. The block's adapter edge registers arrive within 16.5 ps (SS) and 15.2 ps (FF) of the mean. Note that the insertion changes by about 127 ps between the corners, so a chip tree that balances the adapters at one corner only spends the difference at the other out of the adapters' 480 ps.

The receive and transmit clocks travel with their lanes and need no balancing against ``core_clk``. The receive clocks are asynchronous to ``core_clk`` and to each other, at 1.35 GHz within 200 ppm. Route each die's forwarded clock and its lanes as a matched group in both directions. Hold ``scan_clk`` low in functional operation.

Port budgets
------------

All budgets hold at the block's pins, with 22 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation inside the block.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Ports
     - Counted from
     - Budget
   * - ``rx*_data``, ``rx*_frame``
     - each rising edge of ``rx*_clk`` at its pin
     - Data valid from 220 ps before to 220 ps after the edge (input delay 220 ps minimum, 520 ps maximum). Center the clock in the eye.
   * - ``tx*_data``, ``tx*_frame``
     - each falling edge of ``tx*_clk`` at its pin
     - The lanes change within 60 ps of the falling edge (output delay ±310 ps against the inverted generated clock). Sample them on the rising edge, in the middle of the word.
   * - ``adp*_in_flit``, ``adp*_in_valid``, ``adp*_out_ready``
     - mean ``core_clk`` arrival at the block's registers
     - Valid at the pins at most 480 ps after the edge and stable until the next edge (input delay 0 ps minimum, 480 ps maximum). Flit and valid go straight into edge registers. ``adp*_out_ready`` enables the clock gates of the output register within the 238 ps left inside the block.
   * - ``adp*_in_ready``, ``adp*_out_flit``, ``adp*_out_valid``
     - mean ``core_clk`` arrival at the block's registers
     - Driven from registers, valid at the pins within 260 ps of the edge, which leaves the adapter 480 ps. They hold until after the edge (output delay 0 ps minimum), so the adapter's registers must need no hold time beyond the edge at the mean arrival.
   * - every input and output in ``shift``
     - mean ``scan_clk`` arrival at the block's registers
     - 0 to 4 ns for the tester on every input and output.
   * - ``core_rst_n``, ``rxa_rst_n``, ``rxb_rst_n``
     - asynchronous
     - Each reaches its synchronizer within one core period (740 ps).

The budgets assume the following outside the block:

- every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 10 fF,
- the adapters' registers are clocked at the mean ``core_clk`` arrival above,
- the ±220 ps receive window applies at the block's pins, so any skew of the package or the chip's routing between a die and the pins comes out of that die's own eye, and likewise out of the die's receive window on the transmit side.

The forwarded clock and the transmit lanes are matched into 10 fF. A different load on the clock or on some lanes moves them apart.

Sign-off passed timing in both modes at SS, TT and FF, port budgets included. Its worst slacks are:

=====================================  ==========  ====================================
Worst slack                            Value       Where
=====================================  ==========  ====================================
setup, ``func``                        +3.36 ps    ``adpa_in_flit[47]``, SS
hold, ``func``                         +8.4 ps     ``adpa_in_flit[52]``, FF
transmit lanes, setup                  +20.5 ps    ``txb_data[58]``, SS
transmit lanes, hold                   +10.6 ps    ``txa_data[33]``, SS
hold, ``shift``                        +10.6 ps    inside adapter B's output edge, FF
=====================================  ==========  ====================================

The lane skew report puts all 130 receive lanes within 44.3 ps of their capture clock (window ±70 ps), between -28.9 and +44.3 ps, and all 130 transmit lanes within 20.8 ps of the forwarded clock's falling edge (window ±60 ps), at SS and FF.

Adapter handshake
-----------------

Each adapter interface is valid/ready in each direction on ``core_clk``. A flit moves at a rising edge at which valid and ready are both high. Valid does not wait for ready. Once ``adp*_out_valid`` is high it stays high, with the flit unchanged, until the flit is taken. Because ``adp*_out_ready`` is used in the same cycle, the block offers the next flit at the edge after a transfer and runs at one flit per cycle while ready stays high. Crossbar flits and the block's credit flits alternate at each adapter output when both wait, so crossbar traffic gets at least half of the output cycles.

Resets
------

Each clock domain has its own active-low reset: ``core_rst_n`` for ``core_clk``, and ``rxa_rst_n`` and ``rxb_rst_n`` for the receive clocks. You can assert each one asynchronously, and the block releases it through its own synchronizer and two timed register stages. Follow these rules:

- Hold a reset low for at least 3 cycles of its own clock, with that clock running.
- Assert and release the three resets in any order. Each can also be asserted alone during traffic.

Counting the first rising edge after a reset input falls as edge 1, the adapter ready registers take the reset at edge 2 and the rest of the domain at edge 3. A reset of each domain alone does the following at the ports:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - At the ports
   * - ``core_rst_n``
     - ``adp*_in_ready`` is low from edge 3 and ``adp*_out_valid`` from edge 4, so no adapter transfer takes place. A flit accepted at edge 1 or 2 is lost with the rest of the core's state. Both receive FIFOs close and drop incoming words. The transmit lanes go idle, and both die ports restart their links (below). The registers return to their reset values.
   * - ``rxa_rst_n``
     - Die port A's receive FIFO closes on both sides and drops a partly received flit. Complete flits already in the packer go on, and the adapters are not affected. Die port A then restarts its link.
   * - ``rxb_rst_n``
     - As for ``rxa_rst_n``, for die port B.

In a four-state simulation from unknown state, ``adp*_out_flit`` stays unknown after a reset while ``adp*_out_valid`` is low (release 2.0's reset check), so qualify the flit with valid.

The first access after a reset is as follows. On an adapter, transfer the first flit at an edge at which ``adp*_in_ready`` is high. Ready rises one edge after the logic behind it leaves reset, so wait for it rather than counting edges. On a die port, the first flit that counts is the one after your acknowledgment of the restart word with step 1 (*Link restart* below). The slice drops every word until that acknowledgment, and the receive FIFO reopens within 24 cycles of the slower clock after the later of its two resets ends. After a core reset the registers hold their reset values, and ``MASK_A`` and ``MASK_B`` are zero, so no frame is released until you configure the slice through configuration flits from the die ports. Write ``CONTROL.load_credit`` only after a core reset and before the die sends its first data or marker flit.

Link restart
------------

A reset loses the flits in a receive buffer together with their link credits, so the die and the slice restart the link in two steps. Your die must implement the following:

1. Count link credits. Start with 6 after each restart word. Spend one on every flit header word, and add one for every payload word whose frame lane is high and the count in every link-credit word.
2. Count each frame's payload words (4 *L* after a frame header word of length *L*), so that you can tell payload from other words.
3. On a restart word (frame lane high, ``data[63:60]`` = 5), stop sending flits and set your link credits to 6. Act on it within 32 cycles of sampling it: no flit word, and no acknowledgment of an earlier restart word, may leave your pins later than that. A restart word never falls inside a frame. Then send one link acknowledgment word (frame lane high, ``data[63:60]`` = 1, ``data[0]`` equal to the restart word's ``data[0]``, the other bits zero), at any later time, also on the word after a cut flit. If a second restart word arrives before you have sent the acknowledgment of the first, acknowledge only the second.
4. After acknowledging a restart word with ``data[0]`` = 1, send flits again from the next word, first the flit that you were sending when you acted on the restart word. After acknowledging one with ``data[0]`` = 0, send no flit until you have acknowledged one with ``data[0]`` = 1.

The slice sends a restart word with step 0, waits for its acknowledgment, then sends one with step 1 and waits for that acknowledgment. It drops every received word from the reset until the acknowledgment of step 1 and returns no link credit for them, so flits that your die sends after a reset of the slice and before it acts on the restart word are lost with the reset. A configuration flit can be lost the same way, and a core reset drops the answers that wait, so do not wait for an answer across a restart. The restart words are the same after a core reset and after a receive reset. To tell them apart, read ``MASK_A`` or ``MASK_B`` once the link is up: a core reset clears them. When your die is reset, assert the port's ``rx*_rst_n`` for at least 3 cycles as well, so that the slice restarts the link. Two restart words are at least 64 cycles apart. After a core reset the slice's transmit lanes stay idle for 1,040 cycles after the reset ends, so that a die cut off in the middle of a frame finishes counting its payload, and the first restart word is then the first word that is not idle. After a receive reset the restart words come between frames once the receive FIFO has reopened and the receive buffer is empty, and the slice starts again with step 0 at every reopening.

The slice counts four payload words after every flit header word, also after one that the restart cut. An acknowledgment inside that count ends the cut flit and sets no status bit, so your die may acknowledge on the word after the cut. A reserved word sent while the slice waits for an acknowledgment sets ``STATUS.rx_framing``.

To keep one flit per five cycles on a receive port, send your next header word within 16 cycles of sampling a returned link credit. The slice uses the other 14 of the 30 cycles that 6 credits cover.

Power
-----

The supply pins are the block's M9 straps, which run north to south, VDD and VSS alternating every 5 um. The block is fed from the die's micro-bumps over the slice, and its static drop was computed for this bump plan:

====================  ==========================================================================
Item                  Assumption
====================  ==========================================================================
Bump array            40 um pitch, sites at (20 + 40 *i*, 20 + 40 *j*) um from the block's
                      lower-left corner, 5 columns and 6 rows
Rails                 VDD on the sites where *i* + *j* is even, VSS on the others, 15 bumps each
Pads                  16 um square, each feeding only the M9 straps of its own rail under it
====================  ==========================================================================

A 16 um pad covers straps of both rails, so each bump must connect only to the straps of its own rail. The drop assumes exactly that.

==========================  =====================
Figure                      Release 2.0
==========================  =====================
Power on the workload, TT   124.8 mW
of which the macros         60.4 mW
Static drop, VDD            0.93% (6.48 mV)
Static drop, VSS            0.95% (6.66 mV)
==========================  =====================

The figures are sign-off's, at the typical corner (0.7 V). The workload is the testbench run ``workload``, 5.6 us long. It streams flits through both adapters back to back, then runs four emulated cycles with both local dies and both adapters busy, 256-flit frames and adapter transit at 80% of the cycles, and ends with the barrier latency measurement. The 16 macros' clocks are not gated, so they draw nearly half of the total. The largest drop on VDD lies in the east logic, about 18 um inside the south edge. On VSS it lies about 18 um inside the north edge, just east of frame assembler A's macros.

The specification's limit is 2% of the supply on each rail. Drops along a supply path add, so in the die the limit covers the block's own drop and the drop of every level above it together. The block's drop from the bumps to its cells and macros uses 0.93% on VDD and 0.95% on VSS. The bumps, the package and the die's grid above the block must therefore stay within the remaining 1.07% (7.5 mV) on VDD and 1.05% (7.3 mV) on VSS, and not the full 2%.

Scan
----

Every register outside the reset synchronizers is a scan flip-flop. The block has 16 chains, ``scan_in[i]`` to ``scan_out[i]``. The lengths below are from the chain report of the placement, and the scan check traced them in the final netlist.

=========  ============  =================
Chains     Domain        Flip-flops
=========  ============  =================
0 to 2     ``core_clk``  1,357 each
3          ``core_clk``  1,363
4          ``core_clk``  1,364
5          ``core_clk``  1,358
6          ``core_clk``  1,367
7          ``core_clk``  1,361
8 to 13    ``core_clk``  1,357 each
14         ``rxa_clk``   1,231
15         ``rxb_clk``   1,231
=========  ============  =================

The scan flip-flop has a QN output only, so every stage inverts, and a chain of odd length returns its input inverted. Chains 4 and 5 are of even length and return their input unchanged, and the other 14 chains return it inverted. The scan check traced that polarity for all 16 in the final netlist and flushed a pattern through each. The order of the flip-flops in each chain is in the netlist.

To shift, hold ``core_clk``, ``rxa_clk`` and ``rxb_clk`` low and every reset high, then set ``scan_mode`` and ``scan_en`` high. ``scan_mode`` switches the clock mux at the root of each of the three register clocks to ``scan_clk``, and ``scan_en`` selects the scan input of every flip-flop and opens every clock gate. Shift at 100 MHz. The tester has 0 to 4 ns on every input and output, counted from the mean ``scan_clk`` arrival at the registers (360.9 ps after the pin at SS), as the adapter budgets count from the mean ``core_clk`` arrival. Each scan input carries its own port buffer and hold delay, and the functional inputs may change freely while the chains shift. Loading the longest chain takes 1,367 cycles, 13.7 us.

The shift constraints time the shift only. A capture with ``scan_en`` low under ``scan_clk`` is not constrained.

Spare cells
-----------

Release 2.0 holds 42 groups of spare cells for a later fix in the metal layers alone (*Skardu-ELF specification*, section "Spare cells"). The flow places them after routing (``make spares``, ``flow/spares.tcl``) at the points of its plan in ``flow/spare_groups.tcl``. Each group has two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1`` and ``BUFx4f``, one ``SDFHx1`` scan flop and two ``TIELOx1`` tie cells, all regular Vt. Every input is tied low and every output is open. The flop's clock, data and scan pins are tied as well, so the spare flops are on no clock tree and in no scan chain. None of the spares is used, and the final layout holds all 42 groups complete, 588 cells.

=========================  ======  =================================================================
Where                      Groups  Names
=========================  ======  =================================================================
die port A strip           2       ``rxa`` at the inner end of the receive lanes, ``txa`` among the transmit registers
die port B strip           2       ``rxb`` and ``txb``, placed as for port A
adapter A strip (north)    4       ``adpa_1`` to ``adpa_4``, among the edge registers, west to east
adapter B strip (south)    4       ``adpb_1`` to ``adpb_4``, as for adapter A
macro channels             8       ``frame_a0_1`` to ``frame_b1_2``, one in each slot's channel per macro row
band between the arrays    4       ``middle_1_0`` to ``middle_2_1``, beside the packers and FIFO read sides
east logic                 18      ``core_3_1_0`` to ``core_4_5_1``, crossbar, barrier and configuration
=========================  ======  =================================================================

``flow/spare_groups.tcl`` gives each group's point. As placed, no logic cell is farther than 45.4 um (x plus y) from a group, which ``make check-spares`` checks with the rest of each group. Cells are named ``spare_<group>_<kind><index>`` (``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi0``, ``oai0``, ``mux0``, ``xor0``, ``buf0``, ``flop0``), the tie cells ``spare_<group>_tie0`` and ``tie1`` and their nets ``spare_<group>_low0`` and ``low1``, so a script finds a group with ``[$block findInst spare_rxa_nand0]`` or by the pattern ``spare_rxa_*``.

A metal-only fix takes the nearest group's cells as follows:

- Disconnect the inputs that it needs from their tie net and connect them to the logic, and connect the output to the load. A spare input that the fix does not use stays on its tie net.
- Use the group's ``BUFx4f`` in front of any wire longer than about 40 um, which a spare gate alone drives too slowly at SS.
- Clock a spare flop from the nearest leaf of its domain's tree (for a receive front, a leaf of ``rxa_clk`` or ``rxb_clk``), and connect its scan input and scan enable into the chain it joins, or leave them tied and list the flop as outside the chains.
- Route only the nets that changed, and compare the layout with release 2.0's under sign-off's ``[frozen]`` check with ``base_layers`` kept, so that only metal and via layers differ.

The spare gates, the buffers and the tie cells are marked don't-touch in the database, so the flow's repair leaves them alone. The flops are left free, because a don't-touch flop stops the clock tree builder.

Estimates
---------

The ``fakeram_256x64`` macros have a typical-corner Liberty view only. Sign-off derates its timing by 10%, and its clock power of 1.345 pJ per edge stands for the specified 3.5 mW per active macro. Every figure that rests on the macros is therefore an estimate:

- timing of the macro read paths (the macro's 218 ps clock-to-output into the read data registers in its channel, and the write data, address and enable paths into it), and the block's Liberty arcs through those paths,
- the macros' share of the power on the workload, 60.4 mW of 124.8 mW,
- the static drop on both rails, which includes that current.

Check those paths and figures again if a characterized macro replaces this model.

Known weaknesses
----------------

- The margins are small. Sign-off's worst setup slack is +3.36 ps at SS on ``adpa_in_flit[47]`` and its worst hold slack +8.4 ps at FF on ``adpa_in_flit[52]``, and the flow's own timer reads +3.9 ps and +9.6 ps on the same layout. Sign-off puts the hold of the transmit lanes at +10.6 ps at SS (``txa_data[33]``), and the latest ``core_clk`` sink arrives 347.4 ps after the pin at SS against the specification's 380 ps. A weaker driver than ``BUFx4``, a heavier load than 10 fF or an adapter clock off the mean arrival can use them up.
- The two-step restart rests on timing. Your die must act on a restart word within 32 cycles of sampling it, and the slice sends two restart words at least 64 cycles apart. That spacing lets every old acknowledgment reach the packer and be dropped only if a word takes at most 16 cycles from the die's pins to the packer while the link is down. The 16 cycles are reasoned from the receive pipeline (*Skardu-ELF specification*, section "Link restart") and were not measured.
- At a receive reset, complete flits that have reached the packer go on and words still in the receive FIFO are lost. Which complete flits have left the FIFO by then depends on the phase of the two clocks, and no bound in cycles is given (*Skardu-ELF design review*, row U9).
- The macro model is typical-only, as described above.
- Only the scan shift is constrained for test (*Scan* above). In ``shift``, the paths into the flip-flops' D pins and the clock gates' enables are false paths. The scan shift simulation, which drives every functional input with new random values on each shift cycle and still flushes every chain, is the evidence for them.
- The timing models are pessimistic against the flat block. In the views check a port's slack through the model is lower than on the flat block by up to 43.1 ps in ``func`` at SS (the setup of ``core_rst_n``), 23.7 to 29.8 ps on the adapter outputs and ``adp*_in_ready``, at most 1.8 ps on the adapter inputs and 14.2 to 15.5 ps on the transmit lanes' setup. In ``shift`` the difference reaches 106.7 ps at SS (``txb_data[32]``). At FF the largest differences are 25.6 ps in ``func`` and 55.1 ps in ``shift``. Only the receive lanes' setup and the hold of a few adapter B inputs are optimistic through the model, by at most 0.8 ps, within the 2 ps error of the model's tables. The views check allows each port as much pessimism as the spread of its clock's insertion in the model. ``core_rst_n`` comes nearest (43.1 ps against 48.0 ps at SS, 25.6 ps against 30.9 ps at FF), after its synchronizer was clocked from a leaf about 8 ps later than the median for it. Run 14 had it at 51.8 and 33.8 ps, over the bound. A top timed through the models therefore sees no negative slack in ``func`` that the flat block meets, but in ``shift`` it sees the hold of 10 ``scan_in`` ports at SS and 12 at FF as negative, although the flat block meets them. Time these ports on the flat block, with the netlist, the SPEF and the hand-off SDC, before you treat them as misses.
- The ``shift`` models leave out the exceptions that name inner pins with ``-to`` or ``-through``, among them the false paths to the D pins and clock gate enables above. A top that times the ``shift`` models therefore sees paths that the flat block does not time (2,576 port slacks at each corner in the views check), and a miss on them is not a miss of the block.
- The SPEF for FF is the same as the one for SS, because the kit has one set of extraction rules. The FF timing of the views and of sign-off uses the same wire values as SS.
- The block's constraints bound each reset input by one core period with ``-ignore_clock_latency``, and the models' checks on the reset ports include the clock insertion of the register that they reach. A top that uses the models must therefore shorten that bound on each reset port by the model's late insertion of that port's clock (344.0 ps for ``core_rst_n``, 199.5 ps for ``rxa_rst_n`` and 192.3 ps for ``rxb_rst_n`` at SS, and 207.0, 123.7 and 115.4 ps at FF).
