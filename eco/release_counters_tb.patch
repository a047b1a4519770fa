diff --git a/design.json b/design.json
index a90a3d4..433303c 100644
--- a/design.json
+++ b/design.json
@@ -42,7 +42,7 @@
     "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_rx", "+test=ready_random",
                  "+test=ready_hold", "+test=clock_offset", "+test=credits", "+test=collisions",
                  "+test=link_faults", "+test=sources",
-                 "+test=late_ack"]
+                 "+test=late_ack", "+test=release_count"]
   },
   "spec": "doc/spec.rst",
   "model": "model/skardu_model_pkg.sv",
diff --git a/model/skardu_model_pkg.sv b/model/skardu_model_pkg.sv
index edde330..24d9942 100644
--- a/model/skardu_model_pkg.sv
+++ b/model/skardu_model_pkg.sv
@@ -18,6 +18,8 @@ package skardu_model_pkg;
   localparam int ADDR_SHARE        = 'h004;
   localparam int ADDR_CREDIT_INIT  = 'h005;
   localparam int ADDR_CONTROL      = 'h006;
+  localparam int ADDR_RELEASES_A   = 'h007;
+  localparam int ADDR_RELEASES_B   = 'h008;
   localparam int ADDR_MASK_A       = 'h010;
   localparam int ADDR_MASK_B       = 'h018;
   localparam int ADDR_ROUTE        = 'h100;
@@ -139,6 +141,7 @@ package skardu_model_pkg;
   class expected_answer;
     int      address;
     logic [31:0] value;
+    longint  cycle;
   endclass
 
   class skardu_model;
@@ -159,6 +162,7 @@ package skardu_model_pkg;
     logic [1:0]  route[MAX_DIES];
     logic [4:0]  status;
     logic [4:0]  status_unsure;
+    logic [15:0] release_count[2];
 
     // Packer credits, per die port, destination and parity
     int          credit[2][MAX_DIES][2];
@@ -182,6 +186,10 @@ package skardu_model_pkg;
     fifo #(expected_frame)  frame_expect[2];
     fifo #(expected_answer) answer_expect[2];
 
+    // Answers handed to the test unchecked, for accesses whose value the model cannot know
+    bit          collect_answers[2];
+    fifo #(expected_answer) answer_log[2];
+
     // Counters for the summary
     int          delivered_adapter[2];
     int          delivered_frames[2];
@@ -198,6 +206,7 @@ package skardu_model_pkg;
         packer_queue[port]  = new;
         frame_expect[port]  = new;
         answer_expect[port] = new;
+        answer_log[port]    = new;
       end
       reset_core();
     endfunction
@@ -233,6 +242,7 @@ package skardu_model_pkg;
       mask[1]         = '0;
       status          = '0;
       status_unsure   = '0;
+      release_count   = '{16'd0, 16'd0};
       for (int d = 0; d < MAX_DIES; d++) begin
         if (d < 2)
           route[d] = d[1:0];
@@ -461,6 +471,7 @@ package skardu_model_pkg;
         end
         next_parity[port] = 1 - p;
         releases[port]++;
+        release_count[port]++;
         for (int s = 0; s < MASK_DIES && s < num_dies; s++) begin
           header_t header;
           int out;
@@ -497,6 +508,8 @@ package skardu_model_pkg;
         value = {7'b0, share[1], 7'b0, share[0]};
       else if (address == ADDR_CREDIT_INIT)
         value = {7'b0, credit_init[1], 7'b0, credit_init[0]};
+      else if (address == ADDR_RELEASES_A || address == ADDR_RELEASES_B)
+        value = {16'b0, release_count[address - ADDR_RELEASES_A]};
       else if (address >= ADDR_MASK_A && address < ADDR_MASK_A + 3)
         value = mask[0][(address - ADDR_MASK_A) * 32 +: 32];
       else if (address >= ADDR_MASK_B && address < ADDR_MASK_B + 3)
@@ -532,6 +545,8 @@ package skardu_model_pkg;
             packer_advance(port);
           end
       end
+      else if (address == ADDR_RELEASES_A || address == ADDR_RELEASES_B)
+        release_count[address - ADDR_RELEASES_A] = '0;
       else if (address >= ADDR_MASK_A && address < ADDR_MASK_A + 3)
         write_mask(0, address - ADDR_MASK_A, value);
       else if (address >= ADDR_MASK_B && address < ADDR_MASK_B + 3)
@@ -556,6 +571,8 @@ package skardu_model_pkg;
       address = header_field(header);
       if (header[HDR_WRITE])
         write_register(address, flit[63:32]);
+      if (collect_answers[port])
+        return;
       answer = new;
       answer.address = address;
       answer.value   = read_register(address);
@@ -687,6 +704,15 @@ package skardu_model_pkg;
 
     function void answer_word(int port, int address, logic [31:0] value);
       expected_answer answer;
+      if (collect_answers[port]) begin
+        answer = new;
+        answer.address = address;
+        answer.value   = value;
+        answer.cycle   = cycle;
+        answer_log[port].push_back(answer);
+        answers[port]++;
+        return;
+      end
       if (answer_expect[port].size() == 0) begin
         error($sformatf("die port %s: unexpected configuration answer address %03h value %08h",
                         port ? "B" : "A", address, value));
diff --git a/tb/die_port_model.sv b/tb/die_port_model.sv
index 242402e..24924f5 100644
--- a/tb/die_port_model.sv
+++ b/tb/die_port_model.sv
@@ -98,6 +98,7 @@ module die_port_model
     word_frame = raw_word[64];
     word_data  = raw_word[63:0];
     if (raw_word[64] && raw_word[63:60] == RX_WORD_FLIT) begin
+      note_gap_flit();
       link.credits--;
       link.headers_sent++;
       link.outstanding.push_back(null);
@@ -114,6 +115,7 @@ module die_port_model
     word_frame = 1'b1;
     word_data  = {RX_WORD_FLIT, 28'b0, current[HEADER_BITS-1:0]};
     word_index = 1;
+    note_gap_flit();
     link.credits--;
     if (link.credits < 0 && !link.allow_negative && !blind && !link.ignore_credits)
       model.error($sformatf("die port %s model sent with no link credit", link.name));
@@ -122,6 +124,11 @@ module die_port_model
       link.header_log.push_back(link.rx_cycles);
   endtask
 
+  function automatic void note_gap_flit();
+    if (link.restart_after_core && !core_in_reset)
+      link.gap_flits = 1;
+  endfunction
+
   // Put the word on the lanes only inside the eye, from 220 ps before to 220 ps after the
   // rising edge, and junk outside it, so that a capture on the wrong edge takes junk
   always @(posedge rx_clk) begin
@@ -187,8 +194,10 @@ module die_port_model
     if (core_in_reset && cycle - core_reset_start > 3)
       model.error($sformatf("die port %s: word %h sent during a core reset", link.name, data));
 
-    // After a core reset the first word must be the restart word, after the idle gap
-    if (link.restart_after_core && data[63:60] != TX_WORD_RESTART && !core_in_reset)
+    // After a core reset the first word must be the restart word, after the idle gap. Single-word
+    // kinds may go before it when the die sent flits in the gap.
+    if (link.restart_after_core && data[63:60] != TX_WORD_RESTART && !core_in_reset &&
+        !(link.gap_flits && data[63:60] != TX_WORD_FRAME))
       model.error($sformatf("die port %s: word %h sent after a core reset, before the restart word",
                             link.name, data));
 
diff --git a/tb/skardu_tb_pkg.sv b/tb/skardu_tb_pkg.sv
index 69ebfa0..5ecb800 100644
--- a/tb/skardu_tb_pkg.sv
+++ b/tb/skardu_tb_pkg.sv
@@ -94,6 +94,7 @@ package skardu_tb_pkg;
     expected_frame frame;
     bit       expect_restart;
     bit       restart_after_core;
+    bit       gap_flits;
     int       frames_seen;
     int       last_frame_length;
     longint   first_payload_cycle;
@@ -131,6 +132,7 @@ package skardu_tb_pkg;
         frame_cut = 1;
       expect_restart     = 1;
       restart_after_core = 1;
+      gap_flits          = 0;
     endfunction
 
     // A reset may lose the flits whose link credits are still out
diff --git a/tb/skardu_tests.sv b/tb/skardu_tests.sv
index 2de2770..39c463b 100644
--- a/tb/skardu_tests.sv
+++ b/tb/skardu_tests.sv
@@ -26,6 +26,8 @@ module skardu_tests
   // Figures
   int    barrier_cycles;
 
+  real   locked_period_ns;
+
   initial begin
     core_rst_n = 1'b1;
     rxa_rst_n  = 1'b1;
@@ -42,6 +44,14 @@ module skardu_tests
       rx_period_ns[1] = 0.74085;
     end
 
+    // Receive clocks at the core clock's period, so that each step of a sweep moves a die's
+    // write by exactly one core cycle
+    if (test_name == "release_count") begin
+      locked_period_ns = 0.7407;
+      void'($value$plusargs("period_ns=%f", locked_period_ns));
+      rx_period_ns = '{locked_period_ns, locked_period_ns};
+    end
+
     void'($value$plusargs("rxa_period_ns=%f", rx_period_ns[0]));
     void'($value$plusargs("rxb_period_ns=%f", rx_period_ns[1]));
 
@@ -61,6 +71,7 @@ module skardu_tests
       "link_faults":  test_link_faults();
       "sources":      test_sources();
       "late_ack":     test_late_ack();
+      "release_count": test_release_count();
       default:        model.error($sformatf("no test named %s", test_name));
     endcase
     finish_test();
@@ -851,8 +862,8 @@ module skardu_tests
     read_register(0, ADDR_ROUTE + model.num_dies);
     write_register(1, ADDR_MASK_B + 1, 32'hFFFF_FFFF);
     write_register(1, ADDR_MASK_B + 2, 32'hFFFF_FFFF);
-    write_register(1, 'h007, 32'h1234_5678);
-    read_register(1, 'h007);
+    write_register(1, 'h009, 32'h1234_5678);
+    read_register(1, 'h009);
     read_register(1, ADDR_MASK_B + 1);
     read_register(1, ADDR_MASK_B + 2);
     write_register(1, ADDR_MASK_B + 1, 32'h0);
@@ -1342,4 +1353,391 @@ module skardu_tests
                     dies[1].last_frame_header_cycle - dies[1].last_restart_cycle));
   endtask
 
+  // Run 12: the frame release counters RELEASES_A and RELEASES_B
+
+  // A frame released before a write shows its header less than this many cycles after the write:
+  // at most 11 cycles from the release when nothing competes, as the barrier latency bounds it,
+  // one single-word kind ahead of it, and 2 cycles of margin
+  localparam int RELEASE_TO_HEADER_MAX = 14;
+
+  task automatic test_release_count();
+    power_on();
+    wait_links_up();
+    setup(32, 32, 8, 8, 32'h0F, 32'h0F);
+    sources[0]      = '{0, 1, 2, 3};
+    sources[1]      = '{0, 1, 2, 3};
+
+    count_frames();
+    clear_in_traffic();
+    clear_sweep();
+    counts_across_reset();
+  endtask
+
+  // Both counters read from both die ports
+  task automatic read_counts(int expected_a, int expected_b, string what);
+    for (int port = 0; port < 2; port++) begin
+      read_register(port, ADDR_RELEASES_A);
+      read_register(port, ADDR_RELEASES_B);
+      config_wait(port);
+    end
+    check(model.release_count[0] == expected_a && model.release_count[1] == expected_b,
+          $sformatf("%s: the model counts %0d and %0d releases, the lanes showed %0d and %0d frames",
+                    what, model.release_count[0], model.release_count[1], expected_a, expected_b));
+    phase($sformatf("%s: RELEASES_A %0d, RELEASES_B %0d", what, expected_a, expected_b));
+  endtask
+
+  // Next collected answer of a die port
+  task automatic collected_answer(int port, int address, output logic [31:0] value,
+                                  output longint answer_cycle);
+    expected_answer answer;
+    longint start;
+    start = cycle;
+    while (model.answer_log[port].size() == 0) begin
+      if (cycle - start > 3000) begin
+        model.error($sformatf("die port %s: no answer for register %03h", dies[port].name,
+                              address));
+        abort_test();
+      end
+      cycles(1);
+    end
+    answer = model.answer_log[port].pop_front();
+    value        = answer.value;
+    answer_cycle = answer.cycle;
+    check(answer.address == address,
+          $sformatf("die port %s: answer for register %03h, expected %03h", dies[port].name,
+                    answer.address, address));
+    check(value[31:16] == 0,
+          $sformatf("die port %s: register %03h reads %08h, bits 31:16 set", dies[port].name,
+                    address, value));
+  endtask
+
+  // Five frames for die A and three for die B, counted once drained
+  task automatic count_frames();
+    int seen[2];
+
+    phase("frames of both dies counted: 3 emulated cycles for both, 2 more for die A alone");
+    seen = '{dies[0].frames_seen, dies[1].frames_seen};
+    read_counts(0, 0, "before traffic");
+    for (int c = 0; c < 3; c++)
+      plan_cycle(c);
+    wait_frames(6000, "cycles 0 to 2");
+    read_counts(dies[0].frames_seen - seen[0], dies[1].frames_seen - seen[1], "after cycles 0 to 2");
+
+    sources[1].delete();
+    for (int c = 3; c < 5; c++)
+      plan_cycle(c);
+    wait_frames(6000, "cycles 3 and 4");
+    read_counts(dies[0].frames_seen - seen[0], dies[1].frames_seen - seen[1], "after cycles 3 and 4");
+    check(dies[0].frames_seen - seen[0] == 5 && dies[1].frames_seen - seen[1] == 3,
+          $sformatf("dies A and B received %0d and %0d frames, expected 5 and 3",
+                    dies[0].frames_seen - seen[0], dies[1].frames_seen - seen[1]));
+  endtask
+
+  // Die B clears RELEASES_A while die A receives six frames from die A and remote dies 2 and 3.
+  // The lanes bound the frames counted after the clear: a frame whose header came no later than one
+  // cycle after the write flit was queued was released before the write, and one whose header came
+  // RELEASE_TO_HEADER_MAX cycles or more after the answer was released after it.
+  task automatic clear_in_traffic();
+    longint      headers[$];
+    bit          watching;
+    int          seen;
+    longint      queued_cycle;
+    longint      answer_cycle;
+    longint      read_cycle;
+    logic [31:0] answer;
+    logic [31:0] count;
+    int          surely_before;
+    int          surely_after;
+    int          either_side;
+
+    phase("die B clears RELEASES_A while die A receives six frames");
+    write_register(1, ADDR_MASK_A, 32'h0D);
+    write_register(1, ADDR_RELEASES_A, 32'h0);
+    config_wait(1);
+    sources[0] = '{0, 2, 3};
+    seen = dies[0].frames_seen;
+
+    // Log die A's frame headers
+    watching = 1;
+    fork
+      begin
+        int logged;
+        logged = dies[0].frames_seen;
+        while (watching) begin
+          @(posedge core_clk);
+          if (dies[0].frames_seen != logged) begin
+            headers.push_back(dies[0].last_frame_header_cycle);
+            logged = dies[0].frames_seen;
+          end
+        end
+      end
+    join_none
+
+    for (int c = 5; c < 11; c++)
+      plan_cycle(c);
+    while (dies[0].frames_seen < seen + 2)
+      cycles(1);
+    cycles($urandom_range(120, 0));
+
+    // Clear from die B, whose port carries no traffic now
+    model.collect_answers[1] = 1;
+    queued_cycle = cycle;
+    write_register(1, ADDR_RELEASES_A, 32'hA5A5_0000 | cycle[15:0]);
+    collected_answer(1, ADDR_RELEASES_A, answer, answer_cycle);
+    phase($sformatf("clear queued at %0d, answered at %0d with %0d", queued_cycle, answer_cycle,
+                    answer));
+
+    wait_frames(8000, "frames around the clear");
+    read_register(1, ADDR_RELEASES_A);
+    collected_answer(1, ADDR_RELEASES_A, count, read_cycle);
+    model.collect_answers[1] = 0;
+    watching = 0;
+    cycles(2);
+
+    surely_before = 0;
+    surely_after  = 0;
+    foreach (headers[i])
+      if (headers[i] <= queued_cycle + 1)
+        surely_before++;
+      else if (headers[i] >= answer_cycle + RELEASE_TO_HEADER_MAX)
+        surely_after++;
+    either_side = headers.size() - surely_before - surely_after;
+    $display("die A: %0d frames, %0d surely before the clear, %0d surely after, %0d either side; RELEASES_A reads %0d",
+             headers.size(), surely_before, surely_after, either_side, count);
+    check(headers.size() == 6, $sformatf("die A received %0d frames, expected 6", headers.size()));
+    check(answer == 0 || (answer == 1 && either_side > 0),
+          $sformatf("the clearing write answered %08h with %0d frames near it", answer, either_side));
+    check(count >= surely_after && count <= surely_after + either_side && count >= answer,
+          $sformatf("RELEASES_A reads %0d after the clear, expected %0d to %0d", count, surely_after,
+                    surely_after + either_side));
+
+    // Take the count the slice holds, then check both counters again
+    model.release_count[0] = count[15:0];
+    read_counts(count, model.release_count[1], "after the clear in traffic");
+  endtask
+
+  // Die A clears RELEASES_A at offsets that move one cycle a trial, from after the release of a
+  // one-flit frame to before it. Each trial must give one of the legal outcomes:
+  //   answer 0, count 0: the clear came after the release
+  //   answer 1, count 1: the clear met the release in its cycle
+  //   answer 0, count 1: the clear came before the release
+  // The adapter takes the marker at the edge after it is queued, and the release comes at most 9
+  // cycles later, 2 before a header that the barrier latency bounds at 11. A write flit takes 5
+  // receive cycles on the lanes and acts one cycle after them at the earliest, so a clear queued 5
+  // cycles after the marker acts after the release, and the sweep starts on the first outcome.
+  task automatic clear_sweep();
+    int outcomes[3];
+    int clear_first_run;
+    int trials;
+    string pattern;
+
+    phase("one-flit frames for die A from remote die 2, die A's clear swept around each release");
+    write_register(1, ADDR_FRAME_LENGTH, {7'b0, 9'd32, 7'b0, 9'd1});
+    write_register(1, ADDR_MASK_A, 32'h1 << 2);
+    config_wait(1);
+    wait_quiet(3000, "sweep set-up");
+
+    outcomes        = '{0, 0, 0};
+    clear_first_run = 0;
+    trials          = 0;
+    pattern         = "";
+    for (int offset = 5; offset > -60 && clear_first_run < 3; offset--) begin
+      logic [31:0] answer;
+      logic [31:0] count;
+      longint      answer_cycle;
+      flit_t       marker;
+      flit_t       clear;
+      int          outcome;
+
+      marker = marker_flit(model.local_die[0], 2, model.next_parity[0], 0, 8'hC4);
+      clear  = config_flit(ADDR_RELEASES_A, 1, 32'hFFFF_FFFF);
+      model.collect_answers[0] = 1;
+
+      // Queue both at core edges, offset cycles apart
+      @(posedge core_clk);
+      if (offset >= 0) begin
+        adapters[0].send(marker);
+        cycles(offset);
+        dies[0].send(clear);
+      end
+      else begin
+        dies[0].send(clear);
+        cycles(-offset);
+        adapters[0].send(marker);
+      end
+
+      collected_answer(0, ADDR_RELEASES_A, answer, answer_cycle);
+      wait_quiet(3000, $sformatf("sweep offset %0d", offset));
+      read_register(0, ADDR_RELEASES_A);
+      collected_answer(0, ADDR_RELEASES_A, count, answer_cycle);
+      model.collect_answers[0] = 0;
+      model.release_count[0]   = count[15:0];
+      trials++;
+
+      if (answer == 0 && count == 0)
+        outcome = 0;
+      else if (answer == 1 && count == 1)
+        outcome = 1;
+      else if (answer == 0 && count == 1)
+        outcome = 2;
+      else begin
+        model.error($sformatf("clear at offset %0d: answer %0d and count %0d, not a legal outcome",
+                              offset, answer, count));
+        outcome = -1;
+      end
+      if (outcome >= 0)
+        outcomes[outcome]++;
+      clear_first_run = outcome == 2 ? clear_first_run + 1 : 0;
+      pattern = {pattern, $sformatf(" %0d/%0d", answer, count)};
+    end
+
+    $display("sweep of %0d offsets from 5 down, answer/count:%s", trials, pattern);
+    $display("sweep: %0d clears after the release, %0d in its cycle, %0d before it",
+             outcomes[0], outcomes[1], outcomes[2]);
+    check(outcomes[0] > 0 && outcomes[2] > 0,
+          "the sweep did not reach both sides of the release");
+    check(outcomes[1] > 0,
+          "no clear met a release in its cycle: answer and count never both read 1");
+  endtask
+
+  // One frame for a local die from its only source, a remote die
+  task automatic remote_frame(int port, int source);
+    adapters[remote.adapter_of(source)].send(
+      marker_flit(model.local_die[port], source, model.next_parity[port], 0, 8'hC8 + port));
+    wait_quiet(3000, $sformatf("frame for die %s", dies[port].name));
+  endtask
+
+  // Counters read just after a core reset, with frames counted before it. Both dies hold their
+  // acknowledgments of a restart from receive resets across the core reset, so that the slice takes
+  // their flits before the restart that ends the idle gap. Each die sends a read blind in the first
+  // receive cycle after the reset, which the slice may drop, then acknowledges once the receive FIFO
+  // is sure to have reopened, 24 receive cycles after the reset, and reads again at once.
+  task automatic counts_across_reset();
+    int answered[2];
+
+    phase("two more frames for each die before a core reset");
+    write_register(1, ADDR_FRAME_LENGTH, {7'b0, 9'd1, 7'b0, 9'd1});
+    write_register(1, ADDR_MASK_B, 32'h1 << 3);
+    config_wait(1);
+    wait_quiet(3000, "mask change");
+    for (int k = 0; k < 2; k++) begin
+      remote_frame(0, 2);
+      remote_frame(1, 3);
+    end
+    read_counts(model.release_count[0], model.release_count[1], "before the core reset");
+    check(model.release_count[0] >= 2 && model.release_count[1] >= 2,
+          "the counters are not both above 1 before the core reset");
+
+    phase("both dies hold their acknowledgments of the restart after a receive reset");
+    for (int port = 0; port < 2; port++) begin
+      longint start;
+      dies[port].hold_ack = 1;
+      rx_reset(port, 6, 0);
+      start = cycle;
+      while (!dies[port].ack_pending) begin
+        if (cycle - start > 3000) begin
+          model.error($sformatf("die port %s saw no restart word after its receive reset",
+                                dies[port].name));
+          abort_test();
+        end
+        cycles(1);
+      end
+    end
+
+    // Assert the core reset for 6 cycles with nothing in flight
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b0;
+    core_in_reset    = 1;
+    core_reset_start = cycle;
+    model.core_reset_begin();
+    for (int port = 0; port < 2; port++) begin
+      dies[port].core_reset_begin();
+      dies[port].loose = 1;
+    end
+    phase("core reset asserted for 6 cycles");
+    cycles(5);
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    core_in_reset  = 0;
+    core_reset_end = cycle;
+    model.reset_core();
+    remote.reset(4);
+    phase("core reset released, a blind read on each die port");
+
+    // Send a blind read of each die's own counter in the first receive cycle
+    for (int port = 0; port < 2; port++) begin
+      model.collect_answers[port] = 1;
+      dies[port].raw_blind = 1;
+      dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0,
+                                make_header(FLIT_CONFIG, 0, 0, 0, ADDR_RELEASES_A + port)});
+      repeat (4)
+        dies[port].raw.push_back({1'b0, 64'b0});
+    end
+
+    // Acknowledge and read both counters
+    fork
+      begin
+        repeat (24)
+          rx_edge(0);
+        dies[0].hold_ack = 0;
+        read_register(0, ADDR_RELEASES_A);
+        read_register(0, ADDR_RELEASES_B);
+      end
+      begin
+        repeat (24)
+          rx_edge(1);
+        dies[1].hold_ack = 0;
+        read_register(1, ADDR_RELEASES_B);
+        read_register(1, ADDR_RELEASES_A);
+      end
+    join
+    phase("both dies acknowledged and read the counters");
+
+    // Wait for the restart that ends the idle gap and for the answers behind it
+    for (int port = 0; port < 2; port++) begin
+      longint start;
+      start = cycle;
+      while (dies[port].expect_restart || !dies[port].link_up) begin
+        if (cycle - start > 3000) begin
+          model.error($sformatf("die port %s: link not up after the core reset", dies[port].name));
+          abort_test();
+        end
+        cycles(1);
+      end
+      dies[port].raw_blind = 0;
+    end
+    cycles(100);
+
+    for (int port = 0; port < 2; port++) begin
+      answered[port] = model.answer_log[port].size();
+      while (model.answer_log[port].size() > 0) begin
+        expected_answer answer;
+        answer = model.answer_log[port].pop_front();
+        check((answer.address == ADDR_RELEASES_A || answer.address == ADDR_RELEASES_B) &&
+              answer.value === 32'h0,
+              $sformatf("die port %s: register %03h reads %08h after the core reset, expected 0",
+                        dies[port].name, answer.address, answer.value));
+      end
+      model.collect_answers[port] = 0;
+      dies[port].configs_queued = model.answers[port];
+      check(answered[port] == 2 || answered[port] == 3,
+            $sformatf("die port %s: %0d answers after the core reset, expected the 2 reads after the acknowledgment and perhaps the blind one",
+                      dies[port].name, answered[port]));
+      $display("die port %s: %0d answers after the core reset, all 0; the blind read was %s",
+               dies[port].name, answered[port], answered[port] == 3 ? "taken" : "dropped");
+    end
+
+    phase("one frame for each die after the core reset");
+    write_register(1, ADDR_FRAME_LENGTH, {7'b0, 9'd1, 7'b0, 9'd1});
+    write_register(1, ADDR_MASK_A, 32'h1 << 2);
+    write_register(1, ADDR_MASK_B, 32'h1 << 3);
+    config_wait(1);
+    read_counts(0, 0, "after the core reset");
+    remote_frame(0, 2);
+    remote_frame(1, 3);
+    read_counts(1, 1, "one frame after the core reset");
+  endtask
+
 endmodule
