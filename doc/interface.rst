Skardu-ELF interface
====================

Skardu-ELF joins two local emulation dies (die ports A and B) and two SerDes link adapters (A and B) through a 4x4 crossbar. This page gives what you can see at the ports and registers, fully enough to build a testbench from. The parameter ``NUM_DIES`` (16 to 96) is the number of tracked emulation dies, and die numbers run from 0 to ``NUM_DIES`` - 1.

Ports
-----

===================  =====  ==========  =======================================================
Port                 Dir    Clock       Use
===================  =====  ==========  =======================================================
``core_clk``         in                 core clock, 1.35 GHz
``core_rst_n``       in     async       core reset, active low
``rxa_clk``          in                 forwarded receive clock of die A
``rxa_rst_n``        in     async       receive reset of die port A, active low
``rxa_data[63:0]``   in     rxa_clk     receive data lanes of die A
``rxa_frame``        in     rxa_clk     receive frame lane of die A
``txa_clk``          out                forwarded transmit clock, ``core_clk`` inverted
``txa_data[63:0]``   out    txa_clk     transmit data lanes of die A
``txa_frame``        out    txa_clk     transmit frame lane of die A
``rxb_*``             in                 die port B receive, as for A
``txb_*``             out                die port B transmit, as for A
``adpa_in_flit``     in     core_clk    flit from adapter A, 288 bits
``adpa_in_valid``    in     core_clk    flit valid
``adpa_in_ready``    out    core_clk    the slice takes the flit at this edge if valid is high
``adpa_out_flit``    out    core_clk    flit to adapter A, 288 bits
``adpa_out_valid``   out    core_clk    flit valid
``adpa_out_ready``   in     core_clk    adapter takes the flit at this edge if valid is high
``adpb_*``                              adapter B, as for A
``scan_clk``         in                 scan shift clock, 100 MHz
``scan_en``          in     scan_clk    shift enable
``scan_mode``        in     static      selects ``scan_clk`` for every register
``scan_in[15:0]``    in     scan_clk    chain inputs
``scan_out[15:0]``   out    scan_clk    chain outputs
===================  =====  ==========  =======================================================

Every port is sampled or driven on the rising edge of its clock. Hold ``scan_mode`` and ``scan_en`` low in functional operation.

Flits
-----

A flit is 288 bits: bits 31:0 are the header and bits 287:32 the payload. Payload word *k* (0 to 3) is ``flit[32+64k +: 64]``.

=========  ======  ====================================================================
Bits       Field   Meaning
=========  ======  ====================================================================
31:30      type    0 data, 1 end-of-cycle marker, 2 credit, 3 configuration
29:23      dest    destination die
22:16      src     source die
15         parity  emulated cycle parity
14:6       field   data: frame offset (0 to 255); marker: number of data flits the source
                   sent to ``dest`` in this cycle (0 to 256); credit: credit amount;
                   configuration: register address
5          write   configuration: 1 write, 0 read; 0 in other flits
4:0        (zero)  sent as 0, ignored on receipt
=========  ======  ====================================================================

Routing
-------

Every data, marker and credit flit is routed by its ``dest`` through the routing table (``ROUTE`` registers) to one of the four crossbar outputs: 0 frame assembler A, 1 frame assembler B, 2 adapter A, 3 adapter B. The crossbar inputs are 0 die A, 1 die B, 2 adapter A and 3 adapter B. Any input can reach any output.

At outputs 0 and 1, data and marker flits enter the frame assembler and the barrier. A credit flit there is taken off, applied to that die's credit counters and repeated to the die as a credit word. A configuration flit that reaches a crossbar output is discarded and sets ``STATUS.stray_config``.

Configuration flits from a die port never enter the crossbar: they act on this slice's registers and are answered on the same die's transmit lanes.

Receive lanes
-------------

A die sends words on ``rx*_data`` and ``rx*_frame``, one per receive clock cycle.

==================================  =========================================================
Word                                Meaning
==================================  =========================================================
frame high, ``data[63:60]`` = 0     flit header word: ``data[31:0]`` is the flit header, and
                                    the next four words with the frame lane low are payload
                                    words 0 to 3
frame high, ``data[63:60]`` = 1     link acknowledgment: ``data[0]`` is the step of the
                                    restart word that it answers, no payload words
frame low, outside a flit           idle, never stored
==================================  =========================================================

The four words that follow a flit header word are its payload words, and a word with the frame lane low among them is taken as payload whatever it holds. A word with the frame lane high among them ends the partial flit, which is dropped. Other values of ``data[63:60]`` with the frame lane high are reserved. Framing is checked whenever the receive FIFO is open, also while the link waits for an acknowledgment (section "Link restart"). The table gives what each word with the frame lane high does, among a flit's payload words and outside a flit. A word that is stored goes into the receive FIFO and on to the packer.

===========================  ==================================================  ==================================
Word with the frame lane     Among a flit's payload words                        Outside a flit
high
===========================  ==================================================  ==================================
flit header                  Stored. The partial flit is dropped and the word    Stored, starts a flit
                             starts a new flit. Sets ``STATUS.rx_framing``.
link acknowledgment that     Stored. The partial flit is the one that the        Stored, ends the wait
the link waits for           restart cut: it is dropped without a link credit,
                             and the wait ends. Sets no status bit.
other link acknowledgment    Stored and dropped by the packer, with no effect.   Stored and dropped, no effect
while the link is down       Sets no status bit.
link acknowledgment while    Stored. The partial flit is dropped and returns     Stored, no effect
the link is up               its link credit; the acknowledgment has no other
                             effect. Sets no status bit.
reserved                     Not stored. The partial flit is dropped when the    Not stored. Sets
                             next flit header or acknowledgment arrives. Sets    ``STATUS.rx_framing``
                             ``STATUS.rx_framing``.
===========================  ==================================================  ==================================

A reserved word among a flit's payload words also ends the count of payload words: the words with the frame lane low that would have filled the flit's remaining payload slots are idle and not stored.

The link is down from a reset of the core or of the port's receive domain until the packer takes the acknowledgment of step 1 of the restart (section "Link restart"). The link waits for an acknowledgment from the moment a restart word is sent until the packer takes one with that word's step. While the link is down, the packer drops every stored word, so only an acknowledgment acts on it, and flits are accepted from the word after the acknowledgment of step 1. A dropped partial flit returns its link credit while the link is up.

Link credits
~~~~~~~~~~~~

Each die port has a receive buffer of ``LINK_CREDITS`` = 6 flits. After a link restart (below) the die holds 6 link credits. It spends one on each flit header word it sends and gets one back for each credit pulse or link-credit count on its transmit lanes. A die that sends a flit with no link credit left may have words dropped: every word dropped because the receive FIFO is full sets ``STATUS.rx_overflow`` for that port. Words dropped while the FIFO is closed by a reset, or while the link waits for an acknowledgment after a restart, set no status bit other than ``STATUS.rx_framing`` by the rules above. Link credits are returned as flits leave the buffer: into the crossbar, to the configuration registers, or dropped. Flits dropped while the link is down, from the reset until the acknowledgment of step 1, return none, because the restart sets the die's link credits anew.

End-to-end credits
~~~~~~~~~~~~~~~~~~

Each die port's packer holds, for every destination die *d* and parity *p*, a credit count ``credit[d][p]`` (0 to 256) and an open flag ``open[d][p]``. The head flit of the packer's queue is sent to the crossbar when its rule allows, and stalls the queue otherwise:

============  ===========================================  ================================
Flit          Sent when                                    Then
============  ===========================================  ================================
data          ``open[d][p]`` and ``credit[d][p]`` > 0       ``credit[d][p]`` - 1
marker        ``open[d][p]``                               ``credit[d][p]`` = 0,
                                                           ``open[d][p]`` = 0
credit        always                                       none
config        no earlier answer of this die waits (to      answer word on the transmit lanes
              the registers)
============  ===========================================  ================================

A credit flit for this die with source *s*, parity *p* and amount *a* sets ``credit[s][p]`` = *a* and ``open[s][p]`` = 1. After a core reset and after a write of ``CONTROL.load_credit``, every destination has ``credit[d][0]`` = ``CREDIT_INIT``, ``open[d][0]`` = 1, ``credit[d][1]`` = 0 and ``open[d][1]`` = 0. Only parity 0 starts with credit, so that the slot of parity 1 is first granted by the release of cycle 0.

Transmit lanes
--------------

``tx*_data`` and ``tx*_frame`` come from registers on the rising edge of ``core_clk``, which is the falling edge of ``tx*_clk``. The die samples them on the rising edge of ``tx*_clk``, in the middle of the word. Each word is one of:

==============================  ======================================================================
Word                            Contents
==============================  ======================================================================
idle                            frame lane low outside a frame; data zero
frame header                    frame high; ``[63:60]`` = 1, ``[56:48]`` frame length *L* in flits
                                (1 to 256), ``[47]`` parity, ``[6:0]`` local die number; followed by
                                exactly 4 *L* payload words
frame payload                   4 *L* words, in order: flit 0 words 0 to 3, flit 1 words 0 to 3, ...;
                                the frame lane is high on a payload word to return one link credit
credit                          frame high; ``[63:60]`` = 2, ``[31:0]`` the header of a credit flit
                                for this die
link credit                     frame high; ``[63:60]`` = 3, ``[3:0]`` number of link credits
                                returned (1 to 15)
configuration answer            frame high; ``[63:60]`` = 4, ``[56:48]`` address, ``[31:0]`` the
                                register's value after the access
restart                         frame high; ``[63:60]`` = 5, ``[0]`` the step (0 or 1)
==============================  ======================================================================

The die tells payload from header words by counting: after a frame header word it takes 4 *L* words as payload. Outside a frame every word with the frame lane high is one of the single-word kinds above. A frame's payload words are sent on consecutive cycles, with no gap. Credit, link-credit, configuration-answer and restart words go between frames. Up to 8 credit words wait for the lanes. While 8 wait, the next credit flit for the die waits at its frame assembler's input and holds back the flits behind it, and it reaches the packer when it joins them. When several are waiting, they are sent in the order restart, configuration answer, credit, link credit, one word per cycle, and a waiting frame takes its turn after at most one of them.

Link restart
~~~~~~~~~~~~

A reset loses the words in a receive buffer, and with them their link credits, so both ends restart the link. The restart takes two steps, because a die may hold an acknowledgment for any length of time and the slice keeps nothing of its earlier restart words through a reset. Each restart word carries its step in ``data[0]``, and each link acknowledgment returns the step of the restart word that it answers.

1. The slice sends a restart word with step 0. After a core reset the transmit lanes stay idle for ``RESTART_IDLE_CYCLES`` = 1,040 cycles, longer than any frame's payload, so that a die cut in the middle of a frame ends its count, and the restart word is then the first word that is not idle. After a reset of a receive domain it is sent between frames once the receive FIFO has reopened and the receive buffer behind it is empty. A reset of a receive domain during the idle gap does not shorten the gap.
2. The slice waits for an acknowledgment with step 0, received after that restart word was sent.
3. The slice sends a restart word with step 1, between frames.
4. The slice waits for an acknowledgment with step 1, received after that restart word was sent. The link is up, and flits are accepted from the next word on.

From the reset until it takes the acknowledgment of step 1, the slice drops every received word. An acknowledgment with the other step, or one received before the restart word of its step was sent, is dropped with the rest. Link credits not yet returned are discarded when each restart word is sent. A reset during the restart starts it again with step 0, and so does every reopening of the receive FIFO, so a step-0 word that went out while the FIFO was still closed is followed by another. Two restart words are always at least ``RESTART_SPACING_CYCLES`` = 64 cycles apart, also across a reset of a receive domain alone.

A restart word never falls inside a frame. On a restart word of either step the die stops sending flits, sets its link credits to 6 and sends one link acknowledgment with the word's step. It must act on the restart word within 32 cycles of sampling it: no flit word, and no acknowledgment of an earlier restart word, may leave its pins later than that. The acknowledgment itself may follow at any later time. The flit that the die is sending when it acts is cut. After acknowledging step 1 the die sends flits again, the cut flit first. After acknowledging step 0 it sends no flit until it has acknowledged step 1.

An acknowledgment of a restart word sent before a reset never brings the link up after that reset, and the die holds exactly 6 link credits for an empty buffer when the link comes up. Flits that the die sends after a reset of the slice and before it acts on the restart word that the reset causes are dropped, as are the words that the reset finds in the receive FIFO. Only the flit that the die is sending when it acts is sent again. After a reset of a receive domain alone, a configuration flit that was complete in the packer still acts and is answered, possibly after the restart words. A configuration flit that a reset drops is never answered, and a core reset also drops the answers that wait, so a die must not wait for an answer across a restart.

The die may send its acknowledgment on the word after the cut, which can fall among the cut flit's four payload words. Such an acknowledgment ends the cut flit and sets no status bit (section "Receive lanes"). The other bits of a restart word are zero, and the slice decodes an acknowledgment from the frame lane, ``data[63:60]`` and ``data[0]`` alone.

Adapter ports
-------------

Each direction is valid/ready: a flit moves at a rising edge of ``core_clk`` at which valid and ready are both high. Valid does not wait for ready. ``adp*_in_ready`` and ``adp*_out_flit``/``adp*_out_valid`` come straight from registers. ``adp*_out_ready`` is used in the same cycle, so the slice offers the next flit at the edge after a transfer, and runs at one flit per cycle while ready stays high. Once ``adp*_out_valid`` is high it stays high, and the flit unchanged, until it is taken.

At each adapter output, crossbar traffic and the barrier's credit flits share the port by round-robin: when both wait, they alternate, so neither waits more than one transfer.

Frames
------

Each local die has two frame slots, one for each parity. A data flit for a local die with offset *i* stores its payload at entry *i* of the slot of its parity. A frame is released when it is complete: every source in the die's mask (``MASK``) has sent its marker of that parity, each source's count of data flits equals its marker's count, no flit of the frame is still in the crossbar, and the previous frame of that die has finished draining. A die whose mask is zero, as after reset, has no frames and releases nothing.

Release sends the frame header word and then the payload of entries 0 to *L* - 1 on the die's transmit lanes, one word per cycle, with *L* the die's ``FRAME_LENGTH``. Entries that no flit wrote in this cycle hold older data. A core reset does not clear the slots. A full 256-flit frame drains in 1,024 cycles. Release also sends one credit flit to every source in the mask, with ``src`` the local die number, ``dest`` the source, parity (*p* + 1) mod 2, and amount ``SHARE``. Frames of one die alternate in parity starting at 0 after a core reset.

A source may be at most one emulated cycle ahead of a die's frames: its credits for a parity are restored only by the release of the frame before it.

Two rules bind the dies, because the packer keeps one queue for all destinations:

* A die sends every marker of cycle *c*, to every destination, before any flit of cycle *c* + 1. Otherwise two dies that each queue a flit of *c* + 1 ahead of their marker of *c* for the other can hold each other's queues for good.
* ``CONTROL.load_credit`` is written only after a core reset and before the die sends its first data or marker flit. Written later, it can reopen a parity whose slot is still draining, or take away a credit that the destination will never return.

Registers
---------

A configuration flit from a die port reads or writes one 32-bit register at the address in its ``field``. Payload bits 63:32 of word 0 (flit bits 95:64) are ignored, and bits 31:0 (flit bits 63:32) are the write data. Every configuration flit is answered with a configuration-answer word on the same die's transmit lanes, giving the register's value after the access. Unlisted addresses read as zero and ignore writes. Bits that the table does not list read as zero and ignore writes. A field reads back as written, also a ``FRAME_LENGTH`` value that acts as 256.

==================  ===================  ======  ===========  ==============================================
Address             Name                 Access  Reset        Bits
==================  ===================  ======  ===========  ==============================================
0x000               ``ID``               RO      see bits     [31:16] 0x5E1F, [7:0] ``NUM_DIES``
0x001               ``STATUS``           W1C     0            [0] rx_overflow A, [1] rx_overflow B,
                                                              [2] rx_framing A, [3] rx_framing B,
                                                              [4] stray_config
0x002               ``LOCAL_DIE``        RW      0x0000_0100  [6:0] die A's number, [14:8] die B's number
0x003               ``FRAME_LENGTH``     RW      0x0100_0100  [8:0] die A, [24:16] die B; 1 to 256, other
                                                              values act as 256
0x004               ``SHARE``            RW      0x0004_0004  [8:0] die A, [24:16] die B: credit amount
                                                              of the credit flits that the die's releases send
0x005               ``CREDIT_INIT``      RW      0x0004_0004  [8:0] die A, [24:16] die B: parity-0 credit
                                                              of every destination after a reset or load
0x006               ``CONTROL``          WO      0            [0] load_credit A, [1] load_credit B; read 0
0x007               ``RELEASES_A``       RW      0            [15:0] frames released to die A since the core
                                                              reset, modulo 65,536; any write clears it
0x008               ``RELEASES_B``       RW      0            [15:0] the same for die B
0x010 to 0x012      ``MASK_A``           RW      0            source mask of die A, dies 0 to 95, 32 a word
0x018 to 0x01A      ``MASK_B``           RW      0            source mask of die B
0x100 + *d*         ``ROUTE[d]``         RW      see below    [1:0] crossbar output of die *d*
==================  ===================  ======  ===========  ==============================================

``ROUTE[d]`` resets to 0 for die 0, 1 for die 1, 2 for other even dies and 3 for other odd dies. Mask bits at or above ``NUM_DIES`` read as zero.

``RELEASES_A`` and ``RELEASES_B`` count each frame once, in the cycle in which the barrier releases it to the die, which is at least two core cycles before its frame header word appears on the die's transmit lanes. A count reaches 65,535 and then wraps to 0. Bits 31:16 read as zero.

The ``rx_overflow`` and ``rx_framing`` bits of a die port are set by events that cross from the port's receive clock to the core clock.

==================================  ================================================================
Event                               When it reaches ``STATUS``
==================================  ================================================================
Framing word, or word dropped       The word is counted at the second receive edge after the edge
because the FIFO is full            that takes it at the pins. The bit is set at the fourth core
                                    edge after the count, or at the fifth when the synchronizer
                                    takes the count one edge late. From the word at the pins that
                                    is more than 2 receive cycles plus 3 core cycles and at most
                                    2 receive cycles plus 5 core cycles, or 5 to 7 core cycles to
                                    within a picosecond.
Such words faster than one per      Each word gives one event, and a port passes at most one event
core cycle                          of each kind per core cycle. Events that come faster, from words
                                    on consecutive receive edges with the receive clock faster than
                                    the core clock, wait and reach the register one per core cycle
                                    in order. The last of *n* such words therefore reaches it at
                                    least *n* - 1 core cycles after the first. One more event waits
                                    for each core cycle that takes two counts, which for a die
                                    200 ppm fast is about one in 5,000 words. At most 15 events can
                                    wait, and when 16 are waiting all 16 are lost.
==================================  ================================================================

Where requests meet
-------------------

================================================  ==================================================================
Case                                              Outcome
================================================  ==================================================================
Up to four flits for one source counted in one    All are counted in that cycle: the barrier adds them and updates
cycle                                             the table entry once.
Updates of one table entry in consecutive cycles  Each cycle's update sees the previous one; none is lost.
Marker and data of one source in one cycle        Both count. The frame is complete only when the count equals the
                                                  marker's count, in any order of arrival.
Several inputs to one crossbar output             Round-robin among the waiting inputs, one flit per cycle. Flits of
                                                  one input keep their order at every output.
Credit flits and crossbar traffic at an adapter   They alternate when both wait.
output
Local credit from the barrier and a credit flit   The crossbar's credit goes first; the barrier's waits one cycle.
at a frame assembler output
Configuration write during traffic                A ``ROUTE`` write acts on flits looked up from the second cycle
                                                  after the flit reaches the registers; flits looked up earlier keep
                                                  their route. ``MASK``, ``FRAME_LENGTH`` and ``SHARE`` are read at
                                                  each release: change them only while the die's frames are idle,
                                                  or the frame in progress may use either value.
Configuration answer and a frame on one port      The answer waits for the end of the frame. The die's next
                                                  configuration flit waits at the head of its packer's queue until the
                                                  answer has gone, and holds back the flits behind it.
Two configuration flits from both dies in one     Die A's acts first, then die B's.
cycle
Flit for a die whose credit is zero               It waits at the head of its packer's queue and holds back the flits
                                                  behind it.
Restart word and a flit that the die is sending   The die cuts the flit that it is sending when it acts on the restart
                                                  word and sends it again after it has acknowledged step 1. The slice drops the cut words and delivers the flit once,
                                                  and sets no status bit.
Write to ``RELEASES_A`` or ``RELEASES_B`` in the   The write clears the count first and the release is counted after
cycle in which that die's frame is released       it, so the register holds 1 and the answer gives 1.
Write that clears a ``STATUS`` bit while an       An event that reaches the register at the core edge at which the
event of that bit is on its way                   write acts wins. The bit stays set, and the answer gives it set. An
                                                  event still in the synchronizer, or waiting behind others, sets
                                                  the bit after the write. Only a write that acts after the last
                                                  event has reached the register leaves the bit clear.
================================================  ==================================================================

Resets
------

Each domain has its own reset, asserted asynchronously into a synchronizer and passed through two register stages in that domain, so that both of its edges reach the logic in step with the clock. Its clock must run while it is asserted. Counting the first rising edge after the reset input falls as edge 1, the first register stage takes the reset at edge 1, the adapter ready registers at edge 2 (so ready is low at edge 3) and the rest of the domain's logic at edge 3. A flit accepted at edge 1 or 2 is lost with the rest of the core's state. On a die port, the receive logic holds each word one edge longer than the reset takes, so that no word sent after the reset input falls completes a partly received flit.

=====================  ==========================================================================
Reset                  Outcome
=====================  ==========================================================================
``core_rst_n``         Core logic, queues, credits, the barrier table and the registers return to
                       their reset values. Both receive FIFOs close and drop incoming words.
                       ``adp*_in_ready`` is low from the third edge on and rises no earlier than
                       one edge after the logic behind it leaves reset. ``adp*_out_valid`` is low
                       from the fourth edge on. The transmit lanes go idle, and each die port
                       restarts its link as above.
``rxa_rst_n``          Die port A's receive domain is reset. Its FIFO closes on both sides, drops
                       a partly received flit and reopens empty; complete flits in the packer
                       keep going. Die port A then restarts its link.
``rxb_rst_n``          As for A.
=====================  ==========================================================================

A reset must last at least 3 cycles of its own clock. The receive FIFO reopens within 24 cycles of the slower clock after the later of the two resets ends.

Sustained rates
---------------

=================================  =========================================
Port                               Rate
=================================  =========================================
adapter input, adapter output      1 flit per cycle
crossbar input and output          1 flit per cycle
frame assembler write              1 flit per cycle while fewer than 8 credit
                                   words wait
die receive port                   1 flit per 5 receive clock cycles
die transmit drain                 1 word per cycle, 1 flit per 4 cycles
=================================  =========================================

With credit flits present, an adapter output gives at least half of its cycles to crossbar traffic.

Barrier latency
---------------

From the edge at which an adapter input register takes the last flit of a die's emulated cycle to the first word of that frame's release on the die's transmit lanes, and to the first credit flit in the adapter output register, there are at most 11 core cycles when nothing else competes. Flits of the same frame that reach the frame assembler in the same cycle as the last one compete for its write port, and each one beyond the second adds a cycle.
