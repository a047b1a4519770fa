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

  // Match the transmit register's clock-to-output. Behind the inverter the two
  // cells add about 81 ps at SS and 40 ps at FF into 10 fF, inside the window of
  // 80 to 97 ps and 38 to 48 ps set for SDFHx1 and its lane.
  HB3xp67_ASAP7_75t_R u_delay (
    .A (inverted_clk),
    .Y (delayed_clk)
  );

  BUFx2_ASAP7_75t_R u_drive (
    .A (delayed_clk),
    .Y (forwarded_clk)
  );

endmodule
