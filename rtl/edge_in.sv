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

endmodule
