// Barrier unit

module barrier #(
  parameter int NUM_DIES = 64
) (
  input  logic                      clk,
  input  logic                      rst,

  // Configuration
  input  logic [1:0][6:0]           local_die,
  input  logic [1:0][8:0]           frame_length,
  input  logic [1:0][8:0]           share,
  input  logic [1:0][NUM_DIES-1:0]  mask,

  // Count lanes from the crossbar
  input  logic [3:0]                count_valid,
  input  logic [3:0]                count_die,
  input  logic [3:0]                count_marker,
  input  logic [3:0][6:0]           count_src,
  input  logic [3:0]                count_parity,
  input  logic [3:0][8:0]           count_field,

  // Frame assemblers, one for each local die
  input  logic [1:0]                write_done_valid,
  input  logic [1:0]                write_done_parity,
  output logic [1:0]                release_valid,
  output logic [1:0]                release_parity,
  output logic [1:0][8:0]           release_length,
  input  logic [1:0]                drain_done,

  // Credit flits, with their route
  output logic [6:0]                credit_lookup_die,
  input  logic [1:0]                credit_lookup_port,
  output logic [3:0]                credit_out_valid,
  output logic [31:0]               credit_out_header,
  input  logic [3:0]                credit_out_ready
);

endmodule
