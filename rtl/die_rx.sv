// Die port receive front

module die_rx
  import skardu_pkg::*;
#(
  // Cycles a closed write side waits before it trusts the read side's flag and pointer
  parameter int CLOSED_SETTLE_CYCLES = 10,
  // Cycles the write pointer stays at zero before the write side reopens
  parameter int ZERO_SETTLE_CYCLES = 3
) (
  // Receive domain
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [63:0] rx_data,
  input  logic        rx_frame,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_header,
  input  logic        word_ready,
  output logic        fifo_closed,
  output logic        reopened,
  output logic        overflow_event,
  output logic        framing_event
);

  // Pointers carry one wrap bit above the 16-entry address
  localparam int ADDRESS_BITS = 4;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int EVENT_BITS = 4;

  function automatic logic [POINTER_BITS-1:0] pointer_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] pointer_from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [EVENT_BITS-1:0] event_to_gray(input logic [EVENT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [EVENT_BITS-1:0] event_from_gray(input logic [EVENT_BITS-1:0] value);
    logic [EVENT_BITS-1:0] result;
    result[EVENT_BITS-1] = value[EVENT_BITS-1];
    for (int i = EVENT_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Receive domain

  logic [63:0]             pin_data;
  logic                    pin_frame;
  logic [63:0]             capture_data;
  logic                    capture_frame;

  logic                    write_closed;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [CLOSED_SETTLE_CYCLES-1:0] closed_cycles;
  logic [ZERO_SETTLE_CYCLES-1:0] zero_cycles;
  logic [2:0]              payload_left;
  logic                    discard_flit;
  logic [EVENT_BITS-1:0]   overflow_binary;
  logic [EVENT_BITS-1:0]   overflow_gray;
  logic [EVENT_BITS-1:0]   framing_binary;
  logic [EVENT_BITS-1:0]   framing_gray;

  logic                    read_closed_at_write;
  logic                    read_closed_at_write_previous;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic                    core_reset_at_write;

  logic [64:0]             storage [RX_FIFO_WORDS];

  // Read side state, declared here for the write side
  logic                    read_closed;
  logic [POINTER_BITS-1:0] read_gray;

  // Capture the lanes at the pins
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      pin_data <= '0;
      pin_frame <= 1'b0;
    end else begin
      pin_data <= rx_data;
      pin_frame <= rx_frame;
    end
  end

  // Hold each word one more edge. rx_rst reaches the logic two edges after
  // rx*_rst_n falls, so this stage keeps the first word sent after the reset
  // from completing a partly received flit.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      capture_data <= '0;
      capture_frame <= 1'b0;
    end else begin
      capture_data <= pin_data;
      capture_frame <= pin_frame;
    end
  end

  // Bring the read side's state over
  sync_2ff #(
    .WIDTH (POINTER_BITS + 2)
  ) u_read_to_write (
    .clk (rx_clk),
    .d   ({read_closed, read_gray, core_rst}),
    .q   ({read_closed_at_write, read_gray_at_write, core_reset_at_write})
  );

  // Decode the captured word
  logic [3:0] capture_kind;
  logic       flit_header_word;
  logic       link_ack_word;
  logic       reserved_word;
  logic       payload_word;
  logic       inside_flit;

  assign capture_kind = capture_data[63:60];
  assign inside_flit = payload_left != 3'd0;
  assign flit_header_word = capture_frame && capture_kind == RX_WORD_FLIT;
  assign link_ack_word = capture_frame && capture_kind == RX_WORD_LINK_ACK;
  assign reserved_word = capture_frame && !flit_header_word && !link_ack_word;
  assign payload_word = !capture_frame && inside_flit;

  // Decide whether the word goes into the FIFO
  logic write_open;
  logic fifo_full;
  logic store_word;
  logic write_enable;
  logic overflow_drop;
  logic framing_error;

  assign write_open = !write_closed && !rx_rst;
  assign fifo_full = write_gray == {~read_gray_at_write[POINTER_BITS-1:POINTER_BITS-2], read_gray_at_write[POINTER_BITS-3:0]};
  assign store_word = write_open && (flit_header_word || link_ack_word || (payload_word && !discard_flit));
  assign write_enable = store_word && !fifo_full;
  assign overflow_drop = store_word && fifo_full;
  // An acknowledgment may cut a flit, since the die answers a restart word at once, so it ends
  // the partial flit without a framing error.
  assign framing_error = write_open && ((capture_frame && inside_flit && !link_ack_word) || reserved_word);

  // Track flit framing
  always_ff @(posedge rx_clk) begin
    if (rx_rst || write_closed) begin
      payload_left <= 3'd0;
      discard_flit <= 1'b0;
    end else if (capture_frame) begin
      payload_left <= flit_header_word ? 3'd4 : 3'd0;
      discard_flit <= flit_header_word && overflow_drop;
    end else if (payload_word) begin
      payload_left <= payload_left - 3'd1;
      discard_flit <= discard_flit || overflow_drop;
    end
  end

  // Store flit and link acknowledgment words. The array has no reset: a reset of
  // the receive domain must not change words the core side may still be reading.
  always_ff @(posedge rx_clk) begin
    if (write_enable) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= {capture_frame, capture_data};
    end
  end

  // Close, clear and reopen the write side
  logic read_closed_rise;
  logic close_write;
  logic write_settled;
  logic clear_write;
  logic reopen_write;

  assign read_closed_rise = read_closed_at_write && !read_closed_at_write_previous;
  assign close_write = rx_rst || core_reset_at_write || read_closed_rise;
  assign write_settled = closed_cycles[CLOSED_SETTLE_CYCLES-1];
  assign clear_write = write_closed && write_settled && read_closed_at_write;
  assign reopen_write = write_closed && !close_write && clear_write
                      && read_gray_at_write == '0
                      && zero_cycles[ZERO_SETTLE_CYCLES-1];

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      read_closed_at_write_previous <= 1'b1;
    end else begin
      read_closed_at_write_previous <= read_closed_at_write;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (close_write) begin
      write_closed <= 1'b1;
    end else if (reopen_write) begin
      write_closed <= 1'b0;
    end
  end

  // Count settle time from the end of rx_rst. The count restarts in reset so that
  // it is known after a reset of any length, even from power-up.
  always_ff @(posedge rx_clk) begin
    if (rx_rst || !write_closed || reopen_write) begin
      closed_cycles <= '0;
    end else begin
      closed_cycles <= {closed_cycles[CLOSED_SETTLE_CYCLES-2:0], 1'b1};
    end
  end

  // Count from the first clearing edge: the pointer is zero from that edge on, and
  // its value before it has no reset.
  always_ff @(posedge rx_clk) begin
    if (rx_rst || !clear_write) begin
      zero_cycles <= '0;
    end else begin
      zero_cycles <= {zero_cycles[ZERO_SETTLE_CYCLES-2:0], 1'b1};
    end
  end

  // Write pointer: frozen while closed, cleared only once the read side is closed
  always_ff @(posedge rx_clk) begin
    if (clear_write) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= pointer_to_gray(write_binary + 1'b1);
    end
  end

  // Count dropped words and framing errors in Gray code
  always_ff @(posedge rx_clk) begin
    if (clear_write) begin
      overflow_binary <= '0;
      overflow_gray <= '0;
    end else if (overflow_drop) begin
      overflow_binary <= overflow_binary + 1'b1;
      overflow_gray <= event_to_gray(overflow_binary + 1'b1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (clear_write) begin
      framing_binary <= '0;
      framing_gray <= '0;
    end else if (framing_error) begin
      framing_binary <= framing_binary + 1'b1;
      framing_gray <= event_to_gray(framing_binary + 1'b1);
    end
  end

  // Check the writer never passes a full FIFO
  logic [POINTER_BITS-1:0] write_occupancy;

  assign write_occupancy = write_binary - pointer_from_gray(read_gray_at_write);

  always_ff @(posedge rx_clk) begin
    if (write_open) begin
      assert (write_occupancy <= POINTER_BITS'(RX_FIFO_WORDS));
    end
  end

  // Core domain

  logic                    read_saw_write_closed;
  logic [POINTER_BITS-1:0] read_binary;
  logic [EVENT_BITS-1:0]   overflow_seen;
  logic [EVENT_BITS-1:0]   framing_seen;

  logic                    write_closed_at_read;
  logic                    write_closed_at_read_previous;
  logic [POINTER_BITS-1:0] write_gray_at_read;
  logic [EVENT_BITS-1:0]   overflow_gray_at_read;
  logic [EVENT_BITS-1:0]   framing_gray_at_read;

  // Bring the write side's state over
  sync_2ff #(
    .WIDTH (POINTER_BITS + 1 + 2 * EVENT_BITS)
  ) u_write_to_read (
    .clk (core_clk),
    .d   ({write_closed, write_gray, overflow_gray, framing_gray}),
    .q   ({write_closed_at_read, write_gray_at_read, overflow_gray_at_read, framing_gray_at_read})
  );

  // Offer the oldest word
  logic [64:0] head_entry;
  logic        read_enable;

  assign head_entry = storage[read_binary[ADDRESS_BITS-1:0]];
  assign word_valid = !read_closed && read_gray != write_gray_at_read;
  assign word_data = head_entry[63:0];
  assign word_header = head_entry[64];
  assign read_enable = word_valid && word_ready;

  // Close, clear and reopen the read side
  logic write_closed_rise;
  logic close_read;
  logic clear_read;
  logic reopen_read;

  assign write_closed_rise = write_closed_at_read && !write_closed_at_read_previous;
  assign close_read = core_rst || write_closed_rise;
  assign clear_read = (read_closed || close_read) && write_closed_at_read;
  assign reopen_read = read_closed && !close_read && read_saw_write_closed
                     && !write_closed_at_read && read_binary == '0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_closed_at_read_previous <= 1'b1;
    end else begin
      write_closed_at_read_previous <= write_closed_at_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (close_read) begin
      read_closed <= 1'b1;
    end else if (reopen_read) begin
      read_closed <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || reopen_read) begin
      read_saw_write_closed <= 1'b0;
    end else if (read_closed && write_closed_at_read) begin
      read_saw_write_closed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reopened <= 1'b0;
    end else begin
      reopened <= reopen_read;
    end
  end

  // Read pointer: frozen while closed, cleared only once the write side is closed
  always_ff @(posedge core_clk) begin
    if (clear_read) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= pointer_to_gray(read_binary + 1'b1);
    end
  end

  assign fifo_closed = read_closed;

  // Turn counter steps into event pulses. A closed read side follows the
  // counters without pulses, because the write side clears them while closed.
  logic overflow_pending;
  logic framing_pending;

  assign overflow_pending = overflow_seen != event_from_gray(overflow_gray_at_read);
  assign framing_pending = framing_seen != event_from_gray(framing_gray_at_read);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      overflow_seen <= '0;
      overflow_event <= 1'b0;
    end else if (read_closed) begin
      overflow_seen <= event_from_gray(overflow_gray_at_read);
      overflow_event <= 1'b0;
    end else begin
      overflow_seen <= overflow_seen + EVENT_BITS'(overflow_pending);
      overflow_event <= overflow_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      framing_seen <= '0;
      framing_event <= 1'b0;
    end else if (read_closed) begin
      framing_seen <= event_from_gray(framing_gray_at_read);
      framing_event <= 1'b0;
    end else begin
      framing_seen <= framing_seen + EVENT_BITS'(framing_pending);
      framing_event <= framing_pending;
    end
  end

  // Check the reader never passes the writer
  logic [POINTER_BITS-1:0] read_occupancy;

  assign read_occupancy = pointer_from_gray(write_gray_at_read) - read_binary;

  always_ff @(posedge core_clk) begin
    if (!read_closed) begin
      assert (read_occupancy <= POINTER_BITS'(RX_FIFO_WORDS));
    end
  end

endmodule
