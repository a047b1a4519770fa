// Adapter output edge

module edge_out
  import skardu_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Crossbar side
  input  logic         xbar_valid,
  input  logic [287:0] xbar_flit,
  output logic         xbar_ready,

  // Credit flits from the barrier
  input  logic         credit_valid,
  input  logic [31:0]  credit_header,
  output logic         credit_ready,

  // Adapter side
  output logic [287:0] out_flit,
  output logic         out_valid,
  input  logic         out_ready,

  // Configuration flit discarded at this output
  output logic         stray_config_event
);

  localparam int BANK_BITS = 288 / BANKS;

  // Crossbar skid buffer, two entries, read by the output bank
  logic [1:0][287:0] stream_flit_q;
  logic [1:0]        stream_write_q;
  logic [1:0]        stream_read_q;

  // Credit buffer, two entries
  logic [1:0][31:0]  credit_header_q;
  logic [1:0]        credit_write_q;
  logic [1:0]        credit_read_q;

  // Output bank
  logic              out_valid_q;
  logic              credit_turn_q;

  logic stream_waiting;
  logic credit_waiting;
  logic take_credit;
  logic take_stream;
  logic stream_write;
  logic credit_write;
  logic xbar_config;

  // ---------------------------------------------------------------
  // Buffer writes

  always_comb begin
    xbar_ready = stream_write_q != {!stream_read_q[1], stream_read_q[0]};
    credit_ready = credit_write_q != {!credit_read_q[1], credit_read_q[0]};
    xbar_config = header_type(xbar_flit[HEADER_BITS-1:0]) == FLIT_CONFIG;
    stream_write = xbar_valid && xbar_ready && !xbar_config;
    credit_write = credit_valid && credit_ready;
  end

  // Discard a configuration flit from the crossbar
  always_ff @(posedge clk) begin
    if (rst)
      stray_config_event <= 1'b0;
    else
      stray_config_event <= xbar_valid && xbar_ready && xbar_config;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_write_q <= 2'd0;
      credit_write_q <= 2'd0;
    end else begin
      stream_write_q <= stream_write_q + 2'(stream_write);
      credit_write_q <= credit_write_q + 2'(credit_write);
    end
    if (credit_write)
      credit_header_q[credit_write_q[0]] <= credit_header;
  end

  // Gate the skid buffer entries by write, in banks
  for (genvar entry = 0; entry < 2; entry++) begin : g_stream_entry
    logic entry_write;

    assign entry_write = stream_write && stream_write_q[0] == 1'(entry);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic                 entry_clk;
      logic [BANK_BITS-1:0] part_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        part_q <= xbar_flit[bank * BANK_BITS +: BANK_BITS];

      assign stream_flit_q[entry][bank * BANK_BITS +: BANK_BITS] = part_q;
    end
  end

  // ---------------------------------------------------------------
  // Output bank

  // Alternate between the two sources while both wait
  always_comb begin
    stream_waiting = stream_write_q != stream_read_q;
    credit_waiting = credit_write_q != credit_read_q;
    take_credit = credit_waiting && (!stream_waiting || credit_turn_q);
    take_stream = stream_waiting && !take_credit;
  end

  // The output bank is clocked only at edges where its flit leaves or it
  // holds none, so out_ready reaches nothing but the gate enables. The reset
  // term joins the early side of the enable to keep the ready path one gate.
  logic idle_or_reset;
  logic bank_enable;
  logic [BANKS-1:0] bank_clk;

  assign idle_or_reset = !out_valid_q || rst;
  assign bank_enable = out_ready || idle_or_reset;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_out_bank
    logic [BANK_BITS-1:0] part_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[bank])
    );

    always_ff @(posedge bank_clk[bank]) begin
      if (take_credit)
        part_q <= BANK_BITS'({256'b0, credit_header_q[credit_read_q[0]]} >> (bank * BANK_BITS));
      else
        part_q <= stream_flit_q[stream_read_q[0]][bank * BANK_BITS +: BANK_BITS];
    end

    assign out_flit[bank * BANK_BITS +: BANK_BITS] = part_q;
  end

  // Keep the read side in the first bank
  always_ff @(posedge bank_clk[0]) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      stream_read_q <= 2'd0;
      credit_read_q <= 2'd0;
      credit_turn_q <= 1'b0;
    end else begin
      out_valid_q <= stream_waiting || credit_waiting;
      stream_read_q <= stream_read_q + 2'(take_stream);
      credit_read_q <= credit_read_q + 2'(take_credit);
      if (take_credit)
        credit_turn_q <= 1'b0;
      else if (take_stream)
        credit_turn_q <= 1'b1;
    end
  end

  assign out_valid = out_valid_q;

endmodule
