// 256x64 SRAM macro, simulation model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  // Write replaces the word and read returns the old one, as the kit's model does but without
  // its OR of new data into the old word. Read data is unknown after an edge without ce_in.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
      end
      else if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    else
      rd_out <= 'x;
  end

endmodule
