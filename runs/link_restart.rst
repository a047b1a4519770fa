Words received during a link restart
====================================

The interface used to say that words dropped while the link waits for an acknowledgment set no status bit, while also saying that a reserved word sets ``STATUS.rx_framing``. Reading ``die_rx`` showed that its framing check depends only on the receive FIFO being open, so the two rules met on a reserved word sent during the wait. A simulation probe of the RTL was then run on a scratch copy of the testbench, with trace lines in the receive front, the packer and the transmit framing, in Verilator at the bench's default clock periods. It was not committed. Its cases and what the RTL did:

=====================================================  ==========================================================
Case                                                   RTL
=====================================================  ==========================================================
Restart cuts a flit after 1 to 4 of its 5 words, die   ``STATUS`` reads ``0x4`` (die A) or ``0x8`` (die B): the
acknowledges on its next word (after a receive reset   acknowledgment falls inside the cut flit's payload count
and after a core reset)                                and sets ``rx_framing``. The cut flit is sent again and
                                                       delivered once, and the die ends with 6 link credits.
The same restart falling between flits                 ``STATUS`` reads 0
The same cut, acknowledgment held 20 cycles            ``STATUS`` reads 0
Reserved word while the link waits                     ``rx_framing`` set
Complete flits sent while the link waits               dropped, no status bit, no link credit returned
=====================================================  ==========================================================

The probe's trace of the first case, die A after a receive reset::

   [1306] die port A: credit dest 6 src 0 parity 0 field 4 cut after 2 of its 5 words
   [~1308] u_die_rx_a rx word frame 1 kind 1 payload_left 3 open 1 store 1 framing 1
   [1416] die port B: register 001 reads 00000004, expected 00000000

The data path behaves as intended: no word is lost or duplicated, and the link credits come out right. The status bit is set because the receive front counts the cut flit's payload words in the receive domain and does not see the restart, so a die that acknowledges at once, which breaks no rule of the link, sets ``rx_framing``. The interface, the specification and the integration notes now state this, the words dropped from the reset to the acknowledgment, and that they return no link credit. The integration notes tell a die to pad a cut flit with idle words before its acknowledgment, and list the status bit as a known weakness that only an ECO of the receive front would remove. The RTL of both releases is unchanged.

Checks added
------------

``link_faults`` (commit bbd6076) gained four steps, written from the amended interface, and grew from 23,071 to 24,604 core cycles:

#. A receive reset (die A) and a core reset (die B) that the die does not see, with the die streaming until the restart word cuts a flit, and acknowledging at once. ``rx_framing`` must be set, flits that ended before the restart word must not be delivered, the cut flit must come out once (the model reports a flit that is missing or repeated) and the die must end with 6 link credits.
#. The same with a padding die (die B after its receive reset, die A after the core reset). ``STATUS`` must stay clear.
#. Two complete flits sent as raw words while die A holds its acknowledgment, one for the crossbar and one register write. Nothing may be delivered or answered, ``MASK_A`` must stay as it was, no status bit may be set and no link credit returned.
#. A reserved word while the link still waits. ``rx_framing`` must be set.

Each step was seen to fail on a scratch copy of the RTL or of the die model, not committed:

=================================================================  ================================
Mutation                                                           Caught by
=================================================================  ================================
``reserved_word`` term removed from the receive front's framing    step 4, and the older checks of
check                                                              reserved words
Frame-high words inside a flit set no framing error                step 1 after both resets, and the
                                                                   older check of a header inside a
                                                                   flit
Die model that does not pad                                        step 2 after both resets
Packer returns a link credit for a flit dropped while it waits     steps 1, 2 and 3 only
Packer assembles flits while it waits                              steps 1, 2 and 3 only
=================================================================  ================================

On the RTL all 11 runs passed in Verilator, ``link_faults`` passed four-state in the simulator, and the release 1.1 copy of the testbench (the ECO's patch applies with line offsets) passed all 12 runs. Sign-off's function checks of both configurations on this testbench are in *Sign-off records*.

Not covered: the cuts fell after 2 or 3 words, so an acknowledgment in the fourth payload slot was never sent, and the steps run only at the bench's default clock periods, step 3 only on die A.
