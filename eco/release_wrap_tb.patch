diff --git a/tb/skardu_tests.sv b/tb/skardu_tests.sv
index eb7e0d7..55479b7 100644
--- a/tb/skardu_tests.sv
+++ b/tb/skardu_tests.sv
@@ -76,6 +76,7 @@ module skardu_tests
       "sources":      test_sources();
       "late_ack":     test_late_ack();
       "release_count": test_release_count();
+      "release_wrap":  test_release_wrap();
       default:        model.error($sformatf("no test named %s", test_name));
     endcase
     finish_test();
@@ -2190,4 +2191,112 @@ module skardu_tests
     read_counts(1, 1, "one frame after the core reset");
   endtask
 
+  // Run 13: RELEASES_A and RELEASES_B past 65,535 and back to 0
+
+  // Each die is the only source of its own one-flit frames, so that its marker alone completes a
+  // frame and the release's credit reopens the next parity at once
+  localparam int WRAP_BULK_FRAMES = 65532;
+
+  // Cycles allowed for each frame, with some margin over the 10 that a frame takes
+  localparam int WRAP_FRAME_CYCLES = 12;
+
+  task automatic test_release_wrap();
+    logic [31:0] value[2];
+    logic [31:0] last[2];
+    bit          wrapped[2];
+
+    watchdog_cycles = longint'(WRAP_BULK_FRAMES + 100) * WRAP_FRAME_CYCLES + 20000;
+    power_on();
+    wait_links_up();
+
+    write_register(0, ADDR_FRAME_LENGTH, {7'b0, 9'd1, 7'b0, 9'd1});
+    write_register(0, ADDR_MASK_A, 32'h1 << model.local_die[0]);
+    write_register(1, ADDR_MASK_B, 32'h1 << model.local_die[1]);
+    config_wait(0);
+    config_wait(1);
+    read_releases("before traffic", value);
+
+    phase($sformatf("%0d one-flit frames for each die, each die its own only source",
+                    WRAP_BULK_FRAMES));
+    own_frames(WRAP_BULK_FRAMES);
+    read_releases("after the bulk frames", last);
+    wrapped = '{0, 0};
+
+    // One frame at a time across the wrap
+    for (int k = 0; k < 6; k++) begin
+      own_frames(1);
+      read_releases($sformatf("after frame %0d", dies[0].frames_seen), value);
+      for (int x = 0; x < 2; x++)
+        if (last[x] == 65535 && value[x] == 0)
+          wrapped[x] = 1;
+      last = value;
+    end
+    for (int x = 0; x < 2; x++)
+      check(wrapped[x], $sformatf("RELEASES_%s was never read at 65535 and then 0", x ? "B" : "A"));
+  endtask
+
+  // Frames for both dies at once, markers queued a few at a time so that the parities follow
+  // the releases
+  task automatic own_frames(int count);
+    int     queued[2];
+    int     parity[2];
+    int     target[2];
+    int     reported;
+    longint start;
+
+    for (int x = 0; x < 2; x++) begin
+      queued[x] = 0;
+      parity[x] = model.next_parity[x];
+      target[x] = dies[x].frames_seen + count;
+    end
+    reported = dies[0].frames_seen;
+    start    = cycle;
+    while (dies[0].frames_seen < target[0] || dies[1].frames_seen < target[1]) begin
+      for (int x = 0; x < 2; x++)
+        while (queued[x] < count && dies[x].queue.size() < 8) begin
+          dies[x].send(marker_flit(model.local_die[x], model.local_die[x], parity[x], 0, 8'hE8 + x));
+          parity[x] = 1 - parity[x];
+          queued[x]++;
+        end
+      if (dies[0].frames_seen - reported >= 8192) begin
+        reported = dies[0].frames_seen;
+        phase($sformatf("%0d and %0d frames on the lanes of dies A and B", dies[0].frames_seen,
+                        dies[1].frames_seen));
+      end
+      if (cycle - start > longint'(count) * WRAP_FRAME_CYCLES + 3000) begin
+        model.error($sformatf("%0d and %0d of %0d frames after %0d cycles", dies[0].frames_seen,
+                              dies[1].frames_seen, count, cycle - start));
+        abort_test();
+      end
+      cycles(16);
+    end
+    wait_quiet(3000, $sformatf("frames up to %0d", target[0]));
+    $display("frames up to %0d: %0d cycles for %0d of each die", target[0], cycle - start, count);
+  endtask
+
+  // Both counters read from both die ports, against the model and the frames on the lanes
+  task automatic read_releases(string what, output logic [31:0] value[2]);
+    longint      answer_cycle;
+    int          lanes[2];
+
+    for (int x = 0; x < 2; x++)
+      lanes[x] = dies[x].frames_seen % 65536;
+    for (int port = 0; port < 2; port++) begin
+      model.collect_answers[port] = 1;
+      read_register(port, ADDR_RELEASES_A);
+      read_register(port, ADDR_RELEASES_B);
+      collected_answer(port, ADDR_RELEASES_A, value[0], answer_cycle);
+      collected_answer(port, ADDR_RELEASES_B, value[1], answer_cycle);
+      model.collect_answers[port] = 0;
+      $display("[%0d] %s: die port %s reads RELEASES_A %0d, RELEASES_B %0d; model %0d and %0d, lanes %0d and %0d",
+               cycle, what, dies[port].name, value[0], value[1], model.release_count[0],
+               model.release_count[1], lanes[0], lanes[1]);
+      for (int x = 0; x < 2; x++)
+        check(value[x] == {16'b0, model.release_count[x]} && value[x] == lanes[x],
+              $sformatf("%s: RELEASES_%s reads %0d on die port %s, expected %0d, the lanes showed %0d",
+                        what, x ? "B" : "A", value[x], dies[port].name, model.release_count[x],
+                        lanes[x]));
+    end
+  endtask
+
 endmodule
