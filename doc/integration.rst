Skardu-ELF integration notes
============================

Skardu-ELF is delivered as one flat hard block, ``skardu_elf``, for ASAP7. It is a rectangle about 176 um wide and 220 um tall (the LEF gives the exact outline), with signal pins on M4 to M7 and supply pins on M9. Eight of these slices sit on the emulation interconnect die. Each slice connects two local emulation dies on its west edge to SerDes link adapter A on its north edge and adapter B on its south edge. The signals at the pins, the flit format and the register map are given in *Skardu-ELF interface*, and the structure and budgets behind them in *Skardu-ELF specification*. These notes give what you need to place, clock, reset, power and connect the block.

Pins
----

============  ==========  ==================================================================  =====
Edge          Layers      Ports                                                               Pins
============  ==========  ==================================================================  =====
west, upper   M4, M6      ``rxa_clk``, ``rxa_rst_n``, ``rxa_data[63:0]``, ``rxa_frame``,      133
                          ``txa_clk``, ``txa_data[63:0]``, ``txa_frame``
west, lower   M4, M6      ``rxb_*``, ``txb_*``, as for die port A                             133
north         M5, M7      ``adpa_in_flit[287:0]``, ``adpa_in_valid``, ``adpa_in_ready``,      580
                          ``adpa_out_flit[287:0]``, ``adpa_out_valid``, ``adpa_out_ready``
south         M5, M7      ``adpb_*``, as for adapter A                                        580
east          M4, M6      ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``,              37
                          ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
top           M9          ``VDD``, ``VSS`` straps
============  ==========  ==================================================================  =====

Each receive clock pin sits in the middle of its own port's lanes. The order of the other pins along each edge is given in the LEF. Route signals to the block on M1 to M7 only, because M8 and M9 over the block carry its power grid.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock
     - How to drive it
   * - ``core_clk``
     - From the chip PLL at 1.35 GHz. The block's own tree adds about 380 ps of insertion delay with at most 60 ps of skew. The adapter ports are timed against the mean arrival of ``core_clk`` at the block's registers, so balance the adapters' clock to that point and not to the ``core_clk`` pin.
   * - ``rxa_clk``, ``rxb_clk``
     - Forwarded by each emulation die with its data, 1.35 GHz within 200 ppm, asynchronous to ``core_clk`` and to each other. Center the clock in the eye: data must be valid from 220 ps before to 220 ps after each rising edge at the block's pins. Inside the block each lane is matched to the 200 ps receive clock insertion within 70 ps. The ±220 ps window applies at the block's pins, so take any skew of the package or chip routing between the die and the pins out of the die's own eye.
   * - ``txa_clk``, ``txb_clk``
     - Outputs, ``core_clk`` inverted. The data lanes change within 60 ps of the forwarded clock's falling edge at the pins. Sample them on the rising edge, in the middle of the word.
   * - ``scan_clk``
     - 100 MHz, used only in scan shift, with ``scan_mode`` and ``scan_en`` high. Hold ``scan_mode`` and ``scan_en`` low in functional operation.

Resets
------

Each clock domain has its own active-low reset: ``core_rst_n`` for ``core_clk`` and ``rxa_rst_n`` and ``rxb_rst_n`` for the receive clocks. You can assert each one asynchronously, and the block releases it through its own synchronizer. Follow these rules:

- Hold a reset low for at least 3 cycles of its own clock.
- Keep that clock running while the reset is low.
- Assert and release the three resets in any order. Each can also be asserted alone during traffic.

While ``core_rst_n`` is low, ``adpa_in_ready`` and ``adpb_in_ready`` are low and ``adp*_out_valid`` goes low, so no adapter transfer takes place. Both receive FIFOs close and drop incoming words. A receive FIFO reopens within 24 cycles of the slower clock after the later of its two resets ends. The outcome of each reset alone is given in *Skardu-ELF interface*, section "Resets".

Link restart
------------

A reset loses the flits in a receive buffer together with their link credits, so the die and the slice restart the link. Your die must implement the following:

1. Count link credits. Start with 6 after a restart. Spend one on every flit header word, and add one for every payload word whose frame lane is high and the count in every link-credit word.
2. Count each frame's payload words (4 *L* after a frame header word of length *L*), so that you can tell payload from other words.
3. On a restart word, drop any frame you are receiving, stop sending flits, set your link credits to 6 and send one link acknowledgment word (frame lane high, ``data[63:60]`` = 1).
4. Send flits again from the word after the acknowledgment.

After a core reset the slice's transmit lanes stay idle for 1,040 cycles after the reset ends, so that a die cut off in the middle of a frame finishes counting its payload, and then the restart word follows. After a receive reset alone the restart word comes between frames once the receive buffer is empty. The slice drops every received word from the restart until it sees your acknowledgment.

To keep one flit per five cycles on a receive port, send your next header word within 16 cycles of sampling a returned link credit. The slice uses the other 14 of the 30 cycles that 6 credits cover.

Adapter ports
-------------

Each adapter interface is valid/ready in each direction on ``core_clk``. A flit moves at a rising edge at which valid and ready are both high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Rule
   * - ``adp*_in_flit``, ``adp*_in_valid``
     - Driven by the adapter, valid at the block's pins at most 480 ps after a clock edge and stable until the next edge. They go straight into edge registers.
   * - ``adp*_in_ready``
     - Driven from a register. The block takes the flit at this edge if valid is high.
   * - ``adp*_out_flit``, ``adp*_out_valid``
     - Driven from registers, valid at the pins within 260 ps of the clock edge, which leaves the adapter 480 ps. Once valid is high it stays high, with the flit unchanged, until the flit is taken. Valid does not wait for ready.
   * - ``adp*_out_ready``
     - Must reach the block's pin at most 480 ps after the clock edge. It is used before a register, because it enables the clock gates of the output register within the 238 ps left inside the block, so the block offers the next flit at the edge after a transfer.

The I/O delays are set against the mean arrival of ``core_clk`` at the block's registers, with 480 ps maximum and 0 ps minimum, a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output. Crossbar flits and the block's credit flits alternate at each adapter output when both wait, so crossbar traffic gets at least half of the output cycles.

Power
-----

The supply pins are the block's M9 straps. The block's grid is designed to be fed from the die's micro-bumps over the slice: a 40 um array with VDD and VSS on alternate sites, each bump on a 16 um pad on M9. Place the bumps over the block on that array so that every pad lands on the block's M9 straps of its own rail.

The block's static drop is held within 2% of the supply on each rail, measured from those bumps down to the cells and macros. The drop in the package, the bumps and the chip's grid above the block comes on top of it, because drops along a supply path add. Give your levels the remainder of the chip's budget and not the full figure.

The 16 macros' clocks are not gated, and they draw about 3.6 mW each at 1.35 GHz, 58 mW in all, over two arrays in the west half of the block. The standard cells' power at the workload's activity is recorded with the routed results.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: 14 on ``core_clk`` and one on each receive clock. The scan cells have inverting outputs, so a chain of odd length returns its input inverted. Shift at 100 MHz with ``scan_mode`` and ``scan_en`` high. The shift constraints give the tester 0 to 4 ns on every input and output, counted from the mean ``scan_clk`` arrival at the registers, as the adapter budgets count from the mean ``core_clk`` arrival. Each scan input carries its own port buffer and hold delay, and the functional inputs may change freely while the chains shift. The chain lengths and order are in the netlist.

Hand-off views
--------------

=======================  =====================================================================
View                     Contents
=======================  =====================================================================
GDS                      Layout of the block with the macros merged
LEF                      Outline, pins by edge and layer, routing blockages and supply pins
Liberty                  Timing model of the block at SS and FF, one for ``func`` and one for
                         ``shift`` at the tester's 100 MHz
netlist                  Routed Verilog netlist with the scan chains stitched
SPEF                     Parasitics extracted from the routed layout, at SS and FF
SDC                      Constraints for ``func`` and for ``shift`` in plain SDC, with the port
                         budgets' reference register written out, one file for each corner
                         where no one register serves both (``constraints.txt`` lists them)
lane skew report         Per-lane skew of both directions of both die ports, at SS and FF
=======================  =====================================================================

``make views`` builds every view into ``build/views/`` from a clean checkout.

Estimates
---------

The ``fakeram_256x64`` macros have a typical-corner Liberty view only. Sign-off derates its timing by 10%, and its clock power of 1.345 pJ per edge stands for the specified 3.5 mW per active macro. Every figure that rests on the macros is therefore an estimate: timing through the macros and their read-data registers, the block's Liberty arcs through those paths, the macro power and the static IR drop that includes it. Check those paths again if a characterized macro replaces this model.
