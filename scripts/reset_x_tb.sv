// Reset from unknown testbench

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD = 0.7407;
  localparam real RECEIVE_PERIOD = 0.7405;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         rxa_clk = 1'b0;
  logic         rxa_rst_n;
  logic [63:0]  rxa_data = '0;
  logic         rxa_frame = 1'b0;
  wire          txa_clk;
  wire  [63:0]  txa_data;
  wire          txa_frame;
  logic         rxb_clk = 1'b0;
  logic         rxb_rst_n;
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
  logic         adpa_out_ready = 1'b1;
  logic [287:0] adpb_in_flit = '0;
  logic         adpb_in_valid = 1'b0;
  wire          adpb_in_ready;
  wire  [287:0] adpb_out_flit;
  wire          adpb_out_valid;
  logic         adpb_out_ready = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  skardu_elf dut (.*);

  // Run the clocks
  // The receive clocks start out of phase with core_clk and with each other.
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(0.21);
    forever #(RECEIVE_PERIOD / 2) rxa_clk = ~rxa_clk;
  end
  initial begin
    #(0.47);
    forever #(RECEIVE_PERIOD / 2) rxb_clk = ~rxb_clk;
  end

  // Control outputs, then the transmit lanes, which idle at zero after a core reset
  wire [7:0] control = {adpa_in_ready, adpb_in_ready, adpa_out_valid, adpb_out_valid,
                        txa_frame, txb_frame, txa_clk, txb_clk};
  localparam string CONTROL_NAMES [8] = '{"adpa_in_ready", "adpb_in_ready", "adpa_out_valid",
                                          "adpb_out_valid", "txa_frame", "txb_frame", "txa_clk", "txb_clk"};

  int report = 0;

  // Print a line and keep it in the report
  function automatic void note(string text);
    $display("%s", text);
    if (report != 0) $fdisplay(report, "%s", text);
  endfunction

  int reset_cycles;
  int check_cycles;
  int unknown_control [8];
  int unknown_lanes;
  int unknown_flit_bits;
  int forwarded_edges;

  // Count the forwarded clock's edges after reset
  logic checking = 1'b0;
  always @(posedge txa_clk or posedge txb_clk) if (checking) forwarded_edges++;

  initial begin
    int failures;
    string report_path;
    if ($value$plusargs("report=%s", report_path)) begin
      report = $fopen(report_path, "w");
      if (report == 0) begin
        note($sformatf("reset x: FAIL cannot write %s", report_path));
        $fatal(1);
      end
      $fdisplay(report, "Control outputs after reset from unknown\n");
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 64;

    // Hold every reset with the clocks running
    // A count of zero leaves the resets released from the start, which no output can survive.
    {core_rst_n, rxa_rst_n, rxb_rst_n} = reset_cycles > 0 ? 3'b000 : 3'b111;
    note($sformatf("reset x: resets held for %0d cycles with clocks running, then %0d cycles checked",
             reset_cycles, check_cycles));
    repeat (reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    note($sformatf("reset x: resets released at %0.3f ns", $realtime));

    // Sample in the middle of each core cycle
    checking = 1'b1;
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge core_clk);
      #(CORE_PERIOD / 4);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknown_control[bit_index] == 0) begin
            note($sformatf("reset x: %0s is %b at cycle %0d after release", CONTROL_NAMES[bit_index],
                     control[bit_index], cycle));
          end
          unknown_control[bit_index]++;
        end
      end
      if ($isunknown({txa_data, txb_data})) begin
        if (unknown_lanes == 0) begin
          note($sformatf("reset x: transmit data has unknown bits at cycle %0d (txa %h, txb %h)",
                   cycle, txa_data, txb_data));
        end
        unknown_lanes++;
      end
      if (cycle == check_cycles - 1) begin
        foreach (adpa_out_flit[bit_index]) begin
          if ($isunknown(adpa_out_flit[bit_index])) unknown_flit_bits++;
          if ($isunknown(adpb_out_flit[bit_index])) unknown_flit_bits++;
        end
      end
      if ((cycle + 1) % 16 == 0) note($sformatf("reset x: cycle %0d of %0d", cycle + 1, check_cycles));
    end

    // Report each output
    failures = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      note($sformatf("reset x: %0s %0s", CONTROL_NAMES[bit_index],
               unknown_control[bit_index] ? $sformatf("FAIL, unknown in %0d cycles", unknown_control[bit_index]) : "known"));
      if (unknown_control[bit_index]) failures++;
    end
    note($sformatf("reset x: %0s %0s", "tx*_data",
             unknown_lanes ? $sformatf("FAIL, unknown in %0d cycles", unknown_lanes) : "known"));
    if (unknown_lanes) failures++;
    note($sformatf("reset x: %0d forwarded clock edges after release", forwarded_edges));
    if (forwarded_edges < check_cycles) begin
      note($sformatf("reset x: FAIL the forwarded clocks do not run"));
      failures++;
    end
    note($sformatf("reset x: adp*_out_flit has %0d unknown bits of 576 while valid is low (not judged)",
             unknown_flit_bits));

    note("");
    if (failures == 0) begin
      note($sformatf("PASS reset-x: no control output unknown in %0d cycles after a %0d-cycle reset",
                     check_cycles, reset_cycles));
    end
    else begin
      note($sformatf("MISS reset_x %0d outputs unknown after a %0d-cycle reset", failures, reset_cycles));
      note($sformatf("FAIL reset-x: %0d outputs unknown after a %0d-cycle reset", failures, reset_cycles));
      $error("reset x: %0d outputs unknown after reset", failures);
    end
    if (report != 0) $fclose(report);
    $finish;
  end

endmodule
