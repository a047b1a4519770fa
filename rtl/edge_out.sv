// Adapter output edge

module edge_out (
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
  input  logic         out_ready
);

endmodule
