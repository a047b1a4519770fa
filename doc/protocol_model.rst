Protocol models
===============

The frame protocol of Skardu-ELF (end-to-end credits, markers, the barrier, the two frame slots of each local die and the die port's link credits) is checked with two Murphi models, and the die port's link restart with a third. The message model checks the protocol as atomic steps of the packers, crossbar, barrier and frame assembler. The pipeline model checks the barrier's own pipeline cycle by cycle. The link model checks the two-step restart of *Skardu-ELF interface*, section "Link restart", across resets at any moment. Each runs at the smallest size at which requests collide, and each finishes well within five minutes on two threads.

Running the models
------------------

You need Rumur from Debian's packages (``apt-get install rumur``) and a C compiler. Run the models from the top of the repository::

   make -f model/model.mk model

Every model is turned into C by Rumur, compiled with ``cc -O2 -mcx16 -pthread`` and run under a time limit. The output goes to ``build/model``, with one log for each run. The target fails when a model of the specified protocol finds an error, a deadlock or a liveness violation, or runs out of time. It also fails when a variant does not show its counterexample, so that a change to a model cannot hide a known failure. The models are not run in CI.

=======================  =====================================  =========================
Variable                 Use                                    Default
=======================  =====================================  =========================
``MODEL_BUILD``          build and log folder                   ``build/model``
``MODEL_THREADS``        verifier threads                       2
``MODEL_TIME_LIMIT``     time limit of each run, in seconds     300
``RUMUR``, ``MODEL_CC``  generator and compiler                 ``rumur``, ``cc``
=======================  =====================================  =========================

A variant is the same model with one constant changed (for example ``GRANT_BOTH_AT_RESET`` = 1). The make include writes each variant into the build folder and checks that the constant was found.

Message model
-------------

``model/murphi/message.m`` holds one local die (die A) with its barrier entries and two frame slots, and two sources that send to it. Source 0 is die A itself, through its die port, receive buffer and packer. Source 1 is a remote die whose packer sits in another slice, so its flits reach the crossbar through adapter A or adapter B. The crossbar is modelled as one ordered queue for each input, and the frame assembler takes the head of any input in any order. Because the remote source uses two adapters, its marker can be counted before its data, and because the barrier counts at the crossbar input stage, a counted data flit can still be in the crossbar when its marker completes the count.

The barrier counts each flit as it leaves an input queue for the crossbar. Release, the end of a drain, the arrival of a credit flit at a packer and the return of link credits on the transmit lanes are atomic steps. Each die chooses freely how many data flits (0 to ``SHARE``) it sends in a cycle and when it ends the cycle, within its link credits.

====================================  ======================================
Size                                  Value
====================================  ======================================
sources                               2 (the local die and one remote die)
``SHARE`` and ``CREDIT_INIT``         2
link credits of die port A            2 (6 in the design)
crossbar queue, die input             2 flits
crossbar queue, adapter inputs        1 flit each
adapter link                          1 flit each
credit flits in flight per source     up to 2
====================================  ======================================

The model checks these properties:

- A slot is never written while it drains, or while it holds a frame of another cycle that has not been released.
- At release, the slot holds exactly as many flits as the markers' counts, all of the frame's cycle, and every table entry of the frame belongs to that cycle, so frames release in cycle order.
- Every flit that enters the crossbar belongs to the next frame to be released or the one after it, so a source is at most one emulated cycle ahead.
- A message that its receiver does not expect is an error: a second marker of one parity, a data flit beyond its marker's count or beyond the share, a table entry that would mix two cycles, and a credit flit for a parity that is still open.
- Link credits plus the receive buffer's occupancy plus the credits waiting to return always equal the link credits after a restart, and the receive buffer never overflows.
- The in-flight counter always equals the data flits in the crossbar.
- No state is stuck, and from every state a release can be reached (a Rumur liveness property).

Emulated cycles are kept relative to the next frame to be released, modulo 4, and every ghost cycle is renumbered at each release. Idle fields (empty queue entries, the marker count of an empty entry, the owner of a free slot) are undefined, which keeps the state space small.

Pipeline model
--------------

``model/murphi/pipeline.m`` runs the barrier of one local die one core clock cycle per step, with the stages of the architecture:

=====  ===================================================================
Stage  Work in the model
=====  ===================================================================
2      up to four arrivals merged by source, lookup of each source's entry
3      read-modify-write of the entry, in-flight counter increment
4      done bit of every entry written in stage 3
5      completion reduce over the source mask, one result per parity
6      release decision: reduce of the frame's parity, in-flight counter
       zero, previous drain ended
=====  ===================================================================

The lookup of stage 2 takes the value that stage 3 writes in the same cycle (the bypass of back-to-back updates). Data flits go from stage 2 through two crossbar stages to the frame assembler's write port, which stores one flit per cycle, so the write of a flit merged in cycle 2 happens in cycle 5 at the earliest. Release clears the table entries and the done bits of the frame's parity and starts the drain. The drain ends in any later cycle. After a release, each source picks the number of data flits of its next cycle (0 to ``SHARE``) and may send in the next cycle, which is the fastest that its credit can come back. A source sends its data flits and its marker in any order, on any lanes. The model has no other stall than those listed.

====================================  ======================================
Size                                  Value
====================================  ======================================
sources in the mask                   2
``SHARE``                             3, so one source can fill all four lanes
lanes                                 4
====================================  ======================================

The model checks that a release never happens before every flit of the frame was sent, merged, counted and stored (nothing left in the stage 2 register, the crossbar or the write port queue), that no table update is lost, that a frame whose flits are all counted and stored is released within 2 further cycles once its drain has ended, and that a release follows the frame's last merge within 7 cycles when no drain holds it. Both bounds are tight, as the variants below show.

Link model
----------

``model/murphi/link.m`` holds one die port: the slice's transmit side with its restart words and link credit returns, the receive buffer, the packer's link state, and the die with its link credits, its flits and its handling of restart words. Words travel in order in each direction. A reset of the core or of the receive domain can happen at any moment. It empties the buffer, the link state and every word in flight toward the slice, and a core reset also discards the link credits not yet returned. The die may hold an acknowledgment for any number of steps.

The interface's timing rules are kept at message level. When the die takes a restart word, it stops its flits, sets its link credits to the full count and gives up any acknowledgment that it still holds, and every acknowledgment still in flight toward the slice is marked as sent before that restart word. The slice sends a restart word only when no earlier restart word is in flight toward the die and no marked acknowledgment is in flight toward the slice. That stands for the 64-cycle spacing of restart words against the die's 32 cycles to act and the 16 cycles from its pins to the packer.

====================================  ======================================
Size                                  Value
====================================  ======================================
link credits                          2 (6 in the design), 3 in ``link_large``
words in flight in each direction     2, 3 in ``link_large``
resets after the first                3, 4 in ``link_large``
====================================  ======================================

The model checks that the receive buffer never overflows while the die keeps to its credits, that the die's link credits plus the buffered flits plus the flits and credit returns in flight never exceed the link credits while the link is up, that every word arrives where it is expected (a flit header inside a cut flit's payload is an error), and that after the last reset the link comes up (a Rumur liveness property). A flit sent after the acknowledgment that brought the link up is delivered once, because it follows that acknowledgment on an ordered channel and is stored unless the buffer overflows.

Results
-------

Run on two threads of the development machine:

=================================  ==========  ============  ========  ==============================================
Run                                States      Rules fired   Time (s)  Outcome
=================================  ==========  ============  ========  ==============================================
message                            4,535,256   24,454,088    112       no error, liveness holds
pipeline                           133,706     789,254       8         no error
message_reset_both                 374,204     1,564,928     4         slot written while it drains
message_reset_both_checked         2,412       5,772         0         credit flit for a parity that is still open
message_marker_ignores_open        333         615           0         source more than one cycle ahead
message_credit_same_parity         1,805       5,253         0         deadlock
message_load_credit                36,378      146,987       1         slot written while it drains
pipeline_no_bypass                 1,977       2,165         0         table update lost
pipeline_keep_done                 52,373      165,666       2         release before every flit was sent
pipeline_short_bound               14,418      19,707        0         complete frame not released in time
pipeline_nominal_latency           19,139      42,459        1         release later than its latency bound
link                               357         1,104         0         no error, liveness holds
link_large                         923         3,271         0         no error, liveness holds
link_no_supersede                  765         2,097         0         no error, liveness holds
link_one_step                      98          198           0         link credits exceed the receive buffer
link_no_spacing                    550         1,589         0         link credits exceed the receive buffer
=================================  ==========  ============  ========  ==============================================

About half of the message model's time goes to the liveness proof, which Rumur runs on one thread after the search. The whole target takes about three and a half minutes, most of it in the message model. The state counts of the failing runs vary between runs, as noted below.

Decisions in the models
-----------------------

The specification leaves some choices to the design, and the models make them as follows:

- The remote source's packer is folded into its die: a remote flit is made only when its packer could send it. The die port's packer keeps its own queue, because that queue holds link credits.
- The receive FIFO and the packer queue of die port A are one queue of the link-credit size.
- Link credits come back in one step for all flits that have left the buffer, as one link-credit word does.
- The barrier keeps one in-flight counter for the die, not one for each parity. This is enough because no flit of the frame after the next can be sent before the next frame's release.
- A source's flits are all sent with the parity of the frame being assembled. The pipeline model keeps one frame in progress at a time, which the message model shows is all that the credits allow.
- The done bits are registers set in stage 4 only for the entries written in stage 3, so release has to clear them (see below).
- The completion reduce gives one result for each parity. A single reduce for the expected parity would need a parity tag, because its register still holds the released frame's result in the cycle after a release.

What the models leave out
-------------------------

- More than one local die, and more than one destination for a source. The head-of-line rule below was found by reasoning, not by a model.
- Offsets within a frame. A slot is owned and written as a whole, so a source writing the same offset twice, or leaving one out, is not seen.
- Configuration flits, ``MASK``, ``SHARE`` and ``FRAME_LENGTH`` changes, and ``ROUTE`` writes.
- In the message and pipeline models, resets after the first and the link restart, which the link model covers.
- In the link model, real time (the spacing and the 1,040-cycle gap after a core reset are kept as orderings), frames on the transmit lanes, configuration answers and credit words, credit pulses within a frame's payload, reserved words and the status bits, and the sizes of the design (6 link credits, a 16-word FIFO). The 16 cycles from the die's pins to the packer hold only while the link is down, and the model assumes them for marked acknowledgments without checking it as a property.
- Round-robin fairness at crossbar and adapter outputs. The message model lets any waiting input go first, and the liveness property needs only some order.
- Words on the transmit lanes, the drain's length and its sharing of the lanes with credit and link-credit words. A drain is one step (message model) or ends in any later cycle (pipeline model).
- The full range of ``LINK_CREDITS`` (6) and ``SHARE`` (up to 256), and ghost cycles beyond modulo 4.

Counterexamples and the rules they support
------------------------------------------

Each case below is a variant of a model and a test case that the testbench must hold. The traces are cut to their main steps. S0 is the local die, S1 the remote die, and frame *c* is the local die's frame of emulated cycle *c*. With two threads the search order changes from run to run, so a run can report a longer trace, and a different state count, for the same failure.

Credit of both parities at reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``credit[d][1]`` = ``CREDIT_INIT`` and ``open[d][1]`` = 1 after reset (run ``message_reset_both``), cycle 3 overwrites slot 1 while it drains frame 1::

   S0, S1: marker 0 (count 0), marker 1 (count 0)    both parities open at reset
   release 0: drain slot 0, credit parity 1 to S0, S1
   drain 0 ends; release 1: drain slot 1, credit parity 0
   S1 takes credit parity 1 (from release 0), then parity 0
   S1: marker 2, data of cycle 3 (parity 1)           error: slot 1 written while it drains

With the check on credit arrival kept (run ``message_reset_both_checked``) the same variant fails earlier, when the credit flit of release 0 reaches a packer whose parity 1 is still open. The specified reset values (parity 1 zero and closed) pass.

Test case: after a core reset, a source sends cycle 0 and then data of cycle 1 at once. The packer must hold the cycle 1 data until frame 0 is released, and the frame of cycle 1 must never be overwritten by cycle 3.

Markers must wait for the open flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a marker passes the packer without ``open[d][p]`` (run ``message_marker_ignores_open``), a source that sends nothing in three cycles gets a marker of cycle 2 into the barrier before frame 0 is released::

   S1: marker 0 (count 0), counted
   S1: marker 1, marker 2 pass with parities 1 and 0 closed
   marker 2 counted while frame 0 is unreleased       error: source two cycles ahead

Its count would be merged into entry (S1, 0), which still holds frame 0. With the open flag the packer holds marker 1 until release 0.

Test case: a source sends three markers with no data in a row. The barrier must see marker 1 only after frame 0 is released and marker 2 only after frame 1 is released.

Parity of the released credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release of frame *c* (parity *p*) must restore parity *p* + 1, as the specification states. The slot of that parity held frame *c* - 1, whose drain has already ended, because the end of that drain is a condition of the release. The slot of parity *p* has only begun to drain. If release restored parity *p* instead (run ``message_credit_same_parity``), the model deadlocks after the first release::

   S0, S1: cycle 0 sent; release 0 restores parity 0
   S0: data of cycle 1 waits at the packer head (parity 1 closed)
   no credit for parity 1 can come                     error: deadlock

Test case: check the parity of every credit flit and credit word against the frame released, over at least four frames.

Loading credit while frames run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL.load_credit`` sets the reset values in a packer, but nothing ties it to the frames of the destinations. Written after the first release (run ``message_load_credit``), it lets cycle 2 into slot 0 while frame 0 drains::

   S0, S1: cycle 0 sent; release 0 drains slot 0
   S1 takes credit parity 1, sends marker 1 (count 0)
   load_credit at S1's packer: parity 0 open with CREDIT_INIT
   S1: data of cycle 2 (parity 0)                      error: slot 0 written while it drains

Written while a destination's next frame has parity 1, it removes that parity's credit and the source stalls for good. The specification must say that ``CONTROL.load_credit`` may only be written after a core reset of every slice that the die sends to and before the die sends its first flit.

Test case: write ``CONTROL.load_credit`` after a core reset and before traffic, then run a few frames. Writing it during traffic is outside the specification and need not be tested.

Lookup bypass
~~~~~~~~~~~~~

Without the bypass from stage 3 to the lookup of stage 2 (run ``pipeline_no_bypass``), an update is lost::

   cycle 1: S0 data merged, lookup count 0
   cycle 2: S0 marker merged, lookup count 0          stage 3 writes count 1
   cycle 3: stage 3 writes count 0, marker count 1    error: update lost

The frame would never complete. The specification states the rule (Where requests meet, updates of one entry in consecutive cycles).

Test case: one source sends a data flit and its marker in consecutive cycles, and again with one cycle between them, through both adapters.

Done bits at release
~~~~~~~~~~~~~~~~~~~~

If release clears the table entries but not the done bits of the parity (run ``pipeline_keep_done``), frame *c* + 2 is released before any of its flits arrive::

   frame 0: both markers (count 0); done bits of parity 0 set; release 0
   frame 1: flits counted, release 1 once drain 0 has ended
   drain 1 ends: reduce of parity 0 still true from frame 0
   release of frame 2 with no flit sent                error: release before every flit was sent

Release must clear the done bits, and any reduce result held for that parity, together with the table entries.

Test case: run three frames back to back and hold every source's flits of the third frame for 100 cycles after the second release. No frame header may be sent until the third frame's markers arrive.

Release latency
~~~~~~~~~~~~~~~

A frame whose flits are all counted and stored is released two cycles later at most, once its drain has ended (``pipeline_short_bound`` shows that one cycle is not enough). The release follows the last flit at the lane merge by 4 cycles when its data flits reach the frame assembler one per cycle, but the write port stores one flit per cycle. With two data flits in the last cycle the release is one cycle late (run ``pipeline_nominal_latency``)::

   cycle 2: S0 marker, S1 two data flits and marker merged
   cycles 5, 6: the two data flits are written
   cycle 7: release, one cycle after the nominal cycle 6

Each further data flit queued at the write port adds one cycle, up to 7 cycles after the last merge with six data flits. The 11-cycle bound of the Barrier latency section therefore holds only when at most two data flits of the frame reach its frame assembler in the last cycle. Four flits in one cycle (both adapters and both die ports) put the first release word at cycle 13.

Test case: send the last cycle's data flits of one frame through all four crossbar inputs in one cycle and measure the release latency, expecting the figure stated in the specification.

Acknowledgment of a restart word from before a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a single restart word and any acknowledgment ending the wait (``link_one_step``), an acknowledgment of a restart word sent before a reset brings the link up after it::

   slice sends restart A, core reset
   die takes A and holds its acknowledgment
   slice sends restart B; die acknowledges A; the link comes up on that acknowledgment
   die sends a flit with its 2 credits, then takes B, which cuts it: 3 credits for a 2-flit buffer

With the two steps but without the spacing (``link_no_spacing``), two resets in quick succession leave restart words of two resets in flight toward the die at once, and their acknowledgments end both waits after the second reset::

   slice sends A0, core reset, slice sends B0 while A0 is in flight
   die takes A0 and acknowledges it; that ends the step-0 wait, and B1 goes out
   second core reset; die takes B0 and C0 goes out; the acknowledgment of B0 ends the step-0 wait
   die takes B1 and C1 goes out; the acknowledgment of B1 brings the link up
   die takes C0, which cuts a flit: 3 credits for a 2-flit buffer

A die that acknowledges every restart word in order (``link_no_supersede``) passes with the spacing: an old step-1 acknowledgment can bring the link up before the die takes the new step-1 word, but it was sent after the die took the new step-0 word, so the die sends no flit until it has acknowledged step 1 and set its credits for the empty buffer. The interface keeps the rule that a die acknowledges only its latest restart word, because without the spacing this variant fails as well.

Test case: hold the acknowledgment of a restart word across a core reset and send it just before the restart word that the reset causes, on each die port, with the step-0 and the step-1 word held (bench run ``stale_ack``).

Rules for the interface specification
-------------------------------------

These rules are missing from the Skardu-ELF interface specification, or need correcting there:

- End-to-end credits: ``CONTROL.load_credit`` may only be written after a core reset, before the die sends its first flit. Written later, it lets a source write a slot that is draining, or removes the credit of the parity that the destination expects.
- End-to-end credits: a die must send every marker of cycle *c*, to every destination, before any flit of cycle *c* + 1. The packer has one queue for all destinations, so a flit of cycle *c* + 1 waiting for credit holds back the markers behind it. If die S1 waits with a cycle 1 flit for X ahead of its marker 0 for Y, and die S2 waits with a cycle 1 flit for Y ahead of its marker 0 for X, neither frame 0 can complete.
- Frames: release clears the barrier's whole state for that die and parity, done bits and completion result included, in the cycle of the release.
- Barrier latency: the bound holds when at most two data flits of the frame reach its frame assembler in the last cycle. Every further flit waiting at the write port delays the release by one cycle.
- Frames: the credit released with frame *c* is for parity *c* + 1 because the slot of that parity finished draining frame *c* - 1 before the release. The rule is right. The wording that this slot "has just finished draining" should say that its drain ended before the release.

The models confirm the other rules of the End-to-end credits, Frames, Link credits and Where requests meet sections as written: the reset values, the open flag on markers, the parity of the released credit and the lookup bypass.
