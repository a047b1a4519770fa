Skardu-ELF design review
========================

The plan of Skardu-ELF was reviewed twice by reading, against the customer's requirements. Nothing was run for either review. Each fault below is shown by a concrete failing case. Rows R1 to R12 are from the first review and rows S1 to S6 from the second. The fixes are part of *Skardu-ELF specification* and *Skardu-ELF interface*. A third review, of release 1.3's receive framing change, worked the interface, the RTL with the changed line and the gate change on release 1.2's routed netlist, and gave row T1. A fourth review, of the two-step link restart that mends T1, worked the interface and the specification by reading and gave rows U2 to U9, and the link model (*Protocol models*, section "Link model") gave row U1.

A bench run in the last column is a run of the top-level testbench of that name. Where a row names sign-off, it means the sign-off check of that name on the routed design.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``adp*_out_ready`` went into an edge register, so the output register learned of a transfer a cycle late. A single low cycle of ready in a stream lost a flit or sent one twice, or the port ran at half rate.
     - serious
     - ``out_ready`` is used before a register. From a buffer at the pin it drives the enables of the clock gates of its output bank (ready or not valid), within 238 ps.
     - Bench run ``ready_random`` on both adapters under sustained traffic (no loss, no duplicate, one flit per cycle while ready is high). Sign-off setup of the ready-to-gate path at SS.
   * - R2
     - The die port has no ready. Die A streams to remote dies within its end-to-end credit while adapter A holds ready low. The crossbar queue and the packer fill, and after about 50 cycles the FIFO drops words from a die that broke no rule. The frame never completes.
     - serious
     - Link credits for each die port's receive buffer, returned on the transmit lanes during frame payload words and in link-credit words between frames.
     - Bench run ``ready_hold``: ``adpa_out_ready`` low for thousands of cycles while die A streams to remote dies, then every flit delivered once, with no word dropped and no status bit set.
   * - R3
     - With the receive clock 200 ppm fast and every captured word written, idle words included, the FIFO gains one word in 5,000 and overflows after about 60,000 words.
     - serious
     - Idle words are never written. Link credits bound the FIFO's occupancy at any clock offset.
     - Bench run ``clock_offset`` at 200 ppm fast and slow with back-to-back flits, with the RTL's assertion that the FIFO never holds more than its 16 words and no ``rx_overflow`` status.
   * - R4
     - A marker needed credit. A source that spent its share on data could not end its cycle, the frame never completed and no credit came back. Counting credit flits routed to a local die also pushed counts past the marker.
     - serious
     - Only data flits spend credit, and only data flits and markers are counted. Markers, credit and configuration flits pass the credit check.
     - Deadlock check of the message-level protocol model. Bench run ``credits``: a source spends its whole share, then ends its cycle.
   * - R5
     - A source that sent fewer flits than its share kept its credit. When its own frame came back early it sent cycle *c* + 1 into the slot still draining cycle *c* - 1.
     - serious
     - Credit for each destination and cycle parity. A marker of parity *p* zeroes that credit, and the credit flit that frees slot *p* restores it to the share.
     - The protocol model's check that no slot is written while it drains. Bench run ``credits``: a source sends less than its share and runs ahead.
   * - R6
     - After a reset of one domain the two Gray pointers of a receive FIFO cleared at different times. The core read stale words, and the write pointer jumped several Gray bits against a live read pointer.
     - serious
     - A reset handshake between the two sides of the FIFO, with a minimum reset pulse stated in the specification. S6 completes it.
     - Bench runs ``reset_core`` and ``reset_rx`` in mid-traffic, each with an access in the first cycle after the reset ends, checking for stale and duplicate words.
   * - R7
     - ``adp*_in_ready`` was still high at the first edge of a core reset while the register behind it was already in reset, so the adapter counted a flit that the slice lost.
     - minor
     - The ready registers take the reset one edge before the logic behind them (``rst_early``).
     - Bench run ``reset_core``, asserting that ready is low at every edge at which the logic behind the port is in reset.
   * - R8
     - The macro arrays draw about 3.8 W/mm2. A separate per-macro power on top of the Liberty's clock power counted each macro twice, and with a rail's bumps 64 um apart the drop came to about 3.6% against 2%.
     - serious
     - The Liberty's 3.6 mW per macro, clocks ungated, stands for the specified 3.5 mW, with nothing added. The feed model is the 40 um micro-bump array with 16 um pads, and the M8 and M9 straps over the arrays are widened.
     - Static drop run on the floorplan with estimated loads, then the sign-off IR check on each routed layout.
   * - R9
     - With only an inverter in ``clock_forward`` the transmit data lags the forwarded clock by about 65 ps at SS (33 ps at FF), outside the -52 to +38 ps window left after the uncertainties.
     - minor
     - ``clock_forward`` holds an inverter, a delay cell and a drive matched to the transmit register's clock-to-output and lane inverter at SS and FF, centred in the window that sign-off's derates leave.
     - Per-lane transmit skew report at SS and FF. Sign-off output timing of ``txa_*`` and ``txb_*``.
   * - R10
     - Up to 128 credit flits per emulated cycle share the adapter outputs with crossbar traffic, and a fixed priority could starve either.
     - minor
     - Round-robin between credit flits and crossbar traffic at each adapter output. The net throughput is stated in the specification.
     - Bench run ``workload``, measuring adapter output throughput with credit flits present. Bench runs ``collisions`` and ``sources``.
   * - R11
     - One flit per port per cycle cannot hold at a die receive port (0.2 flit per cycle over 64 lanes) or at a drain (0.25).
     - minor
     - The specification gives each port's sustained rate.
     - Bench run ``workload``, which prints the measured rate of every port.
   * - R12
     - A flat 80,000-cell block was estimated at about 135 minutes to GDS, far over the 30 minutes aimed at for CI.
     - minor
     - None. The estimate scaled the run times of other tools. The installed place-and-route tool took about three minutes for 80,000 cells to GDS on this machine.
     - CI's own run time, recorded in the table of runs.
   * - S1
     - With credit for both parities after a reset, a source could send cycle 3 into slot 1 while cycle 1 still drains from it.
     - serious
     - After a reset and after a credit load only parity 0 has credit. Parity 1 starts at zero and closed and is first granted by the release of cycle 0.
     - Bench run ``credits``: a source with its full share runs ahead from reset and after a credit load, and no slot is written while it drains.
   * - S2
     - Flits dropped by a reset never return their link credits, so the die port hangs once the die's credits run out.
     - serious
     - Link restart. The slice sends a restart word, the die acknowledges, and its link credits are set to 6.
     - Bench runs ``reset_core`` and ``reset_rx``: traffic resumes after each reset at the full receive rate, and the die model's credit count is 6 after the acknowledgment.
   * - S3
     - The output clock gate blocked the synchronous reset of the adapter output register. With ``out_ready`` low, ``out_valid`` could stay high through a core reset.
     - serious
     - The gate enable is ``out_ready`` or not valid or reset. The reset term is combined with not-valid ahead of the last gate, so the ready path is unchanged.
     - Bench run ``reset_core`` with ``out_ready`` held low and ``out_valid`` high when the reset is asserted, checking ``out_valid`` low at the first edge after the reset takes effect. Sign-off setup of the ready-to-gate path.
   * - S4
     - A core reset during a frame left the die counting payload words of a frame that would never come, so it took the restart and later words as payload.
     - serious
     - After a core reset the transmit lanes stay idle for 1,040 cycles, longer than a 1,024-word payload, and then send the restart word.
     - Bench run ``reset_core`` asserted during the drain of a 256-flit frame: the die model ends its count, then sees the restart word after at least 1,040 idle cycles.
   * - S5
     - An asynchronously asserted reset fed registers with synchronous resets. A ready register could miss the reset by an edge or go metastable.
     - serious
     - Each ``reset_sync`` output passes through two more timed register stages in its domain. The ready registers use the first (``rst_early``), all other logic the second (``rst``).
     - Bench runs ``reset_core`` and ``reset_rx`` with the reset asserted at random phases. Sign-off clock-domain-crossing check and timing of both stages. The four-state simulation after reset.
   * - S6
     - The handshake of R6 protected reopening but not the start of a receive reset. The write pointer jumped to 0 before the core side saw the reset status.
     - serious
     - A side that enters reset closes and freezes its pointer, and clears it only once it sees the other side closed. Reopening is ordered, write side first. Each side's closed flag and pointer cross through two-flop synchronizers.
     - Bench runs ``reset_rx``, ``reset_core`` and ``link_faults``, with a reset of each domain alone in mid-traffic at random phases and an access in the first cycle after it ends. Bench run ``clock_offset``.
   * - T1
     - A restart word is still unacknowledged when a core reset closes the port (or a receive reset does), and the die's acknowledgment of it arrives after the receive FIFO reopens. With a single restart word it ends the packer's link wait. The next restart word then cuts a flit, and its acknowledgment finds the link up. The packer drops the cut flit with its link credit, and the flits still in the FIFO or on the lanes when the restart word left return theirs, all after the restart word has set the die's count to 6. The die ends with 7 or more link credits for a 6-flit buffer, so with adapter ready held low a flit is dropped with ``rx_overflow`` and its frame never completes.
     - serious
     - The restart takes two steps, each a restart word that names its step in ``data[0]`` and an acknowledgment that returns it. Only the acknowledgment of step 1, taken for the restart word sent last, brings the link up, and the die sends no flit after acknowledging step 0 (*Skardu-ELF interface*, section "Link restart").
     - Bench run ``stale_ack``: an acknowledgment held across a core reset (die A) and across a receive reset and a core reset (die B, the case above with its timings), of a step-0 and of a step-1 word, then adapter ready held low. The die holds 6 link credits at link-up, ``rx_overflow`` stays clear and every frame completes. Link model runs ``link`` and ``link_one_step``.
   * - U1
     - Two resets in quick succession. The slice sends A0, a core reset follows, and B0 goes out while A0 is still on its way to a die that takes its words late. The die acknowledges A0, which ends the step-0 wait after the first reset, and B1 goes out. After a second reset the acknowledgments of B0 and B1 end both waits. The die holds 3 link credits for a 2-flit buffer in the model.
     - serious
     - Two restart words are at least 64 cycles apart (``die_tx``), and the die acts on a restart word within 32 cycles of sampling it. With 16 cycles from the die's pins to the packer, every acknowledgment sent before the die acted on the last restart word has been taken and dropped before the next one goes out.
     - Link model runs ``link`` and ``link_large`` (pass) and ``link_no_spacing`` (shows the case). The die model of the testbench checks the 64-cycle spacing in every run.
   * - U2
     - A receive reset long enough to outlast the idle gap after a core reset. The step-0 word goes out while the receive FIFO is still closed, and the die's only acknowledgment of it is dropped. Read as written, nothing sends the restart word again.
     - serious
     - None in the RTL, which starts the restart again with step 0 at every reopening of the FIFO. The interface and the specification now say so.
     - Bench run ``stale_ack``: a receive reset from before a core reset until 1,500 cycles after the gap ends, on both die ports, one die acknowledging each restart word at once. A step-0 word goes out into the closed FIFO at the end of the gap, another follows the reopening, and the link comes up with 6 link credits.
   * - U3
     - A receive reset during the idle gap after a core reset, read as "step 0 as soon as the buffer is empty", sends the restart word inside the payload count of a frame that the core reset cut. The die takes it as payload and never acknowledges.
     - serious
     - None in the RTL, which sends no restart word before the gap ends. The interface now says that a receive reset does not shorten the gap.
     - Bench run ``stale_ack``: receive resets 100 and 600 cycles into the gap on the two die ports. The first word that is not idle is the step-0 word, 1,045 cycles after the core reset ends.
   * - U4
     - The interface let flits dropped before the first restart word return a link credit. A streaming die would then keep the FIFO from emptying, so the restart word never went out.
     - minor
     - None in the RTL, which returns no link credit from the reset until the acknowledgment of step 1. The interface's "Link credits" now says so.
     - Bench run ``stale_ack``, whose die counts its credits throughout.
   * - U5
     - The handshake as written let the write side of a receive FIFO reopen during a long core reset, store words and set ``rx_overflow``.
     - minor
     - None in the RTL, whose write side stays closed while it sees the core reset through its synchronizer. The specification's handshake now says so.
     - Bench runs ``reset_core`` and ``link_faults``.
   * - U6
     - A die that takes most of its 32 cycles to act loses the flits that it completes meanwhile, which the interface did not say, and the rule to drop "any frame it was receiving" could drop a valid frame.
     - minor
     - The interface now says that a restart word never falls inside a frame, that flits sent before the die acts are dropped and that only the flit it is sending when it acts is sent again.
     - Bench run ``reset_rx``: a die that does not see a receive reset, streams into it and acts 30 cycles after sampling the step-0 word. Its 6 flits completed meanwhile are dropped, the cut flit is delivered once, and the link comes up with 6 link credits.
   * - U7
     - Nothing said what happens to configuration flits and answers across a restart.
     - minor
     - The interface and the integration notes now say that a flit complete in the packer at a receive reset is answered, a dropped one never is, and a core reset drops the waiting answers.
     - None by a bench run. Reasoned from the reset's outcome table.
   * - U8
     - The die cannot tell a core reset from a receive reset by the restart words, yet it must write ``CONTROL.load_credit`` and its configuration again only after a core reset.
     - minor
     - The integration notes say to read ``MASK_A`` or ``MASK_B`` after the link is up, since a core reset clears them.
     - None. Integration rule.
   * - U9
     - Which complete flits in the receive FIFO survive a receive reset depends on the phase of the two clocks, and no document bounds it in cycles.
     - minor
     - None. The interface keeps that flits complete in the packer keep going and that words still in the FIFO are lost; a bound in cycles is not given.
     - Bench run ``reset_rx``, whose scoreboard takes every flit whose link credit is still out at the reset as one that may be lost or delivered once.
