// Skardu-ELF link fabric slice

module skardu_elf
  import skardu_pkg::*;
#(
  parameter int NUM_DIES = 64
) (
  // Core clock and reset, east edge
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Die port A receive, west edge upper half
  input  logic         rxa_clk,
  input  logic         rxa_rst_n,
  input  logic [63:0]  rxa_data,
  input  logic         rxa_frame,

  // Die port A transmit
  output logic         txa_clk,
  output logic [63:0]  txa_data,
  output logic         txa_frame,

  // Die port B receive, west edge lower half
  input  logic         rxb_clk,
  input  logic         rxb_rst_n,
  input  logic [63:0]  rxb_data,
  input  logic         rxb_frame,

  // Die port B transmit
  output logic         txb_clk,
  output logic [63:0]  txb_data,
  output logic         txb_frame,

  // Adapter A, north edge
  input  logic [287:0] adpa_in_flit,
  input  logic         adpa_in_valid,
  output logic         adpa_in_ready,
  output logic [287:0] adpa_out_flit,
  output logic         adpa_out_valid,
  input  logic         adpa_out_ready,

  // Adapter B, south edge
  input  logic [287:0] adpb_in_flit,
  input  logic         adpb_in_valid,
  output logic         adpb_in_ready,
  output logic [287:0] adpb_out_flit,
  output logic         adpb_out_valid,
  input  logic         adpb_out_ready,

  // Scan, east edge
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
