// Adapter input edge

module edge_in (
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,

  // Adapter side, registered both ways
  input  logic [287:0] in_flit,
  input  logic         in_valid,
  output logic         in_ready,

  // Crossbar side
  output logic         flit_valid,
  output logic [287:0] flit,
  input  logic         flit_ready
);

  // Pin registers, loaded every cycle
  logic [287:0] pin_flit_q;
  logic         pin_valid_q;
  logic         pin_ready_q;
  logic         in_ready_q;

  // Skid buffer
  logic [1:0][287:0] skid_flit_q;
  logic [1:0]        skid_count_q;
  logic              skid_read_q;
  logic              skid_write_q;

  logic       arrived;
  logic       skid_empty;
  logic       pop;
  logic       stash;
  logic [1:0] skid_count_next;

  // The pin register takes flit and valid with no gate in front, and a copy of
  // ready tells which cycles carried a transfer.
  always_ff @(posedge clk) begin
    pin_flit_q <= in_flit;
    pin_valid_q <= in_valid;
    pin_ready_q <= !rst && in_ready_q;
  end

  always_comb begin
    arrived = pin_valid_q && pin_ready_q;
    skid_empty = skid_count_q == 2'd0;
    flit_valid = !skid_empty || arrived;
    flit = skid_empty ? pin_flit_q : skid_flit_q[skid_read_q];
    pop = flit_valid && flit_ready;
    stash = arrived && !(skid_empty && flit_ready);
    skid_count_next = skid_count_q + 2'(stash) - 2'(pop && !skid_empty);
  end

  // Store a flit that the crossbar did not take
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (pop && !skid_empty)
        skid_read_q <= !skid_read_q;
      if (stash)
        skid_write_q <= !skid_write_q;
    end
    if (stash)
      skid_flit_q[skid_write_q] <= pin_flit_q;
  end

  // Raise ready only if the buffer still has room when the adapter sends at
  // this edge and at the next. Ready is low at every edge at which the logic
  // behind it is in reset, because rst_early leads rst by one edge.
  always_ff @(posedge clk) begin
    in_ready_q <= !rst_early && !rst
                  && (skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !in_ready_q));
  end

  assign in_ready = in_ready_q;

endmodule
