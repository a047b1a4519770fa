// Die port transmit framing

module die_tx
  import skardu_pkg::*;
#(
  parameter int CREDIT_WORDS = 8
) (
  input  logic         clk,
  input  logic         rst,

  // Frame words
  input  logic         frame_valid,
  input  logic [63:0]  frame_data,
  input  logic         frame_first,
  output logic         frame_ready,

  // Credit words
  input  logic         credit_valid,
  input  logic [31:0]  credit_header,
  output logic         credit_ready,

  // Configuration answers
  input  logic         answer_valid,
  input  logic [8:0]   answer_address,
  input  logic [31:0]  answer_data,
  output logic         answer_ready,

  // Link credits and restart
  input  logic         link_credit_return,
  input  logic         rx_reopened,
  input  logic         buffer_empty,
  input  logic         start_wanted,
  output logic         restart_sent,
  output logic         restart_sent_step,

  // Transmit lanes
  output logic [63:0]  tx_data,
  output logic         tx_frame
);

  localparam int CREDIT_POINTER_BITS = 3;
  localparam int IDLE_BITS = 11;

  // Keep the lanes idle after reset
  logic [IDLE_BITS-1:0] idle_count;
  logic                 idle_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= '0;
      idle_done <= 1'b0;
    end else if (!idle_done) begin
      idle_count <= idle_count + 1'b1;
      idle_done <= idle_count == IDLE_BITS'(RESTART_IDLE_CYCLES - 1);
    end
  end

  // Buffer credit words while a frame holds the lanes
  logic [HEADER_BITS-1:0]       credit_buffer [CREDIT_WORDS];
  logic [CREDIT_POINTER_BITS:0] credit_write_pointer;
  logic [CREDIT_POINTER_BITS:0] credit_read_pointer;
  logic                         credit_waiting;
  logic                         credit_full;
  logic                         take_credit;
  logic                         send_credit;

  assign credit_waiting = credit_write_pointer != credit_read_pointer;
  assign credit_full = credit_write_pointer == {~credit_read_pointer[CREDIT_POINTER_BITS], credit_read_pointer[CREDIT_POINTER_BITS-1:0]};
  assign credit_ready = !credit_full;
  assign take_credit = credit_valid && credit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_write_pointer <= '0;
      for (int i = 0; i < CREDIT_WORDS; i++) begin
        credit_buffer[i] <= '0;
      end
    end else if (take_credit) begin
      credit_write_pointer <= credit_write_pointer + 1'b1;
      credit_buffer[credit_write_pointer[CREDIT_POINTER_BITS-1:0]] <= credit_header;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_read_pointer <= '0;
    end else if (send_credit) begin
      credit_read_pointer <= credit_read_pointer + 1'b1;
    end
  end

  // Space restart words apart
  // The die acts on a restart word within half of this time, so the first restart word after a reset
  // finds every earlier one acted on and every acknowledgment sent before that already taken.
  logic [5:0] spacing_count;
  logic       spacing_done;
  logic       send_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_count <= '0;
      spacing_done <= 1'b1;
    end else if (send_restart) begin
      spacing_count <= '0;
      spacing_done <= 1'b0;
    end else if (!spacing_done) begin
      spacing_count <= spacing_count + 1'b1;
      spacing_done <= spacing_count == 6'(RESTART_SPACING_CYCLES - 2);
    end
  end

  // Choose the next word on the lanes
  logic [3:0]           credits_pending;
  logic                 restart_pending;
  logic                 restart_first;
  logic                 send_header;
  logic                 send_payload;
  logic                 send_answer;
  logic                 send_link_credit;
  logic                 return_on_payload;
  logic [WORD_BITS-1:0] next_data;
  logic                 next_frame;

  assign frame_ready = idle_done && !restart_first;
  assign send_header = idle_done && frame_valid && frame_first && !restart_first;
  assign send_payload = frame_valid && !frame_first;
  assign send_restart = idle_done && spacing_done && (restart_pending || start_wanted) && buffer_empty
                      && (!frame_valid || (frame_first && restart_first));
  assign send_answer = idle_done && !frame_valid && !send_restart && answer_valid;
  assign send_credit = idle_done && !frame_valid && !send_restart && !answer_valid && credit_waiting;
  assign send_link_credit = idle_done && !frame_valid && !send_restart && !answer_valid && !credit_waiting
                          && credits_pending != 4'd0;
  assign return_on_payload = send_payload && credits_pending != 4'd0;
  assign answer_ready = send_answer;

  always_comb begin
    next_data = '0;
    next_frame = 1'b0;
    if (send_header || send_payload) begin
      next_data = frame_data;
      next_frame = send_header || return_on_payload;
    end else if (send_restart) begin
      next_data[63:60] = TX_WORD_RESTART;
      next_data[0] = restart_sent_step;
      next_frame = 1'b1;
    end else if (send_answer) begin
      next_data[63:60] = TX_WORD_CONFIG_ANSWER;
      next_data[56:48] = answer_address;
      next_data[31:0] = answer_data;
      next_frame = 1'b1;
    end else if (send_credit) begin
      next_data[63:60] = TX_WORD_CREDIT;
      next_data[31:0] = credit_buffer[credit_read_pointer[CREDIT_POINTER_BITS-1:0]];
      next_frame = 1'b1;
    end else if (send_link_credit) begin
      next_data[63:60] = TX_WORD_LINK_CREDIT;
      next_data[3:0] = credits_pending;
      next_frame = 1'b1;
    end
  end

  // Drive the lanes from registers at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data <= '0;
      tx_frame <= 1'b0;
    end else begin
      tx_data <= next_data;
      tx_frame <= next_frame;
    end
  end

  // Send step 0 after the idle window and after the receive side reopens, and step 1 once the
  // packer has taken the acknowledgment of step 0
  assign restart_sent = send_restart;
  assign restart_sent_step = !restart_pending;

  // Restart after the idle window and after the receive side reopens
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b0;
    end else if (send_restart) begin
      restart_pending <= rx_reopened;
    end else if (rx_reopened || (!idle_done && idle_count == IDLE_BITS'(RESTART_IDLE_CYCLES - 1))) begin
      restart_pending <= 1'b1;
    end
  end

  // Hold frames after a core reset until the first restart word has gone out
  // A die that was cut in a frame counts the words after the idle window as payload, so the restart
  // word must come before any frame header.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_first <= 1'b1;
    end else if (send_restart) begin
      restart_first <= 1'b0;
    end
  end

  // Count link credits to return; a restart discards them
  always_ff @(posedge clk) begin
    if (rst || send_restart) begin
      credits_pending <= 4'd0;
    end else if (send_link_credit) begin
      credits_pending <= 4'(link_credit_return);
    end else if (return_on_payload) begin
      credits_pending <= credits_pending - 4'd1 + 4'(link_credit_return);
    end else if (link_credit_return && credits_pending != 4'd15) begin
      credits_pending <= credits_pending + 4'd1;
    end
  end

endmodule
