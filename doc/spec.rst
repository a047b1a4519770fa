Skardu-ELF specification
========================

Skardu-ELF is one slice of the emulation interconnect die. It carries cut-net values between two local emulation dies and two SerDes link adapters. Each local die has a die port on the west edge, with 64 data lanes and a frame lane in each direction. Adapter A sits on the north edge and adapter B on the south edge, each with a 288-bit valid/ready interface in each direction. A pipelined 4x4 crossbar joins the four sources to the four sinks. A frame assembler for each local die collects the flits of one emulated cycle in a frame slot, and a barrier unit decides when a frame is complete, releases it to its die and returns credits to the sources.

The block is implemented flat as one level, ``skardu_elf``, on ASAP7 with a 1.35 GHz core clock. It holds about 80,000 placed standard cells and 16 ``fakeram_256x64`` macros. What you can see at the ports and registers (the flit format, the words on the die lanes, the register map and the outcome where requests meet) is given in *Skardu-ELF interface*, the contract that the testbench is written from. This document gives the structure behind those ports, its timing, its floorplan and the derivation of its sizes and margins.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 14 66

   * - Unit
     - Count
     - Clock
     - Function
   * - ``die_rx``
     - 2
     - receive clock, then ``core_clk``
     - Captures the 64 data lanes and the frame lane at the pins, tracks the framing and writes the header and payload words of each flit into a 16-word Gray-pointer FIFO. Idle words are never written. The read side delivers the words in ``core_clk``.
   * - ``flit_packer``
     - 2
     - ``core_clk``
     - Assembles a 288-bit flit from a header word and four payload words, keeps a two-flit queue, applies the end-to-end credit rule to the head flit, returns link credits and hands configuration flits to ``config_regs``.
   * - ``edge_in``
     - 2
     - ``core_clk``
     - Registers the adapter's flit and valid at the pins and drives a registered ready from a two-entry skid buffer.
   * - ``edge_out``
     - 2
     - ``core_clk``
     - Drives the adapter's flit and valid from registers at the pins. Its skid buffer faces the crossbar, and it alternates between crossbar flits and the barrier's credit flits. It discards a configuration flit from the crossbar.
   * - ``route_table``
     - 1
     - ``core_clk``
     - Maps a destination die to a crossbar output. Four ports read it in one cycle, and configuration writes it.
   * - ``xbar``
     - 1
     - ``core_clk``
     - Input queue and route lookup for each input, round-robin arbitration for each output, switch and output registers, and a repeater stage on the north-south span.
   * - ``barrier``
     - 1
     - ``core_clk``
     - Tracking table for each source die, local die and cycle parity. Counts data flits and markers, decides completion, releases frames and generates credit flits.
   * - ``frame_asm``
     - 2
     - ``core_clk``
     - Two frame slots of 256 flits, each slot four ``sram_sp_256x64`` wrappers. Writes one flit per cycle and drains one 64-bit word per cycle. Takes credit flits off toward its packer and transmit lanes.
   * - ``die_tx``
     - 2
     - ``core_clk``
     - Chooses the next word on the transmit lanes (frames, credit words, link credits, configuration answers, restart), drives the output registers at the pins and forwards the clock.
   * - ``config_regs``
     - 1
     - ``core_clk``
     - Registers read and written by in-band configuration flits.
   * - wrappers
     -
     -
     - ``sram_sp_256x64``, ``clock_gate``, ``clock_mux``, ``clock_forward``, ``sync_2ff``, ``reset_sync``, ``domain_reset``.

A die sends a flit as five words: a header word with the frame lane high and four payload words. ``die_rx`` captures each word on the die's forwarded clock and writes it into its FIFO. ``flit_packer`` reads the words in ``core_clk``, builds the flit in its flit register and moves it into its two-flit queue. The head of the queue enters crossbar input 0 or 1 when the credit rule allows it. A configuration flit from a die never enters the crossbar. It acts on ``config_regs`` and is answered on the same die's transmit lanes.

Adapter flits enter through ``edge_in`` at crossbar inputs 2 and 3. The crossbar looks up every flit's destination in ``route_table`` and switches it to one output. Outputs 2 and 3 lead through ``edge_out`` to the adapters. Outputs 0 and 1 lead to the frame assemblers, which write each data flit's payload into the slot of its parity and take off credit flits for their die. A configuration flit that reaches any output is discarded there and sets ``STATUS.stray_config``.

The barrier counts data flits and markers at the crossbar's lookup stage, so that its decision overlaps the rest of the crossbar pipeline. When a frame is complete and the die's previous frame has drained, the barrier releases it. The frame assembler then drains the slot through ``die_tx`` one word per cycle, and the barrier sends a credit flit to every source in the die's mask. Credit flits are routed like any other flit.

Crossbar ports
--------------

==========  =====================  ===========================
Index       Input                  Output
==========  =====================  ===========================
0           packer of die A        frame assembler A
1           packer of die B        frame assembler B
2           adapter A (north)      adapter A (north)
3           adapter B (south)      adapter B (south)
==========  =====================  ===========================

Any input can reach any output, including a local die sending to the other local die or to itself. Every output arbitrates round-robin among the inputs that wait for it and passes one flit per cycle. Flits of one input keep their order at every output.

The crossbar pipeline has four stages: the input skid buffer and queue, the route lookup, arbitration with the switch, and the output register. The route lookup stage also drives the barrier's four count lanes, one for each input. Flits between the north and south edges cross about 220 um, so a repeater register stands on that span between the switch and the far edge.

Credits and the barrier
-----------------------

The bit positions of every field named here are given in *Skardu-ELF interface*, sections "Flits", "Link credits" and "End-to-end credits".

Link credits
~~~~~~~~~~~~

Each die port has its own link-level flow control, because the port has no ready lane and an adapter can hold its ready low for any length of time. The die holds ``LINK_CREDITS`` = 6 link credits, one for each flit that the slice's receive buffer can hold. It spends one on each flit header word and gets one back when a flit leaves the buffer, whether into the crossbar, to the configuration registers or dropped. ``die_tx`` returns link credits without delaying a drain: during a frame's payload words as a high frame lane, which the die can tell from data because it counts the payload words, and between frames as link-credit words. A die that sends beyond its link credits has words dropped and sets ``STATUS.rx_overflow``. The buffer can never overflow for a die that keeps to its credits, at any receive clock offset, because idle words are never stored.

End-to-end credits
~~~~~~~~~~~~~~~~~~

Each packer holds a credit count and an open flag for every destination die and each emulated cycle parity. Only data flits spend credit. A data flit waits at the head of the queue until its destination's credit of its parity is open and above zero. A marker waits only for the open flag, and it closes the flag and zeroes the count when it is sent. Credit and configuration flits never wait for credit. A source whose share is spent can therefore always end its cycle.

After a core reset and after a write of ``CONTROL.load_credit``, only parity 0 has credit. Every destination's parity-0 count is loaded with ``CREDIT_INIT`` and opened, and its parity-1 count is zero and closed. The first credit for parity 1 comes from the release of cycle 0. Starting with credit for both parities would let a source send cycle 2 into slot 0 while cycle 0 is still draining from it, and cycle 3 into slot 1 while cycle 1 drains.

Counting and completion
~~~~~~~~~~~~~~~~~~~~~~~

The barrier keeps, for each local die, parity and source die, the number of data flits counted and the marker's count with a flag that the marker has arrived. Up to four flits of one source can reach the lookup stage in one cycle. The barrier merges equal sources among the four lanes and updates the entry once, with a bypass so that an update in the next cycle sees this one. A die's frame of cycle *c* is complete when every source in its mask has sent its marker of that parity, each count equals its marker's count, and no flit of cycle *c* for that die is still in the crossbar. A data flit is in the crossbar from its count until the frame assembler takes it from the crossbar output, and its macro write follows at the next edge. Credit flits and configuration flits are never counted.

Release and credit return
~~~~~~~~~~~~~~~~~~~~~~~~~

A complete frame is released as soon as the die's previous frame has finished draining. Release starts the drain of the frame's slot and clears the slot's tracking entries. It also sends one credit flit to every source in the mask, with the amount ``SHARE`` and the parity of cycle *c* + 1, whose slot has just finished draining. A credit flit for a local die is taken off at the frame assembler, applied to that die's packer and repeated to the die as a credit word between frames.

These rules give the protocol its invariants. A source's credit for a parity is restored only when the slot of that parity has drained. No slot is then written while it drains, and a source is at most one emulated cycle ahead of a die's frames. Markers never wait for credit, so a source with its share spent can still end its cycle and no frame waits for a marker held back by credit. Every source must send every offset it owns in every cycle, because an offset that nobody wrote still holds the data of two cycles before.

Each slot stores the payload of flit offset *i* at address *i* of its four macros, 64 bits in each. The drain reads macros 0 to 3 at address 0, then at address 1 and so on, one macro per cycle, so a full slot of 256 flits drains in 1,024 cycles.

Pipeline and barrier latency
----------------------------

The barrier decision runs from the edge at which an adapter input register takes the last flit of a die's emulated cycle to the first word of the release on the die's transmit lanes, and to the first credit flit in an adapter output register. It must take at most 11 core cycles when nothing else competes. The pipeline below takes 10.

=====  ==============================================  ==============================
Cycle  Release path                                    Credit path
=====  ==============================================  ==============================
0      adapter input register takes the last flit
1      skid buffer and crossbar input queue
2      route lookup, barrier lane merge
3      barrier read-modify-write of the table entry
4      done bit of the entry
5      completion reduce over the source mask
6      release decision                                release decision
7      SRAM read of word 0                             credit flit built
8      read data register in the macro channel         adapter output arbitration
9      drain pipeline register                         output skid buffer
10     transmit output register (frame header word)    adapter output register
=====  ==============================================  ==============================

The frame header word is formed from the release decision and travels one stage ahead of payload word 0. Payload word 0 follows it at cycle 11 with no gap. The last flit itself passes the switch at cycle 3 and the output register at cycle 4. The frame assembler takes it from the output register at the edge that ends cycle 4, which retires it from the barrier's in-flight count in time for the decision at cycle 6, and it is written into its slot at cycle 5, before the release. A second flit of the frame that reaches the same frame assembler in the last cycle leaves the output register one cycle later and delays the decision by that cycle.

Sustained rates
---------------

=================================  ===================  ====================================================
Port                               Rate                 Set by
=================================  ===================  ====================================================
adapter input and output           1 flit per cycle     one 288-bit transfer per edge
crossbar input and output          1 flit per cycle     one switch slot per output per cycle
frame assembler write              1 flit per cycle     four macros written in parallel, in bursts
die receive port                   1 flit per 5 cycles  five 64-bit words a flit on the receive lanes
die transmit drain                 1 flit per 4 cycles  one 64-bit word per cycle from one macro at a time
=================================  ===================  ====================================================

At an adapter output the round-robin between crossbar flits and credit flits gives crossbar traffic at least half of the cycles while credit flits wait. In practice credit flits take far less. A release sends at most one credit flit for each source in the mask (64 at ``NUM_DIES`` = 64). A die's full 256-flit frame takes 1,024 cycles to drain, so the two dies' credit flits take at most 128 of those 1,024 cycles, shared between both adapter outputs.

The die receive rate of one flit per five cycles holds only while link credits come back in time. The loop that this needs is derived under "Receive buffer and link credits" below.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Clock
     - Source
     - Period in the SDC
     - Notes
   * - ``core_clk``
     - input port, chip PLL
     - 740.7 ps
     - 1.35 GHz at SS, 0.63 V, 100 C
   * - ``rxa_clk``, ``rxb_clk``
     - input ports, forwarded by die A and die B
     - 740.5 ps
     - asynchronous to ``core_clk`` and to each other, the period covers a die 200 ppm fast
   * - ``txa_clk``, ``txb_clk``
     - output ports
     - from ``core_clk``
     - generated clock on the output port, ``core_clk`` inverted
   * - ``scan_clk``
     - input port
     - 10 ns
     - scan shift only, 100 MHz

The modes are ``func`` and ``shift``. In ``func``, ``scan_mode`` and ``scan_en`` are low. In ``shift`` both are held at 1 by case analysis, and a ``clock_mux`` at the root of each of the three register clocks (``core_clk``, ``rxa_clk`` and ``rxb_clk``) gives every register ``scan_clk``. The shift SDC defines ``scan_clk`` alone.

The clock domain crossings are the two Gray-pointer FIFOs, the reset synchronizers and the FIFOs' closed flags, which cross with the pointers. Every crossing passes through a two-flop synchronizer. Each crossing is bounded by ``set_max_delay`` of one core period (740 ps) with its hold check cut, so that the bits of one Gray pointer value reach the synchronizer within one period of each other and only one bit is ever in flight.

Clock gates are ``clock_gate`` wrappers around ICG cells. The clocks of the 16 macros are not gated.

Memories
--------

The 16 macros are ``fakeram_256x64`` behind the ``sram_sp_256x64`` wrapper. Each frame assembler has two slots of four macros. The macro is 16.72 um wide and 42 um tall. All of its signal pins (64 read data, 64 write data, 8 address, write enable, chip enable and clock) sit on its left edge on M4, and it blocks M1 to M4. It is placed only in R0 or MY, with its pins facing a logic channel. Both orientations keep the pins in the same order from bottom to top, so the channel registers of every macro line up in the same way.

The macro has one Liberty view, for the typical corner. Sign-off derates its timing by 10%, and every figure that rests on it (timing through the macros and their power) is an estimate. Its clock-to-output is 218 ps (240 ps derated), so read data is registered in the channel next to the macro. Its input setup and hold are 50 ps each.

The Liberty gives 1.345 pJ for each clock edge, which is 3.6 mW for a macro clocked at 1.35 GHz. That figure stands for the specified 3.5 mW per active macro. The macro clocks run all the time, so all 16 macros carry it in the static IR drop analysis, and no separate per-macro power is added on top, which would count each macro twice.

Sizing parameter
----------------

``NUM_DIES`` is the number of tracked emulation dies. It is 64 as planned, and any value from 16 to 96 is accepted. It sizes the part of the design that scales:

- the packers' credit tables, with a count and an open flag for every destination die and parity,
- the routing table, with two bits for every die,
- the barrier's tracking table for every local die, parity and source die, with its four read and write lanes.

The first estimate, before scan, clock tree and repair, is given below. At ``NUM_DIES`` = 16 the parts that scale shrink to a quarter, which removes over a third of the total.

=================================================  =======================
Part                                               Cells at NUM_DIES = 64
=================================================  =======================
barrier tracking table and its four lanes          22,000
packers with credit tables                         8,000
crossbar with queues and repeaters                 16,000
adapter edges and skid buffers                     5,000
receive fronts, FIFOs, transmit and drain          6,000
frame assemblers, routing table, configuration     8,000
total before scan, clock tree and repair           65,000
=================================================  =======================

``NUM_DIES`` is set from the first full synthesis, within its range, to the value that comes nearest 80,000 placed cells. The measured cell count and the value chosen from it are recorded in the table of runs.

Resets
------

Each domain has its own active-low reset input: ``core_rst_n``, ``rxa_rst_n`` and ``rxb_rst_n``. No ASAP7 scan flip-flop has an asynchronous reset, so every register outside the reset path uses a synchronous one.

Reset pipeline
~~~~~~~~~~~~~~

Each reset input enters a ``domain_reset`` in its own domain. Inside it, a ``reset_sync`` (two flip-flops with asynchronous clear) asserts at once and releases on the clock. Its output then passes through two more timed register stages in the same domain:

========  ====================  ===========================================================
Stage     Output                Used by
========  ====================  ===========================================================
first     ``rst_early``         the adapter ready registers
second    ``rst``               all other logic of the domain
========  ====================  ===========================================================

Both edges of ``rst_early`` and ``rst`` are therefore synchronous and timed like data. ``rst`` fans out to thousands of registers and is buffered as an ordinary net, which gives it a full cycle. An asynchronously asserted reset fed straight into synchronous resets could miss a register by one edge or make it metastable. The ready registers see the reset one edge before the logic behind them, so a flit accepted at the edge where the reset begins is never taken by logic already in reset. A ready register is also held low while ``rst`` is high, so it rises one edge after the logic behind it leaves reset.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does
   * - ``core_rst_n``
     - Resets the packers, crossbar, barrier, frame assemblers, transmit framing and registers to their reset values, and loads the credits as after a credit load. ``adpa_in_ready`` and ``adpb_in_ready`` go low one edge before the rest, and ``adp*_out_valid`` goes low. The read side of each receive FIFO closes, so both FIFOs close and drop incoming words. The transmit lanes go idle, and both die ports restart their links after the 1,040-cycle gap.
   * - ``rxa_rst_n``
     - Resets die port A's capture registers, framing and FIFO write side. The FIFO closes on both sides, drops a partly received flit and reopens empty. Complete flits already in the packer go on. Die port A restarts its link between frames once its receive buffer is empty.
   * - ``rxb_rst_n``
     - As for ``rxa_rst_n``, for die port B.

Receive FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two sides of a receive FIFO are reset by different inputs, and neither may clear its pointer while the other still uses it. Each side has a closed flag, and each side's closed flag and Gray pointer cross to the other side through two-flop synchronizers. The handshake runs in four steps:

1. A side that enters reset closes at once and freezes its pointer.
2. The other side, seeing it closed, closes as well and freezes its own pointer.
3. Each side clears its pointer to zero only once it sees the other side closed.
4. The write side reopens first, once its reset has ended, the core reset (which reaches it through its own synchronizer) has ended, its pointer is zero and it sees the read side closed with a zero pointer. The read side reopens once its own reset has ended and it sees the write side open with a zero pointer.

A closed write side drops every word. A closed read side delivers none. Neither side therefore reads stale words or a pointer that jumped by several Gray bits against a live pointer, at the start of a reset or at its end.

Link restart
~~~~~~~~~~~~

A reset loses the words in a receive buffer and with them their link credits, and without a restart the die port would hang. Both ends therefore restart the link, as given in *Skardu-ELF interface*, section "Link restart". A reset also clears all that the slice knew of its earlier restart words, and the die may hold an acknowledgment for any length of time, so an acknowledgment that arrives after a reset can answer a restart word from before it. A single restart word cannot be told apart from such an old one without state that outlives the reset. The restart therefore takes two steps, 0 and 1, each a restart word that names its step and an acknowledgment that returns it, and only the acknowledgment of step 1 brings the link up.

``die_tx`` keeps two restart words at least ``RESTART_SPACING_CYCLES`` = 64 cycles apart, and the die acts on a restart word within 32 cycles of its arrival. A word crosses from the transmit register to the die's pins within a cycle, and a word from the die's pins to the packer's decision in at most 16 cycles while the link is down, because the packer then takes every word at once. By the table of section "Receive buffer and link credits" a word reaches the packer's flit register 6 cycles after it is at the pins and the packer's decision a cycle later, so 16 leaves more than half for the clock phase and margin. So when the first restart word after a reset goes out, the die has acted on every earlier one, and every acknowledgment that it sent before acting on the latest has already reached the packer and been dropped. The die acknowledges only its latest restart word, so after a reset it holds at most one old acknowledgment, and its acknowledgments arrive in the order of the restart words. An old acknowledgment of step 1 is dropped while the slice waits for step 0. An old acknowledgment of step 0 can end that wait early, but the die sends no flit after acknowledging step 0, and the first acknowledgment of step 1 after the slice's step-1 word can only answer that word. The die then holds exactly 6 link credits for an empty buffer. Flits that the die sends after a reset and before the restart word that the reset causes are dropped with the words that the reset finds in the receive FIFO.

The packer keeps the link state. It drops every word from a reset of the core or of the port's receive domain until the acknowledgment of step 1, without returning a link credit, and accepts flits from the next word on. It takes an acknowledgment only for the restart word that ``die_tx`` sent last and only with that word's step. ``die_tx`` sends step 0 after the reset and step 1 once the packer has taken the acknowledgment of step 0. Link credits not yet returned when a restart word goes out are discarded. The receive front tracks flit framing in the receive domain and does not see the restart. It counts the four payload words of a flit that the restart cut, and an acknowledgment inside that count ends the cut flit and sets no status bit.

``die_tx`` starts the restart with step 0 at the end of the idle gap after a core reset and at every reopening of the receive FIFO, and the packer's link goes down whenever the FIFO is closed. After a reset of a receive domain alone, the step-0 word is therefore sent between frames once the FIFO has reopened and the receive buffer behind the port is empty. A step-0 word that goes out while a long receive reset still holds the FIFO closed, at the end of the gap after a core reset, is followed by another once the FIFO reopens, and a receive reset during the gap does not shorten it. After a core reset the die may be part way through a frame and still counting payload words. The transmit lanes therefore stay idle for ``RESTART_IDLE_CYCLES`` = 1,040 cycles after the core reset ends, longer than a 1,024-word payload, and the step-0 word is then the first word that is not idle, ahead of any credit word that waits. A frame waits until it has gone out in any case, because the die would count a restart word inside a frame's payload as payload.

Adapter output register in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output register bank of ``edge_out`` is clocked through a few clock gates whose enable is ``out_ready`` or not valid or ``rst``. Without the reset term a core reset with ``out_ready`` low would leave the gate closed, and ``out_valid`` could stay high through the reset. The reset term is combined with not-valid from registers ahead of the last gate, so the last gate is the only logic between the ``out_ready`` pin buffer and the gate enables and the late ready path is unchanged.

Scan and test
-------------

Every register except those inside the reset synchronizers is a scan flip-flop, ``SDFHx1`` as mapped, which timing repair may size up to ``SDFHx4``. It has a QN output only. Each chain therefore inverts at every stage, and a pattern shifted through a chain of odd length comes out inverted. There are 16 chains:

- 14 chains in the core domain, balanced by length,
- one chain in the ``rxa_clk`` domain and one in the ``rxb_clk`` domain.

No chain crosses from one clock tree to another, and no chain ends on the first stage of a synchronizer. The test enable of every clock gate is tied to ``scan_en``, so every register shifts while ``scan_en`` is high. The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

In ``shift`` the tester may change ``scan_in`` at the rising edge of ``scan_clk`` (the shift constraints allow 0 to 4 ns), while the chain's first register sees that edge only after the whole clock tree, about 300 ps at SS. Each scan input therefore carries hold delay cells about as long as the tree. With ``scan_en`` high every scan flip-flop takes SI and every clock gate passes its clock, so the shift constraints cut the paths into D and into the gates' enables, and the tester holds the functional clock inputs low.

Floorplan
---------

The core is a rectangle 1.25 times as tall as it is wide, about 176 um wide and 220 um tall at 62% starting utilization of standard cells and macros over the core area. The tall shape gives the die ports and the frame assemblers a long west edge, and the crossbar spans the 220 um between the adapters.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - West strip, 15 um wide
     - Each die port's capture registers, receive FIFO, transmit registers and ``clock_forward``. Die A is in the upper half and die B in the lower half. Each receive clock pin sits in the middle of its lanes.
   * - Macro arrays, about 93 um wide
     - Frame assembler A's eight macros east of the strip in the upper half, frame assembler B's in the lower half. Each slot is two columns of two macros facing a 12 um channel, the left column in MY and the right column in R0. The slot's write and read registers sit in that channel. The backs of the two slots face each other with only the halo between them.
   * - Middle channel, about 34 um tall
     - The packers, between the two macro arrays and next to their FIFOs.
   * - East region, about 68 um wide
     - The crossbar, barrier, routing table and configuration registers.
   * - North and south strips, about 9 um deep
     - Adapter A's edge registers along the north edge and adapter B's along the south edge, under their pins.

============  ==========  ====================================================================
Edge          Layers      Ports
============  ==========  ====================================================================
west, upper   M4, M6      ``rxa_clk``, ``rxa_data``, ``rxa_frame``, ``txa_clk``, ``txa_data``,
                          ``txa_frame``
west, lower   M4, M6      ``rxb_*`` but ``rxb_rst_n``, ``txb_*``
north         M5, M7      ``adpa_*``
south         M5, M7      ``adpb_*``
east          M4, M6      ``core_clk``, ``core_rst_n``, ``rxa_rst_n``, ``rxb_rst_n``, ``scan_clk``,
                          ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
============  ==========  ====================================================================

Signals route on M1 to M7. M8 and M9 carry only the power grid.

Clock tree
----------

The ``core_clk`` tree is built from the east edge toward the middle of the core, with at most 60 ps of skew and 380 ps of insertion delay. The macros' clock pins are joined to the register tree after it is built, not to a separate tree. After routing, the two stages of the core reset synchronizer are moved to the leaf within 60 um whose early arrival is about 8 ps (at SS) after the median. The hand-off model turns the reset input's recovery check into a setup arc less the synchronizer's early arrival, and a budget through the model adds the late arrival of the reference register near the mean, so a synchronizer clocked earlier than that register makes the model of ``core_rst_n`` pessimistic by more than the insertion spread.

Each clock input passes a port buffer (``BUFx6f`` in SLVT, fast so as to add little insertion) and then its ``clock_mux``, both beside the pin. The muxes' test inputs (``scan_clk``, ``scan_mode`` and its inverse) cross the core from the east edge to the receive muxes at the west edge, so each of these nets starts at a ``BUFx12f`` beside its driver and has a repeater halfway to each mux and one beside it.

The transmit registers and the ``clock_forward`` cell of each die port hang on one local branch of the ``core_clk`` tree. ``clock_forward`` holds an inverter, a delay cell and a drive (``INVx4``, ``HB3xp67``, ``BUFx3``) matched to the transmit register's clock-to-output and its lane inverter at SS and FF, so that the forwarded clock's falling edge leaves with the data.

Each receive clock has its own small tree over its port's capture registers and FIFO write side, with 200 ps of insertion. Each receive lane's port buffer and reset gate are the same cells on every lane, in a row beside its pin, and its data path is padded with delay cells so that its pin-to-capture delay is within 70 ps of that insertion at SS and FF. The padding is measured on the path from the lane's pin only, since the reset gate also brings the receive reset register's path to the capture register.

Power grid
----------

The grid has followpin rails on M1 and M2, straps on M5 and M6, and a mesh on M7 to M9. The M5 straps also cross the macros' M4 supply pins. The M9 straps are the block's supply pins. The drop is judged from the die's micro-bumps over the slice. The bumps stand on a 40 um array, with VDD and VSS on alternate sites, each on a 16 um M9 pad, and each pad's footprint on the straps is a feed point. The M8 and M9 straps over the macro arrays are widened, and the static drop is run at the floorplan stage with the expected loads. It must stay within 2% of the supply on each rail.

Sizes and margins
-----------------

Outline
~~~~~~~

The core area follows from the area to be placed and the starting utilization, and the sides from the aspect ratio:

::

   A_core = (A_macros + A_cells) / 0.62
   W      = sqrt(A_core / 1.25)
   H      = 1.25 W

The macros take 16 x 16.72 um x 42 um = 11,236 um2. The standard-cell estimate is 80,000 cells at an average of 0.16 um2, 12,800 um2. About a quarter of the cells are ``SDFHx1`` at 0.36 um2, and the rest average about 0.09 um2. That gives an area of (11,236 + 12,800) / 0.62 = 38,768 um2, so W = 176 um and H = 220 um. Redo the calculation with the placed standard-cell area when it is measured, and round W to the 0.054 um site and H to the 0.27 um row.

Macro columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

A column is one macro wide (16.72 um) and two macros tall (84 um). One die's array is four columns and two 12 um channels, 4 x 16.72 + 2 x 12 = 90.9 um, about 93 um with halos. The columns fit a half height of 110 um with 9 um for an edge strip and 17 um toward the middle channel.

A channel serves four macros, whose 139 signal pins each face it on M4 at a 0.288 um pitch. It holds the slot's 256 write-data and 256 read-data registers with the address and enables, about 530 ``SDFHx1`` (193 um2) and about as much again in multiplexers and buffers. That is about 400 um2 of the 12 x 84 = 1,008 um2 channel, 40%. The rest is left for the pin escapes on M4 and for the vertical wiring on M3 and M5 (333 and 250 tracks across 12 um), which the M5 power straps share.

Edge strips and pins
~~~~~~~~~~~~~~~~~~~~

Each adapter edge holds about 1,750 registers (the input register and its two-entry skid buffer, the output register and its two-entry skid buffer, each 289 bits), 632 um2, and about 900 um2 with their multiplexers. Spread along the 176 um edge at 60% density, that is a strip about 9 um deep. The 580 pins of an adapter along 176 um need one pin per 0.30 um, which two layers give at 0.6 um each, a dozen M5 tracks apart.

Each die port's half of the west strip is 15 x 110 = 1,650 um2. Its cells are the FIFO's 1,040 storage registers (16 words of 65 bits), 130 capture and transmit registers, the pointers and synchronizers, the read multiplexer and the lane padding, about 600 to 700 um2, about 40%. The spare room is for the padding and the receive clock tree. A die port has 133 pins in its 110 um, one per 0.83 um.

The middle channel is 220 - 2 x 9 - 2 x 84 = 34 um tall. The two packers, estimated at 8,000 cells and 1,300 um2, fill about 40% of its 34 x 93 um.

Receive buffer and link credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive buffer of a die port holds ``LINK_CREDITS`` = 6 flits of five words. In the worst case, when the crossbar input is stalled, the packer's queue holds 2 flits, its flit register holds 1 and the FIFO holds the other 3 (15 words). The sixteenth FIFO word is a spare. The write side sees the read pointer up to 3 edges late, and the spare word covers the reads it has not yet seen, so a die that keeps to its credits never finds the FIFO full. Sixteen words also keep the pointers at 5 Gray bits.

The die can send one flit per five cycles only if a credit comes back within 6 x 5 = 30 cycles of being spent. The slice uses 14 of them:

========================================================  ==========================
Step                                                      Cycles after the header
                                                          word at the pins
========================================================  ==========================
last payload word at the pins                             4
capture register                                          5
FIFO write and write pointer                              6
pointer through the synchronizer, with one edge of phase  9
last word read into the packer's flit register            10
packer queue and credit check                             11
crossbar input takes the flit, link credit returned       12
transmit output register                                  13
die samples the credit, half a period later               14
========================================================  ==========================

That leaves the die 16 cycles from sampling a returned credit to putting its next header word on the pins. Between frames a link credit waits behind any restart, configuration-answer and credit words, and the loop is then longer than 30 cycles for a while.

Restart gap
~~~~~~~~~~~

The longest frame has a payload of 4 x 256 = 1,024 words. The last frame header word that can leave before a core reset takes effect leaves at most two edges after the reset is asserted, and the die then counts at most 1,024 payload words. The gap of 1,040 idle cycles is counted from the end of the reset, which lasts at least 3 cycles and takes another 4 edges to release through the reset pipeline. The step-0 restart word therefore arrives at least 16 cycles after any count has ended, which leaves that margin for the die's own receive pipeline.

Barrier budget
~~~~~~~~~~~~~~

The budget is 11 core cycles and the pipeline above takes 10. The crossbar part (cycles 1 and 2) and the transmit and adapter output registers (cycle 10) are fixed by the register-at-the-edge rule. The barrier's read-modify-write takes one whole cycle (cycle 3) because up to four lanes update one entry, and the completion reduce over up to 96 mask bits gets its own cycle (cycle 5). The spare cycle is kept for a repeater stage on the release path, because the barrier sits in the east of the block and the frame assemblers about 100 um west of it. A second data flit of the frame that reaches the same frame assembler in the last cycle leaves the crossbar a cycle after the first and takes the spare cycle, so the decision then takes 11.

Reset pulse and reopening
~~~~~~~~~~~~~~~~~~~~~~~~~

Hold a reset for at least 3 cycles of its own clock with that clock running. ``rst`` takes a reset two edges after the asynchronous assertion, so a 3-cycle pulse lets every register take the reset, and the side close its FIFO, before the input is released. The reset's release can then never race its own assertion through the pipeline.

Reopening takes four crossings of the handshake, each up to 3 edges of the receiving clock (two synchronizer stages and one edge of phase): the closed flag to the other side, its closed flag back, the read side's zero pointer to the write side and the write side's open state to the read side. The write side also waits 10 cycles closed before it clears its pointer, because a read side that reopens late can still be passing a short open window of the write side through its synchronizers, and then 3 cycles with its pointer at zero so that the read side's pointer synchronizer has settled. The settle count starts when the side's reset ends, so that it is known after a reset of any length, even from power-up. The read side reopens within 24 cycles of the slower clock after the later of the two resets ends (22 measured in the unit testbench over random clock ratios of 700 to 790 ps and reset lengths of 3 cycles and more).

Adapter budget
~~~~~~~~~~~~~~

The adapters take 480 ps of the 740 ps period outside the block, which leaves 740 - 480 = 260 ps inside. Less 22 ps of setup uncertainty, 238 ps remain, and up to 30 ps of them go to the clock's arrival against the mean arrival at the edge registers, against which the I/O delays are set. Every adapter input therefore goes straight into an edge register and every adapter output comes straight from one.

``adpa_out_ready`` and ``adpb_out_ready`` are the exception. The output register must know in the same cycle whether its flit was taken, so each ready drives, from a buffer at the pin, the enables of the few clock gates of its output register bank. The 238 ps cover the pin buffer, the wire to the gates, the last gate of the enable and the gate's enable setup. The gates sit at the bank, so their clock pins arrive ahead of the bank's registers by only the gate's own delay, and sign-off checks the path at SS with the propagated clock.

Receive skew
~~~~~~~~~~~~

Receive data is valid from 220 ps before to 220 ps after each forwarded-clock rising edge at the pins. Against the clock pin that is an input delay of 220 ps minimum and 740 - 220 = 520 ps maximum. If *s* is a lane's pin-to-capture data delay minus the receive clock insertion of 200 ps, the capture register has

- setup slack of 220 - 22 - *s* - *t*\ :sub:`setup`,
- hold slack of 220 - 8 + *s* - *t*\ :sub:`hold`.

With *s* within ±70 ps at SS and FF, at least 128 ps less the register's setup and 142 ps less its hold remain. The 5% OCV on the 200 ps insertion takes about 10 ps of that. Each lane's data path is padded to 130 to 270 ps from pin to capture register.

Transmit skew
~~~~~~~~~~~~~

The die samples the transmit lanes on the rising edge of ``tx*_clk``, half a period after the data changes, and the lanes must change within 60 ps of that half-period offset at the pins. Against the inverted generated clock that is an output delay of 370 - 60 = 310 ps maximum and -310 ps minimum. After the uncertainties the data may change from 52 ps before to 38 ps after the forwarded clock's falling edge at the pins.

Because the transmit registers and ``clock_forward`` share one clock branch, the offset at the pins is the register's clock-to-output and lane inverter minus the delay of ``clock_forward``, plus the difference of the two output wires. An inverter alone in ``clock_forward`` would leave the data about 65 ps late at SS, outside the window. The transmit registers sit at their pins, so the wire difference stays within a few picoseconds.

The 5% OCV does not fall evenly on the two edges of that window. The forwarded clock leaves on the falling edge of the tree and the data on the rising edge, so only part of the tree is common to both, and the clock's own cells are longer than the data's. Sign-off's timing takes about 29 ps from the hold edge at SS and about 11 ps from the setup edge, which leaves nominal offsets from -23 to +27 ps at SS. Each lane is an ``SDFHx4`` register and an ``INVx2`` at the pin, nominally -23 to +5 ps at SS and -8 to +7 ps at FF against ``clock_forward`` above.

Core clock tree
~~~~~~~~~~~~~~~

The tree reaches about 20,000 registers and the 16 macro clock pins from one pin on the east edge, across up to 176 um west and 110 um north or south. With a fanout of about five a level it needs six or seven buffer levels, about 50 ps each at SS, and 380 ps of insertion covers them with their wire. A skew of 60 ps is ±30 ps around the mean arrival. It comes out of the adapter budget above and the core's register-to-register paths, and not out of the transmit skew, whose registers and forwarded clock share one branch.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

At most 35% of instances may be SLVT, about 28,000 at 80,000 cells. Synthesis and repair start from RVT cells and use SLVT only on failing paths. The paths that are expected to need it are the adapter edges, the ready-to-gate paths and the barrier's read-modify-write.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% of the supply on each rail, 14 mV at 0.7 V. The macros draw 16 x 3.6 mW = 57.6 mW, standing for the specified 16 x 3.5 mW, which is 82 mA. Over the two arrays of about 93 x 84 um that is 3.7 W/mm2. The sites of one rail are every other site of the 40 um array, 57 um apart on the diagonal, and each serves 3,200 um2. Over an array that is 11.8 mW, 17 mA for each bump, so the path from a pad to the farthest macro supply pin near it must stay below about 0.8 ohm. The widened M8 and M9 straps over the arrays are sized to that figure, and the floorplan-stage drop run checks it with the standard cells' expected load added.

Spare cells
-----------

The layout holds groups of spare cells, so that a fix found after tape-out can be made in the metal layers alone. The flow places them after routing, into the free sites of the routed layout, and then repairs timing and fills the rows.

Cells of a group
~~~~~~~~~~~~~~~~

A metal-only fix adds or changes a gate or two in a decode, a compare or a count, inverts or multiplexes a select, or adds a register. Each group holds the cells for one such fix:

=================  =====  ====================================================================
Cell               Count  Serves
=================  =====  ====================================================================
``INVx1``          2      an inverted select or enable, a mux select with ``AO22x1``
``NAND2x1``        2      a decode term, a gated enable
``NOR2x1``         2      a decode term, a cleared bit
``AOI21x1``        1      a carry or a set-and-hold term of a count
``OAI21x1``        1      the same in the other polarity
``AO22x1``         1      a 2:1 multiplexer with one ``INVx1``
``XOR2x1``         1      a compare bit or a count bit
``BUFx4f``         1      the longest wire that a fix may add (below)
``SDFHx1``         1      a register, the flow's scan flop
``TIELOx1``        2      the group's tie-offs
=================  =====  ====================================================================

Every cell is regular Vt (``_R``) and of a size that synthesis and repair themselves use, so a fix is timed with the cells that the rest of the block has. The groups add no SLVT cell, so the SLVT share can only fall. A group is 5.7 um of row, 1.5 um2, and the 42 groups add 65 um2, 0.16% of the core.

Longest wire and number of groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix on a 740 ps path must not spend more than a tenth of the period, 74 ps at SS, on the wires that it adds. The group's ``BUFx4f`` drives about 1.6 kohm at SS, and a signal wire of ASAP7 has about 32 ohm and 0.17 fF per um. A 100 um wire then takes about 25 ps of intrinsic delay, 20 ps of drive into the wire's 17 fF and 21 ps of the wire's own RC, 66 ps in all, so 100 um is the longest wire that a fix may add. A fix runs a wire from its logic to the group and one back, so no logic cell may be farther than 50 um (x plus y) from its nearest group. A spare ``NAND2x1`` drives about 6.5 kohm and reaches only about 40 um in the same time, so a fix whose wires are longer puts the group's buffer in front.

The groups are planned from the routed layout by ``flow/plan_spares.py`` (``make spares-plan``), which writes ``flow/spare_groups.tcl``. It cuts the core along the floorplan's own lines into tiles: columns at the west strip, the two slots of each macro array and the east logic in two halves, and rows at the adapter strips, the two macro rows of each array and the band between the arrays. The west strip takes the four die port regions as its rows. Each tile gets one group for every 500 um2 of logic cell area, and at least one where it holds 40 um2 or more, so that the distance limit holds. A tile with two or more groups is cut along its longer side into parts of equal logic area. Each group stands at the centre of area of its tile's or part's logic, moved off any macro and its halo.

=======================  ===========  ======  ============================
Tiles                    Logic, um2   Groups  Logic per group, um2
=======================  ===========  ======  ============================
die port strips          179          4       45
adapter strips           1,746        8       218
macro channels           1,953        8       244
band between the arrays  1,525        4       381
east logic               9,393        18      522
=======================  ===========  ======  ============================

The dense east logic thus has a group for about every 500 um2 of logic, and the sparse strips and channels, where the distance limit rules, have more. Each group stays in its unit's region, so the adapter groups sit among the edge registers under their pins and the channel groups among the slots' write and read registers.

Each die port's strip has two groups, both on the strip's east side, 2.5 um west of the macro columns, away from the capture and transmit registers at the pins. The receive group (``rxa``, ``rxb``) sits at the inner end of its receive region, between the two ports' lanes, clear of the lane capture paths and of the receive clock tree. It serves a fix in the receive front. The transmit group (``txa``, ``txb``) sits at the centre of its transmit region's logic.

With the groups as planned, the farthest logic cell is 45.3 um from its nearest group. A cell is placed up to 8 um from its group's point, and the floorplan check holds the placed groups to that and to the 50 um limit.

Tie-offs and names
~~~~~~~~~~~~~~~~~~

Every input of a group, the flop's clock, data, scan input and scan enable among them, is tied low by one of the group's two ``TIELOx1`` cells, about 13 inputs on each, and every output is open. No clock tree gains a sink and no scan chain changes.

Every cell is named ``spare_<group>_<kind><index>`` (for example ``spare_core_3_1_0_nand1``), its tie cells ``spare_<group>_tie<index>`` and their nets ``spare_<group>_low<index>``, and a later ECO finds them by those names. The spare gates, buffers and tie cells are marked don't-touch in the database, so the flow's later repair neither sizes, removes nor uses them. The flops are left free, because a don't-touch flop stops the clock tree builder, and no later stage of the flow builds a tree.

How the groups are placed
~~~~~~~~~~~~~~~~~~~~~~~~~

``make spares`` runs ``flow/spares.tcl`` on the routed database. It first moves the core reset synchronizer's clock pins to their leaf (section "Clock tree"). It adds each group at its planned point with its ties, joins the cells to the unit region that holds the point (the legalizer keeps other cells out of a region), and legalizes them into free sites with every other cell locked. It stops if any other cell moved, changed size or was removed. Only the 84 tie nets, the two clock leaves and the nets whose pins moved are routed again. The flow's ECO stage then repairs timing on the extracted wires, because the router's detours around the new cells can cost a few picoseconds on the tightest paths, and the final stage fills the rows.
