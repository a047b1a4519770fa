diff --git a/tb/skardu_tb_pkg.sv b/tb/skardu_tb_pkg.sv
index 57f2575..0d1ecec 100644
--- a/tb/skardu_tb_pkg.sv
+++ b/tb/skardu_tb_pkg.sv
@@ -240,6 +240,10 @@ package skardu_tb_pkg;
     int       transit_percent[2];
     int       avoid_die = -1;
 
+    // Headers taken at each adapter output, kept while a test asks for them
+    bit       keep_headers;
+    header_t  out_headers[2][$];
+
     function new();
       reset(4);
     endfunction
@@ -355,6 +359,8 @@ package skardu_tb_pkg;
       int x;
       header = flit[HEADER_BITS-1:0];
       r = header_dest(header);
+      if (keep_headers)
+        out_headers[a].push_back(header);
       if (header_type(header) == FLIT_CREDIT) begin
         x = model.port_of_die(header_src(header));
         if (x >= 0) begin
diff --git a/tb/skardu_tests.sv b/tb/skardu_tests.sv
index eb7e0d7..c961861 100644
--- a/tb/skardu_tests.sv
+++ b/tb/skardu_tests.sv
@@ -76,6 +76,7 @@ module skardu_tests
       "sources":      test_sources();
       "late_ack":     test_late_ack();
       "release_count": test_release_count();
+      "stale_ack":    test_stale_ack();
       default:        model.error($sformatf("no test named %s", test_name));
     endcase
     finish_test();
@@ -2190,4 +2191,319 @@ module skardu_tests
     read_counts(1, 1, "one frame after the core reset");
   endtask
 
+  // Run 13: an acknowledgment of a restart word sent before a reset, which ends the link wait after
+  // that reset, so that the next restart word finds the link up. Die A meets a core reset and die B
+  // a receive reset. A die's link credits must never exceed its receive buffer, no word of a die
+  // that keeps to its credits may be dropped, and every frame must complete.
+
+  // Core cycles after a reset by which the receive FIFO has reopened, 24 receive cycles and margin
+  localparam int REOPEN_CYCLES = 60;
+
+  // Tries for a restart word to cut a flit, the die's flits one receive edge later in each
+  localparam int CUT_TRIES = 12;
+
+  // Frames a die sends while its adapter holds ready low
+  localparam int HELD_FRAMES = 5;
+
+  bit watch_credits[2];
+  int shown_credits[2];
+
+  // Credit trace
+  always @(posedge core_clk)
+    for (int p = 0; p < 2; p++)
+      if (watch_credits[p] && dies[p] != null && dies[p].credits != shown_credits[p]) begin
+        $display("[%0d] die %s holds %0d link credits", cycle, dies[p].name, dies[p].credits);
+        shown_credits[p] = dies[p].credits;
+      end
+
+  task automatic test_stale_ack();
+    watchdog_cycles = 100000;
+    power_on();
+    wait_links_up();
+
+    stale_ack_core_reset(0, 6);
+    held_ready_frames(0);
+    stale_ack_receive_reset(1, 7, 2);
+    held_ready_frames(1);
+  endtask
+
+  // Core reset with no flit offered after it
+  task automatic plain_core_reset(int length);
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b0;
+    core_in_reset    = 1;
+    core_reset_start = cycle;
+    model.core_reset_begin();
+    for (int p = 0; p < 2; p++) begin
+      dies[p].queue.delete();
+      dies[p].core_reset_begin();
+      dies[p].link_up = 0;
+      dies[p].loose   = 1;
+      adapters[p].queue.delete();
+      adapters[p].queue_optional.delete();
+    end
+    remote.reset(4);
+    phase($sformatf("core reset asserted for %0d cycles", length));
+    cycles(length - 1);
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    core_in_reset  = 0;
+    core_reset_end = cycle;
+    model.reset_core();
+    remote.reset(4);
+    for (int p = 0; p < 2; p++)
+      dies[p].configs_queued = model.answers[p];
+    phase("core reset released");
+  endtask
+
+  // STATUS through a die port, printed
+  task automatic show_status(int reader, string what, output logic [31:0] value);
+    longint answer_cycle;
+    model.collect_answers[reader] = 1;
+    read_register(reader, ADDR_STATUS);
+    collected_answer(reader, ADDR_STATUS, value, answer_cycle);
+    model.collect_answers[reader] = 0;
+    phase($sformatf("%s: STATUS %02h (rx_overflow A %0b, B %0b; rx_framing A %0b, B %0b; stray_config %0b)",
+                    what, value[4:0], value[0], value[1], value[2], value[3], value[4]));
+  endtask
+
+  // Clear the bits that a read found set, so that the next read judges only what follows
+  task automatic clear_status(int reader, logic [31:0] value);
+    if (value[4:0] != 0) begin
+      write_register(reader, ADDR_STATUS, value);
+      config_wait(reader);
+    end
+  endtask
+
+  // Two flits into the restart word, the second of which it may cut
+  task automatic flits_into_restart(int port, int dest, int tag);
+    shown_credits[port] = -1;
+    watch_credits[port] = 1;
+    for (int k = 0; k < 2; k++)
+      dies[port].send(credit_flit(dest, model.local_die[port], 0, k, tag));
+  endtask
+
+  // Second acknowledgment, then the die's link credits once every flit is delivered
+  task automatic after_second_ack(int port, longint since, int cuts, string what, output bit cut);
+    logic [31:0] value;
+
+    wait_restart_word(port, since);
+    wait_link_up(port, 3000);
+    cut = dies[port].cut_flits > cuts;
+    wait_quiet(3000, $sformatf("%s: flits of die %s", what, dies[port].name));
+    cycles(40);
+    watch_credits[port] = 0;
+    phase($sformatf("%s: die %s holds %0d link credits after its second acknowledgment, %s", what,
+                    dies[port].name, dies[port].credits,
+                    cut ? $sformatf("the restart word cut a flit after %0d of its 5 words",
+                                    dies[port].last_cut_words) : "no flit cut"));
+    check(dies[port].credits <= LINK_CREDITS,
+          $sformatf("%s: die %s holds %0d link credits after its second acknowledgment, more than the %0d flits of its receive buffer",
+                    what, dies[port].name, dies[port].credits, LINK_CREDITS));
+
+    // From release 1.3 an acknowledgment among payload words sets no status bit
+    show_status(1 - port, $sformatf("%s, read by die %s", what, dies[1 - port].name), value);
+    check(value[4:0] == 0, $sformatf("%s: STATUS reads %02h, expected 00", what, value[4:0]));
+    clear_status(1 - port, value);
+  endtask
+
+  // Die A holds its acknowledgment of a receive reset's restart word through a core reset and sends
+  // it once the FIFO has reopened. Near the end of the idle gap it starts two flits, one receive
+  // edge later in each try, until the restart word after the gap cuts one.
+  task automatic stale_ack_core_reset(int port, int dest);
+    string  what;
+    bit     cut;
+    int     cuts;
+    longint start;
+
+    cut = 0;
+    for (int offset = 0; offset < CUT_TRIES && !cut; offset++) begin
+      what = $sformatf("core reset, try %0d", offset + 1);
+      phase($sformatf("%s: die %s holds its acknowledgment of the restart word after a receive reset",
+                      what, dies[port].name));
+      dies[port].hold_ack = 1;
+      start = cycle;
+      rx_reset(port, 6, 0);
+      wait_restart_word(port, start);
+
+      // Stale acknowledgment
+      plain_core_reset(6);
+      cycles(REOPEN_CYCLES);
+      dies[port].hold_ack = 0;
+      wait_link_up(port, 100);
+      phase($sformatf("%s: die %s acknowledged the restart word sent before the core reset, %0d cycles after the reset",
+                      what, dies[port].name, cycle - core_reset_end));
+
+      // Flits into the restart word after the gap
+      while (cycle < core_reset_end + RESTART_IDLE_CYCLES - 8)
+        cycles(1);
+      repeat (offset) rx_edge(port);
+      phase($sformatf("%s: die %s starts two flits %0d cycles into the gap of %0d", what,
+                      dies[port].name, cycle - core_reset_end, RESTART_IDLE_CYCLES));
+      cuts = dies[port].cut_flits;
+      flits_into_restart(port, dest, 8'hD0 + port);
+      after_second_ack(port, core_reset_end, cuts, what, cut);
+    end
+    check(cut, $sformatf("no restart word after a core reset cut a flit of die %s in %0d tries",
+                         dies[port].name, CUT_TRIES));
+  endtask
+
+  // Die B holds its acknowledgment of a receive reset's restart word through a second receive
+  // reset, and sends it once the FIFO has reopened. The second restart word waits for the end of a
+  // 256-flit frame on die B's transmit lanes. Near the end of the frame die B starts two flits, one
+  // receive edge later in each try, until the restart word cuts one.
+  task automatic stale_ack_receive_reset(int port, int dest, int source);
+    string  what;
+    bit     cut;
+    int     cuts;
+    longint start;
+
+    write_register(port, ADDR_FRAME_LENGTH, port ? {7'b0, 9'd256, 7'b0, 9'd4} :
+                                                   {7'b0, 9'd4, 7'b0, 9'd256});
+    write_register(port, port ? ADDR_MASK_B : ADDR_MASK_A, 32'h1 << source);
+    config_wait(port);
+
+    cut = 0;
+    for (int offset = 0; offset < CUT_TRIES && !cut; offset++) begin
+      what = $sformatf("receive reset, try %0d", offset + 1);
+      phase($sformatf("%s: die %s holds its acknowledgment of the restart word after a receive reset",
+                      what, dies[port].name));
+      dies[port].hold_ack = 1;
+      start = cycle;
+      rx_reset(port, 6, 0);
+      wait_restart_word(port, start);
+
+      // Frame that holds back the next restart word
+      phase($sformatf("%s: remote die %0d completes a frame of 256 flits for die %s", what, source,
+                      dies[port].name));
+      adapters[remote.adapter_of(source)].send(marker_flit(model.local_die[port], source,
+                                                           model.next_parity[port], 0, 8'hD2));
+      start = cycle;
+      while (!dies[port].in_frame && cycle - start < 3000)
+        cycles(1);
+      check(dies[port].in_frame, $sformatf("%s: no frame on the lanes of die %s", what,
+                                           dies[port].name));
+
+      // Stale acknowledgment
+      start = cycle;
+      rx_reset(port, 6, 0);
+      cycles(REOPEN_CYCLES);
+      dies[port].hold_ack = 0;
+      wait_link_up(port, 100);
+      phase($sformatf("%s: die %s acknowledged the restart word sent before its receive reset, %0d cycles after the reset, %0d words of the frame left",
+                      what, dies[port].name, cycle - start, dies[port].frame_words_left));
+      check(dies[port].last_restart_cycle < start,
+            $sformatf("%s: the restart word of the receive reset reached die %s before its acknowledgment",
+                      what, dies[port].name));
+
+      // Flits into the restart word after the frame
+      while (dies[port].in_frame && dies[port].frame_words_left > 8)
+        cycles(1);
+      repeat (offset) rx_edge(port);
+      phase($sformatf("%s: die %s starts two flits %0d words before the end of the frame", what,
+                      dies[port].name, dies[port].in_frame ? dies[port].frame_words_left : 0));
+      cuts = dies[port].cut_flits;
+      flits_into_restart(port, dest, 8'hD4 + port);
+      after_second_ack(port, start, cuts, what, cut);
+    end
+    check(cut, $sformatf("no restart word after a receive reset cut a flit of die %s in %0d tries",
+                         dies[port].name, CUT_TRIES));
+  endtask
+
+  // The die's adapter holds ready low while the die sends frames for remote dies behind it, four
+  // data flits and a marker each. Held back by its link credits, the die fills its receive buffer
+  // and waits. No word may be dropped, and every frame must complete once ready is high.
+  task automatic held_ready_frames(int port);
+    int          me;
+    int          dests[$];
+    int          sent;
+    int          idle;
+    logic [31:0] value;
+    longint      start;
+
+    me = model.local_die[port];
+    wait_quiet(3000, $sformatf("before adapter %s holds ready low", adapters[port].name));
+    phase($sformatf("die %s holds %0d link credits for a receive buffer of %0d flits; adapter %s holds ready low",
+                    dies[port].name, dies[port].credits, LINK_CREDITS, adapters[port].name));
+    adapters[port].ready_mode = 2;
+    remote.out_headers[port].delete();
+    remote.keep_headers = 1;
+    cycles(4);
+
+    sent = dies[port].headers_sent;
+    for (int f = 0; f < HELD_FRAMES; f++) begin
+      int dest;
+      dest = 6 + port + 2 * f;
+      dests.push_back(dest);
+      for (int k = 0; k < 4; k++)
+        dies[port].send(data_flit(dest, me, 0, k, 8'hD8 + port));
+      dies[port].send(marker_flit(dest, me, 0, 4, 8'hDA + port));
+    end
+
+    // Wait for the die to stop, held back by its link credits
+    idle  = 0;
+    start = cycle;
+    while (dies[port].queue.size() > 0 && idle < 300 && cycle - start < 3000) begin
+      int headers;
+      headers = dies[port].headers_sent;
+      cycles(1);
+      idle = dies[port].headers_sent == headers && !dies[port].mid_flit ? idle + 1 : 0;
+    end
+    phase($sformatf("adapter %s ready held low: die %s sent %0d of %0d flits and holds %0d link credits",
+                    adapters[port].name, dies[port].name, dies[port].headers_sent - sent,
+                    5 * HELD_FRAMES, dies[port].credits));
+    show_status(1 - port, $sformatf("adapter %s ready held low, read by die %s", adapters[port].name,
+                                    dies[1 - port].name), value);
+    check(!value[STATUS_RX_OVERFLOW + port],
+          $sformatf("STATUS reads %02h: rx_overflow %s is set, so words of die %s were dropped while it kept to its link credits",
+                    value[4:0], dies[port].name, dies[port].name));
+    clear_status(1 - port, value);
+
+    adapters[port].ready_mode = 0;
+    phase($sformatf("adapter %s ready high again", adapters[port].name));
+    start = cycle;
+    while ((dies[port].queue.size() > 0 || dies[port].mid_flit) && cycle - start < 3000)
+      cycles(1);
+    wait_quiet(3000, $sformatf("frames of die %s", dies[port].name));
+    remote.keep_headers = 0;
+
+    // Count each frame as the remote die's barrier would
+    foreach (dests[f]) begin
+      int data;
+      int marked;
+      data   = 0;
+      marked = -1;
+      foreach (remote.out_headers[port][i]) begin
+        header_t header;
+        header = remote.out_headers[port][i];
+        if (header_dest(header) != dests[f] || header_src(header) != me || header_parity(header) != 0)
+          continue;
+        if (header_type(header) == FLIT_DATA)
+          data++;
+        else if (header_type(header) == FLIT_MARKER)
+          marked = header_field(header);
+      end
+      if (marked == 4 && data == 4)
+        phase($sformatf("frame of remote die %0d from die %s complete at adapter %s: 4 data flits and the marker",
+                        dests[f], dies[port].name, adapters[port].name));
+      else
+        model.error($sformatf("frame of remote die %0d from die %s never completes: adapter %s passed %0d of its 4 data flits and %s",
+                              dests[f], dies[port].name, adapters[port].name, data,
+                              marked < 0 ? "no marker" : $sformatf("a marker of %0d", marked)));
+    end
+    phase($sformatf("die %s holds %0d link credits after its frames", dies[port].name,
+                    dies[port].credits));
+
+    // Restart the link to set the die's link credits anew. Otherwise every later credit would
+    // repeat the error already reported for them.
+    if (dies[port].credits != LINK_CREDITS) begin
+      phase($sformatf("receive reset of die %s to set its link credits anew", dies[port].name));
+      rx_reset(port, 6, 0);
+      wait_link_up(port, 3000);
+      wait_quiet(3000, $sformatf("restart of die %s", dies[port].name));
+    end
+  endtask
+
 endmodule
