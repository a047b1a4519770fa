// Flit packer and credit counters

module flit_packer #(
  parameter int NUM_DIES = 64
) (
  input  logic         clk,
  input  logic         rst,

  // Words from the receive FIFO
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_header,
  output logic         word_ready,
  input  logic         fifo_closed,

  // Crossbar input
  output logic         flit_valid,
  output logic [287:0] flit,
  input  logic         flit_ready,

  // Configuration requests
  output logic         config_valid,
  output logic         config_write,
  output logic [8:0]   config_address,
  output logic [31:0]  config_write_data,
  input  logic         config_ready,

  // Credits granted to this die
  input  logic         credit_apply,
  input  logic [31:0]  credit_header,
  input  logic         load_credit,
  input  logic [8:0]   credit_init,

  // Link credits and restart
  output logic         link_credit_return,
  output logic         buffer_empty
);

endmodule
