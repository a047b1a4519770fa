// Die port model

module die_port_model
  import skardu_pkg::*;
  import skardu_model_pkg::*;
  import skardu_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  output logic [63:0] rx_data,
  output logic        rx_frame,
  input  logic        tx_clk,
  input  logic [63:0] tx_data,
  input  logic        tx_frame
);

  die_link link;
  flit_t   current;
  int      word_index;
  packer_entry entry;

  // Word chosen at the falling edge for the next rising edge
  logic [63:0] word_data;
  logic        word_frame;

  // Half width of the receive eye around each rising edge
  localparam realtime EYE_NS = 0.22;

  initial begin
    rx_data    = '0;
    rx_frame   = 1'b0;
    word_data  = '0;
    word_frame = 1'b0;
    current    = '0;
    word_index = 0;
    wait (dies[PORT] != null);
    link = dies[PORT];
  end

  function automatic logic [63:0] payload_word(flit_t flit, int k);
    return flit[HEADER_BITS + 64 * k +: 64];
  endfunction

  // Choose the next word on the falling edge
  always @(negedge rx_clk) begin
    if (link != null) begin
      link.rx_cycles++;

      // Act on a restart word once the die's delay has run out
      if (link.act_waiting && cycle >= link.act_due) begin
        link.act(link.act_step);
        $display("[%0d] die port %s: acts on the restart word of step %0d, %0d flits completed since it",
                 cycle, link.name, link.ack_step, link.flits_before_act[link.ack_step]);
      end

      if (word_index > 0 && (link.ack_pending || link.halted)) begin
        // A restart or a reset cuts the flit, which is sent again in full unless the test drops it
        if (link.requeue_cut)
          link.queue.push_front(current);
        link.cut_flits++;
        $display("[%0d] die port %s: %s cut after %0d of its 5 words", cycle, link.name,
                 describe(current[HEADER_BITS-1:0]), word_index);
        link.last_cut_words  = word_index;
        link.last_cut_header = current[HEADER_BITS-1:0];

        // A padding die fills the cut flit's five words with idle words before it acknowledges
        // a restart, so that the acknowledgment falls after the slice's payload count
        if (link.pad_cut && link.ack_pending && !link.halted)
          link.pad_words = 5 - word_index;
        word_index = 0;
      end

      if (word_index > 0)
        drive_payload();
      else if (link.pad_words > 0) begin
        word_frame = 1'b0;
        word_data  = {$urandom, $urandom};
        link.pad_words--;
      end
      else if (link.raw.size() > 0 && !link.halted && (link.link_up || link.raw_blind))
        drive_raw();
      else if (link.ack_pending && !link.halted && !link.hold_ack && cycle >= link.ack_due) begin
        word_frame = 1'b1;
        word_data  = {RX_WORD_LINK_ACK, 59'b0, link.ack_step};
        link.ack_sent();
      end
      else if (link.queue.size() > 0 && !link.halted &&
               (link.blind_once ||
                (link.link_up && (link.credits > 0 || link.ignore_credits || link.stream_blind))))
        drive_header();
      else begin
        // Idle words carry junk, which the slice must never store
        word_frame = 1'b0;
        word_data  = {$urandom, $urandom};
      end
      link.mid_flit = word_index > 0;
      link.word     = word_index;
    end
  end

  task automatic drive_payload();
    word_frame = 1'b0;
    word_data  = payload_word(current, word_index - 1);
    word_index++;
    if (word_index == 5) begin
      word_index = 0;
      link.flits_completed++;

      // Flits that the slice must drop are kept from the model, so that a delivery is unexpected
      if (link.drop_until_restart) begin
        link.dropped_flits++;
        link.outstanding.push_back(null);
      end
      else begin
        entry = model.die_flit(PORT, current, link.loose);
        link.outstanding.push_back(entry);
      end
    end
  endtask

  task automatic drive_raw();
    logic [64:0] raw_word;
    raw_word = link.raw.pop_front();
    word_frame = raw_word[64];
    word_data  = raw_word[63:0];
    // A raw acknowledgment counts as the die's own only if it carries the step it owes
    if (raw_word[64] && raw_word[63:60] == RX_WORD_LINK_ACK && link.ack_pending &&
        raw_word[0] == link.ack_step)
      link.ack_sent();
    if (raw_word[64] && raw_word[63:60] == RX_WORD_FLIT) begin
      link.credits--;
      link.headers_sent++;
      link.outstanding.push_back(null);
    end
  endtask

  task automatic drive_header();
    bit blind;
    blind   = link.blind_once;
    current = link.queue.pop_front();
    if (blind)
      link.loose = 1;
    link.blind_once = 0;
    word_frame = 1'b1;
    word_data  = {RX_WORD_FLIT, 28'b0, current[HEADER_BITS-1:0]};
    word_index = 1;
    link.credits--;
    if (link.first_header_rx_cycle < 0) begin
      link.first_header_rx_cycle = link.rx_cycles;
      link.first_header          = current[HEADER_BITS-1:0];
    end
    if (link.credits < 0 && !link.allow_negative && !blind && !link.ignore_credits &&
        !link.stream_blind)
      model.error($sformatf("die port %s model sent with no link credit", link.name));
    link.headers_sent++;
    if (link.rate_open)
      link.header_log.push_back(link.rx_cycles);
  endtask

  // Put the word on the lanes only inside the eye, from 220 ps before to 220 ps after the
  // rising edge, and junk outside it, so that a capture on the wrong edge takes junk
  always @(posedge rx_clk) begin
    #(EYE_NS);
    rx_frame = 1'($urandom);
    rx_data  = {$urandom, $urandom};
    #(rx_period_ns[PORT] - 2 * EYE_NS);
    rx_frame = word_frame;
    rx_data  = word_data;
  end

  // Sample the transmit lanes on the rising edge of the forwarded clock
  always @(posedge tx_clk) begin
    if (link != null && judging)
      receive_word(tx_frame, tx_data);
  end

  task automatic receive_word(logic frame_lane, logic [63:0] data);
    check_known(frame_lane, data);

    if (link.in_frame) begin
      int w;
      w = link.frame_word;
      if (frame_lane === 1'b1)
        link.credit_returned(1);
      if (link.frame_cut) begin
        // Payload and credit pulses go on until the reset reaches the logic at the third edge
        if (frame_lane === 1'b1 && data[63:60] == TX_WORD_RESTART && cycle - core_reset_start > 3)
          model.error($sformatf("die port %s: restart-like word inside the count of a cut frame",
                                link.name));
      end
      else if (link.frame != null && link.frame.known[w / 4]) begin
        logic [63:0] expected;
        expected = link.frame.data[w / 4][64 * (w % 4) +: 64];
        if (data !== expected)
          model.error($sformatf("die port %s: frame parity %0d flit %0d word %0d is %h, expected %h",
                                link.name, link.frame.parity, w / 4, w % 4, data, expected));
      end
      if (w == 0)
        link.first_payload_cycle = cycle;
      link.frame_word++;
      link.frame_words_left--;
      if (link.frame_words_left == 0) begin
        link.in_frame = 0;
        if (!link.frame_cut && link.last_frame_length == 256) begin
          int drain;
          drain = int'(cycle - link.first_payload_cycle + 1);
          link.full_frames++;
          if (drain > link.drain_cycles_max)
            link.drain_cycles_max = drain;
        end
        link.frame_cut = 0;
      end
      return;
    end

    if (frame_lane !== 1'b1) begin
      if (data !== 64'b0 && !core_in_reset)
        model.error($sformatf("die port %s: idle word with data %h", link.name, data));
      return;
    end

    if (core_in_reset && cycle - core_reset_start > 3)
      model.error($sformatf("die port %s: word %h sent during a core reset", link.name, data));
    if (!core_in_reset && link.first_word_after_core < 0)
      link.first_word_after_core = cycle;

    // After a core reset the first word that is not idle must be the restart word, after the gap
    if (link.restart_after_core && data[63:60] != TX_WORD_RESTART && !core_in_reset)
      model.error($sformatf("die port %s: word %h sent after a core reset, before the restart word",
                            link.name, data));

    case (data[63:60])
      TX_WORD_FRAME: begin
        int length;
        length = data[56:48];
        link.frames_seen++;
        link.last_frame_header_cycle = cycle;
        link.last_frame_length       = length;
        if (length < 1 || length > 256)
          model.error($sformatf("die port %s: frame header with length %0d", link.name, length));
        if (length < 1)
          length = 256;
        if (length > 256)
          length = 256;
        link.in_frame         = 1;
        link.frame_word       = 0;
        link.frame_words_left = 4 * length;
        link.frame_cut        = 0;
        link.frame            = null;
        if (model.frame_expect[PORT].size() == 0)
          model.error($sformatf("die port %s: unexpected frame parity %0d length %0d",
                                link.name, data[47], length));
        else begin
          expected_frame frame;
          frame = model.frame_expect[PORT].pop_front();
          link.frame = frame;
          model.delivered_frames[PORT]++;
          if (frame.length != length || frame.parity != data[47] || frame.die != data[6:0])
            model.error($sformatf("die port %s: frame header length %0d parity %0d die %0d, expected length %0d parity %0d die %0d",
                                  link.name, length, data[47], data[6:0], frame.length,
                                  frame.parity, frame.die));
          if (cycle < frame.not_before)
            model.error($sformatf("die port %s: frame released at %0d, before it was complete",
                                  link.name, cycle));
        end
        if (data[59:57] != 0 || data[46:7] != 0)
          $display("NOTE die port %s: frame header %h has bits set outside its fields",
                   link.name, data);
      end
      TX_WORD_CREDIT:
        model.credit_word(PORT, data[31:0]);
      TX_WORD_LINK_CREDIT: begin
        if (data[3:0] == 0)
          model.error($sformatf("die port %s: link-credit word with count 0", link.name));
        link.credit_returned(data[3:0]);
      end
      TX_WORD_CONFIG_ANSWER: begin
        link.last_answer_cycle = cycle;
        model.answer_word(PORT, data[56:48], data[31:0]);
      end
      TX_WORD_RESTART: begin
        bit step;
        step = data[0];
        if (data[59:1] != 0)
          model.error($sformatf("die port %s: restart word %h has bits set outside its step",
                                link.name, data));
        if (link.restart_after_core && step != 0)
          model.error($sformatf("die port %s: first restart word after a core reset has step 1",
                                link.name));
        if (link.last_restart_cycle > 0 && cycle - link.last_restart_cycle < RESTART_SPACING_MIN)
          model.error($sformatf("die port %s: restart word %0d cycles after the one before, expected %0d or more",
                                link.name, cycle - link.last_restart_cycle, RESTART_SPACING_MIN));
        if (link.restart_after_core && cycle - core_reset_end < RESTART_IDLE_CYCLES)
          model.error($sformatf("die port %s: restart %0d cycles after the core reset, expected %0d or more",
                                link.name, cycle - core_reset_end, RESTART_IDLE_CYCLES));
        if (link.restart_after_core) begin
          link.restart_delay = int'(cycle - core_reset_end);
          $display("[%0d] die port %s: restart word step %0d, %0d cycles after the core reset",
                   cycle, link.name, step, cycle - core_reset_end);
        end
        else
          $display("[%0d] die port %s: restart word step %0d", cycle, link.name, step);
        link.restart_after_core = 0;
        link.last_restart_cycle = cycle;
        link.restart_seen(step);
      end
      default:
        model.error($sformatf("die port %s: word of unknown kind %h", link.name, data));
    endcase
  endtask

  task automatic check_known(logic frame_lane, logic [63:0] data);
    // Payload of slot entries that no flit wrote may be unknown; the word kind never
    if ($isunknown(frame_lane) || (frame_lane === 1'b1 && !link.in_frame && $isunknown(data[63:60])))
      model.error($sformatf("die port %s: transmit lanes unknown (frame %b, data %h)", link.name,
                            frame_lane, data));
  endtask

endmodule
