// Frame assembler on two slots of four macros

module frame_asm
  import skardu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   local_die,

  // Crossbar output
  input  logic         flit_valid,
  input  logic [287:0] flit,
  output logic         flit_ready,

  // Credit flits for this die from the local barrier
  input  logic         barrier_credit_valid,
  input  logic [31:0]  barrier_credit_header,
  output logic         barrier_credit_ready,

  // Credit flits taken off toward the packer and the transmit lanes
  output logic         credit_valid,
  output logic [31:0]  credit_header,
  input  logic         credit_ready,
  output logic         credit_apply,
  output logic         stray_config_event,

  // Barrier
  output logic         retire_valid,
  output logic         retire_parity,
  input  logic         release_valid,
  input  logic         release_parity,
  input  logic [8:0]   release_length,
  output logic         drain_done,

  // Frame words toward the transmit lanes
  output logic         frame_valid,
  output logic [63:0]  frame_data,
  output logic         frame_first,
  input  logic         frame_ready
);

  localparam int SLOTS = 2;
  localparam int INDEX_BITS = 10;

  // Sort the incoming flit
  logic [1:0] incoming_type;
  logic       credit_free;
  logic       take_flit;
  logic       take_data;
  logic       take_credit;

  assign incoming_type = header_type(flit[HEADER_BITS-1:0]);
  assign credit_free = !credit_valid || credit_ready;
  assign flit_ready = credit_free;
  assign take_flit = flit_valid && flit_ready;
  assign take_data = take_flit && incoming_type == FLIT_DATA;
  assign take_credit = take_flit && incoming_type == FLIT_CREDIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_config_event <= 1'b0;
    end else begin
      stray_config_event <= take_flit && incoming_type == FLIT_CONFIG;
    end
  end

  // Take credit flits off, the crossbar's ahead of the barrier's
  assign barrier_credit_ready = credit_free && !(flit_valid && incoming_type == FLIT_CREDIT);
  assign credit_apply = credit_valid && credit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
      credit_header <= '0;
    end else if (credit_free) begin
      credit_valid <= take_credit || barrier_credit_valid;
      credit_header <= take_credit ? flit[HEADER_BITS-1:0] : barrier_credit_header;
    end
  end

  // Register data flits beside the macros
  logic                    write_valid;
  logic                    write_parity;
  logic [7:0]              write_address;
  logic [PAYLOAD_BITS-1:0] write_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_parity <= 1'b0;
      write_address <= '0;
      write_payload <= '0;
    end else begin
      write_valid <= take_data;
      write_parity <= header_parity(flit[HEADER_BITS-1:0]);
      write_address <= flit[HDR_FIELD_LSB +: 8];
      write_payload <= flit[FLIT_BITS-1:HEADER_BITS];
    end
  end

  // Retire a data flit from the barrier's in-flight count as it leaves the crossbar
  // Its macro write still comes two cycles before the first read of a drain that this count
  // lets the release decision start.
  assign retire_valid = take_data;
  assign retire_parity = header_parity(flit[HEADER_BITS-1:0]);

  // Drain state
  logic                  issue_active;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] last_index;
  logic                  drain_parity;
  logic [8:0]            drain_length;
  logic                  macro_valid;
  logic [1:0]            macro_select;
  logic                  macro_first;
  logic                  macro_last;
  logic                  read_valid;
  logic                  read_last;
  logic [WORD_BITS-1:0]  read_data [SLOTS];
  logic                  drain_valid;
  logic                  drain_first;
  logic                  drain_last;
  logic [WORD_BITS-1:0]  drain_data;
  logic [WORD_BITS-1:0]  macro_data [SLOTS][SLOT_MACROS];

  // Start a drain; lengths outside 1 to 256 act as 256
  logic       drain_busy;
  logic       start_drain;
  logic [8:0] length_clipped;

  assign drain_busy = issue_active || macro_valid || read_valid || drain_valid;
  assign start_drain = release_valid && !drain_busy;
  assign length_clipped = (release_length == 9'd0 || release_length > 9'd256) ? 9'd256 : release_length;

  // Hold the pipeline while the frame header waits for the transmit lanes
  logic hold;
  logic issue_last;

  assign hold = drain_valid && drain_first && !frame_ready;
  assign issue_last = read_index == last_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      read_index <= '0;
      last_index <= '0;
      drain_parity <= 1'b0;
      drain_length <= '0;
    end else if (start_drain) begin
      issue_active <= 1'b1;
      read_index <= '0;
      last_index <= {8'(length_clipped - 9'd1), 2'b11};
      drain_parity <= release_parity;
      drain_length <= length_clipped;
    end else if (issue_active && !hold) begin
      issue_active <= !issue_last;
      read_index <= read_index + 1'b1;
    end
  end

  // Drive the macros. A waiting header always sits over word 0 in the read
  // data register and word 1 at the macro output; re-reading macro 1 at
  // address 0 keeps that word, because ce low would lose the macro output.
  logic [SLOTS-1:0][SLOT_MACROS-1:0] macro_enable;
  logic [SLOTS-1:0]                  slot_write;
  logic [7:0]                        slot_address [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = write_valid && write_parity == 1'(s);
      slot_address[s] = slot_write[s] ? write_address : read_index[INDEX_BITS-1:2];
      for (int m = 0; m < SLOT_MACROS; m++) begin
        macro_enable[s][m] = slot_write[s]
                           || (drain_parity == 1'(s) && issue_active && !hold && read_index[1:0] == 2'(m))
                           || (drain_parity == 1'(s) && hold && m == 1);
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    for (genvar m = 0; m < SLOT_MACROS; m++) begin : gen_macro
      sram_sp_256x64 u_sram (
        .clk        (clk),
        .enable     (macro_enable[s][m]),
        .write      (slot_write[s]),
        .address    (slot_address[s]),
        .write_data (write_payload[WORD_BITS * m +: WORD_BITS]),
        .read_data  (macro_data[s][m])
      );
    end
  end

  // Follow each read through the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      macro_select <= '0;
      macro_first <= 1'b0;
      macro_last <= 1'b0;
    end else if (!hold) begin
      macro_valid <= issue_active;
      macro_select <= read_index[1:0];
      macro_first <= read_index == '0;
      macro_last <= issue_last;
    end
  end

  // Register read data in each slot's channel
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else if (!hold) begin
      read_valid <= macro_valid;
      read_last <= macro_last;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_read
    always_ff @(posedge clk) begin
      if (rst) begin
        read_data[s] <= '0;
      end else if (macro_valid && !hold && drain_parity == 1'(s)) begin
        read_data[s] <= macro_data[s][macro_select];
      end
    end
  end

  // Put the frame header out as word 0 reaches the read data register
  logic [WORD_BITS-1:0] frame_header;

  assign frame_header = {TX_WORD_FRAME, 3'b000, drain_length, drain_parity, 40'd0, local_die};

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_first <= 1'b0;
      drain_last <= 1'b0;
      drain_data <= '0;
    end else if (!hold) begin
      if (macro_valid && macro_first) begin
        drain_valid <= 1'b1;
        drain_first <= 1'b1;
        drain_last <= 1'b0;
        drain_data <= frame_header;
      end else begin
        drain_valid <= read_valid;
        drain_first <= 1'b0;
        drain_last <= read_last;
        drain_data <= read_data[drain_parity];
      end
    end
  end

  assign frame_valid = drain_valid;
  assign frame_data = drain_data;
  assign frame_first = drain_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_valid && drain_last;
    end
  end

  // Check the protocol the drain relies on
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(release_valid && drain_busy));
      assert (!(write_valid && issue_active && write_parity == drain_parity));
      assert (!hold || macro_select == 2'd1);
    end
  end

endmodule
