// Forwarded transmit clock

module clock_forward (
  input  logic clk,
  output logic forwarded_clk
);

  logic inverted_clk;
  logic delayed_clk;

  // Invert so the die samples in the middle of each word
  INVx4_ASAP7_75t_R u_invert (
    .A (clk),
    .Y (inverted_clk)
  );

  // Match the transmit register's clock-to-output and its lane inverter. The
  // drive is BUFx3, which is faster into the pin's 10 fF than BUFx2 or BUFx4,
  // and puts the lanes in the middle of the window left by sign-off's derates.
  HB3xp67_ASAP7_75t_R u_delay (
    .A (inverted_clk),
    .Y (delayed_clk)
  );

  BUFx3_ASAP7_75t_R u_drive (
    .A (delayed_clk),
    .Y (forwarded_clk)
  );

endmodule
