// Flit packer and credit counters

module flit_packer
  import skardu_pkg::*;
#(
  parameter int NUM_DIES = 64
) (
  input  logic         clk,
  input  logic         rst,

  // Words from the receive FIFO
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_header,
  output logic         word_ready,
  input  logic         fifo_closed,

  // Crossbar input
  output logic         flit_valid,
  output logic [287:0] flit,
  input  logic         flit_ready,

  // Configuration requests
  output logic         config_valid,
  output logic         config_write,
  output logic [8:0]   config_address,
  output logic [31:0]  config_write_data,
  input  logic         config_ready,

  // Credits granted to this die
  input  logic         credit_apply,
  input  logic [31:0]  credit_header,
  input  logic         load_credit,
  input  logic [8:0]   credit_init,

  // Link credits and restart
  input  logic         restart_sent,
  input  logic         restart_sent_step,
  output logic         start_wanted,
  output logic         link_credit_return,
  output logic         buffer_empty
);

  // A table entry holds the open flag above a 9-bit credit count
  localparam int ENTRY_BITS = FIELD_BITS + 1;
  localparam int INDEX_BITS = DIE_BITS + 1;
  localparam int TABLE_ENTRIES = 2 * NUM_DIES;
  localparam logic [2:0] ASSEMBLY_COMPLETE = 3'd5;

  function automatic logic [INDEX_BITS-1:0] credit_index(input logic [HEADER_BITS-1:0] header);
    return {header_dest(header), header_parity(header)};
  endfunction

  function automatic logic die_known(input logic [DIE_BITS-1:0] die);
    return 32'(die) < NUM_DIES;
  endfunction

  // Table writes of this cycle
  logic                  load_all;
  logic [INDEX_BITS-1:0] apply_index;
  logic [ENTRY_BITS-1:0] apply_value;
  logic                  send_write;
  logic [INDEX_BITS-1:0] send_index;
  logic [ENTRY_BITS-1:0] send_value;

  // Give the value an entry holds after this cycle's writes
  function automatic logic [ENTRY_BITS-1:0] entry_after_writes(
    input logic [INDEX_BITS-1:0] index,
    input logic [ENTRY_BITS-1:0] value
  );
    if (load_all) begin
      return index[0] ? '0 : {1'b1, credit_init};
    end else if (credit_apply && index == apply_index) begin
      return apply_value;
    end else if (send_write && index == send_index) begin
      return send_value;
    end
    return value;
  endfunction

  logic                  link_up;
  logic                  restart_waiting;
  logic                  restart_step;
  logic [2:0]            assembly_count;
  logic [287:0]          assembly_flit;
  logic [1:0]            queue_valid;
  logic [287:0]          queue_flit [2];
  logic [ENTRY_BITS-1:0] queue_entry [2];
  logic [ENTRY_BITS-1:0] credit_table [TABLE_ENTRIES];
  logic [1:0]            credits_owed;

  // Classify the incoming word
  logic link_ack_word;
  logic ack_expected;
  logic flit_start_word;
  logic assembly_partial;
  logic assembly_complete;
  logic move_to_queue;
  logic take_word;
  logic [2:0] count_after_move;

  assign link_ack_word = word_header && word_data[63:60] == RX_WORD_LINK_ACK;
  assign flit_start_word = word_header && word_data[63:60] == RX_WORD_FLIT;
  assign ack_expected = take_word && link_ack_word && restart_waiting && word_data[0] == restart_step;
  assign assembly_complete = assembly_count == ASSEMBLY_COMPLETE;
  assign assembly_partial = assembly_count != 3'd0 && !assembly_complete;
  assign move_to_queue = assembly_complete && !queue_valid[1];
  assign count_after_move = move_to_queue ? 3'd0 : assembly_count;
  assign word_ready = !link_up || !assembly_complete || move_to_queue;
  assign take_word = word_valid && word_ready;

  // Assemble header and payload words
  logic [2:0] count_next;
  logic       drop_partial;
  logic       store_header;
  logic       store_payload;

  always_comb begin
    count_next = count_after_move;
    drop_partial = 1'b0;
    store_header = 1'b0;
    store_payload = 1'b0;
    if (fifo_closed) begin
      if (assembly_partial) begin
        count_next = 3'd0;
      end
    end else if (take_word && link_up) begin
      if (word_header) begin
        drop_partial = assembly_partial;
        store_header = flit_start_word;
        count_next = flit_start_word ? 3'd1 : 3'd0;
      end else if (count_after_move != 3'd0) begin
        store_payload = 1'b1;
        count_next = count_after_move + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_count <= 3'd0;
    end else begin
      assembly_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_flit <= '0;
    end else if (store_header) begin
      assembly_flit[HEADER_BITS-1:0] <= word_data[HEADER_BITS-1:0];
    end else if (store_payload) begin
      for (int k = 0; k < 4; k++) begin
        if (assembly_count == 3'(k + 1)) begin
          assembly_flit[HEADER_BITS + WORD_BITS * k +: WORD_BITS] <= word_data;
        end
      end
    end
  end

  // Follow the two restart steps
  // Nothing outlives a reset, so an acknowledgment taken after one may answer a restart word from
  // before it. Only the acknowledgment of a step-1 word sent after the step-0 word was answered
  // brings the link up, and an acknowledgment counts only for the restart word sent last.
  always_ff @(posedge clk) begin
    if (rst || fifo_closed) begin
      link_up <= 1'b0;
      restart_waiting <= 1'b0;
      restart_step <= 1'b0;
      start_wanted <= 1'b0;
    end else if (restart_sent) begin
      link_up <= 1'b0;
      restart_waiting <= 1'b1;
      restart_step <= restart_sent_step;
      start_wanted <= 1'b0;
    end else if (ack_expected) begin
      link_up <= restart_step;
      restart_waiting <= 1'b0;
      start_wanted <= !restart_step;
    end
  end

  // Read the credit entry of the flit in assembly
  logic [INDEX_BITS-1:0] assembly_index;
  logic [ENTRY_BITS-1:0] assembly_entry;
  logic [ENTRY_BITS-1:0] assembly_entry_next;

  assign assembly_index = credit_index(assembly_flit[HEADER_BITS-1:0]);
  always_comb begin
    assembly_entry = '0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (assembly_index == INDEX_BITS'(i)) begin
        assembly_entry = credit_table[i];
      end
    end
  end

  always_comb begin
    assembly_entry_next = entry_after_writes(assembly_index, assembly_entry);
  end

  // Decide on the head of the queue from its own copy of the entry
  logic [HEADER_BITS-1:0] head_header;
  logic [1:0]             head_type;
  logic                   head_open;
  logic [8:0]             head_credit;
  logic                   head_counted;
  logic                   head_known;
  logic                   head_drop;
  logic                   head_pop;

  assign head_header = queue_flit[0][HEADER_BITS-1:0];
  assign head_type = header_type(head_header);
  assign head_open = queue_entry[0][FIELD_BITS];
  assign head_credit = queue_entry[0][FIELD_BITS-1:0];
  assign head_counted = head_type == FLIT_DATA || head_type == FLIT_MARKER;
  assign head_known = die_known(header_dest(head_header));

  assign flit = queue_flit[0];
  assign flit_valid = queue_valid[0] && (head_type == FLIT_CREDIT
                    || (head_counted && head_known && head_open && (head_type == FLIT_MARKER || head_credit != 9'd0)));
  assign config_valid = queue_valid[0] && head_type == FLIT_CONFIG;
  assign config_write = head_header[HDR_WRITE];
  assign config_address = header_field(head_header);
  assign config_write_data = queue_flit[0][HEADER_BITS +: 32];

  // Drop data and markers for a die beyond the credit table
  assign head_drop = queue_valid[0] && head_counted && !head_known;
  assign head_pop = (flit_valid && flit_ready) || (config_valid && config_ready) || head_drop;

  // Write back the head's entry when it is sent
  assign load_all = rst || load_credit;
  assign apply_index = {header_src(credit_header), header_parity(credit_header)};
  assign apply_value = {1'b1, header_field(credit_header)};
  assign send_write = flit_valid && flit_ready && head_counted;
  assign send_index = credit_index(head_header);
  assign send_value = head_type == FLIT_DATA ? {1'b1, head_credit - 9'd1} : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      credit_table[i] <= entry_after_writes(INDEX_BITS'(i), credit_table[i]);
    end
  end

  // Shift the queue; every entry keeps its credit copy current
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
      queue_flit[0] <= '0;
      queue_flit[1] <= '0;
      queue_entry[0] <= '0;
      queue_entry[1] <= '0;
    end else begin
      queue_entry[0] <= entry_after_writes(credit_index(queue_flit[0][HEADER_BITS-1:0]), queue_entry[0]);
      queue_entry[1] <= entry_after_writes(credit_index(queue_flit[1][HEADER_BITS-1:0]), queue_entry[1]);
      if (head_pop) begin
        queue_valid[0] <= queue_valid[1] || move_to_queue;
        queue_valid[1] <= 1'b0;
        if (queue_valid[1]) begin
          queue_flit[0] <= queue_flit[1];
          queue_entry[0] <= entry_after_writes(credit_index(queue_flit[1][HEADER_BITS-1:0]), queue_entry[1]);
        end else if (move_to_queue) begin
          queue_flit[0] <= assembly_flit;
          queue_entry[0] <= assembly_entry_next;
        end
      end else if (move_to_queue) begin
        if (queue_valid[0]) begin
          queue_valid[1] <= 1'b1;
          queue_flit[1] <= assembly_flit;
          queue_entry[1] <= assembly_entry_next;
        end else begin
          queue_valid[0] <= 1'b1;
          queue_flit[0] <= assembly_flit;
          queue_entry[0] <= assembly_entry_next;
        end
      end
    end
  end

  // Return one link credit for every flit that leaves, dropped partial flits included
  logic [2:0] credit_total;

  assign credit_total = 3'(credits_owed) + 3'(head_pop) + 3'(drop_partial);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 2'd0;
      link_credit_return <= 1'b0;
    end else begin
      credits_owed <= credit_total == 3'd0 ? 2'd0 : 2'(credit_total - 3'd1);
      link_credit_return <= credit_total != 3'd0;
    end
  end

  assign buffer_empty = assembly_count == 3'd0 && queue_valid == 2'b00;

endmodule
