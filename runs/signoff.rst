Sign-off of the layout of ab161e0
=================================

One whole ``signoff run signoff/skardu_elf.toml -j 4`` ran on the routed, scan-stitched layout that the flow built at commit ab161e0 (run 6 of the table of runs), in both modes at SS, TT and FF. Its lines, as printed:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       7 of 7 items passed
   FAIL  crossings    5 of 6 items passed
           fail synchroniser/u_die_rx_a.read_gray: u_core_reset.rst to u_die_rx_b.u_read_to_write.first_stage[0]:
           stage 1 of 2 ... feeds scan_out[15], u_die_rx_b.u_read_to_write.q[0]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 18 ports meet logic with no buffer or pad between: core_clk, rxa_clk, rxb_clk,
           scan_in[10], scan_in[11] and 13 more
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        35 of 39 items passed
           fail output_hold/func/SS: -0.009869 ns, u_die_tx_a.tx_data[35] to txa_data[35]; 129 of 710 endpoints miss
           fail hold/shift/SS: -0.35865 ns, scan_in[6] to u_xbar.head_flit_q[873]/SI; 735 of 44059 endpoints miss
           fail hold/shift/TT: -0.26439 ns ...; 752 of 44059 endpoints miss
           fail hold/shift/FF: -0.21535 ns ...; 757 of 44059 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed        (worst drop 1.07% on VDD, 1.04% on VSS)
   PASS  routing      5 of 5 items passed
   PASS  gatesim      20 of 20 items passed

Setup passed in both modes at every corner, and hold in the functional mode everywhere but the transmit lanes at SS. The static drop rests on the macro's typical-only Liberty, so it is an estimate.

The DRC deck, the mutant draw and the timing audit (sdc, constrained, exceptions, clocks) had not finished when this record was written. A partial run on a development copy of an earlier layout had the timing audit end at the default 60-minute time-out with no result, so the configuration now gives every tool three times as long.

Causes and what follows
-----------------------

* The transmit lanes miss hold at SS by 9.9 ps. The flow times them apart, by a lane check in the open timer, because the two timers give the shared clock branch very different common-path credit. Since run 6 each lane's register and inverter sit beside its pin, which brings the data about 9 ps earlier than the inverter size was chosen for. The fix is about 15 ps more data delay at SS on each lane, within the ±60 ps window.
* The shift mode misses hold from the scan inputs (no minimum input delay in that mode) and along chain links. The flow repairs hold in the functional mode only. Hold repair must also see the shift constraints.
* The clock inputs feed their clock muxes and the scan inputs their first registers with no buffer. Each needs a port buffer that placement does not strip.
* Scan chain 15 ended on a synchronizer's first stage. The stitcher traced the core reset status back only four cells, and that net has a deeper buffer tree. Commit 1a8ecd2 traces further; its layout has not been signed off.
