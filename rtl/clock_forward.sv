// Forwarded transmit clock

module clock_forward (
  input  logic clk,
  output logic forwarded_clk
);

endmodule
