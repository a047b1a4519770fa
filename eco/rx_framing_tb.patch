diff --git a/design.json b/design.json
index 433303c..8d46eac 100644
--- a/design.json
+++ b/design.json
@@ -38,7 +38,7 @@
               "tb/adapter_model.sv", "tb/skardu_tests.sv", "tb/skardu_elf_tb.sv"],
     "inc": [],
     "data": [],
-    "seconds": 4,
+    "seconds": 5,
     "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_rx", "+test=ready_random",
                  "+test=ready_hold", "+test=clock_offset", "+test=credits", "+test=collisions",
                  "+test=link_faults", "+test=sources",
diff --git a/tb/die_port_model.sv b/tb/die_port_model.sv
index 82ebdde..5a46ed2 100644
--- a/tb/die_port_model.sv
+++ b/tb/die_port_model.sv
@@ -53,6 +53,7 @@ module die_port_model
         link.cut_flits++;
         $display("[%0d] die port %s: %s cut after %0d of its 5 words", cycle, link.name,
                  describe(current[HEADER_BITS-1:0]), word_index);
+        link.last_cut_words = word_index;
 
         // A padding die fills the cut flit's five words with idle words before it acknowledges
         // a restart, so that the acknowledgment falls after the slice's payload count
@@ -73,13 +74,11 @@ module die_port_model
       else if (link.ack_pending && !link.halted && !link.hold_ack) begin
         word_frame = 1'b1;
         word_data  = {RX_WORD_LINK_ACK, 60'b0};
-        link.ack_pending = 0;
-        link.link_up     = 1;
-        link.loose       = 0;
+        link.ack_sent();
       end
       else if (link.queue.size() > 0 && !link.halted &&
                (link.blind_once ||
-                (link.link_up && (link.credits > 0 || link.ignore_credits))))
+                (link.link_up && (link.credits > 0 || link.ignore_credits || link.stream_blind))))
         drive_header();
       else begin
         // Idle words carry junk, which the slice must never store
@@ -87,6 +86,7 @@ module die_port_model
         word_data  = {$urandom, $urandom};
       end
       link.mid_flit = word_index > 0;
+      link.word     = word_index;
     end
   end
 
@@ -115,6 +115,8 @@ module die_port_model
     raw_word = link.raw.pop_front();
     word_frame = raw_word[64];
     word_data  = raw_word[63:0];
+    if (raw_word[64] && raw_word[63:60] == RX_WORD_LINK_ACK && link.ack_pending)
+      link.ack_sent();
     if (raw_word[64] && raw_word[63:60] == RX_WORD_FLIT) begin
       note_gap_flit();
       link.credits--;
@@ -135,7 +137,12 @@ module die_port_model
     word_index = 1;
     note_gap_flit();
     link.credits--;
-    if (link.credits < 0 && !link.allow_negative && !blind && !link.ignore_credits)
+    if (link.first_header_rx_cycle < 0) begin
+      link.first_header_rx_cycle = link.rx_cycles;
+      link.first_header          = current[HEADER_BITS-1:0];
+    end
+    if (link.credits < 0 && !link.allow_negative && !blind && !link.ignore_credits &&
+        !link.stream_blind)
       model.error($sformatf("die port %s model sent with no link credit", link.name));
     link.headers_sent++;
     if (link.rate_open)
diff --git a/tb/skardu_tb_pkg.sv b/tb/skardu_tb_pkg.sv
index 095c7ef..57f2575 100644
--- a/tb/skardu_tb_pkg.sv
+++ b/tb/skardu_tb_pkg.sv
@@ -80,7 +80,13 @@ package skardu_tb_pkg;
     bit       drop_until_restart;
     int       dropped_flits;
     bit       raw_blind;
+    bit       stream_blind;
     bit       mid_flit;
+    int       word;
+    int       last_cut_words;
+    longint   ack_rx_cycle;
+    longint   first_header_rx_cycle;
+    header_t  first_header;
     packer_entry outstanding[$];
     int       cut_flits;
     int       configs_queued;
@@ -129,6 +135,16 @@ package skardu_tb_pkg;
       ack_pending    = 1;
       outstanding.delete();
       drop_until_restart = 0;
+      stream_blind       = 0;
+    endfunction
+
+    // Acknowledgment sent: the next header word is the first that the slice must take
+    function void ack_sent();
+      ack_pending  = 0;
+      link_up      = 1;
+      loose        = 0;
+      ack_rx_cycle = rx_cycles;
+      first_header_rx_cycle = -1;
     endfunction
 
     // Core reset: the frame in progress is cut, and a restart follows the idle gap
diff --git a/tb/skardu_tests.sv b/tb/skardu_tests.sv
index 8f801a6..eb7e0d7 100644
--- a/tb/skardu_tests.sv
+++ b/tb/skardu_tests.sv
@@ -26,6 +26,10 @@ module skardu_tests
   // Figures
   int    barrier_cycles;
 
+  // Receive clocks at 1.35 GHz, 200 ppm fast and slow
+  localparam real RX_FAST_NS = 0.7405926;
+  localparam real RX_SLOW_NS = 0.7408889;
+
   real   locked_period_ns;
 
   initial begin
@@ -1085,7 +1089,7 @@ module skardu_tests
   endfunction
 
   // Run 9: link faults, overflow, framing, receive resets inside a flit, and restarts that meet
-  // the words of a die
+  // the words of a die, the last at both ends of the receive clocks' tolerance
 
   task automatic test_link_faults();
     power_on();
@@ -1131,6 +1135,22 @@ module skardu_tests
     receive_reset_cuts_flit(1, 1, 17);
     words_while_waiting(0, 18);
     core_reset_cuts_flits(20);
+
+    // Both ends of the receive clocks' tolerance on each die port: die A fast and die B slow,
+    // then the other way round
+    watchdog_cycles += 20000;
+    for (int turn = 0; turn < 2; turn++) begin
+      receive_periods(turn == 0 ? RX_FAST_NS : RX_SLOW_NS, turn == 0 ? RX_SLOW_NS : RX_FAST_NS);
+      stray_acks(0, 22);
+      stray_acks(1, 23);
+      receive_reset_cut_words(0, 24);
+      receive_reset_cut_words(1, 25);
+      core_reset_cut_words(26);
+      words_while_waiting(0, 18);
+      words_while_waiting(1, 19);
+      reserved_in_cut_flit(0, 28);
+      reserved_in_cut_flit(1, 29);
+    end
   endtask
 
   // Reserved words on every receive edge from the release of the shortest receive reset to the
@@ -1318,33 +1338,24 @@ module skardu_tests
   endtask
 
   // Judge a restart that met a stream once every queued flit is out. A cut flit must come out once,
-  // which the model sees, and rx_framing is set only by an acknowledgment inside its count.
+  // which the model sees. From release 1.3 an acknowledgment inside the cut flit's count sets no
+  // status bit, so rx_framing stays clear whether the die pads the cut flit or not.
   task automatic restart_outcome(int port, bit cut, string what);
-    bit    framing;
     string cut_text;
-    string framing_text;
-    framing      = cut && !dies[port].pad_cut;
-    cut_text     = cut ? "one cut by it" : "none cut";
-    framing_text = framing ? "set" : "clear";
-    phase($sformatf("%s: die %s had %0d flits dropped before the restart word and %s, rx_framing %s expected",
-                    what, dies[port].name, dies[port].dropped_flits, cut_text, framing_text));
+    cut_text = cut ? "one cut by it" : "none cut";
+    phase($sformatf("%s: die %s had %0d flits dropped before the restart word and %s, rx_framing clear expected",
+                    what, dies[port].name, dies[port].dropped_flits, cut_text));
     check(dies[port].credits == LINK_CREDITS,
           $sformatf("%s: die port %s holds %0d link credits, expected %0d", what, dies[port].name,
                     dies[port].credits, LINK_CREDITS));
-    if (framing)
-      model.expect_status(STATUS_RX_FRAMING + port);
   endtask
 
-  // Read STATUS and clear the framing bits it should show
+  // Read STATUS, then clear both framing bits, so that a bit set in error fails this read alone
   task automatic read_status(int reader);
-    logic [4:0] framing;
-    framing = model.status & (5'b11 << STATUS_RX_FRAMING);
     read_register(reader, ADDR_STATUS);
     config_wait(reader);
-    if (framing != 0) begin
-      write_register(reader, ADDR_STATUS, {27'b0, framing});
-      config_wait(reader);
-    end
+    write_register(reader, ADDR_STATUS, 32'h3 << STATUS_RX_FRAMING);
+    config_wait(reader);
   endtask
 
   // A receive reset that the die does not see. The die goes on sending with its six link credits
@@ -1492,6 +1503,243 @@ module skardu_tests
     check(cut[0] && cut[1], "no core reset's restart met a flit of each die in 3 tries");
   endtask
 
+  task automatic receive_periods(real period_a, real period_b);
+    wait_quiet(3000, "before the change of receive clocks");
+    rx_period_ns = '{period_a, period_b};
+    cycles(20);
+    phase($sformatf("receive clocks: rxa_clk %.7f ns, rxb_clk %.7f ns", period_a, period_b));
+  endtask
+
+  // The first flit after a die's acknowledgment must start on the word right after it. Its
+  // delivery is judged by the model, since a flit sent after the acknowledgment is never optional.
+  task automatic first_word_taken(int port, string what);
+    check(dies[port].first_header_rx_cycle == dies[port].ack_rx_cycle + 1,
+          $sformatf("%s: die port %s sent its first header %0d receive cycles after its acknowledgment, expected 1",
+                    what, dies[port].name,
+                    dies[port].first_header_rx_cycle - dies[port].ack_rx_cycle));
+    phase($sformatf("%s: die %s sent %s on the word after its acknowledgment, delivered",
+                    what, dies[port].name, describe(dies[port].first_header)));
+  endtask
+
+  // Next offset that moves the cut from the position seen to the first one still missing. Sign 1
+  // is for a stream that starts an edge later, which moves the cut one word earlier, and -1 for a
+  // reset asserted a word later, which moves it one word later.
+  function automatic int next_offset(int offset, int seen, logic [4:0] covered, int sign);
+    int wanted;
+    wanted = 1;
+    while (wanted < 4 && covered[wanted])
+      wanted++;
+    return offset + ((sign * (seen - wanted)) % 5 + 5) % 5;
+  endfunction
+
+  // Acknowledgments with no restart pending: one after each count of payload words of a flit, 0 to
+  // 3, whose partial flit must be dropped and return its link credit, and one between flits, which
+  // must have no effect. A flit follows each on the next word and must be delivered. STATUS stays
+  // clear from release 1.3.
+  task automatic stray_acks(int port, int dest);
+    header_t header;
+    phase($sformatf("die %s acknowledgments with no restart pending after 0 to 3 payload words and between flits: no status",
+                    dies[port].name));
+    for (int words = 0; words < 5; words++) begin
+      if (words < 4) begin
+        header = make_header(FLIT_CREDIT, dest, model.local_die[port], 0, words);
+        dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0, header});
+        for (int w = 0; w < words; w++)
+          dies[port].raw.push_back({1'b0, 32'hACC0_0000 + w, 32'h0});
+      end
+      dies[port].raw.push_back({1'b1, RX_WORD_LINK_ACK, 60'b0});
+      dies[port].send(credit_flit(dest, model.local_die[port], 1, words, 8'hE0 + port));
+      while (dies[port].raw.size() > 0 || dies[port].queue.size() > 0)
+        rx_edge(port);
+      wait_quiet(3000, words < 4 ? $sformatf("acknowledgment after %0d payload words of die %s",
+                                             words, dies[port].name) :
+                                   $sformatf("acknowledgment between flits of die %s",
+                                             dies[port].name));
+      cycles(20);
+      check(dies[port].credits == LINK_CREDITS,
+            $sformatf("die port %s holds %0d link credits after an acknowledgment with no restart pending (%0d payload words), expected %0d",
+                      dies[port].name, dies[port].credits, words, LINK_CREDITS));
+    end
+    read_status(1 - port);
+  endtask
+
+  // A receive reset in mid-stream that the die does not see. The die goes on sending with no regard
+  // to its link credits until the restart word cuts a flit, and acknowledges at once. The reset is
+  // asserted at a chosen word of a flit, which moves the cut by as many words, until the cut has
+  // fallen after each of 1 to 4 words (acknowledgment in payload slot 0 to 3).
+  task automatic receive_reset_cut_words(int port, int dest);
+    logic [4:0] covered;
+    int         start_word;
+    string      positions;
+
+    covered    = '0;
+    start_word = 0;
+    positions  = "";
+    for (int attempt = 0; attempt < 12 && covered[4:1] != 4'b1111; attempt++) begin
+      longint start;
+      int     cuts;
+      int     seen;
+
+      phase($sformatf("die %s streams through a receive reset asserted at word %0d of a flit, acknowledging at once",
+                      dies[port].name, start_word));
+      for (int k = 0; k < 3; k++)
+        dies[port].send(credit_flit(dest, model.local_die[port], 0, k, 8'hE2 + port));
+      while (dies[port].queue.size() > 1 || dies[port].word != start_word)
+        rx_edge(port);
+
+      // Assert the reset with the die still sending
+      cuts  = dies[port].cut_flits;
+      start = cycle;
+      #0.1;
+      if (port == 0)
+        rxa_rst_n = 1'b0;
+      else
+        rxb_rst_n = 1'b0;
+      dies[port].mark_outstanding_optional();
+      dies[port].loose          = 1;
+      dies[port].expect_restart = 1;
+      dies[port].stream_blind   = 1;
+      queue_stream(port, dest, 2 * LINK_CREDITS);
+      repeat (6) rx_edge(port);
+      #0.1;
+      if (port == 0)
+        rxa_rst_n = 1'b1;
+      else
+        rxb_rst_n = 1'b1;
+
+      wait_restart_word(port, start);
+      wait_link_up(port, 3000);
+      wait_quiet(3000, $sformatf("stream of die %s", dies[port].name));
+      seen = dies[port].cut_flits > cuts ? dies[port].last_cut_words : 0;
+      covered[seen] = 1;
+      positions = {positions, $sformatf(" %0d", seen)};
+      restart_outcome(port, seen > 0, $sformatf("receive reset, cut after %0d of 5 words", seen));
+      first_word_taken(port, "receive reset");
+      read_status(1 - port);
+      start_word = (start_word + next_offset(0, seen, covered, -1)) % 5;
+    end
+    phase($sformatf("die %s receive resets: cuts after%s words", dies[port].name, positions));
+    check(covered[4:1] == 4'b1111,
+          $sformatf("die port %s: receive resets cut flits after%s words, not after each of 1 to 4",
+                    dies[port].name, positions));
+  endtask
+
+  // A core reset while both dies send flits and the adapters carry transit. The dies do not see it:
+  // each streams into the idle gap late enough that the restart word at its end cuts a flit, and
+  // acknowledges at once. Each die's start moves until its cuts have fallen after each of 1 to 4 words.
+  task automatic core_reset_cut_words(int dest);
+    flit_t      die_access[2];
+    flit_t      adapter_access[2];
+    int         offset[2];
+    logic [4:0] covered[2];
+    string      positions[2];
+
+    offset    = '{0, 0};
+    covered   = '{5'b0, 5'b0};
+    positions = '{"", ""};
+    for (int attempt = 0; attempt < 8 && !(covered[0][4:1] == 4'b1111 && covered[1][4:1] == 4'b1111);
+         attempt++) begin
+      int cuts[2];
+      int completed[2];
+
+      phase($sformatf("core reset in traffic, dies stream into its restart %0d and %0d edges after cycle %0d of the gap",
+                      offset[0], offset[1], RESTART_IDLE_CYCLES - 12));
+      for (int port = 0; port < 2; port++) begin
+        completed[port] = dies[port].flits_completed;
+        for (int k = 0; k < 4; k++)
+          dies[port].send(credit_flit(dest + port, model.local_die[port], 0, k, 8'hE4 + port));
+        die_access[port]     = credit_flit(dest + 2 + port, model.local_die[port], 0, 9, 8'hE6);
+        adapter_access[port] = data_flit(15 - port, 14 + port, 0, 3, 8'hE8);
+      end
+      transit(50, 1000000);
+      while (!(dies[0].flits_completed > completed[0] && dies[1].flits_completed > completed[1] &&
+               dies[0].mid_flit && dies[1].mid_flit))
+        cycles(1);
+      transit(0, 0);
+      core_reset(6, die_access, adapter_access);
+      for (int port = 0; port < 2; port++) begin
+        cuts[port] = dies[port].cut_flits;
+        queue_stream(port, dest + port, 2 * LINK_CREDITS);
+      end
+      while (cycle < core_reset_end + RESTART_IDLE_CYCLES - 12)
+        cycles(1);
+      fork
+        begin
+          repeat (offset[0]) rx_edge(0);
+          dies[0].stream_blind = 1;
+          dies[0].link_up      = 1;
+        end
+        begin
+          repeat (offset[1]) rx_edge(1);
+          dies[1].stream_blind = 1;
+          dies[1].link_up      = 1;
+        end
+      join
+      wait_restart_word(0, core_reset_end);
+      wait_restart_word(1, core_reset_end);
+      wait_link_up(0, 3000);
+      wait_link_up(1, 3000);
+      wait_quiet(3000, "streams after the core reset");
+      for (int port = 0; port < 2; port++) begin
+        int seen;
+        seen = dies[port].cut_flits > cuts[port] ? dies[port].last_cut_words : 0;
+        covered[port][seen] = 1;
+        positions[port] = {positions[port], $sformatf(" %0d", seen)};
+        restart_outcome(port, seen > 0, $sformatf("core reset, cut after %0d of 5 words", seen));
+        first_word_taken(port, "core reset");
+        offset[port] = next_offset(offset[port], seen, covered[port], 1);
+      end
+      read_status(1);
+    end
+    for (int port = 0; port < 2; port++) begin
+      phase($sformatf("die %s core resets: cuts after%s words", dies[port].name, positions[port]));
+      check(covered[port][4:1] == 4'b1111,
+            $sformatf("die port %s: core resets cut flits after%s words, not after each of 1 to 4",
+                      dies[port].name, positions[port]));
+    end
+  endtask
+
+  // A die that holds its acknowledgment sends a header, one payload word and a reserved word, then
+  // the acknowledgment. The reserved word sets rx_framing, the acknowledgment still ends the wait,
+  // the partial flit returns no link credit, and the flit on the next word is delivered.
+  task automatic reserved_in_cut_flit(int port, int dest);
+    int      framing_bit;
+    longint  start;
+    header_t header;
+    framing_bit = STATUS_RX_FRAMING + port;
+
+    phase($sformatf("die %s sends a reserved word inside a flit while the link waits, then its acknowledgment: rx_framing",
+                    dies[port].name));
+    dies[port].hold_ack = 1;
+    start = cycle;
+    rx_reset(port, 6, 0);
+    wait_restart_word(port, start);
+    dies[port].raw_blind = 1;
+    header = make_header(FLIT_CREDIT, dest, model.local_die[port], 0, 5);
+    dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0, header});
+    dies[port].raw.push_back({1'b0, 64'hD1D1_0000_0000_0000});
+    dies[port].raw.push_back({1'b1, 4'h7, 60'h0});
+    dies[port].raw.push_back({1'b1, RX_WORD_LINK_ACK, 60'b0});
+    dies[port].send(credit_flit(dest, model.local_die[port], 1, 6, 8'hEA + port));
+
+    // Give back the link credit that the die model spent on the raw header, so that one returned
+    // for the partial flit takes the die above six
+    while (dies[port].ack_pending)
+      rx_edge(port);
+    dies[port].credits++;
+    dies[port].outstanding.delete();
+    dies[port].hold_ack  = 0;
+    dies[port].raw_blind = 0;
+    wait_quiet(3000, $sformatf("flit after the acknowledgment of die %s", dies[port].name));
+    first_word_taken(port, "reserved word in the wait");
+    cycles(40);
+    check(dies[port].credits == LINK_CREDITS,
+          $sformatf("die port %s holds %0d link credits after the acknowledgment, expected %0d",
+                    dies[port].name, dies[port].credits, LINK_CREDITS));
+    model.expect_status(framing_bit);
+    read_status(1 - port);
+  endtask
+
   // Run 11: die B acknowledges the restart word of its receive reset only after a core reset that
   // came in between, then configures its mask and receives a frame inside the idle window. The
   // first word after the window must still be the restart word, and the frame header the next.
