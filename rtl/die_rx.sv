// Die port receive front

module die_rx (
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

endmodule
