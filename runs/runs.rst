Runs
====

Each row is one run of the flow or of a sign-off group that decided something. Timing is setup at SS with 5% derates and the specified uncertainty, in the ``func`` mode, unless the row says otherwise. Cell counts leave out taps, fill and macros. A dash means the stage did not measure that figure.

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
