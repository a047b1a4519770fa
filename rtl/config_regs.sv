// Configuration registers

module config_regs #(
  parameter int NUM_DIES = 64
) (
  input  logic                      clk,
  input  logic                      rst,

  // Requests from the packers of die A and B
  input  logic [1:0]                request_valid,
  input  logic [1:0]                request_write,
  input  logic [1:0][8:0]           request_address,
  input  logic [1:0][31:0]          request_data,
  output logic [1:0]                request_ready,

  // Answers to the transmit lanes of die A and B
  output logic [1:0]                answer_valid,
  output logic [1:0][8:0]           answer_address,
  output logic [1:0][31:0]          answer_data,
  input  logic [1:0]                answer_ready,

  // Status events
  input  logic [1:0]                overflow_event,
  input  logic [1:0]                framing_event,
  input  logic [1:0]                stray_config_event,

  // Settings
  output logic [1:0][6:0]           local_die,
  output logic [1:0][8:0]           frame_length,
  output logic [1:0][8:0]           share,
  output logic [1:0][8:0]           credit_init,
  output logic [1:0]                load_credit,
  output logic [1:0][NUM_DIES-1:0]  mask,

  // Routing table access
  output logic                      route_write_valid,
  output logic [6:0]                route_write_die,
  output logic [1:0]                route_write_port,
  output logic [6:0]                route_read_die,
  input  logic [1:0]                route_read_port
);

endmodule
