// 4x4 crossbar

module xbar (
  input  logic              clk,
  input  logic              rst,

  // Inputs: die A, die B, adapter A, adapter B
  input  logic [3:0]        in_valid,
  input  logic [3:0][287:0] in_flit,
  output logic [3:0]        in_ready,

  // Route lookup
  output logic [3:0][6:0]   lookup_die,
  input  logic [3:0][1:0]   lookup_port,

  // Outputs: frame assembler A, frame assembler B, adapter A, adapter B
  output logic [3:0]        out_valid,
  output logic [3:0][287:0] out_flit,
  input  logic [3:0]        out_ready,

  // Barrier count lanes, one for each input, at the lookup stage
  output logic [3:0]        count_valid,
  output logic [3:0]        count_die,
  output logic [3:0]        count_marker,
  output logic [3:0][6:0]   count_src,
  output logic [3:0]        count_parity,
  output logic [3:0][8:0]   count_field
);

endmodule
