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
  input  logic [3:0]                stray_config_event,
  input  logic [1:0]                release_event,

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

  // Register addresses
  localparam logic [8:0] ADDR_ID           = 9'h000;
  localparam logic [8:0] ADDR_STATUS       = 9'h001;
  localparam logic [8:0] ADDR_LOCAL_DIE    = 9'h002;
  localparam logic [8:0] ADDR_FRAME_LENGTH = 9'h003;
  localparam logic [8:0] ADDR_SHARE        = 9'h004;
  localparam logic [8:0] ADDR_CREDIT_INIT  = 9'h005;
  localparam logic [8:0] ADDR_CONTROL      = 9'h006;
  localparam logic [8:0] ADDR_RELEASES_A   = 9'h007;
  localparam logic [8:0] ADDR_RELEASES_B   = 9'h008;
  localparam logic [8:0] ADDR_MASK_A       = 9'h010;
  localparam logic [8:0] ADDR_MASK_B       = 9'h018;

  localparam logic [31:0] ID_VALUE   = {16'h5E1F, 8'h00, 8'(NUM_DIES)};
  localparam int          MASK_WORDS = 3;

  // Request register, one request a cycle
  logic        pending_valid_q;
  logic        pending_owner_q;
  logic        pending_write_q;
  logic [8:0]  pending_address_q;
  logic [31:0] pending_data_q;

  // Answer registers, one for each die
  logic [1:0]       answer_valid_q;
  logic [1:0][8:0]  answer_address_q;
  logic [1:0][31:0] answer_data_q;

  // Settings
  logic [4:0]                status_q;
  logic [1:0][6:0]           local_die_q;
  logic [1:0][8:0]           frame_length_q;
  logic [1:0][8:0]           share_q;
  logic [1:0][8:0]           credit_init_q;
  logic [1:0]                load_credit_q;
  logic [1:0][NUM_DIES-1:0]  mask_q;
  logic [1:0][15:0]          releases_q;

  logic [1:0] busy;
  logic [1:0] accept;

  // ---------------------------------------------------------------
  // Request acceptance

  // Take die A's request ahead of die B's when both are offered
  always_comb begin
    for (int r = 0; r < 2; r++)
      busy[r] = answer_valid_q[r] || (pending_valid_q && pending_owner_q == 1'(r));
    request_ready[0] = !busy[0];
    request_ready[1] = !busy[1] && !(request_valid[0] && !busy[0]);
    accept = request_valid & request_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b0;
      pending_owner_q <= 1'b0;
    end else begin
      pending_valid_q <= |accept;
      pending_owner_q <= !accept[0];
    end
    pending_write_q <= accept[0] ? request_write[0] : request_write[1];
    pending_address_q <= accept[0] ? request_address[0] : request_address[1];
    pending_data_q <= accept[0] ? request_data[0] : request_data[1];
  end

  // ---------------------------------------------------------------
  // Access, one cycle after acceptance

  logic                     write_now;
  logic [4:0]               status_next;
  logic [1:0][6:0]          local_die_next;
  logic [1:0][8:0]          frame_length_next;
  logic [1:0][8:0]          share_next;
  logic [1:0][8:0]          credit_init_next;
  logic [1:0][NUM_DIES-1:0] mask_next;
  logic [1:0][15:0]         releases_kept;
  logic [1:0][15:0]         releases_next;
  logic                     route_tracked;
  logic [31:0]              read_value;

  // Work out every register after this cycle's access and events
  always_comb begin
    logic [4:0] events;
    logic [4:0] cleared;
    write_now = pending_valid_q && pending_write_q;
    events = {|stray_config_event, framing_event, overflow_event};
    cleared = write_now && pending_address_q == ADDR_STATUS ? pending_data_q[4:0] : 5'd0;
    status_next = (status_q & ~cleared) | events;

    // Count releases after a clearing write, so that a release in the same cycle is kept
    // The release pulse comes from the barrier, across the block, so it only selects between the
    // count and the count plus one, both ready from this block's registers.
    for (int d = 0; d < 2; d++) begin
      releases_kept[d] = releases_q[d];
      if (write_now && pending_address_q == (d == 0 ? ADDR_RELEASES_A : ADDR_RELEASES_B))
        releases_kept[d] = 16'd0;
      releases_next[d] = release_event[d] ? releases_kept[d] + 16'd1 : releases_kept[d];
    end

    local_die_next = local_die_q;
    frame_length_next = frame_length_q;
    share_next = share_q;
    credit_init_next = credit_init_q;
    mask_next = mask_q;
    if (write_now) begin
      case (pending_address_q)
        ADDR_LOCAL_DIE: begin
          local_die_next[0] = pending_data_q[6:0];
          local_die_next[1] = pending_data_q[14:8];
        end
        ADDR_FRAME_LENGTH: begin
          frame_length_next[0] = pending_data_q[8:0];
          frame_length_next[1] = pending_data_q[24:16];
        end
        ADDR_SHARE: begin
          share_next[0] = pending_data_q[8:0];
          share_next[1] = pending_data_q[24:16];
        end
        ADDR_CREDIT_INIT: begin
          credit_init_next[0] = pending_data_q[8:0];
          credit_init_next[1] = pending_data_q[24:16];
        end
        default: begin
        end
      endcase
      for (int d = 0; d < 2; d++)
        for (int w = 0; w < MASK_WORDS; w++)
          if (pending_address_q == (d == 0 ? ADDR_MASK_A : ADDR_MASK_B) + 9'(w))
            for (int b = 0; b < 32; b++)
              if (32 * w + b < NUM_DIES)
                mask_next[d][(32 * w + b) % NUM_DIES] = pending_data_q[b];
    end
  end

  // Route the ROUTE range to the table
  always_comb begin
    route_tracked = pending_address_q[8] && {1'b0, pending_address_q[7:0]} < 9'(NUM_DIES);
    route_write_valid = write_now && route_tracked;
    route_write_die = pending_address_q[6:0];
    route_write_port = pending_data_q[1:0];
    route_read_die = pending_address_q[6:0];
  end

  // Read the register after the access
  always_comb begin
    logic [1:0][MASK_WORDS*32-1:0] mask_view;
    for (int d = 0; d < 2; d++)
      mask_view[d] = (MASK_WORDS * 32)'(mask_next[d]);
    read_value = '0;
    case (pending_address_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = {27'd0, status_next};
      ADDR_LOCAL_DIE:    read_value = {17'd0, local_die_next[1], 1'b0, local_die_next[0]};
      ADDR_FRAME_LENGTH: read_value = {7'd0, frame_length_next[1], 7'd0, frame_length_next[0]};
      ADDR_SHARE:        read_value = {7'd0, share_next[1], 7'd0, share_next[0]};
      ADDR_CREDIT_INIT:  read_value = {7'd0, credit_init_next[1], 7'd0, credit_init_next[0]};
      ADDR_RELEASES_A:   read_value = {16'd0, releases_next[0]};
      ADDR_RELEASES_B:   read_value = {16'd0, releases_next[1]};
      default: begin
      end
    endcase
    for (int d = 0; d < 2; d++)
      for (int w = 0; w < MASK_WORDS; w++)
        if (pending_address_q == (d == 0 ? ADDR_MASK_A : ADDR_MASK_B) + 9'(w))
          read_value = mask_view[d][32 * w +: 32];
    if (pending_address_q[8] && route_tracked)
      read_value = {30'd0, pending_write_q ? pending_data_q[1:0] : route_read_port};
  end

  // ---------------------------------------------------------------
  // Registers

  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= '0;
      local_die_q[0] <= 7'd0;
      local_die_q[1] <= 7'd1;
      frame_length_q[0] <= 9'd256;
      frame_length_q[1] <= 9'd256;
      share_q[0] <= 9'd4;
      share_q[1] <= 9'd4;
      credit_init_q[0] <= 9'd4;
      credit_init_q[1] <= 9'd4;
      load_credit_q <= '0;
      mask_q <= '0;
      releases_q <= '0;
    end else begin
      status_q <= status_next;
      local_die_q <= local_die_next;
      frame_length_q <= frame_length_next;
      share_q <= share_next;
      credit_init_q <= credit_init_next;
      load_credit_q <= write_now && pending_address_q == ADDR_CONTROL ? pending_data_q[1:0] : 2'd0;
      mask_q <= mask_next;
      releases_q <= releases_next;
    end
  end

  // Hold each answer until its die takes it
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (rst) begin
        answer_valid_q[r] <= 1'b0;
      end else if (pending_valid_q && pending_owner_q == 1'(r)) begin
        answer_valid_q[r] <= 1'b1;
      end else if (answer_ready[r]) begin
        answer_valid_q[r] <= 1'b0;
      end
      if (pending_valid_q && pending_owner_q == 1'(r)) begin
        answer_address_q[r] <= pending_address_q;
        answer_data_q[r] <= read_value;
      end
    end
  end

  assign answer_valid = answer_valid_q;
  assign answer_address = answer_address_q;
  assign answer_data = answer_data_q;
  assign local_die = local_die_q;
  assign frame_length = frame_length_q;
  assign share = share_q;
  assign credit_init = credit_init_q;
  assign load_credit = load_credit_q;
  assign mask = mask_q;

endmodule
