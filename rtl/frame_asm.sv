// Frame assembler on two slots of four macros

module frame_asm (
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   local_die,

  // Crossbar output
  input  logic         flit_valid,
  input  logic [287:0] flit,
  output logic         flit_ready,

  // Credit flits for this die from the local barrier
  input  logic         barrier_credit_valid,
  input  logic [31:0]  barrier_credit_header,
  output logic         barrier_credit_ready,

  // Credit flits taken off toward the packer and the transmit lanes
  output logic         credit_valid,
  output logic [31:0]  credit_header,
  input  logic         credit_ready,
  output logic         credit_apply,
  output logic         stray_config_event,

  // Barrier
  output logic         write_done_valid,
  output logic         write_done_parity,
  input  logic         release_valid,
  input  logic         release_parity,
  input  logic [8:0]   release_length,
  output logic         drain_done,

  // Frame words toward the transmit lanes
  output logic         frame_valid,
  output logic [63:0]  frame_data,
  output logic         frame_first,
  input  logic         frame_ready
);

endmodule
