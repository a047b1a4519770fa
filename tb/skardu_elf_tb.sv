// Skardu-ELF top-level testbench

module skardu_elf_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import skardu_pkg::*;
  import skardu_model_pkg::*;
  import skardu_tb_pkg::*;

  logic         core_clk;
  logic         core_rst_n;
  logic         rxa_clk;
  logic         rxa_rst_n;
  logic [63:0]  rxa_data;
  logic         rxa_frame;
  logic         txa_clk;
  logic [63:0]  txa_data;
  logic         txa_frame;
  logic         rxb_clk;
  logic         rxb_rst_n;
  logic [63:0]  rxb_data;
  logic         rxb_frame;
  logic         txb_clk;
  logic [63:0]  txb_data;
  logic         txb_frame;
  logic [287:0] adpa_in_flit;
  logic         adpa_in_valid;
  logic         adpa_in_ready;
  logic [287:0] adpa_out_flit;
  logic         adpa_out_valid;
  logic         adpa_out_ready;
  logic [287:0] adpb_in_flit;
  logic         adpb_in_valid;
  logic         adpb_in_ready;
  logic [287:0] adpb_out_flit;
  logic         adpb_out_valid;
  logic         adpb_out_ready;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  skardu_elf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rxa_clk        (rxa_clk),
    .rxa_rst_n      (rxa_rst_n),
    .rxa_data       (rxa_data),
    .rxa_frame      (rxa_frame),
    .txa_clk        (txa_clk),
    .txa_data       (txa_data),
    .txa_frame      (txa_frame),
    .rxb_clk        (rxb_clk),
    .rxb_rst_n      (rxb_rst_n),
    .rxb_data       (rxb_data),
    .rxb_frame      (rxb_frame),
    .txb_clk        (txb_clk),
    .txb_data       (txb_data),
    .txb_frame      (txb_frame),
    .adpa_in_flit   (adpa_in_flit),
    .adpa_in_valid  (adpa_in_valid),
    .adpa_in_ready  (adpa_in_ready),
    .adpa_out_flit  (adpa_out_flit),
    .adpa_out_valid (adpa_out_valid),
    .adpa_out_ready (adpa_out_ready),
    .adpb_in_flit   (adpb_in_flit),
    .adpb_in_valid  (adpb_in_valid),
    .adpb_in_ready  (adpb_in_ready),
    .adpb_out_flit  (adpb_out_flit),
    .adpb_out_valid (adpb_out_valid),
    .adpb_out_ready (adpb_out_ready),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  die_port_model #(.PORT(0)) u_die_a (
    .rx_clk   (rxa_clk),
    .rx_data  (rxa_data),
    .rx_frame (rxa_frame),
    .tx_clk   (txa_clk),
    .tx_data  (txa_data),
    .tx_frame (txa_frame)
  );

  die_port_model #(.PORT(1)) u_die_b (
    .rx_clk   (rxb_clk),
    .rx_data  (rxb_data),
    .rx_frame (rxb_frame),
    .tx_clk   (txb_clk),
    .tx_data  (txb_data),
    .tx_frame (txb_frame)
  );

  adapter_model #(.ADAPTER(0)) u_adapter_a (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .in_flit    (adpa_in_flit),
    .in_valid   (adpa_in_valid),
    .in_ready   (adpa_in_ready),
    .out_flit   (adpa_out_flit),
    .out_valid  (adpa_out_valid),
    .out_ready  (adpa_out_ready)
  );

  adapter_model #(.ADAPTER(1)) u_adapter_b (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .in_flit    (adpb_in_flit),
    .in_valid   (adpb_in_valid),
    .in_ready   (adpb_in_ready),
    .out_flit   (adpb_out_flit),
    .out_valid  (adpb_out_valid),
    .out_ready  (adpb_out_ready)
  );

  skardu_tests u_tests (
    .core_clk   (core_clk),
    .rxa_clk    (rxa_clk),
    .rxb_clk    (rxb_clk),
    .core_rst_n (core_rst_n),
    .rxa_rst_n  (rxa_rst_n),
    .rxb_rst_n  (rxb_rst_n)
  );

  // Scan held off
  assign scan_clk  = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  initial begin
    create_environment();
    model.verbose = $test$plusargs("verbose");
  end

  // Core clock at the period the run is given
  real core_period_ns;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.7407;
    $display("core_clk period %.4f ns", core_period_ns);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Receive clocks, asynchronous to the core, at the periods the test sets
  initial begin
    rxa_clk = 1'b0;
    #0.131;
    forever #(rx_period_ns[0] / 2.0) rxa_clk = ~rxa_clk;
  end

  initial begin
    rxb_clk = 1'b0;
    #0.287;
    forever #(rx_period_ns[1] / 2.0) rxb_clk = ~rxb_clk;
  end

  // Check that each forwarded transmit clock is core_clk inverted. Look a quarter period after
  // each core_clk edge, clear of the forwarded clock's own delay.
  always @(posedge core_clk) begin
    #(core_period_ns / 4.0);
    if (judging && (txa_clk !== 1'b0 || txb_clk !== 1'b0))
      model.error($sformatf("forwarded clocks txa_clk %b, txb_clk %b after a core_clk rising edge, expected low",
                            txa_clk, txb_clk));
  end

  always @(negedge core_clk) begin
    #(core_period_ns / 4.0);
    if (judging && (txa_clk !== 1'b1 || txb_clk !== 1'b1))
      model.error($sformatf("forwarded clocks txa_clk %b, txb_clk %b after a core_clk falling edge, expected high",
                            txa_clk, txb_clk));
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(negedge core_clk)
    if (model != null)
      model.cycle = cycle;

  // Watchdog
  always @(posedge core_clk)
    if (cycle == watchdog_cycles) begin
      $display("BENCH ERROR: watchdog, test still running after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

endmodule
