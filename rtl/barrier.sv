// Barrier unit

module barrier #(
  parameter int NUM_DIES      = 64,
  parameter int INFLIGHT_BITS = 5
) (
  input  logic                      clk,
  input  logic                      rst,

  // Configuration
  input  logic [1:0][6:0]           local_die,
  input  logic [1:0][8:0]           frame_length,
  input  logic [1:0][8:0]           share,
  input  logic [1:0][NUM_DIES-1:0]  mask,

  // Count lanes from the crossbar
  input  logic [3:0]                count_valid,
  input  logic [3:0]                count_die,
  input  logic [3:0]                count_marker,
  input  logic [3:0][6:0]           count_src,
  input  logic [3:0]                count_parity,
  input  logic [3:0][8:0]           count_field,

  // Frame assemblers, one for each local die
  input  logic [1:0]                retire_valid,
  input  logic [1:0]                retire_parity,
  output logic [1:0]                release_valid,
  output logic [1:0]                release_parity,
  output logic [1:0][8:0]           release_length,
  input  logic [1:0]                drain_done,

  // Credit flits, with their route
  output logic [6:0]                credit_lookup_die,
  input  logic [1:0]                credit_lookup_port,
  output logic [3:0]                credit_out_valid,
  output logic [31:0]               credit_out_header,
  input  logic [3:0]                credit_out_ready
);

  import skardu_pkg::*;

  // Slot k of a source is local die k[1] and parity k[0]
  localparam int SLOTS = 4;

  function automatic logic [NUM_DIES-1:0] lowest_one(input logic [NUM_DIES-1:0] bits);
    logic [NUM_DIES-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < NUM_DIES; step = step * 2)
      prefix = prefix | (prefix << step);
    return bits & ~(prefix << 1);
  endfunction

  function automatic logic [6:0] encode(input logic [NUM_DIES-1:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < NUM_DIES; i++)
      if (onehot[i])
        index = index | 7'(i);
    return index;
  endfunction

  // ---------------------------------------------------------------
  // Lane merge, cycle 2

  logic [3:0][3:0]       same_entry;
  logic [3:0]            lane_lead;
  logic [3:0][2:0]       lane_data;
  logic [3:0]            lane_marker;
  logic [3:0][8:0]       lane_marker_count;
  logic [3:0][1:0]       lane_slot_index;
  logic [SLOTS-1:0][2:0] inflight_step;

  // Compare the entry keys of every pair of lanes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_slot_index[i] = {count_die[i], count_parity[i]};
      for (int j = 0; j < 4; j++)
        same_entry[i][j] = count_valid[i] && count_valid[j]
                           && count_src[i] == count_src[j]
                           && count_parity[i] == count_parity[j]
                           && count_die[i] == count_die[j];
    end
  end

  // Sum each group into its lowest lane
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic found;
      lane_lead[i] = count_valid[i];
      for (int j = 0; j < i; j++)
        if (same_entry[i][j])
          lane_lead[i] = 1'b0;
      lane_data[i] = '0;
      for (int j = 0; j < 4; j++)
        lane_data[i] = lane_data[i] + 3'(same_entry[i][j] && !count_marker[j]);
      lane_marker[i] = 1'b0;
      lane_marker_count[i] = '0;
      found = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (same_entry[i][j] && count_marker[j] && !found) begin
          lane_marker[i] = 1'b1;
          lane_marker_count[i] = count_field[j];
        end
        found = found || (same_entry[i][j] && count_marker[j]);
      end
    end
  end

  // Count data flits that enter the crossbar for each slot
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      inflight_step[k] = '0;
      for (int i = 0; i < 4; i++)
        inflight_step[k] = inflight_step[k]
                           + 3'(count_valid[i] && !count_marker[i] && lane_slot_index[i] == 2'(k));
    end
  end

  logic [3:0][NUM_DIES-1:0]       merged_source_q;
  logic [3:0][SLOTS-1:0][2:0]     merged_data_q;
  logic [3:0][SLOTS-1:0]          merged_marker_q;
  logic [3:0][SLOTS-1:0][8:0]     merged_marker_count_q;
  logic [SLOTS-1:0][2:0]          inflight_step_q;

  // Register the merged lanes with the source decoded. Each lane keeps a
  // copy of its sums for every slot, zero outside its own, which spares the
  // table a slot decode and splits the fan-out of the sums four ways.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < NUM_DIES; s++)
        merged_source_q[i][s] <= count_src[i] == 7'(s);
      for (int k = 0; k < SLOTS; k++) begin
        if (rst || !lane_lead[i] || lane_slot_index[i] != 2'(k)) begin
          merged_data_q[i][k] <= '0;
          merged_marker_q[i][k] <= 1'b0;
          merged_marker_count_q[i][k] <= '0;
        end else begin
          merged_data_q[i][k] <= lane_data[i];
          merged_marker_q[i][k] <= lane_marker[i];
          merged_marker_count_q[i][k] <= lane_marker_count[i];
        end
      end
    end
    for (int k = 0; k < SLOTS; k++)
      inflight_step_q[k] <= rst ? 3'd0 : inflight_step[k];
  end

  // ---------------------------------------------------------------
  // Table update, cycle 3

  logic [NUM_DIES-1:0][SLOTS-1:0][8:0] count_q;
  logic [NUM_DIES-1:0][SLOTS-1:0][8:0] marker_count_q;
  logic [NUM_DIES-1:0][SLOTS-1:0]      seen_q;
  logic [SLOTS-1:0]                    clear_slot;

  // Add the one merged lane that hits each entry. Merging leaves at most one
  // lane for an entry, so the lanes are simply ORed.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_DIES; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [2:0] data_add;
        logic [8:0] marker_count;
        logic       marker_hit;
        data_add = '0;
        marker_count = '0;
        marker_hit = 1'b0;
        for (int i = 0; i < 4; i++) begin
          if (merged_source_q[i][s]) begin
            data_add = data_add | merged_data_q[i][k];
            marker_count = marker_count | merged_marker_count_q[i][k];
            marker_hit = marker_hit | merged_marker_q[i][k];
          end
        end
        if (rst || clear_slot[k]) begin
          count_q[s][k] <= '0;
          marker_count_q[s][k] <= '0;
          seen_q[s][k] <= 1'b0;
        end else begin
          count_q[s][k] <= count_q[s][k] + 9'(data_add);
          if (marker_hit)
            marker_count_q[s][k] <= marker_count;
          seen_q[s][k] <= seen_q[s][k] | marker_hit;
        end
      end
    end
  end

  logic [SLOTS-1:0][INFLIGHT_BITS-1:0] inflight_q;
  logic [SLOTS-1:0]                    inflight_idle_q;

  // Track data flits counted but not yet out of the crossbar
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      logic                     retire;
      logic [INFLIGHT_BITS-1:0] inflight_next;
      retire = retire_valid[k / 2] && retire_parity[k / 2] == 1'(k % 2);
      inflight_next = inflight_q[k] + INFLIGHT_BITS'(inflight_step_q[k]) - INFLIGHT_BITS'(retire);
      if (rst) begin
        inflight_q[k] <= '0;
        inflight_idle_q[k] <= 1'b1;
      end else begin
        inflight_q[k] <= inflight_next;
        inflight_idle_q[k] <= inflight_next == '0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Entry done bits, cycle 4

  logic [NUM_DIES-1:0][SLOTS-1:0] done_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_DIES; s++)
      for (int k = 0; k < SLOTS; k++)
        done_q[s][k] <= !rst && !clear_slot[k] && seen_q[s][k] && count_q[s][k] == marker_count_q[s][k];
  end

  // ---------------------------------------------------------------
  // Completion over the source mask, cycle 5

  // A die with an empty mask has no frames, so it never completes.

  logic [SLOTS-1:0] complete_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      logic all_done;
      all_done = 1'b1;
      for (int s = 0; s < NUM_DIES; s++)
        if (mask[k / 2][s] && !done_q[s][k])
          all_done = 1'b0;
      complete_q[k] <= !rst && !clear_slot[k] && all_done && |mask[k / 2];
    end
  end

  // ---------------------------------------------------------------
  // Release decision, cycle 6

  logic [1:0]                expected_parity_q;
  logic [1:0]                drain_pending_q;
  logic [1:0][NUM_DIES-1:0]  remaining_q;
  logic [1:0]                walk_busy;
  logic [1:0]                release_now;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [1:0] slot;
      slot = {1'(d), expected_parity_q[d]};
      walk_busy[d] = |remaining_q[d];
      release_now[d] = complete_q[slot] && inflight_idle_q[slot]
                       && !drain_pending_q[d] && !walk_busy[d];
    end
    for (int k = 0; k < SLOTS; k++)
      clear_slot[k] = release_now[k / 2] && expected_parity_q[k / 2] == 1'(k % 2);
  end

  logic [1:0]      release_valid_q;
  logic [1:0]      release_parity_q;
  logic [1:0][8:0] release_length_q;

  // Release the frame and flip the expected parity
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (rst) begin
        release_valid_q[d] <= 1'b0;
        release_parity_q[d] <= 1'b0;
        release_length_q[d] <= 9'd256;
        expected_parity_q[d] <= 1'b0;
        drain_pending_q[d] <= 1'b0;
      end else begin
        release_valid_q[d] <= release_now[d];
        release_parity_q[d] <= expected_parity_q[d];
        if (frame_length[d] == 9'd0 || frame_length[d] > 9'd256)
          release_length_q[d] <= 9'd256;
        else
          release_length_q[d] <= frame_length[d];
        expected_parity_q[d] <= expected_parity_q[d] ^ release_now[d];
        drain_pending_q[d] <= release_now[d] || (drain_pending_q[d] && !drain_done[d]);
      end
    end
  end

  assign release_valid = release_valid_q;
  assign release_parity = release_parity_q;
  assign release_length = release_length_q;

  // ---------------------------------------------------------------
  // Credit flits, built in cycle 7

  // A release loads its first source straight from the mask, so that the
  // first credit flit does not wait for the walk registers.
  logic [1:0][NUM_DIES-1:0] mask_first;
  logic [1:0][NUM_DIES-1:0] remaining_first;
  logic [1:0]               walk_start;

  logic       next_valid_q;
  logic [6:0] next_dest_q;
  logic [6:0] next_source_q;
  logic       next_parity_q;
  logic [8:0] next_share_q;

  logic [1:0][6:0] walk_source_q;
  logic [1:0]      walk_parity_q;
  logic [1:0][8:0] walk_share_q;

  logic [3:0]  offer_valid_q;
  logic [31:0] offer_header_q;

  logic offer_taken;
  logic offer_load;
  logic next_free;
  logic [3:0] pick;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      mask_first[d] = lowest_one(mask[d]);
      remaining_first[d] = lowest_one(remaining_q[d]);
      walk_start[d] = release_now[d] && |mask[d];
    end
    offer_taken = |(offer_valid_q & credit_out_ready);
    offer_load = next_valid_q && (offer_valid_q == '0 || offer_taken);
    next_free = !next_valid_q || offer_load;
    pick[0] = next_free && walk_start[0];
    pick[1] = next_free && !walk_start[0] && walk_start[1];
    pick[2] = next_free && !walk_start[0] && !walk_start[1] && walk_busy[0];
    pick[3] = next_free && !walk_start[0] && !walk_start[1] && !walk_busy[0] && walk_busy[1];
  end

  // Walk the source mask of each release
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (rst) begin
        remaining_q[d] <= '0;
      end else if (release_now[d]) begin
        remaining_q[d] <= mask[d] & ~(pick[d] ? mask_first[d] : '0);
        walk_source_q[d] <= local_die[d];
        walk_parity_q[d] <= !expected_parity_q[d];
        walk_share_q[d] <= share[d];
      end else if (pick[2 + d]) begin
        remaining_q[d] <= remaining_q[d] & ~remaining_first[d];
      end
    end
  end

  // Pick the next credit flit
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
      next_dest_q <= '0;
    end else if (pick[0] || pick[1]) begin
      next_valid_q <= 1'b1;
      next_dest_q <= encode(mask_first[pick[1]]);
      next_source_q <= local_die[pick[1]];
      next_parity_q <= !expected_parity_q[pick[1]];
      next_share_q <= share[pick[1]];
    end else if (pick[2] || pick[3]) begin
      next_valid_q <= 1'b1;
      next_dest_q <= encode(remaining_first[pick[3]]);
      next_source_q <= walk_source_q[pick[3]];
      next_parity_q <= walk_parity_q[pick[3]];
      next_share_q <= walk_share_q[pick[3]];
    end else if (offer_load) begin
      next_valid_q <= 1'b0;
    end
  end

  assign credit_lookup_die = next_dest_q;

  // Offer the flit at its route, held until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid_q <= '0;
      offer_header_q <= '0;
    end else if (offer_load) begin
      offer_valid_q <= 4'b0001 << credit_lookup_port;
      offer_header_q <= {FLIT_CREDIT, next_dest_q, next_source_q, next_parity_q, next_share_q, 6'b0};
    end else if (offer_taken) begin
      offer_valid_q <= '0;
    end
  end

  assign credit_out_valid = offer_valid_q;
  assign credit_out_header = offer_header_q;

  // Check the in-flight counters
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < SLOTS; k++)
        assert (32'(inflight_q[k]) + 32'(inflight_step_q[k]) < (1 << INFLIGHT_BITS));
    end
  end

endmodule
