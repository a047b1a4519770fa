// Domain reset with two timed stages

// rst_early asserts one edge before rst; both are synchronous in clk's domain.
module domain_reset (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_early,
  output logic rst
);

  logic synced_n;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (synced_n)
  );

  // Retime both edges of the reset in the domain
  always_ff @(posedge clk) begin
    rst_early <= !synced_n;
    rst <= rst_early;
  end

endmodule
