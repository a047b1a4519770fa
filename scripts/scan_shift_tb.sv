// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;

  // Pairs of zeros and ones, alternate bits, a lone one and a lone zero
  localparam string PATTERN = "001101010011010110000000000000000111111111111111";

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         rxa_clk = 1'b0;
  logic         rxa_rst_n = 1'b1;
  logic [63:0]  rxa_data = '0;
  logic         rxa_frame = 1'b0;
  wire          txa_clk;
  wire  [63:0]  txa_data;
  wire          txa_frame;
  logic         rxb_clk = 1'b0;
  logic         rxb_rst_n = 1'b1;
  logic [63:0]  rxb_data = '0;
  logic         rxb_frame = 1'b0;
  wire          txb_clk;
  wire  [63:0]  txb_data;
  wire          txb_frame;
  logic [287:0] adpa_in_flit = '0;
  logic         adpa_in_valid = 1'b0;
  wire          adpa_in_ready;
  wire  [287:0] adpa_out_flit;
  wire          adpa_out_valid;
  logic         adpa_out_ready = 1'b0;
  logic [287:0] adpb_in_flit = '0;
  logic         adpb_in_valid = 1'b0;
  wire          adpb_in_ready;
  wire  [287:0] adpb_out_flit;
  wire          adpb_out_valid;
  logic         adpb_out_ready = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  skardu_elf dut (.*);

  int report = 0;

  // Print a line and keep it in the report
  function automatic void note(string text);
    $display("%s", text);
    if (report != 0) $fdisplay(report, "%s", text);
  endfunction

  int length [CHAINS];
  int inversions [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int chains_read;
  int longest;

  // Read each chain's length and inversion count
  initial begin
    string path;
    string report_path;
    int file;
    int chain;
    int flops;
    int count;
    if ($value$plusargs("report=%s", report_path)) begin
      report = $fopen(report_path, "w");
      if (report == 0) begin
        $display("scan shift: FAIL cannot write %s", report_path);
        $fatal(1);
      end
      $fdisplay(report, "Scan shift through every chain\n");
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan shift: FAIL no +chains=FILE");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan shift: FAIL cannot open %s", path);
      $fatal(1);
    end
    chains_read = 0;
    while ($fscanf(file, "%d %d %d\n", chain, flops, count) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $display("scan shift: FAIL bad row %0d %0d %0d in %s", chain, flops, count, path);
        $fatal(1);
      end
      length[chain] = flops;
      inversions[chain] = count;
      chains_read++;
    end
    $fclose(file);
    if (chains_read != CHAINS) begin
      $display("scan shift: FAIL %0d chains in %s, %0d wanted", chains_read, path, CHAINS);
      $fatal(1);
    end
  end

  // Drive every functional data input with new random values
  // Each scan flop must take SI and ignore D while scan_en is high.
  function automatic void randomize_inputs();
    rxa_data = {$urandom, $urandom};
    rxa_frame = 1'($urandom);
    rxb_data = {$urandom, $urandom};
    rxb_frame = 1'($urandom);
    for (int word = 0; word < 9; word++) begin
      adpa_in_flit[word*32 +: 32] = $urandom;
      adpb_in_flit[word*32 +: 32] = $urandom;
    end
    adpa_in_valid = 1'($urandom);
    adpa_out_ready = 1'($urandom);
    adpb_in_valid = 1'($urandom);
    adpb_out_ready = 1'($urandom);
  endfunction

  function automatic logic pattern_bit(int index);
    return PATTERN[index] == "1" ? 1'b1 : 1'b0;
  endfunction

  // Shift the pattern into every chain and compare what comes out
  // The chains start unknown and the input is unknown after the pattern, so a chain that is one
  // flop too long or too short shows an X or a displaced bit in the window.
  initial begin
    int bits;
    int cycles;
    int passed;
    #(HALF_PERIOD);
    bits = PATTERN.len();
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + bits;
    note($sformatf("scan shift: %0d-bit pattern %0s, %0d shift cycles, longest chain %0d", bits, PATTERN,
                   cycles, longest));
    for (int chain = 0; chain < CHAINS; chain++) begin
      note($sformatf("scan shift: chain %2d expects %0d flops, %0s", chain, length[chain],
                     inversions[chain] % 2 ? "inverting" : "non-inverting"));
    end

    note("scan shift: functional data inputs take new random values on every shift cycle");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < bits ? pattern_bit(cycle) : 1'bx;
      end
      randomize_inputs();
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain] + 1;
        if (index < 0 || index >= bits) continue;
        expected = pattern_bit(index) ^ logic'(inversions[chain] % 2);
        if (scan_out[chain] === expected) begin
          matched[chain]++;
        end
        else begin
          if (mismatched[chain] < 4) begin
            note($sformatf("scan shift: chain %2d bit %0d at cycle %0d is %b, expected %b",
                           chain, index, cycle, scan_out[chain], expected));
          end
          mismatched[chain]++;
        end
        if (index == bits - 1) begin
          note($sformatf("scan shift: chain %2d %0s, %0d of %0d bits out after %0d cycles",
                         chain, mismatched[chain] ? "FAIL" : "flushed", matched[chain], bits, cycle + 1));
        end
      end
      if ((cycle + 1) % 500 == 0) $display("scan shift: cycle %0d of %0d", cycle + 1, cycles);
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] == 0 && matched[chain] == bits) passed++;
    end
    note("");
    if (passed == CHAINS) begin
      note($sformatf("PASS scan-shift: %0d of %0d chains flushed", passed, CHAINS));
    end
    else begin
      note($sformatf("MISS scan_shift %0d of %0d chains do not flush", CHAINS - passed, CHAINS));
      note($sformatf("FAIL scan-shift: %0d of %0d chains flushed", passed, CHAINS));
      $error("scan shift: %0d of %0d chains did not flush", CHAINS - passed, CHAINS);
    end
    if (report != 0) $fclose(report);
    $finish;
  end

endmodule
