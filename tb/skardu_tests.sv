// Skardu-ELF test sequences

module skardu_tests
  import skardu_pkg::*;
  import skardu_model_pkg::*;
  import skardu_tb_pkg::*;
(
  input  logic core_clk,
  input  logic rxa_clk,
  input  logic rxb_clk,
  output logic core_rst_n,
  output logic rxa_rst_n,
  output logic rxb_rst_n
);

  string test_name;
  int    seed;

  // Emulated-cycle traffic plan
  int    sources[2][$];
  int    share_of[2];
  int    remote_dests[2][$];
  int    remote_flits;
  int    credit_limit;

  // Figures
  int    barrier_cycles;

  // Barrier latency cases, by what the adapter input registers take at edge 0
  localparam int LAST_MARKER   = 0;
  localparam int LAST_DATA     = 1;
  localparam int LAST_TWO_DATA = 2;

  // Receive clocks at 1.35 GHz, 200 ppm fast and slow
  localparam real RX_FAST_NS = 0.7405926;
  localparam real RX_SLOW_NS = 0.7408889;

  real   locked_period_ns;

  initial begin
    core_rst_n = 1'b1;
    rxa_rst_n  = 1'b1;
    rxb_rst_n  = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));


    // Receive clocks 200 ppm either side of the core clock
    if (test_name == "clock_offset") begin
      rx_period_ns[0] = 0.74055;
      rx_period_ns[1] = 0.74085;
    end

    // Receive clocks at the core clock's period, so that each step of a sweep moves a die's
    // write by exactly one core cycle
    if (test_name == "release_count") begin
      locked_period_ns = 0.7407;
      void'($value$plusargs("period_ns=%f", locked_period_ns));
      rx_period_ns = '{locked_period_ns, locked_period_ns};
    end

    void'($value$plusargs("rxa_period_ns=%f", rx_period_ns[0]));
    void'($value$plusargs("rxb_period_ns=%f", rx_period_ns[1]));

    wait (model != null && dies[1] != null && adapters[1] != null && remote != null);
    $display("test %s: rxa_clk %.5f ns, rxb_clk %.5f ns", test_name, rx_period_ns[0],
             rx_period_ns[1]);

    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_rx":     test_reset_rx();
      "ready_random": test_ready_random();
      "ready_hold":   test_ready_hold();
      "clock_offset": test_clock_offset();
      "credits":      test_credits();
      "collisions":   test_collisions();
      "link_faults":  test_link_faults();
      "sources":      test_sources();
      "release_count": test_release_count();
      "stale_ack":    test_stale_ack();
      "release_wrap": test_release_wrap();
      "stray_config": test_stray_config();
      default:        model.error($sformatf("no test named %s", test_name));
    endcase
    finish_test();
  end

  // Time

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic rx_edge(int port);
    if (port == 0)
      @(posedge rxa_clk);
    else
      @(posedge rxb_clk);
  endtask

  task automatic phase(string text);
    $display("[%0d] %s", cycle, text);
  endtask

  // Resets

  task automatic power_on();
    #0.2;
    core_rst_n = 1'b0;
    rxa_rst_n  = 1'b0;
    rxb_rst_n  = 1'b0;
    core_in_reset    = 1;
    core_reset_start = cycle;
    for (int p = 0; p < 2; p++)
      dies[p].core_reset_begin();
    cycles(8);
    judging = 1;
    cycles(16);
    #0.1;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_in_reset  = 0;
    core_reset_end = cycle;
    model.reset_core();
    phase("resets released");
  endtask

  // Core reset in mid-traffic: planned traffic is dropped, and the given flits are offered
  // in the first cycle after the reset ends
  task automatic core_reset(int length, flit_t die_access[2], flit_t adapter_access[2]);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_in_reset    = 1;
    core_reset_start = cycle;
    model.core_reset_begin();
    for (int p = 0; p < 2; p++) begin
      dies[p].queue.delete();
      dies[p].core_reset_begin();
      dies[p].link_up = 0;
      dies[p].loose   = 1;
      adapters[p].queue.delete();
      adapters[p].queue_optional.delete();
      adapters[p].send(adapter_access[p]);
    end
    remote.reset(4);
    phase($sformatf("core reset asserted for %0d cycles", length));
    cycles(length - 1);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_in_reset  = 0;
    core_reset_end = cycle;
    model.reset_core();
    remote.reset(4);
    for (int p = 0; p < 2; p++) begin
      dies[p].configs_queued = model.answers[p];
      dies[p].queue.push_back(die_access[p]);
      dies[p].blind_once = 1;
    end
    phase("core reset released");
  endtask

  // Receive reset of one die port, with a flit sent blind in the first cycle after it. The
  // die stops at its next falling edge, after the reset is asserted, and may cut a flit there.
  task automatic rx_reset(int port, int length, bit access, bit align = 1);
    if (align)
      rx_edge(port);
    #0.1;
    if (port == 0)
      rxa_rst_n = 1'b0;
    else
      rxb_rst_n = 1'b0;
    dies[port].halted = 1;
    dies[port].mark_outstanding_optional();
    dies[port].loose          = 1;
    dies[port].link_up        = 0;
    dies[port].expect_restart = 1;
    phase($sformatf("receive reset of die port %s asserted", dies[port].name));
    repeat (length) rx_edge(port);
    #0.1;
    if (port == 0)
      rxa_rst_n = 1'b1;
    else
      rxb_rst_n = 1'b1;
    dies[port].halted     = 0;
    dies[port].blind_once = access;
    phase($sformatf("receive reset of die port %s released", dies[port].name));
  endtask

  task automatic wait_link_up(int port, int limit);
    longint start;
    start = cycle;
    while (!dies[port].link_up) begin
      if (cycle - start > limit) begin
        model.error($sformatf("die port %s link not up %0d cycles after the reset",
                              dies[port].name, limit));
        abort_test();
      end
      cycles(1);
    end
    phase($sformatf("die port %s link up", dies[port].name));
  endtask

  task automatic wait_links_up();
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    if (model.learn_num_dies) begin
      read_register(0, ADDR_ID);
      config_wait(0);
    end
  endtask

  // Registers

  task automatic write_register(int port, int address, logic [31:0] value);
    dies[port].send(config_flit(address, 1, value));
  endtask

  task automatic read_register(int port, int address);
    dies[port].send(config_flit(address, 0, '0));
  endtask

  task automatic config_wait(int port);
    longint start;
    start = cycle;
    while (model.answers[port] < dies[port].configs_queued) begin
      if (cycle - start > 6000) begin
        model.error($sformatf("die port %s: %0d of %0d configuration answers received",
                              dies[port].name, model.answers[port], dies[port].configs_queued));
        abort_test();
      end
      cycles(1);
    end
  endtask

  task automatic setup(int length_a, int length_b, int share, int initial_credit,
                       logic [31:0] mask_a, logic [31:0] mask_b);
    write_register(0, ADDR_FRAME_LENGTH, {7'b0, length_b[8:0], 7'b0, length_a[8:0]});
    write_register(0, ADDR_SHARE, {7'b0, share[8:0], 7'b0, share[8:0]});
    write_register(0, ADDR_CREDIT_INIT, {7'b0, initial_credit[8:0], 7'b0, initial_credit[8:0]});
    write_register(0, ADDR_CONTROL, 32'h3);
    write_register(1, ADDR_MASK_A, mask_a);
    write_register(1, ADDR_MASK_B, mask_b);
    config_wait(0);
    config_wait(1);
    share_of[0]  = share;
    share_of[1]  = share;
    credit_limit = share < initial_credit ? share : initial_credit;
    remote.reset(initial_credit);
    remote.return_amount = initial_credit;
    phase($sformatf("configured: frame lengths %0d and %0d, share %0d, masks %h and %h",
                    length_a, length_b, share, mask_a, mask_b));
  endtask

  // Traffic

  function automatic int source_index(int x, int s);
    foreach (sources[x][i])
      if (sources[x][i] == s)
        return i;
    return -1;
  endfunction

  function automatic int flit_count(int x, int s, int c);
    int n;
    n = share_of[x] - ((c * 7 + s * 3 + x) % 5);
    return n < 0 ? 0 : n;
  endfunction

  // Queue one emulated cycle: every source sends its flits for each local die, then markers
  task automatic plan_cycle(int c);
    int p;
    p = c % 2;
    for (int port = 0; port < 2; port++) begin
      flit_t remote_data[$];
      flit_t local_data[$];
      flit_t markers[$];
      int    me;
      me = model.local_die[port];
      foreach (remote_dests[port][i]) begin
        int r;
        int m;
        r = remote_dests[port][i];
        m = remote_flits - ((c + i) % 3);
        if (m > credit_limit)
          m = credit_limit;
        for (int k = 0; k < m; k++)
          remote_data.push_back(data_flit(r, me, p, (k * 37 + c * 11 + i) % 256, 8'h10 + port));
        markers.push_back(marker_flit(r, me, p, m, 8'h18 + port));
      end
      for (int x = 0; x < 2; x++) begin
        int index;
        int n;
        index = source_index(x, me);
        if (index < 0)
          continue;
        n = flit_count(x, me, c);
        for (int k = 0; k < n; k++)
          local_data.push_back(data_flit(model.local_die[x], me, p, index * share_of[x] + k,
                                         8'h20 + port));
        markers.push_back(marker_flit(model.local_die[x], me, p, n, 8'h28 + port));
      end
      foreach (remote_data[i])
        dies[port].send(remote_data[i]);
      foreach (local_data[i])
        dies[port].send(local_data[i]);
      foreach (markers[i])
        dies[port].send(markers[i]);
    end
    for (int x = 0; x < 2; x++)
      foreach (sources[x][i]) begin
        int s;
        int n;
        s = sources[x][i];
        if (model.port_of_die(s) >= 0)
          continue;
        n = flit_count(x, s, c);
        for (int k = 0; k < n; k++)
          remote.plan[s][x].push_back(data_flit(model.local_die[x], s, p, i * share_of[x] + k,
                                                8'h30));
        remote.plan[s][x].push_back(marker_flit(model.local_die[x], s, p, n, 8'h38));
      end
  endtask

  task automatic transit(int percent, int count);
    for (int a = 0; a < 2; a++) begin
      remote.transit_percent[a] = percent;
      remote.transit_left[a]    = count;
    end
  endtask

  function automatic bit quiet();
    string text;
    for (int p = 0; p < 2; p++) begin
      if (dies[p].queue.size() > 0 || dies[p].raw.size() > 0 || dies[p].mid_flit ||
          dies[p].in_frame || dies[p].ack_pending)
        return 0;
      if (adapters[p].queue.size() > 0 || adapters[p].busy)
        return 0;
    end
    if (!remote.idle())
      return 0;
    return model.pending_mandatory(text) == 0;
  endfunction

  task automatic wait_quiet(int limit, string what);
    longint start;
    string  text;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > limit) begin
        int pending;
        pending = model.pending_mandatory(text);
        model.error($sformatf("%s: not finished after %0d cycles, %0d items missing:%s", what,
                              limit, pending, text));
        for (int p = 0; p < 2; p++)
          $display("  die port %s: %0d flits queued, link up %0b, %0d link credits",
                   dies[p].name, dies[p].queue.size(), dies[p].link_up, dies[p].credits);
        abort_test();
      end
      cycles(8);
    end
    phase($sformatf("%s: all expected outputs seen", what));
  endtask

  // Run the planned cycles and stop transit once every frame has gone out
  task automatic wait_frames(int limit, string what);
    longint start;
    start = cycle;
    while (dies[0].queue.size() > 0 || dies[1].queue.size() > 0 || !plans_empty() ||
           model.frame_expect[0].size() > 0 || model.frame_expect[1].size() > 0 ||
           dies[0].in_frame || dies[1].in_frame) begin
      if (cycle - start > limit)
        break;
      cycles(8);
    end
    transit(0, 0);
    wait_quiet(limit, what);
  endtask

  function automatic bit plans_empty();
    for (int r = 0; r < MAX_DIES; r++)
      for (int x = 0; x < 2; x++)
        if (remote.plan[r][x].size() > 0)
          return 0;
    return 1;
  endfunction

  // End of a run

  task automatic finish_test();
    string text;
    wait_quiet(8000, "end of test");
    cycles(200);
    for (int p = 0; p < 2; p++) begin
      if (dies[p].link_up && dies[p].credits != LINK_CREDITS)
        model.error($sformatf("die port %s holds %0d link credits at the end, expected %0d",
                              dies[p].name, dies[p].credits, LINK_CREDITS));
      if (dies[p].link_up) begin
        read_register(p, ADDR_STATUS);
        config_wait(p);
      end
    end
    cycles(50);
    if (model.pending_mandatory(text) > 0)
      model.error($sformatf("items still expected at the end:%s", text));
    $display("summary: adapter outputs %0d and %0d flits, frames %0d and %0d, credit words %0d and %0d",
             model.delivered_adapter[0], model.delivered_adapter[1], model.delivered_frames[0],
             model.delivered_frames[1], model.delivered_credits[0], model.delivered_credits[1]);
    $display("summary: %0d configuration answers, %0d optional flits not delivered, %0d cycles",
             model.answers[0] + model.answers[1], model.lost_optional, cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A phase that cannot finish ends the run at once, so that a stuck design fails fast
  task automatic abort_test();
    $display("summary: %0d errors, run stopped at cycle %0d", model.errors, cycle);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check(bit condition, string text);
    if (!condition)
      model.error(text);
  endtask

  // Run 1: sustained workload, rates and figures

  task automatic test_workload();
    real    rate_in[2];
    real    rate_out[2];
    real    rate_rx[2];
    int     latency[2][3][2];
    int     drain;

    power_on();
    wait_links_up();
    setup(256, 256, 40, 40, 32'h3F, 32'h3F);

    phase("adapter and crossbar rates: transit both ways, back to back");
    for (int a = 0; a < 2; a++) begin
      adapters[a].accepted        = 0;
      adapters[a].delivered       = 0;
      adapters[a].first_in_cycle  = -1;
      adapters[a].first_out_cycle = -1;
    end
    transit(100, 600);
    wait_quiet(3000, "transit burst");
    for (int a = 0; a < 2; a++) begin
      rate_in[a]  = real'(adapters[a].accepted - 1) /
                    real'(adapters[a].last_in_cycle - adapters[a].first_in_cycle);
      rate_out[a] = real'(adapters[a].delivered - 1) /
                    real'(adapters[a].last_out_cycle - adapters[a].first_out_cycle);
    end

    phase("workload: 4 emulated cycles, both dies and both adapters, transit at 80%");
    sources[0]      = '{0, 1, 2, 3, 4, 5};
    sources[1]      = '{0, 1, 2, 3, 4, 5};
    remote_dests[0] = '{6, 7, 8, 9};
    remote_dests[1] = '{10, 11, 12, 13};
    remote_flits    = 30;
    for (int p = 0; p < 2; p++) begin
      dies[p].header_log.delete();
      dies[p].rate_open = 1;
    end
    for (int c = 0; c < 4; c++)
      plan_cycle(c);
    transit(80, 1000000);
    wait_frames(9000, "workload");
    for (int p = 0; p < 2; p++) begin
      dies[p].rate_open = 0;
      if (dies[p].header_log.size() > 100)
        rate_rx[p] = 100.0 / real'(dies[p].header_log[100] - dies[p].header_log[0]);
      else
        rate_rx[p] = 0.0;
    end

    phase("barrier latency, two remote sources, nothing else competing");
    barrier_cycles = 0;
    for (int p = 0; p < 2; p++)
      for (int last = LAST_MARKER; last <= LAST_TWO_DATA; last++) begin
        measure_barrier(p, last, latency[p][last]);
        for (int k = 0; k < 2; k++)
          if (latency[p][last][k] > barrier_cycles)
            barrier_cycles = latency[p][last][k];
      end

    drain = dies[0].drain_cycles_max > dies[1].drain_cycles_max ? dies[0].drain_cycles_max :
                                                                   dies[1].drain_cycles_max;
    for (int a = 0; a < 2; a++) begin
      $display("RATE adapter %s input    %.3f flit/cycle (target 1)", adapters[a].name,
               rate_in[a]);
      $display("RATE adapter %s output   %.3f flit/cycle (target 1)", adapters[a].name,
               rate_out[a]);
      check(rate_in[a] >= 0.99 && rate_out[a] >= 0.99,
            $sformatf("adapter %s rate below one flit per cycle", adapters[a].name));
    end
    $display("RATE crossbar            %.3f flit/cycle (target 1)",
             rate_out[0] < rate_out[1] ? rate_out[0] : rate_out[1]);
    for (int p = 0; p < 2; p++) begin
      $display("RATE die %s receive      %.3f flit/rx cycle (target 0.2)", dies[p].name,
               rate_rx[p]);
      check(rate_rx[p] >= 0.198, $sformatf("die port %s receive rate below 0.2", dies[p].name));
      $display("RATE die %s drain        %.3f flit/cycle over %0d full frames (target 0.25)",
               dies[p].name, dies[p].drain_cycles_max > 0 ? 256.0 / dies[p].drain_cycles_max : 0.0,
               dies[p].full_frames);
      check(dies[p].full_frames > 0, $sformatf("die port %s drained no full frame", dies[p].name));
    end
    for (int p = 0; p < 2; p++)
      $display("barrier latency of die %s, frame header and first credit flit: marker last %0d and %0d, one data flit last %0d and %0d, two data flits last %0d and %0d cycles",
               dies[p].name, latency[p][LAST_MARKER][0], latency[p][LAST_MARKER][1],
               latency[p][LAST_DATA][0], latency[p][LAST_DATA][1], latency[p][LAST_TWO_DATA][0],
               latency[p][LAST_TWO_DATA][1]);
    $display("FIGURE drain_cycles %0d", drain);
    $display("FIGURE barrier_cycles %0d", barrier_cycles);
    check(drain > 0 && drain <= 1024, $sformatf("drain of a full slot took %0d cycles", drain));
    check(barrier_cycles <= 11, $sformatf("barrier latency %0d cycles, above 11", barrier_cycles));
  endtask

  // Frame of length 4 for a local die from two remote sources, one behind each adapter. Both send
  // all but their last flits and the bench waits until quiet. Edge 0 then takes the last flit: a
  // marker or a data flit of the source behind adapter A, or a data flit of each source, one in each
  // adapter input register. The release decision comes at cycle 6 and the frame header at cycle 10
  // (Skardu-ELF specification, section "Pipeline and barrier latency"). Two data flits of the frame
  // in one cycle share the frame assembler's write port, and the bound is then 11 (Skardu-ELF
  // interface, section "Barrier latency").
  task automatic measure_barrier(int port, int last, output int latency[2]);
    int     x;
    int     p;
    int     me;
    int     source[2];
    int     limit;
    int     frames_before;
    flit_t  final_flit[2];
    bit     final_valid[2];
    longint edge0;
    longint first_credit;
    longint start;
    string  what;

    latency = '{99, 99};
    x  = port;
    me = model.local_die[x];
    source = '{2 + 2 * x, 3 + 2 * x};
    what = last == LAST_MARKER ? "marker last" : last == LAST_DATA ? "one data flit last" :
                                                                     "two data flits last";
    limit = last == LAST_TWO_DATA ? 11 : 10;
    check(remote.adapter_of(source[0]) == 0 && remote.adapter_of(source[1]) == 1,
          $sformatf("remote dies %0d and %0d are not routed to adapters A and B", source[0],
                    source[1]));

    // Sources and frame length
    write_register(x, ADDR_FRAME_LENGTH, {7'b0, 9'd4, 7'b0, 9'd4});
    write_register(x, x ? ADDR_MASK_B : ADDR_MASK_A, (32'h1 << source[0]) | (32'h1 << source[1]));
    config_wait(x);
    wait_quiet(3000, "mask change");
    p = model.next_parity[x];

    // All but the last flits: offsets 0 and 1 from the first source, 2 and 3 from the second
    final_valid = '{1, last == LAST_TWO_DATA};
    for (int i = 0; i < 2; i++) begin
      flit_t marker;
      marker = marker_flit(me, source[i], p, 2, 8'h48 + i);
      adapters[i].send(data_flit(me, source[i], p, 2 * i, 8'h40 + i));
      if (i == 0 && last == LAST_MARKER) begin
        adapters[i].send(data_flit(me, source[i], p, 2 * i + 1, 8'h40 + i));
        final_flit[i] = marker;
      end
      else begin
        adapters[i].send(marker);
        final_flit[i] = data_flit(me, source[i], p, 2 * i + 1, 8'h44 + i);
        if (!final_valid[i])
          adapters[i].send(final_flit[i]);
      end
    end
    wait_quiet(3000, $sformatf("die %s frame, %s: all but the last flits", dies[x].name, what));

    // Edge 0
    frames_before = dies[x].frames_seen;
    for (int a = 0; a < 2; a++) begin
      adapters[a].watch_in         = final_valid[a];
      adapters[a].watch_in_flit    = final_flit[a];
      adapters[a].watch_out_header = make_header(FLIT_CREDIT, source[a], me, 1 - p, model.share[x]);
      adapters[a].watch_out        = 1;
    end
    @(posedge core_clk);
    #0.1;
    for (int a = 0; a < 2; a++)
      if (final_valid[a])
        adapters[a].send(final_flit[a]);
    start = cycle;
    while ((adapters[0].watch_in || adapters[1].watch_in || adapters[0].watch_out ||
            adapters[1].watch_out || dies[x].frames_seen == frames_before) && cycle - start < 300)
      cycles(1);
    if (adapters[0].watch_in || adapters[1].watch_in || adapters[0].watch_out ||
        adapters[1].watch_out || dies[x].frames_seen == frames_before) begin
      model.error($sformatf("die port %s, %s: barrier latency not measured", dies[x].name, what));
      wait_quiet(3000, $sformatf("barrier latency of die port %s", dies[x].name));
      return;
    end
    edge0 = adapters[0].watch_in_edge;
    check(!final_valid[1] || adapters[1].watch_in_edge == edge0,
          $sformatf("die port %s, %s: the adapter input registers took the last flits at edges %0d and %0d, not at one edge",
                    dies[x].name, what, edge0, adapters[1].watch_in_edge));
    first_credit = adapters[0].watch_out_edge < adapters[1].watch_out_edge ?
                   adapters[0].watch_out_edge : adapters[1].watch_out_edge;
    latency[0] = int'(dies[x].last_frame_header_cycle - edge0);
    latency[1] = int'(first_credit - edge0);
    phase($sformatf("barrier latency of die %s, %s: frame header at edge %0d, first credit flit at edge %0d (adapter A %0d, B %0d), at most %0d allowed",
                    dies[x].name, what, latency[0], latency[1], adapters[0].watch_out_edge - edge0,
                    adapters[1].watch_out_edge - edge0, limit));
    check(latency[0] <= limit && latency[1] <= limit,
          $sformatf("die port %s, %s: frame header at edge %0d and first credit flit at edge %0d, above %0d",
                    dies[x].name, what, latency[0], latency[1], limit));
    wait_quiet(3000, $sformatf("barrier latency of die port %s", dies[x].name));
  endtask

  // Run 2: core reset in mid-traffic

  task automatic test_reset_core();
    flit_t die_access[2];
    flit_t adapter_access[2];
    longint start;

    power_on();
    wait_links_up();
    setup(256, 256, 24, 24, 32'h0F, 32'h0F);
    sources[0]      = '{0, 1, 2, 3};
    sources[1]      = '{0, 1, 2, 3};
    remote_dests[0] = '{6, 7};
    remote_dests[1] = '{10, 11};
    remote_flits    = 20;
    for (int c = 0; c < 3; c++)
      plan_cycle(c);
    transit(60, 1000000);

    phase("waiting for die port A to be in the middle of a frame");
    start = cycle;
    while (!(dies[0].in_frame && dies[0].frame_word > 400) && cycle - start < 8000)
      cycles(1);
    check(dies[0].in_frame, "die port A never received a frame before the core reset");

    // Hold adapter B's out_ready low from before the reset until after it
    adapters[1].ready_mode = 2;
    cycles(6);
    die_access[0]     = data_flit(6, 0, 0, 1, 8'h50);
    die_access[1]     = data_flit(7, 1, 0, 2, 8'h51);
    adapter_access[0] = data_flit(15, 14, 0, 3, 8'h52);
    adapter_access[1] = data_flit(14, 15, 0, 4, 8'h53);
    transit(0, 0);
    core_reset(12, die_access, adapter_access);
    cycles(40);
    adapters[1].ready_mode = 0;

    phase("waiting for the link restart after the core reset");
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);

    phase("traffic after the core reset");
    setup(64, 64, 16, 16, 32'h0F, 32'h0F);
    for (int c = 0; c < 2; c++)
      plan_cycle(c);
    transit(50, 1000000);
    wait_frames(6000, "traffic after the core reset");
  endtask

  // Run 3: each receive reset alone in mid-traffic

  task automatic test_reset_rx();
    power_on();
    wait_links_up();
    setup(128, 128, 32, 32, 32'h3C, 32'h3C);
    sources[0]      = '{2, 3, 4, 5};
    sources[1]      = '{2, 3, 4, 5};
    remote_dests[0] = '{6, 7, 8, 9};
    remote_dests[1] = '{10, 11, 12, 13};
    remote_flits    = 30;
    for (int c = 0; c < 3; c++)
      plan_cycle(c);
    transit(50, 1000000);

    for (int port = 0; port < 2; port++) begin
      cycles(500);
      wait_outstanding_data(port);
      dies[port].queue.push_front(data_flit(14 + port, model.local_die[port], 0, 5, 8'h60));
      rx_reset(port, 8, 1);
      wait_link_up(port, 3000);
    end
    wait_frames(8000, "traffic around the receive resets");
    late_die_receive_reset(0, 16);
    late_die_receive_reset(1, 17);
  endtask

  // Core cycles that a late die takes from sampling a restart word to acting on it, within the 32
  // that the interface allows
  localparam int LATE_ACT_CYCLES = 30;

  // A receive reset that a late die does not see. It streams into the reset and goes on sending
  // whole flits for 30 cycles after it samples the step-0 word, all of which the slice must drop.
  // It then cuts the flit in progress, which it sends first once the link is up. A try whose act
  // fell between flits is repeated with the stream one receive edge later.
  task automatic late_die_receive_reset(int port, int dest);
    string       what;
    bit          cut;
    int          cuts;
    longint      start;
    logic [31:0] value;

    cut = 0;
    dies[port].act_delay_cycles = LATE_ACT_CYCLES;
    for (int offset = 0; offset < 5 && !cut; offset++) begin
      what = $sformatf("die %s acting %0d cycles late, try %0d", dies[port].name, LATE_ACT_CYCLES,
                       offset + 1);
      wait_quiet(3000, $sformatf("%s: before it", what));
      phase($sformatf("%s: receive reset that the die does not see, stream %0d edges after it",
                      what, offset));
      cuts  = dies[port].cut_flits;
      start = cycle;

      // Assert the reset, and stream into it with no regard to link credits
      rx_edge(port);
      #0.1;
      if (port == 0)
        rxa_rst_n = 1'b0;
      else
        rxb_rst_n = 1'b0;
      dies[port].mark_outstanding_optional();
      dies[port].loose          = 1;
      dies[port].link_up        = 0;
      dies[port].expect_restart = 1;
      queue_stream(port, dest, 6 * LINK_CREDITS);
      repeat (offset) rx_edge(port);
      dies[port].stream_blind = 1;
      dies[port].link_up      = 1;
      repeat (6 - offset) rx_edge(port);
      #0.1;
      if (port == 0)
        rxa_rst_n = 1'b1;
      else
        rxb_rst_n = 1'b1;

      // The die still counts as up until it acts on the step-0 word
      wait_restart_word(port, start);
      while (dies[port].act_waiting)
        cycles(1);
      wait_link_up(port, 3000);
      phase($sformatf("%s: step-0 word sampled at %0d, acted on at %0d after %0d whole flits; %0d flits dropped in all",
                      what, dies[port].last_restart0_cycle, dies[port].act_cycle[0],
                      dies[port].flits_before_act[0], dies[port].dropped_flits));
      phase($sformatf("%s: die %s link up with %0d link credits", what, dies[port].name,
                      dies[port].credits_at_link_up));
      check(dies[port].credits_at_link_up == LINK_CREDITS,
            $sformatf("%s: die %s holds %0d link credits when its link comes up, expected %0d",
                      what, dies[port].name, dies[port].credits_at_link_up, LINK_CREDITS));
      check(dies[port].act_cycle[0] - dies[port].last_restart0_cycle <= 32,
            $sformatf("%s: the die model acted %0d cycles after the restart word, more than 32", what,
                      dies[port].act_cycle[0] - dies[port].last_restart0_cycle));
      check(dies[port].flits_before_act[0] >= LATE_ACT_CYCLES / 5 - 1,
            $sformatf("%s: die %s completed %0d flits between the step-0 word and its act, expected %0d or more",
                      what, dies[port].name, dies[port].flits_before_act[0],
                      LATE_ACT_CYCLES / 5 - 1));
      wait_quiet(3000, $sformatf("%s: flits of die %s", what, dies[port].name));
      cut = dies[port].cut_flits > cuts;
      if (cut) begin
        phase($sformatf("%s: act cut %s after %0d of its 5 words, sent again first", what,
                        describe(dies[port].last_cut_header), dies[port].last_cut_words));
        check(dies[port].first_header == dies[port].last_cut_header,
              $sformatf("%s: die %s sent %s first after its acknowledgment, not the cut flit %s", what,
                        dies[port].name, describe(dies[port].first_header),
                        describe(dies[port].last_cut_header)));
      end
      else
        phase($sformatf("%s: act fell between flits, no flit cut", what));
      first_word_taken(port, what);
      cycles(40);
      check(dies[port].credits == LINK_CREDITS,
            $sformatf("%s: die %s holds %0d link credits once its flits are delivered, expected %0d",
                      what, dies[port].name, dies[port].credits, LINK_CREDITS));
      show_status(1 - port, $sformatf("%s, read by die %s", what, dies[1 - port].name), value);
      check(value[4:0] == 0, $sformatf("%s: STATUS reads %02h, expected 00", what, value[4:0]));
      clear_status(1 - port, value);
    end
    dies[port].act_delay_cycles = 0;
    check(cut, $sformatf("no late act of die %s cut a flit in 5 tries", dies[port].name));
  endtask

  // Wait until the flits a reset may lose are all data, so that no marker is lost
  task automatic wait_outstanding_data(int port);
    longint start;
    start = cycle;
    while (cycle - start < 2000) begin
      bit markers;
      markers = 0;
      foreach (dies[port].outstanding[i])
        if (dies[port].outstanding[i] != null &&
            header_type(dies[port].outstanding[i].flit[HEADER_BITS-1:0]) != FLIT_DATA)
          markers = 1;
      if (dies[port].queue.size() > 0 &&
          header_type(dies[port].queue[0][HEADER_BITS-1:0]) != FLIT_DATA)
        markers = 1;
      if (!markers && dies[port].outstanding.size() > 0)
        return;
      rx_edge(port);
    end
  endtask

  // Run 4: both out_ready inputs random every cycle under sustained traffic

  task automatic test_ready_random();
    power_on();
    wait_links_up();
    setup(64, 64, 16, 16, 32'h0F, 32'h0F);
    sources[0]      = '{0, 1, 2, 3};
    sources[1]      = '{0, 1, 2, 3};
    remote_dests[0] = '{6, 7};
    remote_dests[1] = '{10, 11};
    remote_flits    = 20;
    for (int a = 0; a < 2; a++) begin
      adapters[a].ready_mode    = 1;
      adapters[a].ready_percent = 50;
    end

    // Transit alone keeps each output's queue full, so every edge with ready high moves a flit
    phase("out_ready random, transit saturating both adapter outputs");
    transit(100, 2000);
    cycles(100);
    for (int a = 0; a < 2; a++) begin
      adapters[a].bubbles          = 0;
      adapters[a].out_ready_cycles = 0;
      adapters[a].delivered        = 0;
      adapters[a].count_bubbles    = 1;
    end
    while (remote.transit_left[0] > 150 && remote.transit_left[1] > 150)
      cycles(1);
    for (int a = 0; a < 2; a++) begin
      adapters[a].count_bubbles = 0;
      $display("adapter %s: %0d flits in %0d cycles with out_ready high, %0d of them without a flit",
               adapters[a].name, adapters[a].delivered, adapters[a].out_ready_cycles,
               adapters[a].bubbles);
      check(adapters[a].bubbles == 0,
            $sformatf("adapter %s: out_valid low at %0d edges with out_ready high under saturation",
                      adapters[a].name, adapters[a].bubbles));
    end
    wait_quiet(6000, "transit with random out_ready");

    phase("out_ready random under the full mix: frames, remote traffic, credits and transit");
    for (int c = 0; c < 3; c++)
      plan_cycle(c);
    transit(70, 1000000);
    wait_frames(8000, "random out_ready");
  endtask

  // Run 5: adapter A's out_ready held low while die A streams to remote dies behind it

  task automatic test_ready_hold();
    int held_before;

    power_on();
    wait_links_up();
    setup(64, 64, 16, 16, 32'h0A, 32'h0A);
    sources[0]      = '{1, 3};
    sources[1]      = '{1, 3};
    remote_dests[0] = '{6, 8, 10};
    remote_dests[1] = '{7, 9};
    remote_flits    = 16;
    for (int c = 0; c < 2; c++)
      plan_cycle(c);
    for (int a = 0; a < 2; a++) begin
      remote.transit_percent[a] = 50;
    end
    remote.transit_left[0] = 1000000;

    phase("adapter A out_ready held low for 4000 cycles");
    adapters[0].ready_mode = 2;
    cycles(4000);
    held_before = dies[0].flits_completed;
    $display("die port A sent %0d flits, %0d still queued, %0d link credits", held_before,
             dies[0].queue.size(), dies[0].credits);
    check(dies[0].queue.size() > 0, "die port A was never held back by its link credits");
    read_register(1, ADDR_STATUS);
    config_wait(1);
    adapters[0].ready_mode = 0;
    phase("adapter A out_ready high again");
    wait_frames(8000, "held out_ready");
  endtask

  // Run 6: receive clocks 200 ppm fast and slow with back-to-back flits

  task automatic test_clock_offset();
    power_on();
    wait_links_up();
    setup(64, 64, 16, 16, 32'h0F, 32'h0F);
    sources[0]      = '{0, 1, 2, 3};
    sources[1]      = '{0, 1, 2, 3};
    remote_dests[0] = '{6, 7};
    remote_dests[1] = '{10, 11};
    remote_flits    = 16;
    for (int c = 0; c < 12; c++)
      plan_cycle(c);
    transit(50, 1000000);
    wait_frames(10000, "receive clocks off frequency");
    for (int p = 0; p < 2; p++) begin
      read_register(p, ADDR_STATUS);
      config_wait(p);
    end
    $display("die ports sent %0d and %0d flits", dies[0].flits_completed, dies[1].flits_completed);
  endtask

  // Run 7: credit rules, a full share then a marker, running ahead, and the starting credit

  task automatic test_credits();
    int counts[4];

    power_on();
    wait_links_up();
    setup(16, 128, 8, 8, 32'h0, 32'h5);
    remote.return_delay = 400;

    phase("die A sends cycles 0 to 3 to die B at once: 8, 3, 8 and 8 flits");
    counts = '{8, 3, 8, 8};
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < counts[c]; k++)
        dies[0].send(data_flit(1, 0, c % 2, 120 + k, 8'h70));
      dies[0].send(marker_flit(1, 0, c % 2, counts[c], 8'h71));
      for (int k = 0; k < 4; k++)
        remote.plan[2][1].push_back(data_flit(1, 2, c % 2, k, 8'h72));
      remote.plan[2][1].push_back(marker_flit(1, 2, c % 2, 4, 8'h73));
    end

    phase("die B sends cycles 0 to 2 to remote die 6, whose credit returns after 400 cycles");
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++)
        dies[1].send(data_flit(6, 1, c % 2, k, 8'h74));
      dies[1].send(marker_flit(6, 1, c % 2, 4, 8'h75));
    end
    wait_quiet(12000, "credit rules");
    check(model.releases[1] == 4, $sformatf("die B released %0d frames, expected 4",
                                            model.releases[1]));
  endtask

  // Run 8: same-cycle arrivals, table updates, frame lengths and configuration in traffic

  task automatic test_collisions();
    power_on();
    wait_links_up();
    stray_configs();
    setup(256, 1, 64, 64, 32'h0, 32'h4);
    write_register(1, ADDR_MASK_A, 32'h1 << 9);
    config_wait(1);

    phase("source 9 arrives on all four crossbar inputs for die A");
    for (int k = 0; k < 40; k++) begin
      dies[0].send(data_flit(0, 9, 0, k, 8'h80));
      dies[1].send(data_flit(0, 9, 0, 40 + k, 8'h81));
    end
    for (int k = 0; k < 88; k++) begin
      adapters[0].send(data_flit(0, 9, 0, 80 + k, 8'h82));
      adapters[1].send(data_flit(0, 9, 0, 168 + k, 8'h83));
    end
    adapters[0].send(marker_flit(0, 9, 0, 256, 8'h84));
    for (int a = 0; a < 2; a++)
      adapters[a].gap_cycles = 2;
    wait_quiet(6000, "four inputs for one source");
    for (int a = 0; a < 2; a++)
      adapters[a].gap_cycles = 0;

    phase("source 9 updated in back-to-back cycles from both adapters");
    for (int k = 0; k < 128; k++) begin
      adapters[0].send(data_flit(0, 9, 1, 2 * k, 8'h85));
      adapters[1].send(data_flit(0, 9, 1, 2 * k + 1, 8'h86));
    end
    adapters[1].send(marker_flit(0, 9, 1, 256, 8'h87));
    wait_quiet(6000, "back-to-back updates");

    phase("die B frames of length 1, then length register 0, which acts as 256");
    sources[0]      = '{};
    sources[1]      = '{2};
    remote_dests[0] = '{};
    remote_dests[1] = '{};
    share_of[1]     = 4;
    plan_cycle(0);
    plan_cycle(1);
    wait_quiet(3000, "frames of length 1");
    write_register(0, ADDR_FRAME_LENGTH, 32'h0000_0100);
    config_wait(0);
    plan_cycle(2);
    wait_quiet(3000, "frame of length 256");

    phase("route change of die 14 while transit traffic runs");
    remote.avoid_die = 14;
    transit(60, 1000000);
    for (int k = 0; k < 10; k++)
      dies[0].send(data_flit(14, 0, 0, k, 8'h88));
    write_register(0, ADDR_ROUTE + 14, 32'h3);
    for (int k = 0; k < 10; k++)
      dies[0].send(data_flit(14, 0, 0, 10 + k, 8'h89));
    config_wait(0);
    read_register(1, ADDR_ROUTE + 14);
    config_wait(1);
    cycles(200);
    transit(0, 0);
    wait_quiet(3000, "route change");

    phase("register reads, unlisted addresses and mask bits above NUM_DIES");
    read_register(0, ADDR_ID);
    read_register(0, ADDR_LOCAL_DIE);
    read_register(0, ADDR_FRAME_LENGTH);
    read_register(0, ADDR_SHARE);
    read_register(0, ADDR_CREDIT_INIT);
    read_register(0, ADDR_CONTROL);
    read_register(0, 'h007);
    read_register(0, 'h0FF);
    read_register(0, ADDR_MASK_A);
    read_register(0, ADDR_MASK_B);
    for (int d = 0; d < 3; d++)
      read_register(0, ADDR_ROUTE + d);
    read_register(0, ADDR_ROUTE + model.num_dies - 1);
    read_register(0, ADDR_ROUTE + model.num_dies);
    write_register(1, ADDR_MASK_B + 1, 32'hFFFF_FFFF);
    write_register(1, ADDR_MASK_B + 2, 32'hFFFF_FFFF);
    write_register(1, 'h009, 32'h1234_5678);
    read_register(1, 'h009);
    read_register(1, ADDR_MASK_B + 1);
    read_register(1, ADDR_MASK_B + 2);
    write_register(1, ADDR_MASK_B + 1, 32'h0);
    write_register(1, ADDR_MASK_B + 2, 32'h0);
    config_wait(0);
    config_wait(1);

    // Shift die B's start by whole receive cycles, so that some flits meet die A's in one cycle
    phase("configuration flits from both dies, die B shifted by 0 to 4 receive cycles");
    wait_quiet(3000, "before simultaneous configuration");
    for (int shift = 0; shift < 5; shift++) begin
      fork
        for (int k = 0; k < 3; k++)
          read_register(0, ADDR_SHARE);
        begin
          repeat (shift)
            rx_edge(1);
          for (int k = 0; k < 3; k++)
            read_register(1, ADDR_CREDIT_INIT);
        end
      join
      config_wait(0);
      config_wait(1);
    end

    phase("configuration flit from an adapter: STATUS.stray_config, then cleared");
    adapters[0].send(config_flit(ADDR_SHARE, 1, 32'h0));
    cycles(60);
    read_register(1, ADDR_STATUS);
    write_register(1, ADDR_STATUS, 32'h10);
    read_register(1, ADDR_STATUS);
    read_register(1, ADDR_SHARE);
    config_wait(1);
  endtask

  // Run 14: configuration flits from the adapters to dies routed to the adapter outputs. The same
  // cases open the collisions run.

  task automatic test_stray_config();
    power_on();
    wait_links_up();
    stray_configs();
  endtask

  // With the registers at their reset values, ROUTE[2] and ROUTE[3] lead to adapters A and B. A
  // configuration flit that reaches a crossbar output is discarded and sets STATUS.stray_config
  // (Skardu-ELF interface, section "Routing"), so neither adapter output may show it.
  task automatic stray_configs();
    adapters[0].ready_mode = 0;
    adapters[1].ready_mode = 0;
    check(model.route[2] == 2'd2 && model.route[3] == 2'd3,
          $sformatf("ROUTE[2] and ROUTE[3] are %0d and %0d, not at their reset values",
                    model.route[2], model.route[3]));
    for (int a = 0; a < 2; a++)
      for (int dest = 2; dest < 4; dest++) begin
        flit_t flit;
        int    accepted;
        int    delivered[2];
        logic [31:0] value;
        longint answer_cycle;

        phase($sformatf("adapter %s input takes a configuration flit, dest %0d src 7, read of register 004",
                        adapters[a].name, dest));
        flit = make_flit(make_header(FLIT_CONFIG, dest, 7, 0, ADDR_SHARE, 0), 8'hC2);
        accepted  = adapters[a].accepted;
        delivered = '{adapters[0].delivered, adapters[1].delivered};
        adapters[a].send(flit);
        cycles(100);
        check(adapters[a].accepted == accepted + 1,
              $sformatf("adapter %s input did not take the configuration flit", adapters[a].name));

        // Die A reads STATUS, which the model expects at 0x10
        model.collect_answers[0] = 1;
        read_register(0, ADDR_STATUS);
        collected_answer(0, ADDR_STATUS, value, answer_cycle);
        model.collect_answers[0] = 0;
        phase($sformatf("dest %0d from adapter %s: STATUS %02h, adapter outputs passed %0d and %0d flits",
                        dest, adapters[a].name, value[4:0], adapters[0].delivered - delivered[0],
                        adapters[1].delivered - delivered[1]));
        check(value == 32'h10,
              $sformatf("configuration flit for die %0d from adapter %s: STATUS reads %08h, expected 00000010",
                        dest, adapters[a].name, value));
        check(adapters[0].delivered == delivered[0] && adapters[1].delivered == delivered[1],
              $sformatf("configuration flit for die %0d from adapter %s left on an adapter output (%0d on A, %0d on B)",
                        dest, adapters[a].name, adapters[0].delivered - delivered[0],
                        adapters[1].delivered - delivered[1]));

        // Clear the bit by its W1C write and read it back clear
        write_register(0, ADDR_STATUS, 32'h1 << STATUS_STRAY);
        read_register(0, ADDR_STATUS);
        config_wait(0);
      end
  endtask

  // Run 10: every die number as a source of both local dies, on every crossbar input

  task automatic test_sources();
    int count;

    power_on();
    wait_links_up();
    count = model.num_dies;
    setup(64, 64, 64, 64, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    for (int w = 1; w < 3; w++) begin
      write_register(0, ADDR_MASK_A + w, 32'hFFFF_FFFF);
      write_register(0, ADDR_MASK_B + w, 32'hFFFF_FFFF);
    end
    config_wait(0);
    phase($sformatf("masks of both dies hold all %0d die numbers", count));

    for (int c = 0; c < 8; c++)
      source_cycle(c, count);

    phase("masks cleared");
    for (int w = 0; w < 3; w++) begin
      write_register(1, ADDR_MASK_A + w, 32'h0);
      write_register(1, ADDR_MASK_B + w, 32'h0);
    end
    config_wait(1);

    route_sweep(count);
    crossbar_pairs(count);
  endtask

  // One emulated cycle for both local dies. Each source sends 0 to 2 data flits (one source
  // 33 to 36) and a marker to each die, spread over the four crossbar inputs. Each die port
  // carries one marker for each die, because its marker closes that destination until the
  // next credit. One marker for each die is held back until all else has passed, so that an
  // early release shows as a frame the model does not expect.
  task automatic source_cycle(int c, int count);
    int    p;
    flit_t die_data[2][$];
    flit_t die_markers[2][$];
    flit_t adapter_flits[2][$];
    flit_t held[$];
    int    held_adapter[$];

    p = c % 2;
    for (int x = 0; x < 2; x++) begin
      int dest;
      int offset;
      int big;
      int on_die[2];
      int late;

      dest      = model.local_die[x];
      offset    = 0;
      big       = (c * 3 + x * 7 + 1) % count;
      on_die[0] = (c * 5 + x * 11 + 3) % count;
      on_die[1] = (c * 5 + x * 11 + 7) % count;
      late      = (c * 13 + x * 5 + 2) % count;
      while (late == on_die[0] || late == on_die[1])
        late = (late + 1) % count;

      for (int s = 0; s < count; s++) begin
        int    n;
        int    a;
        flit_t marker;
        n = s == big ? 33 + c % 4 : (s + c + x) % 3;
        for (int k = 0; k < n; k++) begin
          flit_t flit;
          int    lane;
          flit = data_flit(dest, s, p, offset, 8'hD0 + x);
          offset++;
          lane = (s + k + c) % 4;
          if (lane < 2)
            die_data[lane].push_back(flit);
          else
            adapter_flits[lane - 2].push_back(flit);
        end
        marker = marker_flit(dest, s, p, n, 8'hD8 + x);
        a = (s + c / 2) % 2;
        if (s == on_die[0])
          die_markers[0].push_back(marker);
        else if (s == on_die[1])
          die_markers[1].push_back(marker);
        else if (s == late) begin
          held.push_back(marker);
          held_adapter.push_back(a);
        end
        else
          adapter_flits[a].push_back(marker);
      end
    end

    phase($sformatf("cycle %0d: %0d and %0d flits on the die ports, %0d and %0d on the adapters",
                    c, die_data[0].size() + 2, die_data[1].size() + 2, adapter_flits[0].size(),
                    adapter_flits[1].size()));
    for (int port = 0; port < 2; port++) begin
      foreach (die_data[port][i])
        dies[port].send(die_data[port][i]);
      foreach (die_markers[port][i])
        dies[port].send(die_markers[port][i]);
      foreach (adapter_flits[port][i])
        adapters[port].send(adapter_flits[port][i]);
    end

    wait_sent(4000);
    cycles(100);
    check(model.frame_expect[0].size() == 0 && model.frame_expect[1].size() == 0,
          $sformatf("cycle %0d: the model released a frame with markers still held back", c));
    phase($sformatf("cycle %0d: held markers sent", c));
    foreach (held[i])
      adapters[held_adapter[i]].send(held[i]);
    wait_quiet(4000, $sformatf("cycle %0d", c));
    check(model.releases[0] == c + 1 && model.releases[1] == c + 1,
          $sformatf("cycle %0d: %0d and %0d frames released, expected %0d each", c,
                    model.releases[0], model.releases[1], c + 1));
  endtask

  // Wait until the die ports and adapters have sent every queued flit
  task automatic wait_sent(int limit);
    longint start;
    start = cycle;
    while (dies[0].queue.size() > 0 || dies[1].queue.size() > 0 || dies[0].mid_flit ||
           dies[1].mid_flit || adapters[0].queue.size() > 0 || adapters[1].queue.size() > 0 ||
           adapters[0].busy || adapters[1].busy) begin
      if (cycle - start > limit) begin
        model.error($sformatf("queued flits not sent after %0d cycles", limit));
        abort_test();
      end
      cycles(1);
    end
  endtask

  // Write, read back and route through every ROUTE entry. A credit flit to each die shows
  // its route: as a credit word at outputs 0 and 1, as itself at the adapters.
  task automatic route_sweep(int count);
    phase($sformatf("all %0d ROUTE entries written with outputs 0 to 3 and read back", count));
    for (int d = 0; d < count; d++) begin
      write_register(d % 2, ADDR_ROUTE + d, (d * 3 + 1) % 4);
      read_register(1 - d % 2, ADDR_ROUTE + d);
    end
    config_wait(0);
    config_wait(1);

    phase("a credit flit to every die by its new route");
    for (int d = 0; d < count; d++)
      adapters[d % 2].send(credit_flit(d, count - 1, 1, d + 1, 8'hE0));
    wait_quiet(3000, "credit flits by the new routes");

    phase("ROUTE entries back to their reset values");
    for (int d = 0; d < count; d++)
      write_register(d % 2, ADDR_ROUTE + d, d < 2 ? d : 2 + d % 2);
    for (int d = 0; d < count; d++)
      read_register(d % 2, ADDR_ROUTE + d);
    config_wait(0);
    config_wait(1);
  endtask

  // Every crossbar input sends to every output while both adapters stream to all four, so
  // that each die port flit meets others at its output. Outputs 0 and 1 get credit flits,
  // which come back as credit words; the adapters get data flits for remote dies.
  task automatic crossbar_pairs(int count);
    phase("every crossbar input to every output, the adapters competing");
    for (int round = 0; round < 2; round++)
      for (int out = 0; out < 4; out++)
        for (int in = 0; in < 4; in++) begin
          flit_t flit;
          flit = pair_flit(in, out, round, count);
          if (in < 2)
            dies[in].send(flit);
          else
            adapters[in - 2].send(flit);
        end
    for (int k = 0; k < 48; k++)
      for (int a = 0; a < 2; a++)
        adapters[a].send(pair_flit(2 + a, k % 4, 2 + k / 4, count));
    wait_quiet(3000, "every input to every output");
  endtask

  function automatic flit_t pair_flit(int in, int out, int round, int count);
    int remote;
    if (out < 2)
      return credit_flit(model.local_die[out], count - 2, 1, 16 * in + 4 * round + out, 8'hF0 + in);
    remote = 4 + 2 * ((in + 4 * round) % (count / 2 - 3)) + out - 2;
    return data_flit(remote, in, 0, round, 8'hF0 + in);
  endfunction

  // Run 9: link faults, overflow, framing, receive resets inside a flit, and restarts that meet
  // the words of a die, the last at both ends of the receive clocks' tolerance

  task automatic test_link_faults();
    power_on();
    wait_links_up();
    setup(64, 64, 8, 8, 32'h0, 32'h0);

    phase("die A overruns its link credits behind a stalled flit");
    dies[0].send(data_flit(7, 0, 1, 0, 8'h90));
    for (int k = 0; k < 8; k++)
      dies[0].send(data_flit(6, 0, 0, k, 8'h91));
    dies[0].ignore_credits = 1;
    dies[0].allow_negative = 1;
    while (dies[0].queue.size() > 0 || dies[0].mid_flit)
      cycles(1);
    dies[0].mark_outstanding_optional();
    dies[0].ignore_credits = 0;
    cycles(200);
    model.expect_status(STATUS_RX_OVERFLOW);
    read_register(1, ADDR_STATUS);
    config_wait(1);
    rx_reset(0, 6, 0);

    // The restart waits for the packer's queue to empty, so free its stalled head first
    adapters[1].send(credit_flit(0, 7, 1, 4, 8'h92));
    wait_link_up(0, 3000);
    dies[0].allow_negative = 0;
    cycles(100);
    write_register(1, ADDR_STATUS, 32'h1);
    config_wait(1);

    framing_errors(0, 8);
    framing_errors(1, 9);
    framing_run(1, 20000);
    receive_resets_in_flit(0, 10, 12);
    receive_resets_in_flit(1, 11, 13);
    read_register(0, ADDR_STATUS);
    config_wait(0);

    closed_window_words(1);
    closed_window_words(0);

    receive_reset_cuts_flit(0, 0, 16);
    receive_reset_cuts_flit(1, 1, 17);
    words_while_waiting(0, 18);
    acks_out_of_turn(0, 30, 2);
    acks_out_of_turn(1, 31, 3);
    core_reset_cuts_flits(20);

    // Both ends of the receive clocks' tolerance on each die port: die A fast and die B slow,
    // then the other way round
    watchdog_cycles += 20000;
    for (int turn = 0; turn < 2; turn++) begin
      receive_periods(turn == 0 ? RX_FAST_NS : RX_SLOW_NS, turn == 0 ? RX_SLOW_NS : RX_FAST_NS);
      stray_acks(0, 22);
      stray_acks(1, 23);
      receive_reset_cut_words(0, 24);
      receive_reset_cut_words(1, 25);
      core_reset_cut_words(26);
      words_while_waiting(0, 18);
      words_while_waiting(1, 19);
      reserved_in_cut_flit(0, 28);
      reserved_in_cut_flit(1, 29);
    end
  endtask

  // Reserved words on every receive edge from the release of the shortest receive reset to the
  // last cycle the write side stays closed. The reset takes 4 edges to release, and the write side
  // then stays closed for 10 cycles and 3 more with its pointer at zero. A word acts two edges
  // after it is on the pins, so the words on edges 1 to 15 all fall inside the 17 closed cycles.
  task automatic closed_window_words(int port);
    phase($sformatf("die %s reserved words while its FIFO is closed by a receive reset: dropped, no status",
                    dies[port].name));
    dies[port].raw_blind = 1;
    rx_reset(port, 3, 0);
    repeat (15)
      dies[port].raw.push_back({1'b1, 4'h7, 60'h0});
    wait_link_up(port, 3000);
    dies[port].raw_blind = 0;
    read_register(1 - port, ADDR_STATUS);
    config_wait(1 - port);
  endtask

  // A header inside a flit and a reserved word, each read back in STATUS on its own, because
  // the first event after a reopening is the one a miscounting synchronizer loses
  task automatic framing_errors(int port, int dest);
    int framing_bit;
    framing_bit = STATUS_RX_FRAMING + port;

    phase($sformatf("die %s framing error: a header inside a flit", dies[port].name));
    dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0, make_header(FLIT_DATA, dest, port, 0, 0)});
    dies[port].raw.push_back({1'b0, 64'h1111_2222_3333_4444});
    dies[port].raw.push_back({1'b0, 64'h5555_6666_7777_8888});
    dies[port].send(data_flit(dest, port, 0, 1, 8'h93));
    cycles(40);
    model.expect_status(framing_bit);
    read_register(1 - port, ADDR_STATUS);
    config_wait(1 - port);
    check(dies[port].credits == LINK_CREDITS,
          $sformatf("die port %s holds %0d link credits after the dropped partial flit, expected %0d",
                    dies[port].name, dies[port].credits, LINK_CREDITS));
    write_register(1 - port, ADDR_STATUS, 32'h1 << framing_bit);
    read_register(1 - port, ADDR_STATUS);
    config_wait(1 - port);

    phase($sformatf("die %s framing error: a reserved word", dies[port].name));
    dies[port].raw.push_back({1'b1, 4'h7, 60'h0});
    cycles(100);
    model.expect_status(framing_bit);
    read_register(1 - port, ADDR_STATUS);
    config_wait(1 - port);
    cycles(100);
    check(dies[port].credits == LINK_CREDITS,
          $sformatf("die port %s holds %0d link credits after the reserved word, expected %0d",
                    dies[port].name, dies[port].credits, LINK_CREDITS));
    write_register(1 - port, ADDR_STATUS, 32'h1 << framing_bit);
    config_wait(1 - port);
  endtask

  // A reserved word on every receive edge, with the receive clock faster than the core clock. The
  // port passes one event per core cycle, so the events queue and the last reaches STATUS no
  // earlier than one core cycle per word after the first. A clear that acts by then must leave the
  // bit set (Skardu-ELF interface, sections "Registers" and "Where requests meet"). Run long enough
  // for about 5 events to wait at the end, so that the clear can act while only waiting events are
  // left.
  task automatic framing_run(int port, int words);
    int     other;
    int     framing_bit;
    real    core_period_ns;
    real    waiting;
    longint first_edge;
    longint last_event_edge;
    longint sent;
    longint round_trip;

    other       = 1 - port;
    framing_bit = STATUS_RX_FRAMING + port;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.7407;
    waiting = words * (1.0 - rx_period_ns[port] / core_period_ns) + 2.0;
    if (waiting < 1.0)
      waiting = 1.0;
    phase($sformatf("die %s sends %0d reserved words back to back, at most %.1f events waiting",
                    dies[port].name, words, waiting));
    if (waiting >= 16.0) begin
      model.error($sformatf("%0d words at these clock periods can make 16 events wait, which the port loses",
                            words));
      return;
    end
    watchdog_cycles += words;
    model.expect_status(framing_bit);
    repeat (words)
      dies[port].raw.push_back({1'b1, 4'h7, 60'h0});

    // Find the first core edge after the first word is counted, two receive edges after the pins
    while (dies[port].raw.size() == words)
      rx_edge(port);
    repeat (2)
      rx_edge(port);
    @(posedge core_clk);
    @(negedge core_clk);
    first_edge = cycle;

    // The first event is in at the fourth edge after its count at the earliest, the last one
    // words - 1 edges after it
    last_event_edge = first_edge + 3 + words - 1;

    // Time the other port's configuration round trip, then aim the clear's answer one edge ahead of
    // the last event. A write acts no later than the edge that sends its answer.
    while (cycle < last_event_edge - 300)
      @(negedge core_clk);
    sent = cycle;
    read_register(other, ADDR_STATUS);
    config_wait(other);
    round_trip = dies[other].last_answer_cycle - sent;
    while (cycle < last_event_edge - 1 - round_trip)
      @(negedge core_clk);

    phase($sformatf("die %s clears rx_framing %s, answer due by edge %0d, the earliest for the last event",
                    dies[other].name, dies[port].name, last_event_edge));
    model.expect_status(framing_bit, 0);
    write_register(other, ADDR_STATUS, 32'h1 << framing_bit);
    config_wait(other);
    check(dies[other].last_answer_cycle <= last_event_edge,
          $sformatf("the clear was answered at edge %0d, after edge %0d, so the bit cannot be judged",
                    dies[other].last_answer_cycle, last_event_edge));

    // Read once every event is in: the bit must be set again
    phase($sformatf("clear answered at edge %0d, rx_framing %s must be set again",
                    dies[other].last_answer_cycle, dies[port].name));
    model.status_unsure[framing_bit] = 0;
    model.expect_status(framing_bit);
    cycles(100);
    read_register(other, ADDR_STATUS);
    config_wait(other);
    write_register(other, ADDR_STATUS, 32'h1 << framing_bit);
    config_wait(other);
  endtask

  task automatic receive_resets_in_flit(int port, int dest, int cut_dest);
    phase($sformatf("die %s receive resets 0 to 4 cycles after the edge that takes the fifth word of a flit",
                    dies[port].name));
    for (int delay = 0; delay < 5; delay++) begin
      int completed;
      completed = dies[port].flits_completed;
      dies[port].send(data_flit(dest, port, 0, delay, 8'h94));
      while (dies[port].flits_completed == completed)
        rx_edge(port);
      repeat (delay) rx_edge(port);
      rx_reset(port, 6, 0, 0);
      wait_link_up(port, 3000);
    end

    phase($sformatf("die %s receive reset after the fourth word of a flit: the partial flit is never delivered",
                    dies[port].name));
    dies[port].requeue_cut = 0;
    dies[port].cut_flits   = 0;
    dies[port].send(data_flit(cut_dest, port, 0, 7, 8'h95));
    while (!dies[port].mid_flit)
      rx_edge(port);
    repeat (2) rx_edge(port);
    rx_reset(port, 6, 0);
    wait_link_up(port, 3000);
    dies[port].requeue_cut = 1;
    check(dies[port].cut_flits > 0,
          $sformatf("the receive reset of die %s did not cut the flit", dies[port].name));
    dies[port].send(data_flit(cut_dest, port, 0, 8, 8'h96));
  endtask

  // Flits for a remote die that a die queues to stream into a restart. The slice must drop those
  // that end before the restart word reaches the die, so they are kept from the model.
  task automatic queue_stream(int port, int dest, int flits);
    dies[port].dropped_flits      = 0;
    dies[port].drop_until_restart = 1;
    for (int k = 0; k < flits; k++)
      dies[port].send(credit_flit(dest, model.local_die[port], 0, k, 8'hB0 + port));
  endtask

  task automatic wait_restart_word(int port, longint since);
    longint start;
    start = cycle;
    while (dies[port].last_restart_cycle <= since) begin
      if (cycle - start > 3000) begin
        model.error($sformatf("die port %s saw no restart word", dies[port].name));
        abort_test();
      end
      cycles(1);
    end
  endtask

  // Judge a restart that met a stream once every queued flit is out. A cut flit must come out once,
  // which the model sees. From release 1.3 an acknowledgment inside the cut flit's count sets no
  // status bit, so rx_framing stays clear whether the die pads the cut flit or not.
  task automatic restart_outcome(int port, bit cut, string what);
    string cut_text;
    cut_text = cut ? "one cut by it" : "none cut";
    phase($sformatf("%s: die %s had %0d flits dropped before the restart word and %s, rx_framing clear expected",
                    what, dies[port].name, dies[port].dropped_flits, cut_text));
    check(dies[port].credits == LINK_CREDITS,
          $sformatf("%s: die port %s holds %0d link credits, expected %0d", what, dies[port].name,
                    dies[port].credits, LINK_CREDITS));
  endtask

  // Read STATUS, then clear both framing bits, so that a bit set in error fails this read alone
  task automatic read_status(int reader);
    read_register(reader, ADDR_STATUS);
    config_wait(reader);
    write_register(reader, ADDR_STATUS, 32'h3 << STATUS_RX_FRAMING);
    config_wait(reader);
  endtask

  // A receive reset that the die does not see. The die goes on sending with its six link credits
  // until the restart word cuts the flit in progress, and a padding die then sends idle words to
  // the end of the cut flit before it acknowledges. The restart word comes at a fixed distance from
  // the reset, so a try that cuts no flit is repeated with the stream one receive edge later.
  task automatic receive_reset_cuts_flit(int port, bit pad, int dest);
    bit    cut;
    string manner;
    cut    = 0;
    manner = pad ? "padding the cut flit" : "acknowledging at once";
    dies[port].pad_cut = pad;
    for (int offset = 0; offset < 5 && !cut; offset++) begin
      int     cuts;
      longint start;
      phase($sformatf("die %s streams into the restart of a receive reset, %0d edges after it, %s",
                      dies[port].name, offset, manner));
      cuts  = dies[port].cut_flits;
      start = cycle;
      rx_reset(port, 6, 0);
      queue_stream(port, dest, LINK_CREDITS);
      repeat (offset) rx_edge(port);
      dies[port].link_up = 1;
      wait_restart_word(port, start);
      wait_link_up(port, 3000);
      wait_quiet(3000, $sformatf("stream of die %s", dies[port].name));
      cut = dies[port].cut_flits > cuts;
      restart_outcome(port, cut, "receive reset");
      read_status(1 - port);
    end
    dies[port].pad_cut = 0;
    check(cut, $sformatf("no restart of die port %s met a flit in 5 tries", dies[port].name));
  endtask

  // Words from a die that holds its acknowledgment of a restart. Two complete flits, one for the
  // crossbar and one for the registers, must be dropped with no status bit and no link credit, and a
  // reserved word then sets rx_framing.
  task automatic words_while_waiting(int port, int dest);
    int      framing_bit;
    longint  start;
    header_t header;
    framing_bit = STATUS_RX_FRAMING + port;

    phase($sformatf("die %s holds its acknowledgment and sends two complete flits: dropped, no status, no link credit",
                    dies[port].name));
    dies[port].hold_ack = 1;
    start = cycle;
    rx_reset(port, 6, 0);
    wait_restart_word(port, start);
    dies[port].raw_blind = 1;
    header = make_header(FLIT_CREDIT, dest, model.local_die[port], 0, 3);
    dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0, header});
    for (int w = 0; w < 4; w++)
      dies[port].raw.push_back({1'b0, 32'hD0D0_0000 + w, 32'h0});
    header = make_header(FLIT_CONFIG, 0, 0, 0, ADDR_MASK_A + port, 1);
    dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0, header});
    for (int w = 0; w < 4; w++)
      dies[port].raw.push_back({1'b0, 32'hD0D0_0010 + w, 32'hFFFF_FFFF});
    while (dies[port].raw.size() > 0)
      cycles(1);

    // Give back the credits that the die model spent on the two raw headers, so that a link credit
    // returned for either flit takes the die above six
    dies[port].credits += 2;
    dies[port].outstanding.delete();
    cycles(40);
    read_register(1 - port, ADDR_STATUS);
    read_register(1 - port, ADDR_MASK_A + port);
    config_wait(1 - port);

    phase($sformatf("die %s sends a reserved word while the link waits: rx_framing", dies[port].name));
    dies[port].raw.push_back({1'b1, 4'h7, 60'h0});
    cycles(40);
    model.expect_status(framing_bit);
    read_register(1 - port, ADDR_STATUS);
    config_wait(1 - port);
    check(dies[port].ack_pending && !dies[port].link_up,
          $sformatf("die port %s acknowledged before its words were judged", dies[port].name));

    dies[port].hold_ack = 0;
    wait_link_up(port, 3000);
    dies[port].raw_blind = 0;
    cycles(100);
    check(dies[port].credits == LINK_CREDITS,
          $sformatf("die port %s holds %0d link credits after the acknowledgment, expected %0d",
                    dies[port].name, dies[port].credits, LINK_CREDITS));
    write_register(1 - port, ADDR_STATUS, 32'h1 << framing_bit);
    config_wait(1 - port);
  endtask

  // Raw acknowledgment of a step, then a complete credit flit for a remote die, which the slice must
  // drop while its link waits
  task automatic ack_then_flit(int port, bit step, int dest, int amount);
    dies[port].raw.push_back({1'b1, RX_WORD_LINK_ACK, 59'b0, step});
    dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0,
                              make_header(FLIT_CREDIT, dest, model.local_die[port], 0, amount)});
    for (int w = 0; w < 4; w++)
      dies[port].raw.push_back({1'b0, 32'hA0C0_0000 + w, 32'h0});
    while (dies[port].raw.size() > 0)
      rx_edge(port);
  endtask

  // Acknowledgments that must not end a wait, each followed by a flit that must be dropped with no
  // link credit: step 1 while the link waits for step 0, step 1 before the step-1 word was sent, and
  // step 0 while the link waits for step 1. A 256-flit frame on the die's transmit lanes holds the
  // step-1 word back, because restart words go between frames.
  task automatic acks_out_of_turn(int port, int dest, int source);
    longint start;
    longint restart0;
    logic [31:0] lengths;

    lengths = port ? {7'b0, 9'd256, 7'b0, 9'd64} : {7'b0, 9'd64, 7'b0, 9'd256};
    write_register(port, ADDR_FRAME_LENGTH, lengths);
    write_register(port, port ? ADDR_MASK_B : ADDR_MASK_A, 32'h1 << source);
    config_wait(port);
    wait_quiet(3000, $sformatf("die %s frame set-up", dies[port].name));

    phase($sformatf("die %s holds its acknowledgment of step 0 and sends one of step 1, then a flit: dropped",
                    dies[port].name));
    dies[port].hold_ack = 1;
    start = cycle;
    rx_reset(port, 6, 0);
    wait_restart_word(port, start);
    restart0 = dies[port].last_restart_cycle;
    dies[port].raw_blind = 1;
    ack_then_flit(port, 1, dest, 1);
    cycles(40);
    check(dies[port].last_restart_cycle == restart0 && dies[port].ack_step == 0,
          $sformatf("die port %s: a restart word followed the acknowledgment of the wrong step",
                    dies[port].name));

    phase($sformatf("remote die %0d completes a 256-flit frame for die %s, which holds back the step-1 word",
                    source, dies[port].name));
    adapters[remote.adapter_of(source)].send(marker_flit(model.local_die[port], source,
                                                         model.next_parity[port], 0, 8'h9A));
    start = cycle;
    while (!(dies[port].in_frame && dies[port].frame_words_left > 900) && cycle - start < 3000)
      cycles(1);
    check(dies[port].in_frame, $sformatf("die port %s: no frame on its transmit lanes",
                                         dies[port].name));
    dies[port].hold_ack = 0;
    while (dies[port].ack_pending)
      rx_edge(port);
    dies[port].hold_ack = 1;

    phase($sformatf("die %s acknowledged step 0 inside the frame and sends step 1 before the step-1 word, then a flit: dropped",
                    dies[port].name));
    ack_then_flit(port, 1, dest, 2);
    check(dies[port].last_restart_cycle == restart0,
          $sformatf("die port %s: the step-1 word came before the early acknowledgment, which cannot then be judged",
                    dies[port].name));
    wait_restart_word(port, restart0);
    phase($sformatf("step-1 word %0d cycles after the step-0 word, %0d words of the frame left",
                    dies[port].last_restart_cycle - restart0,
                    dies[port].in_frame ? dies[port].frame_words_left : 0));
    check(dies[port].ack_pending && dies[port].ack_step == 1,
          $sformatf("die port %s: no step-1 word after the frame", dies[port].name));

    phase($sformatf("die %s holds its acknowledgment of step 1 and sends one of step 0, then a flit: dropped",
                    dies[port].name));
    ack_then_flit(port, 0, dest, 3);
    cycles(40);
    check(dies[port].ack_pending && !dies[port].link_up,
          $sformatf("die port %s acknowledged before its words were judged", dies[port].name));

    // The die's credits count from the step-1 word, so a link credit returned for the dropped flit
    // takes it above six
    dies[port].credits = LINK_CREDITS;
    dies[port].outstanding.delete();
    dies[port].send(credit_flit(dest, model.local_die[port], 1, 4, 8'h9C + port));
    dies[port].hold_ack = 0;
    wait_link_up(port, 3000);
    dies[port].raw_blind = 0;
    wait_quiet(3000, $sformatf("flit of die %s after its acknowledgment", dies[port].name));
    first_word_taken(port, "acknowledgments out of turn");
    cycles(40);
    check(dies[port].credits == LINK_CREDITS,
          $sformatf("die port %s holds %0d link credits after the acknowledgment, expected %0d",
                    dies[port].name, dies[port].credits, LINK_CREDITS));
    read_status(1 - port);
    write_register(port, ADDR_FRAME_LENGTH, {7'b0, 9'd64, 7'b0, 9'd64});
    write_register(port, port ? ADDR_MASK_B : ADDR_MASK_A, 32'h0);
    config_wait(port);
  endtask

  // A core reset that the dies do not see. Each die spends its link credits into the idle gap late
  // enough that the restart word at its end cuts a flit. Die A pads the cut flit and die B
  // acknowledges at once. A die whose try cut no flit starts one receive edge later in the next.
  task automatic core_reset_cuts_flits(int dest);
    flit_t die_access[2];
    flit_t adapter_access[2];
    int    offset[2];
    bit    cut[2];
    int    cuts[2];

    offset = '{0, 0};
    cut    = '{0, 0};
    dies[0].pad_cut = 1;
    for (int attempt = 0; attempt < 3 && !(cut[0] && cut[1]); attempt++) begin
      phase($sformatf("dies stream into the restart of a core reset, %0d and %0d edges after cycle %0d of the gap",
                      offset[0], offset[1], RESTART_IDLE_CYCLES - 12));
      for (int port = 0; port < 2; port++) begin
        die_access[port]     = credit_flit(dest + 2 + port, model.local_die[port], 0, 9, 8'hB4);
        adapter_access[port] = data_flit(15 - port, 14 + port, 0, 3, 8'hB6);
      end
      core_reset(6, die_access, adapter_access);
      for (int port = 0; port < 2; port++) begin
        cuts[port] = dies[port].cut_flits;
        queue_stream(port, dest + port, LINK_CREDITS - 1);
      end
      while (cycle < core_reset_end + RESTART_IDLE_CYCLES - 12)
        cycles(1);
      fork
        begin
          repeat (offset[0]) rx_edge(0);
          dies[0].link_up = 1;
        end
        begin
          repeat (offset[1]) rx_edge(1);
          dies[1].link_up = 1;
        end
      join
      wait_restart_word(0, core_reset_end);
      wait_restart_word(1, core_reset_end);
      wait_link_up(0, 3000);
      wait_link_up(1, 3000);
      wait_quiet(3000, "streams after the core reset");
      for (int port = 0; port < 2; port++) begin
        bit now;
        now = dies[port].cut_flits > cuts[port];
        restart_outcome(port, now, "core reset");
        if (now)
          cut[port] = 1;
        else
          offset[port]++;
      end
      read_status(1);
    end
    dies[0].pad_cut = 0;
    check(cut[0] && cut[1], "no core reset's restart met a flit of each die in 3 tries");
  endtask

  task automatic receive_periods(real period_a, real period_b);
    wait_quiet(3000, "before the change of receive clocks");
    rx_period_ns = '{period_a, period_b};
    cycles(20);
    phase($sformatf("receive clocks: rxa_clk %.7f ns, rxb_clk %.7f ns", period_a, period_b));
  endtask

  // The first flit after a die's acknowledgment must start on the word right after it. Its
  // delivery is judged by the model, since a flit sent after the acknowledgment is never optional.
  task automatic first_word_taken(int port, string what);
    check(dies[port].first_header_rx_cycle == dies[port].ack_rx_cycle + 1,
          $sformatf("%s: die port %s sent its first header %0d receive cycles after its acknowledgment, expected 1",
                    what, dies[port].name,
                    dies[port].first_header_rx_cycle - dies[port].ack_rx_cycle));
    phase($sformatf("%s: die %s sent %s on the word after its acknowledgment, delivered",
                    what, dies[port].name, describe(dies[port].first_header)));
  endtask

  // Next offset that moves the cut from the position seen to the first one still missing. Sign 1
  // is for a stream that starts an edge later, which moves the cut one word earlier, and -1 for a
  // reset asserted a word later, which moves it one word later.
  function automatic int next_offset(int offset, int seen, logic [4:0] covered, int sign);
    int wanted;
    wanted = 1;
    while (wanted < 4 && covered[wanted])
      wanted++;
    return offset + ((sign * (seen - wanted)) % 5 + 5) % 5;
  endfunction

  // Acknowledgments with no restart pending, of either step: one after each count of payload words
  // of a flit, 0 to 3, whose partial flit must be dropped and return its link credit, and one between
  // flits, which must have no effect. A flit follows each on the next word and must be delivered. STATUS stays
  // clear from release 1.3.
  task automatic stray_acks(int port, int dest);
    header_t header;
    phase($sformatf("die %s acknowledgments with no restart pending after 0 to 3 payload words and between flits: no status",
                    dies[port].name));
    for (int words = 0; words < 5; words++) begin
      if (words < 4) begin
        header = make_header(FLIT_CREDIT, dest, model.local_die[port], 0, words);
        dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0, header});
        for (int w = 0; w < words; w++)
          dies[port].raw.push_back({1'b0, 32'hACC0_0000 + w, 32'h0});
      end
      dies[port].raw.push_back({1'b1, RX_WORD_LINK_ACK, 59'b0, words[0]});
      dies[port].send(credit_flit(dest, model.local_die[port], 1, words, 8'hE0 + port));
      while (dies[port].raw.size() > 0 || dies[port].queue.size() > 0)
        rx_edge(port);
      wait_quiet(3000, words < 4 ? $sformatf("acknowledgment after %0d payload words of die %s",
                                             words, dies[port].name) :
                                   $sformatf("acknowledgment between flits of die %s",
                                             dies[port].name));
      cycles(20);
      check(dies[port].credits == LINK_CREDITS,
            $sformatf("die port %s holds %0d link credits after an acknowledgment with no restart pending (%0d payload words), expected %0d",
                      dies[port].name, dies[port].credits, words, LINK_CREDITS));
    end
    read_status(1 - port);
  endtask

  // A receive reset in mid-stream that the die does not see. The die goes on sending with no regard
  // to its link credits until the restart word cuts a flit, and acknowledges at once. The reset is
  // asserted at a chosen word of a flit, which moves the cut by as many words, until the cut has
  // fallen after each of 1 to 4 words (acknowledgment in payload slot 0 to 3).
  task automatic receive_reset_cut_words(int port, int dest);
    logic [4:0] covered;
    int         start_word;
    string      positions;

    covered    = '0;
    start_word = 0;
    positions  = "";
    for (int attempt = 0; attempt < 12 && covered[4:1] != 4'b1111; attempt++) begin
      longint start;
      int     cuts;
      int     seen;

      phase($sformatf("die %s streams through a receive reset asserted at word %0d of a flit, acknowledging at once",
                      dies[port].name, start_word));
      for (int k = 0; k < 3; k++)
        dies[port].send(credit_flit(dest, model.local_die[port], 0, k, 8'hE2 + port));
      while (dies[port].queue.size() > 1 || dies[port].word != start_word)
        rx_edge(port);

      // Assert the reset with the die still sending
      cuts  = dies[port].cut_flits;
      start = cycle;
      #0.1;
      if (port == 0)
        rxa_rst_n = 1'b0;
      else
        rxb_rst_n = 1'b0;
      dies[port].mark_outstanding_optional();
      dies[port].loose          = 1;
      dies[port].expect_restart = 1;
      dies[port].stream_blind   = 1;
      queue_stream(port, dest, 2 * LINK_CREDITS);
      repeat (6) rx_edge(port);
      #0.1;
      if (port == 0)
        rxa_rst_n = 1'b1;
      else
        rxb_rst_n = 1'b1;

      wait_restart_word(port, start);
      wait_link_up(port, 3000);
      wait_quiet(3000, $sformatf("stream of die %s", dies[port].name));
      seen = dies[port].cut_flits > cuts ? dies[port].last_cut_words : 0;
      covered[seen] = 1;
      positions = {positions, $sformatf(" %0d", seen)};
      restart_outcome(port, seen > 0, $sformatf("receive reset, cut after %0d of 5 words", seen));
      first_word_taken(port, "receive reset");
      read_status(1 - port);
      start_word = (start_word + next_offset(0, seen, covered, -1)) % 5;
    end
    phase($sformatf("die %s receive resets: cuts after%s words", dies[port].name, positions));
    check(covered[4:1] == 4'b1111,
          $sformatf("die port %s: receive resets cut flits after%s words, not after each of 1 to 4",
                    dies[port].name, positions));
  endtask

  // A core reset while both dies send flits and the adapters carry transit. The dies do not see it:
  // each streams into the idle gap late enough that the restart word at its end cuts a flit, and
  // acknowledges at once. Each die's start moves until its cuts have fallen after each of 1 to 4 words.
  task automatic core_reset_cut_words(int dest);
    flit_t      die_access[2];
    flit_t      adapter_access[2];
    int         offset[2];
    logic [4:0] covered[2];
    string      positions[2];

    offset    = '{0, 0};
    covered   = '{5'b0, 5'b0};
    positions = '{"", ""};
    for (int attempt = 0; attempt < 8 && !(covered[0][4:1] == 4'b1111 && covered[1][4:1] == 4'b1111);
         attempt++) begin
      int cuts[2];
      int completed[2];

      phase($sformatf("core reset in traffic, dies stream into its restart %0d and %0d edges after cycle %0d of the gap",
                      offset[0], offset[1], RESTART_IDLE_CYCLES - 12));
      for (int port = 0; port < 2; port++) begin
        completed[port] = dies[port].flits_completed;
        for (int k = 0; k < 4; k++)
          dies[port].send(credit_flit(dest + port, model.local_die[port], 0, k, 8'hE4 + port));
        die_access[port]     = credit_flit(dest + 2 + port, model.local_die[port], 0, 9, 8'hE6);
        adapter_access[port] = data_flit(15 - port, 14 + port, 0, 3, 8'hE8);
      end
      transit(50, 1000000);
      while (!(dies[0].flits_completed > completed[0] && dies[1].flits_completed > completed[1] &&
               dies[0].mid_flit && dies[1].mid_flit))
        cycles(1);
      transit(0, 0);
      core_reset(6, die_access, adapter_access);
      for (int port = 0; port < 2; port++) begin
        cuts[port] = dies[port].cut_flits;
        queue_stream(port, dest + port, 2 * LINK_CREDITS);
      end
      while (cycle < core_reset_end + RESTART_IDLE_CYCLES - 12)
        cycles(1);
      fork
        begin
          repeat (offset[0]) rx_edge(0);
          dies[0].stream_blind = 1;
          dies[0].link_up      = 1;
        end
        begin
          repeat (offset[1]) rx_edge(1);
          dies[1].stream_blind = 1;
          dies[1].link_up      = 1;
        end
      join
      wait_restart_word(0, core_reset_end);
      wait_restart_word(1, core_reset_end);
      wait_link_up(0, 3000);
      wait_link_up(1, 3000);
      wait_quiet(3000, "streams after the core reset");
      for (int port = 0; port < 2; port++) begin
        int seen;
        seen = dies[port].cut_flits > cuts[port] ? dies[port].last_cut_words : 0;
        covered[port][seen] = 1;
        positions[port] = {positions[port], $sformatf(" %0d", seen)};
        restart_outcome(port, seen > 0, $sformatf("core reset, cut after %0d of 5 words", seen));
        first_word_taken(port, "core reset");
        offset[port] = next_offset(offset[port], seen, covered[port], 1);
      end
      read_status(1);
    end
    for (int port = 0; port < 2; port++) begin
      phase($sformatf("die %s core resets: cuts after%s words", dies[port].name, positions[port]));
      check(covered[port][4:1] == 4'b1111,
            $sformatf("die port %s: core resets cut flits after%s words, not after each of 1 to 4",
                      dies[port].name, positions[port]));
    end
  endtask

  // A die that holds its acknowledgment sends a header, one payload word and a reserved word, then
  // the acknowledgment. The reserved word sets rx_framing, the acknowledgment still ends the wait,
  // the partial flit returns no link credit, and the flit on the next word is delivered.
  task automatic reserved_in_cut_flit(int port, int dest);
    int      framing_bit;
    longint  start;
    header_t header;
    framing_bit = STATUS_RX_FRAMING + port;

    phase($sformatf("die %s sends a reserved word inside a flit while the link waits, then its acknowledgment: rx_framing",
                    dies[port].name));
    dies[port].hold_ack = 1;
    start = cycle;
    rx_reset(port, 6, 0);
    wait_restart_word(port, start);
    dies[port].raw_blind = 1;
    header = make_header(FLIT_CREDIT, dest, model.local_die[port], 0, 5);
    dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0, header});
    dies[port].raw.push_back({1'b0, 64'hD1D1_0000_0000_0000});
    dies[port].raw.push_back({1'b1, 4'h7, 60'h0});
    dies[port].raw.push_back({1'b1, RX_WORD_LINK_ACK, 60'b0});
    dies[port].send(credit_flit(dest, model.local_die[port], 1, 6, 8'hEA + port));

    // Give back the link credit that the die model spent on the raw header, so that one returned
    // for the partial flit takes the die above six
    while (dies[port].ack_pending)
      rx_edge(port);
    dies[port].credits++;
    dies[port].outstanding.delete();
    dies[port].hold_ack  = 0;
    dies[port].raw_blind = 0;
    wait_quiet(3000, $sformatf("flit after the acknowledgment of die %s", dies[port].name));
    first_word_taken(port, "reserved word in the wait");
    cycles(40);
    check(dies[port].credits == LINK_CREDITS,
          $sformatf("die port %s holds %0d link credits after the acknowledgment, expected %0d",
                    dies[port].name, dies[port].credits, LINK_CREDITS));
    model.expect_status(framing_bit);
    read_status(1 - port);
  endtask

  // Run 11: acknowledgments of restart words sent before a reset. Such an acknowledgment must never
  // end the wait after that reset (Skardu-ELF interface, section "Link restart"). The die must hold
  // exactly 6 link credits when its link comes up, no word of a die that keeps to its credits may be
  // dropped, and every flit sent after the link came up must arrive exactly once.

  // Core cycles from the restart word of a receive reset to the core reset, and from the end of the
  // core reset to the acknowledgment that the die held
  localparam int STALE_RESET_DELAY = 22;
  localparam int STALE_ACK_DELAY   = 375;

  // Core cycles after a reset by which the receive FIFO has reopened, 24 receive cycles and margin
  localparam int REOPEN_CYCLES = 60;

  // Tries for a restart word to cut a flit, the die's flits one receive edge later in each
  localparam int CUT_TRIES = 12;

  // Frames a die sends while its adapter holds ready low
  localparam int HELD_FRAMES = 5;

  bit watch_credits[2];
  int shown_credits[2];

  // Credit trace
  always @(posedge core_clk)
    for (int p = 0; p < 2; p++)
      if (watch_credits[p] && dies[p] != null && dies[p].credits != shown_credits[p]) begin
        $display("[%0d] die %s holds %0d link credits", cycle, dies[p].name, dies[p].credits);
        shown_credits[p] = dies[p].credits;
      end

  task automatic test_stale_ack();
    watchdog_cycles = 60000;
    power_on();
    wait_links_up();

    stale_ack_core_reset(1, 7);
    held_ready_frames(1);
    stale_ack_step0(1, 9);
    stale_ack_core_reset(0, 6);
    held_ready_frames(0);
    stale_ack_receive_reset(1, 11, 2);
    held_ready_frames(1);
    receive_reset_across_core_reset(0, 1, 20);
    receive_reset_across_core_reset(1, 0, 21);
    receive_resets_in_gap(22);

    for (int p = 0; p < 2; p++) begin
      phase($sformatf("die %s holds %0d link credits at the end", dies[p].name, dies[p].credits));
      check(dies[p].link_up && dies[p].credits == LINK_CREDITS,
            $sformatf("die %s holds %0d link credits at the end, expected %0d", dies[p].name,
                      dies[p].credits, LINK_CREDITS));
    end
  endtask

  // Core cycles that a long receive reset stays asserted after the idle gap of a core reset would end
  localparam int LONG_RESET_EXTRA = 1500;

  // Flits that a die queues for after its link comes up
  localparam int AFTER_FLITS = 8;

  // Restart words that a die port saw since the core reset, and the fewest cycles between two
  function automatic string restart_words(int port, output int spacing);
    string text;
    text    = "";
    spacing = -1;
    foreach (dies[port].restart_log[i]) begin
      text = {text, $sformatf(" step %0d at %0d", dies[port].restart_log_step[i],
                              dies[port].restart_log[i] - core_reset_end)};
      if (i > 0 && (spacing < 0 || dies[port].restart_log[i] - dies[port].restart_log[i - 1] < spacing))
        spacing = int'(dies[port].restart_log[i] - dies[port].restart_log[i - 1]);
    end
    return text == "" ? " none" : text;
  endfunction

  // A receive reset held from before a core reset until 1,500 cycles after the idle gap would end.
  // The step-0 word at the end of the gap may go out while the receive FIFO is still closed, so its
  // acknowledgment is lost, and the slice must start again with step 0 once the FIFO reopens. A
  // halted die sends nothing while the reset is asserted and acknowledges on the first word after
  // it. The other acknowledges each restart word at once, the first into the closed FIFO.
  task automatic receive_reset_across_core_reset(int port, bit halt, int dest);
    string  what;
    string  words;
    longint release_cycle;
    int     spacing;
    int     cuts;
    bit     cut;

    what = $sformatf("die %s receive reset across a core reset", dies[port].name);
    wait_quiet(3000, $sformatf("%s: before it", what));

    // Assert the receive reset ahead of the core reset
    rx_edge(port);
    #0.1;
    if (port == 0)
      rxa_rst_n = 1'b0;
    else
      rxb_rst_n = 1'b0;
    dies[port].halted = halt;
    dies[port].mark_outstanding_optional();
    dies[port].loose          = 1;
    dies[port].link_up        = 0;
    dies[port].expect_restart = 1;
    phase($sformatf("%s: receive reset asserted, die %s %s", what, dies[port].name,
                    halt ? "halted while it lasts" : "acknowledging each restart word at once"));
    cycles(20);
    for (int p = 0; p < 2; p++) begin
      dies[p].restart_log.delete();
      dies[p].restart_log_step.delete();
    end
    plain_core_reset(4);
    release_cycle = core_reset_end + RESTART_IDLE_CYCLES + LONG_RESET_EXTRA;
    for (int k = 0; k < AFTER_FLITS; k++)
      dies[port].send(credit_flit(dest, model.local_die[port], 0, k, 8'hC4 + port));
    wait_link_up(1 - port, 3000);

    // Only step-0 words may come while the FIFO is closed
    while (cycle < release_cycle)
      cycles(1);
    words = restart_words(port, spacing);
    phase($sformatf("%s: restart words while the FIFO is closed, cycles after the core reset:%s",
                    what, words));
    foreach (dies[port].restart_log_step[i])
      check(dies[port].restart_log_step[i] == 0,
            $sformatf("%s: restart word of step 1 while the receive FIFO was closed", what));
    check(!dies[port].link_up, $sformatf("%s: link of die %s up while its receive FIFO was closed",
                                         what, dies[port].name));

    // Release the reset, which reopens the FIFO and starts the restart again with step 0
    rx_edge(port);
    #0.1;
    if (port == 0)
      rxa_rst_n = 1'b1;
    else
      rxb_rst_n = 1'b1;
    dies[port].halted         = 0;
    dies[port].expect_restart = 1;
    release_cycle = cycle;
    phase($sformatf("%s: receive reset released %0d cycles after the core reset", what,
                    cycle - core_reset_end));

    cuts = dies[port].cut_flits;
    dies[port].dropped_flits = 0;
    judge_restart(port, release_cycle, cuts, what, cut);
    first_word_taken(port, what);
    words = restart_words(port, spacing);
    phase($sformatf("%s: restart words, cycles after the core reset:%s; fewest cycles between two %0d",
                    what, words, spacing));
    check(dies[port].restart_log.size() > 0 && dies[port].restart_log[$] > release_cycle &&
          dies[port].restart_log_step[$] == 1,
          $sformatf("%s: no step-1 word after the FIFO reopened", what));
    check(spacing < 0 || spacing >= RESTART_SPACING_MIN,
          $sformatf("%s: restart words %0d cycles apart, expected %0d or more", what, spacing,
                    RESTART_SPACING_MIN));
    words = restart_words(1 - port, spacing);
    phase($sformatf("%s: restart words of die %s, cycles after the core reset:%s", what,
                    dies[1 - port].name, words));

    // Let the link credit of the STATUS read come back
    wait_quiet(3000, $sformatf("%s: after it", what));
    cycles(40);
  endtask

  // A receive reset of 3 cycles in the idle gap after a core reset, 100 cycles after its end on die
  // port A and 600 on die port B. Neither reset may shorten the gap: no word that is not idle may
  // come on either port's transmit lanes before 1,040 cycles after the core reset.
  task automatic receive_resets_in_gap(int dest);
    int    reset_at[2];
    string what;
    string words;
    int    spacing;
    int    cuts[2];
    bit    cut;

    what     = "receive resets in the gap";
    reset_at = '{100, 600};
    wait_quiet(3000, $sformatf("%s: before them", what));
    for (int p = 0; p < 2; p++) begin
      dies[p].restart_log.delete();
      dies[p].restart_log_step.delete();
    end
    plain_core_reset(4);
    for (int p = 0; p < 2; p++) begin
      cuts[p] = dies[p].cut_flits;
      for (int k = 0; k < AFTER_FLITS; k++)
        dies[p].send(credit_flit(dest + p, model.local_die[p], 0, k, 8'hC8 + p));
    end
    fork
      begin
        while (cycle < core_reset_end + reset_at[0])
          cycles(1);
        rx_reset(0, 3, 0);
      end
      begin
        while (cycle < core_reset_end + reset_at[1])
          cycles(1);
        rx_reset(1, 3, 0);
      end
    join
    wait_restart_word(0, core_reset_end);
    wait_restart_word(1, core_reset_end);

    for (int p = 0; p < 2; p++) begin
      longint first;
      first = dies[p].first_word_after_core;
      phase($sformatf("%s: die %s, reset %0d cycles after the core reset, first word that is not idle %0d cycles after it",
                      what, dies[p].name, reset_at[p], first - core_reset_end));
      check(first >= core_reset_end + RESTART_IDLE_CYCLES,
            $sformatf("%s: die port %s saw a word that is not idle %0d cycles after the core reset, before the gap of %0d ended",
                      what, dies[p].name, first - core_reset_end, RESTART_IDLE_CYCLES));
      check(dies[p].restart_log.size() > 0 && dies[p].restart_log[0] == first,
            $sformatf("%s: the first word that is not idle on die port %s is not its restart word",
                      what, dies[p].name));
    end
    for (int p = 0; p < 2; p++) begin
      dies[p].dropped_flits = 0;
      judge_restart(p, core_reset_end, cuts[p], $sformatf("%s, die %s", what, dies[p].name), cut);
      first_word_taken(p, what);
      words = restart_words(p, spacing);
      phase($sformatf("%s: die %s restart words, cycles after the core reset:%s; fewest cycles between two %0d",
                      what, dies[p].name, words, spacing));
    end

    // Let the link credit of the last STATUS read come back
    wait_quiet(3000, $sformatf("%s: after them", what));
    cycles(40);
  endtask

  // Core reset with no flit offered after it
  task automatic plain_core_reset(int length);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_in_reset    = 1;
    core_reset_start = cycle;
    model.core_reset_begin();
    for (int p = 0; p < 2; p++) begin
      dies[p].queue.delete();
      dies[p].core_reset_begin();
      dies[p].link_up = 0;
      dies[p].loose   = 1;
      adapters[p].queue.delete();
      adapters[p].queue_optional.delete();
    end
    remote.reset(4);
    phase($sformatf("core reset asserted for %0d cycles", length));
    cycles(length - 1);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_in_reset  = 0;
    core_reset_end = cycle;
    model.reset_core();
    remote.reset(4);
    for (int p = 0; p < 2; p++)
      dies[p].configs_queued = model.answers[p];
    phase("core reset released");
  endtask

  // STATUS through a die port, printed
  task automatic show_status(int reader, string what, output logic [31:0] value);
    longint answer_cycle;
    model.collect_answers[reader] = 1;
    read_register(reader, ADDR_STATUS);
    collected_answer(reader, ADDR_STATUS, value, answer_cycle);
    model.collect_answers[reader] = 0;
    phase($sformatf("%s: STATUS %02h (rx_overflow A %0b, B %0b; rx_framing A %0b, B %0b; stray_config %0b)",
                    what, value[4:0], value[0], value[1], value[2], value[3], value[4]));
  endtask

  // Clear the bits that a read found set, so that the next read judges only what follows
  task automatic clear_status(int reader, logic [31:0] value);
    if (value[4:0] != 0) begin
      write_register(reader, ADDR_STATUS, value);
      config_wait(reader);
    end
  endtask

  // Flits that the die sends as if its link were up. The slice must drop them, so they are kept from
  // the model, up to a restart word, which cuts the flit in progress.
  task automatic blind_flits(int port, int dest, int count, int tag);
    shown_credits[port] = -1;
    watch_credits[port] = 1;
    dies[port].drop_until_restart = 1;
    dies[port].link_up = 1;
    for (int k = 0; k < count; k++)
      dies[port].send(credit_flit(dest, model.local_die[port], 0, k, tag));
  endtask

  // Both restart steps after a reset, then the die's link credits and STATUS once every flit is
  // delivered
  task automatic judge_restart(int port, longint since, int cuts, string what, output bit cut);
    logic [31:0] value;

    wait_restart_word(port, since);
    wait_link_up(port, 3000);
    phase($sformatf("%s: step-0 word at edge %0d, the die's last acknowledgment of step 0 at %0d, step-1 word at %0d",
                    what, dies[port].last_restart0_cycle, dies[port].ack0_core_cycle,
                    dies[port].last_restart_cycle));
    phase($sformatf("%s: die %s link up with %0d link credits, %0d flits dropped before the step-0 word",
                    what, dies[port].name, dies[port].credits_at_link_up, dies[port].dropped_flits));
    check(dies[port].credits_at_link_up == LINK_CREDITS,
          $sformatf("%s: die %s holds %0d link credits when its link comes up, expected %0d", what,
                    dies[port].name, dies[port].credits_at_link_up, LINK_CREDITS));
    cut = dies[port].cut_flits > cuts;
    wait_quiet(3000, $sformatf("%s: flits of die %s", what, dies[port].name));
    cycles(40);
    watch_credits[port] = 0;
    phase($sformatf("%s: die %s holds %0d link credits once its flits are delivered, %s", what,
                    dies[port].name, dies[port].credits,
                    cut ? $sformatf("the step-0 word cut a flit after %0d of its 5 words",
                                    dies[port].last_cut_words) : "no flit cut"));
    check(dies[port].credits == LINK_CREDITS,
          $sformatf("%s: die %s holds %0d link credits once its flits are delivered, expected %0d",
                    what, dies[port].name, dies[port].credits, LINK_CREDITS));
    show_status(1 - port, $sformatf("%s, read by die %s", what, dies[1 - port].name), value);
    check(value[4:0] == 0, $sformatf("%s: STATUS reads %02h, expected 00", what, value[4:0]));
    clear_status(1 - port, value);
  endtask

  // Receive reset of 3 cycles, whose step-0 word the die does not acknowledge, then a core reset of
  // 4 cycles 22 cycles after that word. 375 cycles after the core reset the die sends the
  // acknowledgment it held and three flits, which are lost with the reset. Near the end of the idle
  // gap it starts a run of flits, one receive edge later in each try, until the step-0 word cuts one.
  // From then on the die keeps to the protocol and acknowledges each word at once.
  task automatic stale_ack_core_reset(int port, int dest);
    string  what;
    bit     cut;
    int     cuts;
    longint start;
    longint restart_edge;

    cut = 0;
    for (int offset = 0; offset < CUT_TRIES && !cut; offset++) begin
      what = $sformatf("die %s core reset, try %0d", dies[port].name, offset + 1);
      dies[port].hold_ack = 1;
      start = cycle;
      rx_reset(port, 3, 0);
      wait_restart_word(port, start);
      restart_edge = dies[port].last_restart_cycle;
      phase($sformatf("%s: step-0 word at edge %0d after a receive reset, die %s holds its acknowledgment",
                      what, restart_edge, dies[port].name));

      while (cycle < restart_edge + STALE_RESET_DELAY - 1)
        cycles(1);
      plain_core_reset(4);
      while (cycle < core_reset_end + STALE_ACK_DELAY)
        cycles(1);
      dies[port].hold_ack = 0;
      while (dies[port].ack_pending)
        rx_edge(port);
      phase($sformatf("%s: die %s sent its acknowledgment of edge %0d's word %0d cycles after the core reset, then three flits",
                      what, dies[port].name, restart_edge, cycle - core_reset_end));
      dies[port].dropped_flits = 0;
      blind_flits(port, dest, 3, 8'hD0 + port);

      // Run of flits into the step-0 word
      while (cycle < core_reset_end + RESTART_IDLE_CYCLES - 8)
        cycles(1);
      repeat (offset) rx_edge(port);
      phase($sformatf("%s: die %s starts a run of flits %0d cycles after the core reset began", what,
                      dies[port].name, cycle - core_reset_start));
      cuts = dies[port].cut_flits;
      blind_flits(port, dest, 4, 8'hD2 + port);
      judge_restart(port, core_reset_end, cuts, what, cut);
      check(dies[port].dropped_flits >= 3,
            $sformatf("%s: die %s completed %0d flits before the step-0 word, expected the three after its acknowledgment and more",
                      what, dies[port].name, dies[port].dropped_flits));
    end
    check(cut, $sformatf("no step-0 word after a core reset cut a flit of die %s in %0d tries",
                         dies[port].name, CUT_TRIES));
  endtask

  // The same reset pair, with the held acknowledgment sent on the word before the die sees the step-0
  // word. It then reaches the slice after that word was sent and can end the first wait. The die holds
  // its acknowledgment of the step-0 word for 200 cycles, so a step-1 word that comes in that time
  // shows that the held one ended the wait, and the die then acknowledges only the step-1 word. Each
  // try sends the held acknowledgment one cycle earlier, from the step-0 word's distance from the core
  // reset at power-on, until it ends the first wait.
  task automatic stale_ack_step0(int port, int dest);
    string  what;
    string  outcome;
    bit     ended;
    bit     sent;
    int     superseded;
    int     cuts;
    longint start;
    longint restart_edge;
    bit     cut;

    ended = 0;
    for (int early = 1; early < 8 && !ended; early++) begin
      what = $sformatf("die %s step-0 variant, held acknowledgment %0d cycles before the step-0 word",
                       dies[port].name, early);
      dies[port].hold_ack = 1;
      start = cycle;
      rx_reset(port, 3, 0);
      wait_restart_word(port, start);
      restart_edge = dies[port].last_restart_cycle;
      phase($sformatf("%s: step-0 word at edge %0d, die %s holds its acknowledgment", what,
                      restart_edge, dies[port].name));
      while (cycle < restart_edge + STALE_RESET_DELAY - 1)
        cycles(1);
      plain_core_reset(4);
      while (cycle < core_reset_end + dies[port].restart_delay - early - 1)
        cycles(1);

      // Send the held acknowledgment, unless the step-0 word replaced it first
      dies[port].ack_hold_cycles = 200;
      dies[port].hold_ack = 0;
      while (dies[port].ack_pending && dies[port].expect_restart)
        rx_edge(port);
      sent = dies[port].ack0_core_cycle > core_reset_end;
      superseded = dies[port].acks_superseded;
      wait_restart_word(port, core_reset_end);
      if (sent)
        phase($sformatf("%s: die %s sent its held acknowledgment at cycle %0d and saw the step-0 word at %0d",
                        what, dies[port].name, dies[port].ack0_core_cycle,
                        dies[port].last_restart0_cycle));
      else
        phase($sformatf("%s: the step-0 word reached die %s before its held acknowledgment went out",
                        what, dies[port].name));
      dies[port].dropped_flits = 0;
      for (int k = 0; k < 2; k++)
        dies[port].send(credit_flit(dest, model.local_die[port], 1, k, 8'hD6 + port));
      cuts = dies[port].cut_flits;
      wait_link_up(port, 3000);
      dies[port].ack_hold_cycles = 0;
      ended = sent && dies[port].acks_superseded > superseded;
      if (ended)
        outcome = "the step-1 word came while the die held its acknowledgment of the step-0 word, so the held one ended the first wait";
      else
        outcome = "the die's acknowledgment of the step-0 word ended the first wait";
      phase($sformatf("%s: %s", what, outcome));
      judge_restart(port, core_reset_end, cuts, what, cut);
    end
    check(ended, $sformatf("die %s: no held acknowledgment of step 0 ended the first wait after a core reset",
                           dies[port].name));
  endtask

  // Die B holds its acknowledgment of a receive reset's step-0 word through a second receive reset,
  // and sends it once the FIFO has reopened. The second reset's step-0 word waits for the end of a
  // 256-flit frame on die B's transmit lanes. Near the end of the frame die B starts two flits, one
  // receive edge later in each try, until the step-0 word cuts one.
  task automatic stale_ack_receive_reset(int port, int dest, int source);
    string  what;
    bit     cut;
    int     cuts;
    longint start;

    write_register(port, ADDR_FRAME_LENGTH, port ? {7'b0, 9'd256, 7'b0, 9'd4} :
                                                   {7'b0, 9'd4, 7'b0, 9'd256});
    write_register(port, port ? ADDR_MASK_B : ADDR_MASK_A, 32'h1 << source);
    config_wait(port);

    cut = 0;
    for (int offset = 0; offset < CUT_TRIES && !cut; offset++) begin
      what = $sformatf("die %s receive reset, try %0d", dies[port].name, offset + 1);
      phase($sformatf("%s: die %s holds its acknowledgment of the step-0 word after a receive reset",
                      what, dies[port].name));
      dies[port].hold_ack = 1;
      start = cycle;
      rx_reset(port, 6, 0);
      wait_restart_word(port, start);

      // Frame that holds back the next step-0 word
      phase($sformatf("%s: remote die %0d completes a frame of 256 flits for die %s", what, source,
                      dies[port].name));
      adapters[remote.adapter_of(source)].send(marker_flit(model.local_die[port], source,
                                                           model.next_parity[port], 0, 8'hD8));
      start = cycle;
      while (!dies[port].in_frame && cycle - start < 3000)
        cycles(1);
      check(dies[port].in_frame, $sformatf("%s: no frame on the lanes of die %s", what,
                                           dies[port].name));

      // Stale acknowledgment
      start = cycle;
      rx_reset(port, 6, 0);
      cycles(REOPEN_CYCLES);
      dies[port].hold_ack = 0;
      while (dies[port].ack_pending)
        rx_edge(port);
      phase($sformatf("%s: die %s sent its acknowledgment of the step-0 word from before its receive reset, %0d cycles after the reset, %0d words of the frame left",
                      what, dies[port].name, cycle - start, dies[port].frame_words_left));
      check(dies[port].last_restart_cycle < start,
            $sformatf("%s: the step-0 word of the second receive reset reached die %s before its acknowledgment",
                      what, dies[port].name));

      // Flits into the step-0 word after the frame
      while (dies[port].in_frame && dies[port].frame_words_left > 8)
        cycles(1);
      repeat (offset) rx_edge(port);
      phase($sformatf("%s: die %s starts two flits %0d words before the end of the frame", what,
                      dies[port].name, dies[port].in_frame ? dies[port].frame_words_left : 0));
      cuts = dies[port].cut_flits;
      dies[port].dropped_flits = 0;
      blind_flits(port, dest, 2, 8'hDA + port);
      judge_restart(port, start, cuts, what, cut);
    end
    check(cut, $sformatf("no step-0 word after a receive reset cut a flit of die %s in %0d tries",
                         dies[port].name, CUT_TRIES));
  endtask

  // The die's adapter holds ready low while the die sends frames for remote dies behind it, four
  // data flits and a marker each. Held back by its link credits, the die fills its receive buffer
  // and waits. No word may be dropped, and every frame must complete once ready is high.
  task automatic held_ready_frames(int port);
    int          me;
    int          dests[$];
    int          sent;
    int          idle;
    logic [31:0] value;
    longint      start;

    me = model.local_die[port];
    wait_quiet(3000, $sformatf("before adapter %s holds ready low", adapters[port].name));
    phase($sformatf("die %s holds %0d link credits for a receive buffer of %0d flits; adapter %s holds ready low",
                    dies[port].name, dies[port].credits, LINK_CREDITS, adapters[port].name));
    adapters[port].ready_mode = 2;
    remote.out_headers[port].delete();
    remote.keep_headers = 1;
    cycles(4);

    sent = dies[port].headers_sent;
    for (int f = 0; f < HELD_FRAMES; f++) begin
      int dest;
      dest = 6 + port + 2 * f;
      dests.push_back(dest);
      for (int k = 0; k < 4; k++)
        dies[port].send(data_flit(dest, me, 0, k, 8'hDC + port));
      dies[port].send(marker_flit(dest, me, 0, 4, 8'hDE + port));
    end

    // Wait for the die to stop, held back by its link credits
    idle  = 0;
    start = cycle;
    while (dies[port].queue.size() > 0 && idle < 300 && cycle - start < 3000) begin
      int headers;
      headers = dies[port].headers_sent;
      cycles(1);
      idle = dies[port].headers_sent == headers && !dies[port].mid_flit ? idle + 1 : 0;
    end
    phase($sformatf("adapter %s ready held low: die %s sent %0d of %0d flits and holds %0d link credits",
                    adapters[port].name, dies[port].name, dies[port].headers_sent - sent,
                    5 * HELD_FRAMES, dies[port].credits));
    check(dies[port].queue.size() > 0,
          $sformatf("die %s was never held back by its link credits", dies[port].name));
    show_status(1 - port, $sformatf("adapter %s ready held low, read by die %s", adapters[port].name,
                                    dies[1 - port].name), value);
    check(!value[STATUS_RX_OVERFLOW + port],
          $sformatf("STATUS reads %02h: rx_overflow %s is set, so words of die %s were dropped while it kept to its link credits",
                    value[4:0], dies[port].name, dies[port].name));
    clear_status(1 - port, value);

    adapters[port].ready_mode = 0;
    phase($sformatf("adapter %s ready high again", adapters[port].name));
    start = cycle;
    while ((dies[port].queue.size() > 0 || dies[port].mid_flit) && cycle - start < 3000)
      cycles(1);
    wait_quiet(3000, $sformatf("frames of die %s", dies[port].name));
    remote.keep_headers = 0;

    // Count each frame as the remote die's barrier would
    foreach (dests[f]) begin
      int data;
      int marked;
      data   = 0;
      marked = -1;
      foreach (remote.out_headers[port][i]) begin
        header_t header;
        header = remote.out_headers[port][i];
        if (header_dest(header) != dests[f] || header_src(header) != me || header_parity(header) != 0)
          continue;
        if (header_type(header) == FLIT_DATA)
          data++;
        else if (header_type(header) == FLIT_MARKER)
          marked = header_field(header);
      end
      if (marked == 4 && data == 4)
        phase($sformatf("frame of remote die %0d from die %s complete at adapter %s: 4 data flits and the marker",
                        dests[f], dies[port].name, adapters[port].name));
      else
        model.error($sformatf("frame of remote die %0d from die %s never completes: adapter %s passed %0d of its 4 data flits and %s",
                              dests[f], dies[port].name, adapters[port].name, data,
                              marked < 0 ? "no marker" : $sformatf("a marker of %0d", marked)));
    end
    cycles(40);
    phase($sformatf("die %s holds %0d link credits after its frames", dies[port].name,
                    dies[port].credits));
    check(dies[port].credits == LINK_CREDITS,
          $sformatf("die %s holds %0d link credits after its frames, expected %0d", dies[port].name,
                    dies[port].credits, LINK_CREDITS));

    // Restart the link to set the die's link credits anew. Otherwise every later credit would
    // repeat the error already reported for them.
    if (dies[port].credits != LINK_CREDITS) begin
      phase($sformatf("receive reset of die %s to set its link credits anew", dies[port].name));
      rx_reset(port, 6, 0);
      wait_link_up(port, 3000);
      wait_quiet(3000, $sformatf("restart of die %s", dies[port].name));
    end
  endtask

  // Run 12: the frame release counters RELEASES_A and RELEASES_B

  // A frame released before a write shows its header less than this many cycles after the write:
  // at most 11 cycles from the release when nothing competes, as the barrier latency bounds it,
  // one single-word kind ahead of it, and 2 cycles of margin
  localparam int RELEASE_TO_HEADER_MAX = 14;

  task automatic test_release_count();
    power_on();
    wait_links_up();
    setup(32, 32, 8, 8, 32'h0F, 32'h0F);
    sources[0]      = '{0, 1, 2, 3};
    sources[1]      = '{0, 1, 2, 3};

    count_frames();
    clear_in_traffic();
    clear_sweep();
    counts_across_reset();
  endtask

  // Both counters read from both die ports
  task automatic read_counts(int expected_a, int expected_b, string what);
    for (int port = 0; port < 2; port++) begin
      read_register(port, ADDR_RELEASES_A);
      read_register(port, ADDR_RELEASES_B);
      config_wait(port);
    end
    check(model.release_count[0] == expected_a && model.release_count[1] == expected_b,
          $sformatf("%s: the model counts %0d and %0d releases, the lanes showed %0d and %0d frames",
                    what, model.release_count[0], model.release_count[1], expected_a, expected_b));
    phase($sformatf("%s: RELEASES_A %0d, RELEASES_B %0d", what, expected_a, expected_b));
  endtask

  // Next collected answer of a die port
  task automatic collected_answer(int port, int address, output logic [31:0] value,
                                  output longint answer_cycle);
    expected_answer answer;
    longint start;
    start = cycle;
    while (model.answer_log[port].size() == 0) begin
      if (cycle - start > 3000) begin
        model.error($sformatf("die port %s: no answer for register %03h", dies[port].name,
                              address));
        abort_test();
      end
      cycles(1);
    end
    answer = model.answer_log[port].pop_front();
    value        = answer.value;
    answer_cycle = answer.cycle;
    check(answer.address == address,
          $sformatf("die port %s: answer for register %03h, expected %03h", dies[port].name,
                    answer.address, address));
    check(value[31:16] == 0,
          $sformatf("die port %s: register %03h reads %08h, bits 31:16 set", dies[port].name,
                    address, value));
  endtask

  // Five frames for die A and three for die B, counted once drained
  task automatic count_frames();
    int seen[2];

    phase("frames of both dies counted: 3 emulated cycles for both, 2 more for die A alone");
    seen = '{dies[0].frames_seen, dies[1].frames_seen};
    read_counts(0, 0, "before traffic");
    for (int c = 0; c < 3; c++)
      plan_cycle(c);
    wait_frames(6000, "cycles 0 to 2");
    read_counts(dies[0].frames_seen - seen[0], dies[1].frames_seen - seen[1], "after cycles 0 to 2");

    sources[1].delete();
    for (int c = 3; c < 5; c++)
      plan_cycle(c);
    wait_frames(6000, "cycles 3 and 4");
    read_counts(dies[0].frames_seen - seen[0], dies[1].frames_seen - seen[1], "after cycles 3 and 4");
    check(dies[0].frames_seen - seen[0] == 5 && dies[1].frames_seen - seen[1] == 3,
          $sformatf("dies A and B received %0d and %0d frames, expected 5 and 3",
                    dies[0].frames_seen - seen[0], dies[1].frames_seen - seen[1]));
  endtask

  // Die B clears RELEASES_A while die A receives six frames from die A and remote dies 2 and 3.
  // The lanes bound the frames counted after the clear: a frame whose header came no later than one
  // cycle after the write flit was queued was released before the write, and one whose header came
  // RELEASE_TO_HEADER_MAX cycles or more after the answer was released after it.
  task automatic clear_in_traffic();
    longint      headers[$];
    bit          watching;
    int          seen;
    longint      queued_cycle;
    longint      answer_cycle;
    longint      read_cycle;
    logic [31:0] answer;
    logic [31:0] count;
    int          surely_before;
    int          surely_after;
    int          either_side;

    phase("die B clears RELEASES_A while die A receives six frames");
    write_register(1, ADDR_MASK_A, 32'h0D);
    write_register(1, ADDR_RELEASES_A, 32'h0);
    config_wait(1);
    sources[0] = '{0, 2, 3};
    seen = dies[0].frames_seen;

    // Log die A's frame headers
    watching = 1;
    fork
      begin
        int logged;
        logged = dies[0].frames_seen;
        while (watching) begin
          @(posedge core_clk);
          if (dies[0].frames_seen != logged) begin
            headers.push_back(dies[0].last_frame_header_cycle);
            logged = dies[0].frames_seen;
          end
        end
      end
    join_none

    for (int c = 5; c < 11; c++)
      plan_cycle(c);
    while (dies[0].frames_seen < seen + 2)
      cycles(1);
    cycles($urandom_range(120, 0));

    // Clear from die B, whose port carries no traffic now
    model.collect_answers[1] = 1;
    queued_cycle = cycle;
    write_register(1, ADDR_RELEASES_A, 32'hA5A5_0000 | cycle[15:0]);
    collected_answer(1, ADDR_RELEASES_A, answer, answer_cycle);
    phase($sformatf("clear queued at %0d, answered at %0d with %0d", queued_cycle, answer_cycle,
                    answer));

    wait_frames(8000, "frames around the clear");
    read_register(1, ADDR_RELEASES_A);
    collected_answer(1, ADDR_RELEASES_A, count, read_cycle);
    model.collect_answers[1] = 0;
    watching = 0;
    cycles(2);

    surely_before = 0;
    surely_after  = 0;
    foreach (headers[i])
      if (headers[i] <= queued_cycle + 1)
        surely_before++;
      else if (headers[i] >= answer_cycle + RELEASE_TO_HEADER_MAX)
        surely_after++;
    either_side = headers.size() - surely_before - surely_after;
    $display("die A: %0d frames, %0d surely before the clear, %0d surely after, %0d either side; RELEASES_A reads %0d",
             headers.size(), surely_before, surely_after, either_side, count);
    check(headers.size() == 6, $sformatf("die A received %0d frames, expected 6", headers.size()));
    check(answer == 0 || (answer == 1 && either_side > 0),
          $sformatf("the clearing write answered %08h with %0d frames near it", answer, either_side));
    check(count >= surely_after && count <= surely_after + either_side && count >= answer,
          $sformatf("RELEASES_A reads %0d after the clear, expected %0d to %0d", count, surely_after,
                    surely_after + either_side));

    // Take the count the slice holds, then check both counters again
    model.release_count[0] = count[15:0];
    read_counts(count, model.release_count[1], "after the clear in traffic");
  endtask

  // Die A clears RELEASES_A at offsets that move one cycle a trial, from after the release of a
  // one-flit frame to before it. Each trial must give one of the legal outcomes:
  //   answer 0, count 0: the clear came after the release
  //   answer 1, count 1: the clear met the release in its cycle
  //   answer 0, count 1: the clear came before the release
  // The adapter takes the marker at the edge after it is queued, and the release comes at most 9
  // cycles later, 2 before a header that the barrier latency bounds at 11. A write flit takes 5
  // receive cycles on the lanes and acts one cycle after them at the earliest, so a clear queued 5
  // cycles after the marker acts after the release, and the sweep starts on the first outcome.
  task automatic clear_sweep();
    int outcomes[3];
    int clear_first_run;
    int trials;
    string pattern;

    phase("one-flit frames for die A from remote die 2, die A's clear swept around each release");
    write_register(1, ADDR_FRAME_LENGTH, {7'b0, 9'd32, 7'b0, 9'd1});
    write_register(1, ADDR_MASK_A, 32'h1 << 2);
    config_wait(1);
    wait_quiet(3000, "sweep set-up");

    outcomes        = '{0, 0, 0};
    clear_first_run = 0;
    trials          = 0;
    pattern         = "";
    for (int offset = 5; offset > -60 && clear_first_run < 3; offset--) begin
      logic [31:0] answer;
      logic [31:0] count;
      longint      answer_cycle;
      flit_t       marker;
      flit_t       clear;
      int          outcome;

      marker = marker_flit(model.local_die[0], 2, model.next_parity[0], 0, 8'hC4);
      clear  = config_flit(ADDR_RELEASES_A, 1, 32'hFFFF_FFFF);
      model.collect_answers[0] = 1;

      // Queue both at core edges, offset cycles apart
      @(posedge core_clk);
      if (offset >= 0) begin
        adapters[0].send(marker);
        cycles(offset);
        dies[0].send(clear);
      end
      else begin
        dies[0].send(clear);
        cycles(-offset);
        adapters[0].send(marker);
      end

      collected_answer(0, ADDR_RELEASES_A, answer, answer_cycle);
      wait_quiet(3000, $sformatf("sweep offset %0d", offset));
      read_register(0, ADDR_RELEASES_A);
      collected_answer(0, ADDR_RELEASES_A, count, answer_cycle);
      model.collect_answers[0] = 0;
      model.release_count[0]   = count[15:0];
      trials++;

      if (answer == 0 && count == 0)
        outcome = 0;
      else if (answer == 1 && count == 1)
        outcome = 1;
      else if (answer == 0 && count == 1)
        outcome = 2;
      else begin
        model.error($sformatf("clear at offset %0d: answer %0d and count %0d, not a legal outcome",
                              offset, answer, count));
        outcome = -1;
      end
      if (outcome >= 0)
        outcomes[outcome]++;
      clear_first_run = outcome == 2 ? clear_first_run + 1 : 0;
      pattern = {pattern, $sformatf(" %0d/%0d", answer, count)};
    end

    $display("sweep of %0d offsets from 5 down, answer/count:%s", trials, pattern);
    $display("sweep: %0d clears after the release, %0d in its cycle, %0d before it",
             outcomes[0], outcomes[1], outcomes[2]);
    check(outcomes[0] > 0 && outcomes[2] > 0,
          "the sweep did not reach both sides of the release");
    check(outcomes[1] > 0,
          "no clear met a release in its cycle: answer and count never both read 1");
  endtask

  // One frame for a local die from its only source, a remote die
  task automatic remote_frame(int port, int source);
    adapters[remote.adapter_of(source)].send(
      marker_flit(model.local_die[port], source, model.next_parity[port], 0, 8'hC8 + port));
    wait_quiet(3000, $sformatf("frame for die %s", dies[port].name));
  endtask

  // Counters read just after a core reset, with frames counted before it. Both dies hold their
  // acknowledgments of a restart from receive resets across the core reset. Each die sends a read
  // blind in the first receive cycle after the reset, then acknowledges once the receive FIFO is sure
  // to have reopened, 24 receive cycles after the reset. That acknowledgment answers a restart word
  // from before the reset and must not end the wait, so the slice drops the blind read, and the die
  // sends its two reads once the link is up after both restart steps.
  task automatic counts_across_reset();
    int answered[2];

    phase("two more frames for each die before a core reset");
    write_register(1, ADDR_FRAME_LENGTH, {7'b0, 9'd1, 7'b0, 9'd1});
    write_register(1, ADDR_MASK_B, 32'h1 << 3);
    config_wait(1);
    wait_quiet(3000, "mask change");
    for (int k = 0; k < 2; k++) begin
      remote_frame(0, 2);
      remote_frame(1, 3);
    end
    read_counts(model.release_count[0], model.release_count[1], "before the core reset");
    check(model.release_count[0] >= 2 && model.release_count[1] >= 2,
          "the counters are not both above 1 before the core reset");

    phase("both dies hold their acknowledgments of the restart after a receive reset");
    for (int port = 0; port < 2; port++) begin
      longint start;
      dies[port].hold_ack = 1;
      rx_reset(port, 6, 0);
      start = cycle;
      while (!dies[port].ack_pending) begin
        if (cycle - start > 3000) begin
          model.error($sformatf("die port %s saw no restart word after its receive reset",
                                dies[port].name));
          abort_test();
        end
        cycles(1);
      end
    end

    // Assert the core reset for 6 cycles with nothing in flight
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_in_reset    = 1;
    core_reset_start = cycle;
    model.core_reset_begin();
    for (int port = 0; port < 2; port++) begin
      dies[port].core_reset_begin();
      dies[port].loose = 1;
    end
    phase("core reset asserted for 6 cycles");
    cycles(5);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_in_reset  = 0;
    core_reset_end = cycle;
    model.reset_core();
    remote.reset(4);
    phase("core reset released, a blind read on each die port");

    // Send a blind read of each die's own counter in the first receive cycle
    for (int port = 0; port < 2; port++) begin
      model.collect_answers[port] = 1;
      dies[port].raw_blind = 1;
      dies[port].raw.push_back({1'b1, RX_WORD_FLIT, 28'b0,
                                make_header(FLIT_CONFIG, 0, 0, 0, ADDR_RELEASES_A + port)});
      repeat (4)
        dies[port].raw.push_back({1'b0, 64'b0});
    end

    // Acknowledge and read both counters
    fork
      begin
        repeat (24)
          rx_edge(0);
        dies[0].hold_ack = 0;
        read_register(0, ADDR_RELEASES_A);
        read_register(0, ADDR_RELEASES_B);
      end
      begin
        repeat (24)
          rx_edge(1);
        dies[1].hold_ack = 0;
        read_register(1, ADDR_RELEASES_B);
        read_register(1, ADDR_RELEASES_A);
      end
    join
    phase("both dies acknowledged and read the counters");

    // Wait for the restart that ends the idle gap and for the answers behind it
    for (int port = 0; port < 2; port++) begin
      longint start;
      start = cycle;
      while (dies[port].expect_restart || !dies[port].link_up) begin
        if (cycle - start > 3000) begin
          model.error($sformatf("die port %s: link not up after the core reset", dies[port].name));
          abort_test();
        end
        cycles(1);
      end
      dies[port].raw_blind = 0;
    end
    cycles(100);

    for (int port = 0; port < 2; port++) begin
      answered[port] = model.answer_log[port].size();
      while (model.answer_log[port].size() > 0) begin
        expected_answer answer;
        answer = model.answer_log[port].pop_front();
        check((answer.address == ADDR_RELEASES_A || answer.address == ADDR_RELEASES_B) &&
              answer.value === 32'h0,
              $sformatf("die port %s: register %03h reads %08h after the core reset, expected 0",
                        dies[port].name, answer.address, answer.value));
      end
      model.collect_answers[port] = 0;
      dies[port].configs_queued = model.answers[port];
      check(answered[port] == 2,
            $sformatf("die port %s: %0d answers after the core reset, expected the 2 reads sent once the link was up",
                      dies[port].name, answered[port]));
      $display("die port %s: %0d answers after the core reset, all 0", dies[port].name,
               answered[port]);
    end

    phase("one frame for each die after the core reset");
    write_register(1, ADDR_FRAME_LENGTH, {7'b0, 9'd1, 7'b0, 9'd1});
    write_register(1, ADDR_MASK_A, 32'h1 << 2);
    write_register(1, ADDR_MASK_B, 32'h1 << 3);
    config_wait(1);
    read_counts(0, 0, "after the core reset");
    remote_frame(0, 2);
    remote_frame(1, 3);
    read_counts(1, 1, "one frame after the core reset");
  endtask

  // Run 13: RELEASES_A and RELEASES_B past 65,535 and back to 0

  // Each die is the only source of its own one-flit frames, so that its marker alone completes a
  // frame and the release's credit reopens the next parity at once
  localparam int WRAP_BULK_FRAMES = 65532;

  // Cycles allowed for each frame, with some margin over the 10 that a frame takes
  localparam int WRAP_FRAME_CYCLES = 12;

  task automatic test_release_wrap();
    logic [31:0] value[2];
    logic [31:0] last[2];
    bit          wrapped[2];

    watchdog_cycles = longint'(WRAP_BULK_FRAMES + 100) * WRAP_FRAME_CYCLES + 20000;
    power_on();
    wait_links_up();

    write_register(0, ADDR_FRAME_LENGTH, {7'b0, 9'd1, 7'b0, 9'd1});
    write_register(0, ADDR_MASK_A, 32'h1 << model.local_die[0]);
    write_register(1, ADDR_MASK_B, 32'h1 << model.local_die[1]);
    config_wait(0);
    config_wait(1);
    read_releases("before traffic", value);

    phase($sformatf("%0d one-flit frames for each die, each die its own only source",
                    WRAP_BULK_FRAMES));
    own_frames(WRAP_BULK_FRAMES);
    read_releases("after the bulk frames", last);
    wrapped = '{0, 0};

    // One frame at a time across the wrap
    for (int k = 0; k < 6; k++) begin
      own_frames(1);
      read_releases($sformatf("after frame %0d", dies[0].frames_seen), value);
      for (int x = 0; x < 2; x++)
        if (last[x] == 65535 && value[x] == 0)
          wrapped[x] = 1;
      last = value;
    end
    for (int x = 0; x < 2; x++)
      check(wrapped[x], $sformatf("RELEASES_%s was never read at 65535 and then 0", x ? "B" : "A"));
  endtask

  // Frames for both dies at once, markers queued a few at a time so that the parities follow
  // the releases
  task automatic own_frames(int count);
    int     queued[2];
    int     parity[2];
    int     target[2];
    int     reported;
    longint start;

    for (int x = 0; x < 2; x++) begin
      queued[x] = 0;
      parity[x] = model.next_parity[x];
      target[x] = dies[x].frames_seen + count;
    end
    reported = dies[0].frames_seen;
    start    = cycle;
    while (dies[0].frames_seen < target[0] || dies[1].frames_seen < target[1]) begin
      for (int x = 0; x < 2; x++)
        while (queued[x] < count && dies[x].queue.size() < 8) begin
          dies[x].send(marker_flit(model.local_die[x], model.local_die[x], parity[x], 0, 8'hE8 + x));
          parity[x] = 1 - parity[x];
          queued[x]++;
        end
      if (dies[0].frames_seen - reported >= 8192) begin
        reported = dies[0].frames_seen;
        phase($sformatf("%0d and %0d frames on the lanes of dies A and B", dies[0].frames_seen,
                        dies[1].frames_seen));
      end
      if (cycle - start > longint'(count) * WRAP_FRAME_CYCLES + 3000) begin
        model.error($sformatf("%0d and %0d of %0d frames after %0d cycles", dies[0].frames_seen,
                              dies[1].frames_seen, count, cycle - start));
        abort_test();
      end
      cycles(16);
    end
    wait_quiet(3000, $sformatf("frames up to %0d", target[0]));
    $display("frames up to %0d: %0d cycles for %0d of each die", target[0], cycle - start, count);
  endtask

  // Both counters read from both die ports, against the model and the frames on the lanes
  task automatic read_releases(string what, output logic [31:0] value[2]);
    longint      answer_cycle;
    int          lanes[2];

    for (int x = 0; x < 2; x++)
      lanes[x] = dies[x].frames_seen % 65536;
    for (int port = 0; port < 2; port++) begin
      model.collect_answers[port] = 1;
      read_register(port, ADDR_RELEASES_A);
      read_register(port, ADDR_RELEASES_B);
      collected_answer(port, ADDR_RELEASES_A, value[0], answer_cycle);
      collected_answer(port, ADDR_RELEASES_B, value[1], answer_cycle);
      model.collect_answers[port] = 0;
      $display("[%0d] %s: die port %s reads RELEASES_A %0d, RELEASES_B %0d; model %0d and %0d, lanes %0d and %0d",
               cycle, what, dies[port].name, value[0], value[1], model.release_count[0],
               model.release_count[1], lanes[0], lanes[1]);
      for (int x = 0; x < 2; x++)
        check(value[x] == {16'b0, model.release_count[x]} && value[x] == lanes[x],
              $sformatf("%s: RELEASES_%s reads %0d on die port %s, expected %0d, the lanes showed %0d",
                        what, x ? "B" : "A", value[x], dies[port].name, model.release_count[x],
                        lanes[x]));
    end
  endtask

endmodule
