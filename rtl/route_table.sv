// Routing table

module route_table #(
  parameter int NUM_DIES = 64,
  parameter int LOOKUPS  = 5
) (
  input  logic                      clk,
  input  logic                      rst,

  // Lookups, combinational
  input  logic [LOOKUPS-1:0][6:0]   lookup_die,
  output logic [LOOKUPS-1:0][1:0]   lookup_port,

  // Configuration
  input  logic                      write_valid,
  input  logic [6:0]                write_die,
  input  logic [1:0]                write_port,
  input  logic [6:0]                read_die,
  output logic [1:0]                read_port
);

endmodule
