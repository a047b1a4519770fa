diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index ef593eb..8d0ec8c 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -23,6 +23,7 @@ module config_regs #(
   input  logic [1:0]                overflow_event,
   input  logic [1:0]                framing_event,
   input  logic [1:0]                stray_config_event,
+  input  logic [1:0]                release_event,
 
   // Settings
   output logic [1:0][6:0]           local_die,
@@ -48,6 +49,8 @@ module config_regs #(
   localparam logic [8:0] ADDR_SHARE        = 9'h004;
   localparam logic [8:0] ADDR_CREDIT_INIT  = 9'h005;
   localparam logic [8:0] ADDR_CONTROL      = 9'h006;
+  localparam logic [8:0] ADDR_RELEASES_A   = 9'h007;
+  localparam logic [8:0] ADDR_RELEASES_B   = 9'h008;
   localparam logic [8:0] ADDR_MASK_A       = 9'h010;
   localparam logic [8:0] ADDR_MASK_B       = 9'h018;
 
@@ -74,6 +77,7 @@ module config_regs #(
   logic [1:0][8:0]           credit_init_q;
   logic [1:0]                load_credit_q;
   logic [1:0][NUM_DIES-1:0]  mask_q;
+  logic [1:0][15:0]          releases_q;
 
   logic [1:0] busy;
   logic [1:0] accept;
@@ -113,6 +117,8 @@ module config_regs #(
   logic [1:0][8:0]          share_next;
   logic [1:0][8:0]          credit_init_next;
   logic [1:0][NUM_DIES-1:0] mask_next;
+  logic [1:0][15:0]         releases_kept;
+  logic [1:0][15:0]         releases_next;
   logic                     route_tracked;
   logic [31:0]              read_value;
 
@@ -125,6 +131,16 @@ module config_regs #(
     cleared = write_now && pending_address_q == ADDR_STATUS ? pending_data_q[4:0] : 5'd0;
     status_next = (status_q & ~cleared) | events;
 
+    // Count releases after a clearing write, so that a release in the same cycle is kept
+    // The release pulse comes from the barrier, across the block, so it only selects between the
+    // count and the count plus one, both ready from this block's registers.
+    for (int d = 0; d < 2; d++) begin
+      releases_kept[d] = releases_q[d];
+      if (write_now && pending_address_q == (d == 0 ? ADDR_RELEASES_A : ADDR_RELEASES_B))
+        releases_kept[d] = 16'd0;
+      releases_next[d] = release_event[d] ? releases_kept[d] + 16'd1 : releases_kept[d];
+    end
+
     local_die_next = local_die_q;
     frame_length_next = frame_length_q;
     share_next = share_q;
@@ -182,6 +198,8 @@ module config_regs #(
       ADDR_FRAME_LENGTH: read_value = {7'd0, frame_length_next[1], 7'd0, frame_length_next[0]};
       ADDR_SHARE:        read_value = {7'd0, share_next[1], 7'd0, share_next[0]};
       ADDR_CREDIT_INIT:  read_value = {7'd0, credit_init_next[1], 7'd0, credit_init_next[0]};
+      ADDR_RELEASES_A:   read_value = {16'd0, releases_next[0]};
+      ADDR_RELEASES_B:   read_value = {16'd0, releases_next[1]};
       default: begin
       end
     endcase
@@ -209,6 +227,7 @@ module config_regs #(
       credit_init_q[1] <= 9'd4;
       load_credit_q <= '0;
       mask_q <= '0;
+      releases_q <= '0;
     end else begin
       status_q <= status_next;
       local_die_q <= local_die_next;
@@ -217,6 +236,7 @@ module config_regs #(
       credit_init_q <= credit_init_next;
       load_credit_q <= write_now && pending_address_q == ADDR_CONTROL ? pending_data_q[1:0] : 2'd0;
       mask_q <= mask_next;
+      releases_q <= releases_next;
     end
   end
 
diff --git a/rtl/skardu_elf.sv b/rtl/skardu_elf.sv
index 2bc12d3..197ed50 100644
--- a/rtl/skardu_elf.sv
+++ b/rtl/skardu_elf.sv
@@ -523,6 +523,7 @@ module skardu_elf
     .overflow_event     (overflow_event),
     .framing_event      (framing_event),
     .stray_config_event (stray_config_event),
+    .release_event      (release_valid),
     .local_die          (local_die),
     .frame_length       (frame_length),
     .share              (share),
