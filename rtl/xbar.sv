// 4x4 crossbar

module xbar (
  input  logic              clk,
  input  logic              rst,

  // Inputs: die A, die B, adapter A, adapter B
  input  logic [3:0]        in_valid,
  input  logic [3:0][287:0] in_flit,
  output logic [3:0]        in_ready,

  // Route lookup
  output logic [3:0][6:0]   lookup_die,
  input  logic [3:0][1:0]   lookup_port,

  // Outputs: frame assembler A, frame assembler B, adapter A, adapter B
  output logic [3:0]        out_valid,
  output logic [3:0][287:0] out_flit,
  input  logic [3:0]        out_ready,

  // Barrier count lanes, one for each input, at the lookup stage
  output logic [3:0]        count_valid,
  output logic [3:0]        count_die,
  output logic [3:0]        count_marker,
  output logic [3:0][6:0]   count_src,
  output logic [3:0]        count_parity,
  output logic [3:0][8:0]   count_field
);

  import skardu_pkg::*;

  // Input queues of two entries, head in a fixed register
  logic [3:0]        head_valid_q;
  logic [3:0][287:0] head_flit_q;
  logic [3:0]        head_looked_q;
  logic [3:0][1:0]   head_port_q;
  logic [3:0]        tail_valid_q;
  logic [3:0][287:0] tail_flit_q;
  logic [3:0]        in_ready_q;

  // Looked-up flits waiting for their output
  logic [3:0]        wait_valid_q;
  logic [3:0][287:0] wait_flit_q;
  logic [3:0][1:0]   wait_port_q;

  // Output queues of two entries at the switch
  logic [3:0]        switch_head_valid_q;
  logic [3:0][287:0] switch_head_flit_q;
  logic [3:0]        switch_tail_valid_q;
  logic [3:0][287:0] switch_tail_flit_q;
  logic [3:0][1:0]   last_grant_q;

  // Repeaters next to the receiving unit
  logic [3:0]        repeat_valid_q;
  logic [3:0][287:0] repeat_flit_q;

  logic [3:0]        push;
  logic [3:0]        head_advance;
  logic [3:0]        wait_take;
  logic [3:0][1:0]   head_route;
  logic [3:0][3:0]   grant;
  logic [3:0]        wait_grant;
  logic [3:0]        switch_push;
  logic [3:0]        switch_pop;
  logic [3:0][287:0] switch_in;

  // ---------------------------------------------------------------
  // Route lookup and count lanes, cycle 2

  // Count each flit at its first lookup only, and keep that route while it
  // waits, so that a ROUTE write cannot move a flit that was already counted.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [31:0] header;
      header = head_flit_q[i][31:0];
      lookup_die[i] = header_dest(header);
      head_route[i] = head_looked_q[i] ? head_port_q[i] : lookup_port[i];
      count_valid[i] = head_valid_q[i] && !head_looked_q[i]
                       && (header_type(header) == FLIT_DATA || header_type(header) == FLIT_MARKER)
                       && !lookup_port[i][1];
      count_die[i] = lookup_port[i][0];
      count_marker[i] = header_type(header) == FLIT_MARKER;
      count_src[i] = header_src(header);
      count_parity[i] = header_parity(header);
      count_field[i] = header_field(header);
    end
  end

  // ---------------------------------------------------------------
  // Arbitration, cycle 3

  // Grant each output round-robin, starting after the last input granted
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic found;
      grant[k] = '0;
      found = 1'b0;
      for (int step = 1; step <= 4; step++) begin
        logic [1:0] input_index;
        input_index = last_grant_q[k] + 2'(step);
        if (!found && wait_valid_q[input_index] && wait_port_q[input_index] == 2'(k)
            && !switch_tail_valid_q[k]) begin
          grant[k][input_index] = 1'b1;
          found = 1'b1;
        end
      end
      switch_push[k] = found;
    end
    for (int i = 0; i < 4; i++) begin
      wait_grant[i] = grant[0][i] || grant[1][i] || grant[2][i] || grant[3][i];
      wait_take[i] = !wait_valid_q[i] || wait_grant[i];
      head_advance[i] = !head_valid_q[i] || wait_take[i];
      push[i] = in_valid[i] && in_ready_q[i];
    end
  end

  assign in_ready = in_ready_q;

  // Select the granted flit for each output
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      switch_in[k] = '0;
      for (int i = 0; i < 4; i++)
        if (grant[k][i])
          switch_in[k] = switch_in[k] | wait_flit_q[i];
    end
  end

  // ---------------------------------------------------------------
  // Input side registers

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        head_valid_q[i] <= 1'b0;
        head_looked_q[i] <= 1'b0;
        tail_valid_q[i] <= 1'b0;
        in_ready_q[i] <= 1'b0;
        wait_valid_q[i] <= 1'b0;
      end else begin
        // Move the queue forward. The ready register repeats the tail's
        // emptiness so that the tail enables do not load the ready output.
        if (head_advance[i]) begin
          head_valid_q[i] <= tail_valid_q[i] || push[i];
          head_looked_q[i] <= 1'b0;
          tail_valid_q[i] <= 1'b0;
          in_ready_q[i] <= 1'b1;
        end else begin
          head_looked_q[i] <= 1'b1;
          tail_valid_q[i] <= tail_valid_q[i] || push[i];
          in_ready_q[i] <= !(tail_valid_q[i] || push[i]);
        end

        // Load the lookup stage
        if (head_valid_q[i] && wait_take[i])
          wait_valid_q[i] <= 1'b1;
        else if (wait_grant[i])
          wait_valid_q[i] <= 1'b0;
      end

      if (head_advance[i])
        head_flit_q[i] <= tail_valid_q[i] ? tail_flit_q[i] : in_flit[i];
      if (!head_advance[i] && push[i])
        tail_flit_q[i] <= in_flit[i];
      if (!head_looked_q[i])
        head_port_q[i] <= lookup_port[i];
      if (wait_take[i]) begin
        wait_flit_q[i] <= head_flit_q[i];
        wait_port_q[i] <= head_route[i];
      end
    end
  end

  // ---------------------------------------------------------------
  // Output side registers

  always_comb begin
    for (int k = 0; k < 4; k++)
      switch_pop[k] = switch_head_valid_q[k] && (!repeat_valid_q[k] || out_ready[k]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        switch_head_valid_q[k] <= 1'b0;
        switch_tail_valid_q[k] <= 1'b0;
        repeat_valid_q[k] <= 1'b0;
        last_grant_q[k] <= 2'd3;
      end else begin
        // Move the output queue forward
        if (switch_pop[k] || !switch_head_valid_q[k]) begin
          switch_head_valid_q[k] <= switch_tail_valid_q[k] || switch_push[k];
          switch_tail_valid_q[k] <= 1'b0;
        end else begin
          switch_tail_valid_q[k] <= switch_tail_valid_q[k] || switch_push[k];
        end

        // Remember the input granted
        for (int i = 0; i < 4; i++)
          if (grant[k][i])
            last_grant_q[k] <= 2'(i);

        // Pass the head to the repeater
        if (switch_pop[k])
          repeat_valid_q[k] <= 1'b1;
        else if (out_ready[k])
          repeat_valid_q[k] <= 1'b0;
      end

      if (switch_pop[k] || !switch_head_valid_q[k])
        switch_head_flit_q[k] <= switch_tail_valid_q[k] ? switch_tail_flit_q[k] : switch_in[k];
      if (switch_head_valid_q[k] && !switch_pop[k] && switch_push[k])
        switch_tail_flit_q[k] <= switch_in[k];
      if (switch_pop[k])
        repeat_flit_q[k] <= switch_head_flit_q[k];
    end
  end

  assign out_valid = repeat_valid_q;
  assign out_flit = repeat_flit_q;

endmodule
