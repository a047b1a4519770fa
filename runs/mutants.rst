Surviving mutants of the testbench
==================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and reruns every testbench run on each. On release 2.0's sources and testbench (whole sign-off of commit ed31cf7) it caught 28 of 30 over all modules and 19 of 20 in control logic. Mutant 3 is the lane merge below, mutant 26 is the closed write side that earlier draws numbered 27, on the same line, and mutant 110 is the drain term below, which release 2.0's link restart makes equivalent. With the testbench of commit b59fa98, its default draw left five mutants alive, two of the first draw and three of the second, although both bars passed. Each survivor is answered below, either by a run that now fails on it or by the reason that no test written from *Skardu-ELF specification* and *Skardu-ELF interface* can tell it from the design. Numbers and lines are those of the check's report.

.. list-table::
   :header-rows: 1
   :widths: 7 29 40 24

   * - Mutant
     - Mutated line
     - Answer
     - Result on the mutant
   * - 3
     - ``barrier.sv:92``, ``lane_lead[3]`` held at 1 after its comparison with lane 1
     - Equivalent. Every lane of a merged group carries the group's sums, and the table update ORs the lanes of one entry.
     - Passes every run. Proved equivalent.
   * - 26 (27 before release 2.0)
     - ``die_rx.sv:147``, die port B, ``!write_closed`` held at 1 in ``write_open``
     - Equivalent for receive and core clocks within a factor of about 10 of each other. What the closed write side stores or counts is cleared before either side reopens.
     - Passes every run. No difference in 300 random unit comparisons.
   * - 107
     - ``die_rx.sv:187``, die port B, ``zero_cycles[2]`` held at 1 in ``reopen_write``
     - Run ``link_faults`` sends reserved words on the first 15 receive edges after the shortest receive reset, on each die port.
     - Caught by ``link_faults``. ``STATUS`` reads 0x8 where 0 is expected.
   * - 109
     - ``die_rx.sv:384``, die port B, ``read_closed`` held at 1 as the condition for ``framing_seen``
     - Run ``link_faults`` sends 20,000 reserved words back to back on die port B and clears ``rx_framing`` B while only waiting events are left.
     - Fails ``link_faults`` on the RTL of ed526b4 with the mutation applied. ``STATUS`` reads 0 where 0x8 is expected.
   * - 110
     - ``frame_asm.sv:136`` (139 from release 2.0), frame assembler B, ``drain_valid && drain_first`` inverted in ``hold``
     - Up to release 1.3, run ``late_ack`` checked that die B's frame header follows the restart word in the next cycle. From release 2.0 equivalent: no frame can be released while ``frame_ready`` is low (below).
     - Failed ``late_ack`` on the RTL of ed526b4 with the mutation applied. Passes every run of release 2.0.

``signoff run signoff/skardu_elf.toml --only design,bench,mutants -j 4`` on commit bcb443d took 10.5 minutes on 4 cores and passed all three checks. Mutant 107 is now caught by ``link_faults``, and the other four still survive with the answers below. ``make bench`` passes all ten runs in Verilator, each in at most 0.6 s, and ``make bench-four-state`` passes them in the four-state simulator.

::

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        15 of 15 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 628 s

===============================  ===========  ===========  ===========  ===========  ===========
Mutants caught                   b59fa98      bcb443d      70b4411      2b626df      release 1.1
===============================  ===========  ===========  ===========  ===========  ===========
all modules (at least 26)        28 of 30     28 of 30     28 of 30     28 of 30     28 of 30
control logic (at least 14)      17 of 20     18 of 20     18 of 20     19 of 20     20 of 20
===============================  ===========  ===========  ===========  ===========  ===========

The last column is the draw of release 1.1's sign-off (*Release 1.1, ECO E1* in *Sign-off records*), on the RTL with the release counter patch and the testbench with ``release_count`` and the longer ``link_faults``. It drew the same mutants as before, and mutant 109 is now caught by ``link_faults``. No mutant of that draw fell in the counter logic.

The design was changed at ed526b4 (see mutant 110 below). Sign-off's run of 70b4411 drew the same mutants (table above), and mutant 110 passed every run, ``late_ack`` included. ``late_ack`` now checks the frame header's place after the restart word and fails on mutant 110. This was first shown on a copy of the RTL with the mutation applied, and the release run of 2b626df (``make release``, *Sign-off records*) then drew the same mutants and counted mutant 110 as caught. ``make bench`` passes all 11 runs in Verilator and ``make bench-four-state`` passes them in the four-state simulator.

Lane merge (mutant 3)
---------------------

Up to four count lanes can carry flits of one source for one slot in the same cycle. The barrier gives each group of equal entries to its lowest lane and clears the sums of the others. The mutant also lets lane 3 lead when its entry equals that of lane 0 or 1 but not that of lane 2. Every lane of a group computes the same sums (data flits, marker flag and the marker count of the first marker by lane order), and the table update ORs the lanes of one source and slot, so the second copy leaves the entry as it was. A lane without a flit carries zero sums. The mutant therefore changes only the merge registers of lane 3.

A sequential equivalence check of the barrier alone proves this, with the mutated copy against the RTL at ``NUM_DIES`` = 32. The lane signals and merge registers are left unpaired, and each of the 3,159 paired signals, the outputs and every table entry among them, is proved equal from the paired signals and inputs of up to two cycles before (Yosys ``equiv_make`` and ``equiv_simple -seq 2``). A control that adds one data flit on lane 3 for one source fails at that source's count. The flow's equivalence checker, given the synthesized mutant, returned no answer after 18 minutes, so the open tool's proof stands here.

Closed write side (mutant 27)
-----------------------------

The mutant lets die port B's write side store header and acknowledgment words, and count framing and overflow events, while it is closed and out of reset. None of it reaches a port:

- A receive reset closes the write side at the first edge of the domain's reset. The reset lasts at least 3 cycles and takes 4 edges to release, and the two capture stages hold zero for 2 more edges, so the first word the mutant can store acts 7 receive edges after the write side closed. The read side sees the closed flag through two synchronizer stages and closes at the next core edge, well before.
- A core reset closes the read side first. The write side closes when it sees the reset or the closed read side.
- From the tenth cycle that it has been closed and out of reset until it reopens, the write side clears its pointer and both event counters at every edge, and the read side stays closed until it sees the write side open.

Nothing stored while closed is ever read, and no count crosses while the read side is open. A unit comparison of ``die_rx`` against a mutated copy drove random words, random ``word_ready``, and receive and core resets of 3 to 12 cycles, alone and overlapping, with each clock between 700 and 790 ps, and compared every output at every core edge. In 300 runs no output differed. Differences first appear with a receive clock about 10 times as fast as the core clock, far outside the 740.5 ps of *Skardu-ELF specification*, section "Clocks and modes".

Note that ``make bench`` compiles the RTL's own assertions, and with them a copy of the RTL that carries the mutation trips the write occupancy assertion of ``die_rx`` in ``reset_core`` and ``link_faults``, because the pointers are compared while the FIFO is closed. Sign-off reads the RTL without assertions, and only its result counts here. The same holds for mutant 110, which trips the ``hold`` assertion of ``frame_asm`` in the first cycles of every run.

Early reopening (mutant 107)
----------------------------

After its reset ends, the write side waits 10 cycles closed before it clears its pointer, and then 3 cycles with the pointer at zero (*Skardu-ELF specification*, section "Reset pulse and reopening"). The mutant reopens on the edge that clears the pointer, 3 receive cycles early. While the link waits for its acknowledgment the packer drops every word but an acknowledgment, so the early window shows only in the words that the write side acts on, and in a restart word that leaves 3 cycles sooner. A word dropped while the FIFO is closed sets no status bit, and a reserved word that reaches an open FIFO sets ``STATUS.rx_framing`` (*Skardu-ELF interface*, sections "Receive lanes" and "Link credits").

``link_faults`` used to send 6 reserved words after the shortest receive reset of die port B. It now sends one on each of the first 15 receive edges after the reset is released, on each die port, and reads ``STATUS`` from the other port. The reset takes 4 edges to release and a word acts 2 edges after it is on the pins, so the last word acts at edge 17, the last closed cycle. The design acts on words from edge 19 on and the mutant from edge 16. With 16 words the design still passes, and with 13 the mutant survives, at receive periods from 730 to 750 ps.

========================================  =======================  =======================
``link_faults``                           Before (b59fa98)         After (bcb443d)
========================================  =======================  =======================
Reserved words after the short reset      6, die port B            15, die ports B and A
Result without a mutant                   pass, 2,895 cycles       pass, 2,936 cycles
Result on mutant 107                      pass                     fail, rx_framing B set
========================================  =======================  =======================

Framing pulses (mutant 109)
---------------------------

The read side turns steps of the synchronized framing counter into pulses on ``framing_event``, one for each step and at most one per core cycle. The mutant makes ``framing_seen`` follow the counter at every cycle, while ``framing_event`` keeps its own condition, so it pulses once for each core cycle in which the counter moved. The two differ when two counts reach the read side before one core edge, which takes a receive clock faster than the core clock and framing words on consecutive receive edges. The design then gives two pulses a cycle apart and the mutant one. Over a run of such words the design's pulses fall one more cycle behind at each such edge, and the mutant's do not.

*Skardu-ELF interface* used to give no time from a framing word to its ``STATUS`` bit and no outcome for a clear that meets an event on its way. It now gives both (sections "Registers" and "Where requests meet"), as the RTL behaves:

- A word is counted at the second receive edge after the pins, and the bit is set at the fourth core edge after the count, or at the fifth when the synchronizer takes it one edge late.
- Each word gives one event, events pass one per core cycle in order, and events that come faster wait, up to 15.
- A clear at the edge at which an event reaches the register leaves the bit set, and an event still on its way sets it after the clear.

The bound was measured on a copy of the testbench with probes on the counters and the register. For 120 single reserved words at each of the receive periods 740.5, 740.55 and 740.85 ps, the count changed 2 receive cycles after the word was taken at the pins, and the bit was set 3.0 to 4.0 core cycles after the count. In ``link_faults`` dropped header words were counted 2 receive edges after the pins, and the first overflow drop set ``rx_overflow`` A 3.1 core cycles after its count. RTL simulation has no metastability, so the fifth edge comes from the synchronizer's analysis alone. In runs of 4,000, 20,000 and 40,000 words at 740.5 ps, 1, 6 and 11 events were waiting at the end, and the design's last event set the bit 5.0, 9.3 and 14.7 core cycles after the last count, against 4.0, 3.3 and 3.7 for the mutant. At 60,000 words 16 events were lost, as stated.

A clear that a test can judge must act no later than the earliest edge of the last event. The interface gives no time from a configuration flit to its access, so a test can only bound the access by the edge that sends its answer, and in the RTL the write acts one edge before that. A test's clear therefore acts at least one edge before the design's last event can arrive. With two framing words counted before the same core edge, the design's events arrive at the fourth and fifth core edges after the counts and the mutant's single pulse at the fourth. A clear that acts at the fourth edge or earlier leaves the bit set on both, so short runs cannot tell the two apart. Only when at least two events wait does the mutant's last pulse come early enough for a judged clear to fall behind it.

``link_faults`` now does this on die port B, at the bench's receive period of 740.5 ps against 740.7 ps for the core, where one more event waits every 3,700 words or so. After the framing errors of both ports, die B sends 20,000 reserved words on consecutive receive edges. The run takes the first core edge after the first word is counted, from which the last event can arrive no earlier than 20,002 edges later. It times die A's configuration round trip 300 cycles before that edge and sends the clear from die A so that the answer leaves one edge ahead of it. It fails if the answer is later than that edge, and then reads ``STATUS`` 100 cycles later, where ``rx_framing`` B must be set. The probes show the design's last event at exactly the earliest edge the interface allows, and the mutant's last pulse 5 edges before it:

===============================  ===========  ===========
Burst of ``link_faults``         Design       Mutant 109
===============================  ===========  ===========
Pulses for 20,000 words          20,000       19,995
First event (core edge)          2127         2127
Last event (core edge)           22126        22121
Clear acts (core edge)           22124        22124
``STATUS`` read after            0x8          0x0
===============================  ===========  ===========

On a copy of the RTL with the mutation applied to die port B, ``link_faults`` fails and the other ten runs pass:

::

   [22111] die A clears rx_framing B, answer due by edge 22126, the earliest for the last event
   [22125] clear answered at edge 22125, rx_framing B must be set again
   BENCH ERROR @22240: die port A: register 001 reads 00000000, expected 00000008
   BENCH FAIL

==============================  =======================  =======================
``link_faults``                 Before (ea1c644)         After (adccc90)
==============================  =======================  =======================
Result without a mutant         pass, 2,936 cycles       pass, 23,071 cycles
Result on mutant 109            pass                     fail, rx_framing B clear
Verilator time                  0.17 s                   1.3 s
==============================  =======================  =======================

The design passes at die B receive periods from 740.50 to 740.85 ps, and at die A periods from 740.50 to 740.85 ps, which move the round trip. The mutant fails at every die A period and at die B periods up to 740.60 ps. From 740.65 ps on too few events wait, and it passes. A copy of the run whose answer came two edges after that edge failed its own timing check, and the design then read the bit clear, so the check on the answer's edge is needed.

The mutant was applied to a copy of the RTL outside sign-off's draw, and sign-off's own run of the draw on this testbench is still to come. Die port A and the overflow counters are not checked this way. The gate-level runs and the mutant check repeat ``link_faults``, which is now about 8 times as long.

Drain in the idle window (mutant 110)
-------------------------------------

From release 2.0 the mutant is equivalent. ``frame_ready`` is low only after a core reset, until the first restart word has gone out. A release in that time needs a nonzero ``MASK_B``, and only a configuration flit from a die port whose link is up can write it. After a core reset the link comes up only with the acknowledgment of the step-1 restart word, which follows the first restart word, so no frame is released and no drain runs while ``frame_ready`` is low. The case that caught the mutant up to release 1.3, an acknowledgment from before the reset that let a die configure the slice inside the idle window, is the fault that release 2.0 mends, and ``late_ack`` went with it into ``stale_ack``, whose old acknowledgments are now dropped. The account below is release 1.3's.

The mutant inverts the drain term of ``hold`` in frame assembler B, so that while ``frame_ready`` is low the drain pipeline is held whenever no frame header waits in it, and runs on when one does. With ``frame_ready`` high the two are the same.

On the design of ed526b4, ``frame_ready`` is low after a core reset until the restart word has gone out, that is for the 1,040 idle cycles and then for as long as the receive buffer behind the port holds flits. If die B's frame is released in that time, the design reads words 0 and 1 and holds the header ready, and the restart word and the header leave in consecutive cycles. The mutant keeps the pipeline empty and starts to read only once the restart word has gone out, so the header leaves 3 cycles after the restart word. Any configuration answer, credit or link-credit word that waits is sent in the two cycles between. Before the restart word, while the buffer still holds flits, the mutant can also send such words where the design sends nothing, because the design's waiting header blocks them.

A release in that time needs a nonzero ``MASK_B``, which only a configuration flit from a die whose link is up can write, and this takes a die that acknowledges after the core reset a restart sent before it. ``late_ack`` does this, and the configuration answer to its ``MASK_B`` write waits with the frame at the end of the window. Port traces of the 11 runs, on copies of the RTL with and without the mutation and without the RTL assertions, differ only in ``late_ack``, on die port B:

==================  ==========================  ==========================
Cycle of the run    Design                      Mutant 110
==================  ==========================  ==========================
2165                restart                     restart
2166                frame header                configuration answer
2167                payload word 0              idle
2168                payload word 1              frame header
3190                payload word 1023           payload word 1021
3191                configuration answer        payload word 1022
3192                idle                        payload word 1023
==================  ==========================  ==========================

*Skardu-ELF interface*, section "Transmit lanes", sends waiting single-word kinds in the order restart, configuration answer, credit, link credit, and lets a waiting frame take its turn after at most one of them. Here that one is the restart word, so the header must follow it in the next cycle. ``late_ack`` now waits for die B's frame header after the window and checks its distance from the restart word. On the mutant it fails:

::

   BENCH ERROR @2168: die port B: frame header 3 cycles after the restart word, expected 1
   BENCH FAIL

==============================  =======================  =======================
``late_ack``                    Before (70b4411)         After (987f398)
==============================  =======================  =======================
Result without a mutant         pass                     pass, header at 2166
Result on mutant 110            pass                     fail, header at 2168
==============================  =======================  =======================

The mutant was applied to a copy of the RTL outside sign-off's draw, and sign-off's own run of the draw on this testbench is still to come.

Before the change
~~~~~~~~~~~~~~~~~

On the design of def4d79, ``frame_ready`` was low only in the idle window. A run with a die model that held its acknowledgment across a 4-cycle core reset until 60 cycles after it, then wrote ``MASK_B`` and completed a frame of one source, gave the frame header at cycle 1045 after the reset and the restart word only after the last payload word, while the mutant sent the restart word first and the header 2 cycles later. The die model flagged the design's header as a word sent before the restart word. The same sequence with two configuration writes became ``late_ack``, which failed on def4d79, and the design was changed (commit ed526b4) so that after a core reset a frame waits until the restart word has gone out. *Skardu-ELF specification*, section "Link restart", now states that the slice takes such an acknowledgment and the flits after it, that a frame waits for the restart word, and that a configuration answer, credit or link-credit word may go first while the receive buffer still holds flits.

Gaps in the specification
-------------------------

- It gave no time from a framing or overflow word on the pins to its ``STATUS`` bit, and no outcome for a write that clears the bit while an event is on its way. It now gives both, with the waiting of events that come faster than one per core cycle (see mutant 109 above).
- It did not say whether the slice takes a link acknowledgment that arrives after a core reset and before its own restart word, nor whether it takes flits after one. It now does (see above), and the frame that went ahead of the restart word was a design fault, fixed in ed526b4.
