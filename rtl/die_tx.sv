// Die port transmit framing

module die_tx (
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

  // Transmit lanes
  output logic [63:0]  tx_data,
  output logic         tx_frame
);

endmodule
