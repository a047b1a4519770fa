diff --git a/rtl/die_rx.sv b/rtl/die_rx.sv
--- a/rtl/die_rx.sv
+++ b/rtl/die_rx.sv
@@ -149,7 +149,9 @@
   assign store_word = write_open && (flit_header_word || link_ack_word || (payload_word && !discard_flit));
   assign write_enable = store_word && !fifo_full;
   assign overflow_drop = store_word && fifo_full;
-  assign framing_error = write_open && ((capture_frame && inside_flit) || reserved_word);
+  // An acknowledgment may cut a flit, since the die answers a restart word at once, so it ends
+  // the partial flit without a framing error.
+  assign framing_error = write_open && ((capture_frame && inside_flit && !link_ack_word) || reserved_word);
 
   // Track flit framing
   always_ff @(posedge rx_clk) begin
