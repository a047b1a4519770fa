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

  // Dies at or above NUM_DIES go out on adapter A
  localparam logic [1:0] UNTRACKED_PORT = 2'd2;

  logic [NUM_DIES-1:0][1:0] port_q;

  // Reset to die 0 on output 0, die 1 on output 1, other dies by parity on the adapters
  always_ff @(posedge clk) begin
    for (int d = 0; d < NUM_DIES; d++) begin
      if (rst)
        port_q[d] <= d < 2 ? 2'(d) : {1'b1, 1'(d % 2)};
      else if (write_valid && write_die == 7'(d))
        port_q[d] <= write_port;
    end
  end

  logic [127:0][1:0] lookup_view;
  logic [127:0][1:0] read_view;

  // Pad the table to every 7-bit die number
  always_comb begin
    for (int d = 0; d < 128; d++) begin
      lookup_view[d] = d < NUM_DIES ? port_q[d % NUM_DIES] : UNTRACKED_PORT;
      read_view[d] = d < NUM_DIES ? port_q[d % NUM_DIES] : 2'd0;
    end
  end

  always_comb begin
    for (int l = 0; l < LOOKUPS; l++)
      lookup_port[l] = lookup_view[lookup_die[l]];
    read_port = read_view[read_die];
  end

endmodule
