// Skardu-ELF testbench state

package skardu_tb_pkg;
  timeunit 1ns;
  timeprecision 1fs;

  import skardu_pkg::*;
  import skardu_model_pkg::*;

  skardu_model model;

  // Core cycles since time zero, counted at each rising core_clk edge
  longint cycle = 0;

  // Outputs are judged only once the first reset has acted
  bit judging = 0;

  // Core reset window, as the agents see it
  bit     core_in_reset = 0;
  longint core_reset_start = 0;
  longint core_reset_end = 0;

  int     flit_serial = 0;

  // Receive clock periods, set by the test before the clocks start
  real    rx_period_ns[2] = '{0.7405, 0.7405};

  longint watchdog_cycles = 25000;

  // An acknowledgment of step 0 that the die sends at most this many receive cycles before it
  // sees the step-0 word can still reach the packer after that word was sent: 16 cycles from the
  // pins to the packer's decision and one from the transmit register to the die
  localparam int ACK_CROSSING_RX = 17;

  // Fewest core cycles between two restart words (Skardu-ELF interface, section "Link restart")
  localparam int RESTART_SPACING_MIN = 64;

  // Fewest core cycles from an acknowledgment on the receive lanes to a restart word that answers
  // it: the capture edge, the FIFO's synchronizer and the transmit register
  localparam int ACK_TURN_CYCLES = 3;

  // Flit with a random payload and a serial number in its last payload word
  function automatic flit_t make_flit(header_t header, int tag);
    flit_t flit;
    for (int w = 0; w < 9; w++)
      flit[w * 32 +: 32] = $urandom;
    flit_serial++;
    flit[FLIT_BITS-1 -: 32] = {tag[7:0], flit_serial[23:0]};
    flit[HEADER_BITS-1:0] = header;
    return flit;
  endfunction

  function automatic flit_t data_flit(int dest, int src, int parity, int offset, int tag);
    return make_flit(make_header(FLIT_DATA, dest, src, parity, offset), tag);
  endfunction

  function automatic flit_t marker_flit(int dest, int src, int parity, int sent, int tag);
    return make_flit(make_header(FLIT_MARKER, dest, src, parity, sent), tag);
  endfunction

  function automatic flit_t credit_flit(int dest, int src, int parity, int amount, int tag);
    return make_flit(make_header(FLIT_CREDIT, dest, src, parity, amount), tag);
  endfunction

  function automatic flit_t config_flit(int address, bit write, logic [31:0] value);
    flit_t flit;
    flit = make_flit(make_header(FLIT_CONFIG, 0, 0, 0, address, write), 8'hC0);
    flit[63:32] = value;
    return flit;
  endfunction

  // Die side of one die port link
  class die_link;
    int       port;
    string    name;

    // Send side
    flit_t    queue[$];
    logic [64:0] raw[$];
    int       credits;
    bit       link_up;
    bit       ack_pending;
    bit       ack_step;
    bit       hold_ack;
    longint   ack_due;
    int       ack_hold_cycles;
    bit       halted;
    bit       blind_once;
    bit       loose;
    bit       ignore_credits;
    bit       allow_negative;
    bit       requeue_cut = 1;
    bit       pad_cut;
    int       pad_words;
    bit       drop_until_restart;
    int       dropped_flits;
    bit       raw_blind;
    bit       stream_blind;
    bit       mid_flit;
    int       word;
    int       last_cut_words;
    longint   ack_rx_cycle;
    int       credits_at_link_up;
    int       acks_superseded;
    longint   first_header_rx_cycle;
    header_t  first_header;
    packer_entry outstanding[$];
    int       cut_flits;
    int       configs_queued;
    int       headers_sent;
    int       flits_completed;
    longint   rx_cycles;
    bit       rate_open;
    longint   header_log[$];

    // Core cycles from sampling a restart word to acting on it, 0 to act at once. A late die goes on
    // sending whole flits until it acts.
    int       act_delay_cycles;
    bit       act_waiting;
    bit       act_step;
    longint   act_due;
    int       flits_at_restart;
    int       flits_before_act[2];
    longint   act_cycle[2];
    header_t  last_cut_header;

    // Receive side
    bit       in_frame;
    int       frame_words_left;
    int       frame_word;
    bit       frame_cut;
    expected_frame frame;
    bit       expect_restart;
    bit       step0_seen;
    longint   restart0_rx_cycle;
    longint   ack0_rx_cycle;
    longint   ack0_core_cycle;
    bit       ack0_since_restart0;
    longint   last_restart0_cycle;
    int       restart_delay = RESTART_IDLE_CYCLES;
    bit       restart_after_core;
    int       frames_seen;
    int       last_frame_length;
    longint   first_payload_cycle;
    longint   last_frame_header_cycle;
    longint   last_restart_cycle;
    longint   last_answer_cycle;
    int       drain_cycles_max;
    int       full_frames;
    longint   first_word_after_core;
    longint   restart_log[$];
    bit       restart_log_step[$];

    function new(int port);
      this.port = port;
      name = port ? "B" : "A";
    endfunction

    function void send(flit_t flit);
      queue.push_back(flit);
      if (header_type(flit[HEADER_BITS-1:0]) == FLIT_CONFIG)
        configs_queued++;
    endfunction

    // Restart word from the slice. A later word replaces an acknowledgment still held.
    function void restart_seen(bit step);
      if (step == 0) begin
        if (!expect_restart)
          model.error($sformatf("die port %s: restart word step 0 with no reset before it", name));
        step0_seen          = 1;
        restart0_rx_cycle   = rx_cycles;
        last_restart0_cycle = cycle;
        ack0_since_restart0 = 0;
      end
      else begin
        // The slice may send step 1 only after an acknowledgment of step 0 that arrived after its
        // step-0 word. One sent long before that word answered an earlier restart.
        if (expect_restart)
          model.error($sformatf("die port %s: restart word step 1 before the step-0 word after a reset",
                                name));
        else if (!step0_seen)
          model.error($sformatf("die port %s: restart word step 1 with no step-0 word before it",
                                name));
        else if (!ack0_since_restart0 && restart0_rx_cycle - ack0_rx_cycle > ACK_CROSSING_RX)
          model.error($sformatf("die port %s: restart word step 1, but the die's last acknowledgment of step 0 went out %0d receive cycles before the step-0 word",
                                name, restart0_rx_cycle - ack0_rx_cycle));
        else if (cycle - ack0_core_cycle < ACK_TURN_CYCLES)
          model.error($sformatf("die port %s: restart word step 1 %0d core cycles after the acknowledgment of step 0, too soon to have received it",
                                name, cycle - ack0_core_cycle));
        step0_seen = 0;
      end
      expect_restart = 0;
      restart_log.push_back(cycle);
      restart_log_step.push_back(step);

      // Act on an earlier word still waiting first, which the spacing of restart words rules out
      if (act_waiting)
        act(act_step);
      flits_at_restart = flits_completed;
      if (act_delay_cycles == 0)
        act(step);
      else begin
        act_waiting = 1;
        act_step    = step;
        act_due     = cycle + act_delay_cycles;
      end
    endfunction

    // Act on a restart word: stop sending flits, which cuts the one in progress, set the link
    // credits anew and owe one acknowledgment
    function void act(bit step);
      act_waiting            = 0;
      act_cycle[step]        = cycle;
      flits_before_act[step] = flits_completed - flits_at_restart;
      if (ack_pending)
        acks_superseded++;
      credits        = LINK_CREDITS;
      link_up        = 0;
      ack_pending    = 1;
      ack_step       = step;
      ack_due        = cycle + ack_hold_cycles;
      outstanding.delete();
      drop_until_restart = 0;
      stream_blind       = 0;
    endfunction

    // Acknowledgment sent. After step 1 the next header word is the first that the slice must
    // take; after step 0 the die sends no flit until it has acknowledged a step-1 word.
    function void ack_sent();
      ack_pending = 0;
      if (ack_step == 0) begin
        ack0_rx_cycle   = rx_cycles;
        ack0_core_cycle = cycle;
        if (step0_seen)
          ack0_since_restart0 = 1;
        return;
      end
      link_up      = 1;
      loose        = 0;
      ack_rx_cycle = rx_cycles;
      first_header_rx_cycle = -1;
      credits_at_link_up    = credits;
    endfunction

    // Core reset: the frame in progress is cut, and a restart follows the idle gap
    function void core_reset_begin();
      if (in_frame)
        frame_cut = 1;
      first_word_after_core = -1;
      expect_restart     = 1;
      restart_after_core = 1;
    endfunction

    // A reset may lose the flits whose link credits are still out
    function void mark_outstanding_optional();
      foreach (outstanding[i]) begin
        if (outstanding[i] == null)
          continue;
        outstanding[i].optional = 1;
        if (outstanding[i].result != null)
          outstanding[i].result.optional = 1;
      end
    endfunction

    function void credit_returned(int amount);
      // The slice discards the link credits still out when it sends a restart word, and a late die
      // has not yet set its own anew
      if (act_waiting)
        model.error($sformatf("die port %s: %0d link credits returned after a restart word, before the link came up",
                              name, amount));
      for (int i = 0; i < amount; i++)
        if (outstanding.size() > 0)
          void'(outstanding.pop_front());
      credits += amount;
      if (credits > LINK_CREDITS && !allow_negative)
        model.error($sformatf("die port %s: link credits reach %0d, above %0d", name, credits,
                              LINK_CREDITS));
    endfunction
  endclass

  // Adapter side of one adapter port
  class adapter_link;
    int       adapter;
    string    name;
    flit_t    queue[$];
    bit       queue_optional[$];

    // out_ready: 0 always high, 1 random, 2 held low
    int       ready_mode;
    int       ready_percent = 50;
    int       gap_cycles;
    bit       busy;

    // Barrier latency probes
    flit_t    watch_in_flit;
    bit       watch_in;
    longint   watch_in_edge;
    header_t  watch_out_header;
    bit       watch_out;
    longint   watch_out_edge;

    // Counters
    int       accepted;
    int       delivered;
    longint   out_ready_cycles;
    int       bubbles;
    bit       count_bubbles;
    longint   first_out_cycle;
    longint   last_out_cycle;
    longint   first_in_cycle;
    longint   last_in_cycle;

    function new(int adapter);
      this.adapter = adapter;
      name = adapter ? "B" : "A";
      first_out_cycle = -1;
      first_in_cycle  = -1;
    endfunction

    function void send(flit_t flit, bit optional = 0);
      queue.push_back(flit);
      queue_optional.push_back(optional);
    endfunction
  endclass

  // Remote dies behind the adapters: their sources obey the credit rule, and their
  // barriers answer each local marker with a credit flit
  class remote_dies;
    int       credit[MAX_DIES][2][2];
    bit       open[MAX_DIES][2][2];
    flit_t    plan[MAX_DIES][2][$];
    flit_t    returns[2][$];
    longint   return_due[2][$];
    int       return_delay = 24;
    int       return_amount = 4;
    int       next_source[2];

    // Transit traffic between the adapters
    int       transit_left[2];
    int       transit_percent[2];
    int       avoid_die = -1;

    // Headers taken at each adapter output, kept while a test asks for them
    bit       keep_headers;
    header_t  out_headers[2][$];

    function new();
      reset(4);
    endfunction

    function void reset(int initial_credit);
      for (int r = 0; r < MAX_DIES; r++)
        for (int x = 0; x < 2; x++) begin
          credit[r][x][0] = initial_credit;
          open[r][x][0]   = 1;
          credit[r][x][1] = 0;
          open[r][x][1]   = 0;
          plan[r][x].delete();
        end
      for (int a = 0; a < 2; a++) begin
        returns[a].delete();
        return_due[a].delete();
        transit_left[a] = 0;
      end
    endfunction

    function int adapter_of(int die);
      return model.route[die] == 2'd3 ? 1 : 0;
    endfunction

    function bit idle();
      for (int r = 0; r < MAX_DIES; r++)
        for (int x = 0; x < 2; x++)
          if (plan[r][x].size() > 0)
            return 0;
      return returns[0].size() == 0 && returns[1].size() == 0 &&
             transit_left[0] == 0 && transit_left[1] == 0;
    endfunction

    // Head of a remote source's plan, if its credit allows it now
    function bit ready_flit(int r, int x);
      header_t header;
      int p;
      if (plan[r][x].size() == 0)
        return 0;
      header = plan[r][x][0][HEADER_BITS-1:0];
      p = header_parity(header);
      if (header_type(header) == FLIT_DATA)
        return open[r][x][p] && credit[r][x][p] > 0;
      if (header_type(header) == FLIT_MARKER)
        return open[r][x][p];
      return 1;
    endfunction

    function flit_t pop_flit(int r, int x);
      flit_t flit;
      header_t header;
      int p;
      flit   = plan[r][x].pop_front();
      header = flit[HEADER_BITS-1:0];
      p      = header_parity(header);
      if (header_type(header) == FLIT_DATA)
        credit[r][x][p]--;
      else if (header_type(header) == FLIT_MARKER) begin
        credit[r][x][p] = 0;
        open[r][x][p]   = 0;
      end
      return flit;
    endfunction

    // Next flit for an adapter input, in order: credit answers, sources, transit
    function bit next_flit(int a, output flit_t flit);
      if (returns[a].size() > 0 && return_due[a][0] <= cycle) begin
        flit = returns[a].pop_front();
        void'(return_due[a].pop_front());
        return 1;
      end
      for (int n = 0; n < 2 * MAX_DIES; n++) begin
        int slot_index;
        int r;
        int x;
        slot_index = (next_source[a] + n) % (2 * MAX_DIES);
        r = slot_index / 2;
        x = slot_index % 2;
        if (r < 2 || adapter_of(r) != a)
          continue;
        if (ready_flit(r, x)) begin
          flit = pop_flit(r, x);
          next_source[a] = (slot_index + 1) % (2 * MAX_DIES);
          return 1;
        end
      end
      if (transit_left[a] > 0 && $urandom_range(99, 0) < transit_percent[a]) begin
        int src;
        int dest;
        // Transit comes from a remote die on this side and leaves by the other adapter
        src  = remote_die(a);
        dest = remote_die(1 - a);
        transit_left[a]--;
        flit = data_flit(dest, src, $urandom_range(1, 0), $urandom_range(255, 0), 8'hA0 + a);
        return 1;
      end
      return 0;
    endfunction

    // A remote die behind one adapter, by the default routes, other than the one a test reroutes
    function int remote_die(int a);
      int die;
      do
        die = 2 * $urandom_range(model.num_dies / 2 - 1, 1) + a;
      while (die == avoid_die);
      return die;
    endfunction

    // Flits seen leaving the slice toward remote dies
    function void observe(int a, flit_t flit);
      header_t header;
      int r;
      int x;
      header = flit[HEADER_BITS-1:0];
      r = header_dest(header);
      if (keep_headers)
        out_headers[a].push_back(header);
      if (header_type(header) == FLIT_CREDIT) begin
        x = model.port_of_die(header_src(header));
        if (x >= 0) begin
          credit[r][x][header_parity(header)] = header_field(header);
          open[r][x][header_parity(header)]   = 1;
        end
      end
      else if (header_type(header) == FLIT_MARKER) begin
        returns[a].push_back(credit_flit(header_src(header), r, 1 - header_parity(header),
                                         return_amount, 8'hB0 + a));
        return_due[a].push_back(cycle + return_delay);
      end
    endfunction
  endclass

  die_link     dies[2];
  adapter_link adapters[2];
  remote_dies  remote;

  function automatic void create_environment();
    model = new;
    for (int i = 0; i < 2; i++) begin
      dies[i]     = new(i);
      adapters[i] = new(i);
    end
    remote = new;
  endfunction

endpackage
