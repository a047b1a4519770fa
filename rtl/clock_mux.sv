// Clock mux

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  // Select is held static in each mode, so a plain mux is glitch free here
  assign clk_out = select_test ? test_clk : functional_clk;

endmodule
