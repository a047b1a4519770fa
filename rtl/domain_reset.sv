// Domain reset with two timed stages

// rst_early asserts one edge before rst; both are synchronous in clk's domain.
module domain_reset (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_early,
  output logic rst
);

endmodule
