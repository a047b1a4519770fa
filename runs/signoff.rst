Sign-off records
================

Layout of e699a3c (run 9)
-------------------------

One whole ``signoff run signoff/skardu_elf.toml -j 12 --record`` ran on the routed, scan-stitched layout of commit e699a3c in both modes at SS, TT and FF, with no open item listed. It took 99 minutes, and wrote ``runs/signoff.csv``, the figures that later runs are compared with. Its lines, as printed, with the notes cut:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed          (lines 99.7%, branches 97.8%)
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _075154_/A1 0.3426 ns (at most 0.32), _075155_/A1 0.3413 ns
           fail slew/shift/SS: the same 2 pins
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        5 of 5 items passed          (126.1 mW on the workload at TT)
   PASS  drc          3 of 3 items passed          (0 violations)
   PASS  mutants      2 of 2 items passed          (28 of 30, 17 of 20)
   PASS  ir           2 of 2 items passed          (VDD 0.91%, VSS 0.95%)
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          24 of 24 items passed
   PASS  goals        2 of 2 items passed          (drain 1,024 cycles, barrier 10 cycles)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL skardu_elf (not signed off): 27 passed; failed: electrical

The worst slack of each kind, from the slack check's items:

=====================  ==========  ==========  ==========
Item                   SS (ps)     TT (ps)     FF (ps)
=====================  ==========  ==========  ==========
setup, func            +3.1        +82.5       +117.0
hold, func             +34.7       +18.1       +6.3
transmit lanes, setup  +10.8       +15.7       +19.3
transmit lanes, hold   +18.1       +34.2       +42.0
setup, shift           +5,600      +5,725      +5,793
hold, shift            +22.6       +15.3       +8.1
=====================  ==========  ==========  ==========

The exceptions check again names the two shift-mode false paths to D pins and clock gate enables, which the scan shift simulation with random functional inputs stands for. The two pins over the slew limit are the receive clock muxes' inputs from the inverted ``scan_mode``, driven by one ``INVx2`` at the east edge. Run 9 had repeated the ``scan_clk`` and ``scan_mode`` nets, but not that one.

Layout of e96a55b (run 10b)
---------------------------

Run 10 put repeaters on every test input net of the clock muxes, and sign-off's electrical check found 0.47 ns at the inputs of the halfway repeaters that the ``INVx2`` now drove (4 pins). Run 10b drives each such net from a ``BUFx12f`` beside its driver. ``signoff run --only slack,electrical -j 4`` on run 10b's layout (commit e96a55b):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   figures: setup_slack_func_SS_ns=0.006423 hold_slack_func_SS_ns=0.018585 setup_slack_func_TT_ns=0.015576
   hold_slack_func_TT_ns=0.016733 setup_slack_func_FF_ns=0.019218 hold_slack_func_FF_ns=0.006984
   setup_slack_shift_SS_ns=0.82629 hold_slack_shift_SS_ns=0.020869 hold_slack_shift_FF_ns=0.005386

The other checks have not run on this layout. It differs from run 9 in the buffers on the test input nets of the three clock muxes (21 against 12), with the clock tree, repair and routing that follow; the placement stage is the same.


Layout of d437230 (run 8)
-------------------------

One whole ``signoff run signoff/skardu_elf.toml -j 10`` ran on the routed, scan-stitched layout of commit d437230 in both modes at SS, TT and FF. It took 99 minutes, of which the timing audit (sdc, constrained, exceptions, clocks) took 83. Its lines, as printed, with the notes cut:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed          (lines 99.7%, branches 97.8%)
   PASS  grid         7 of 7 items passed
   FAIL  crossings    6 of 7 items passed
           fail pending/*: nothing fails under the pending row skardu_elf:crossings: remove the row
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _075154_/A1 0.3639 ns (at most 0.32), _075155_/A1 0.3628 ns
           fail slew/shift/SS: the same 2 pins
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rxa_rst_n, rxb_rst_n
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        38 of 41 items passed
           fail setup/func/SS: -0.005849 ns, adpa_in_flit[188] to u_edge_in_a.pin_flit_q[188]; 69 of 44043 endpoints miss
           fail pending/output_hold/func/SS: nothing fails under the pending row: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row: remove the row
   PASS  corners      11 of 11 items passed
   PASS  power        5 of 5 items passed          (126.3 mW on the workload)
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed          (1.02%)
   PASS  drc          3 of 3 items passed          (0 violations; 88 of 437 windows drawn)
   PASS  mutants      2 of 2 items passed          (28 of 30, 17 of 20)
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  sdc          22 of 24 items passed
           fail input_delay/shift: scan_in[0], ... and 13 more: [-0.3373, 3.663] ns against the mean clock arrival at SS
           fail output_delay/shift: adpa_in_ready, ... and 725 more: [0.3373, 4.337] ns against the mean clock arrival at SS
   PASS  goals        2 of 2 items passed          (drain 1,024 cycles, barrier 10 cycles)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for skardu_elf: run once with --record, and commit it

Hold passed in both modes at every corner, with the transmit lanes and the scan inputs, and every other setup end passed. The exceptions check names the two shift-mode false paths to D pins and clock gate enables as paths inside one clock that need the project's own evidence: the scan shift simulation, which drives every functional input with new random values on each shift cycle and still flushes every chain, is that evidence. The static drop rests on the macro's typical-only Liberty, so it is an estimate. The causes and fixes are in *Runs 8 and 8a* and *Run 9 and its trials* of the table of runs.
