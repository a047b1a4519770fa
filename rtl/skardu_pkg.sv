// Skardu-ELF shared definitions

package skardu_pkg;

  // Flit and word sizes
  localparam int FLIT_BITS    = 288;
  localparam int HEADER_BITS  = 32;
  localparam int PAYLOAD_BITS = 256;
  localparam int WORD_BITS    = 64;
  localparam int DIE_BITS     = 7;
  localparam int FIELD_BITS   = 9;

  // Flit types, header bits 31:30
  localparam logic [1:0] FLIT_DATA   = 2'd0;
  localparam logic [1:0] FLIT_MARKER = 2'd1;
  localparam logic [1:0] FLIT_CREDIT = 2'd2;
  localparam logic [1:0] FLIT_CONFIG = 2'd3;

  // Header field positions
  localparam int HDR_TYPE_LSB   = 30;
  localparam int HDR_DEST_LSB   = 23;
  localparam int HDR_SRC_LSB    = 16;
  localparam int HDR_PARITY     = 15;
  localparam int HDR_FIELD_LSB  = 6;
  localparam int HDR_WRITE      = 5;

  // Receive header word kinds, data bits 63:60 of a word with the frame lane high
  localparam logic [3:0] RX_WORD_FLIT     = 4'd0;
  localparam logic [3:0] RX_WORD_LINK_ACK = 4'd1;

  // Transmit word kinds, data bits 63:60 of a word that starts with the frame lane high
  localparam logic [3:0] TX_WORD_FRAME         = 4'd1;
  localparam logic [3:0] TX_WORD_CREDIT        = 4'd2;
  localparam logic [3:0] TX_WORD_LINK_CREDIT   = 4'd3;
  localparam logic [3:0] TX_WORD_CONFIG_ANSWER = 4'd4;
  localparam logic [3:0] TX_WORD_RESTART       = 4'd5;

  // Crossbar ports
  localparam int XBAR_PORTS   = 4;
  localparam int PORT_DIE_A   = 0;
  localparam int PORT_DIE_B   = 1;
  localparam int PORT_ADPT_A  = 2;
  localparam int PORT_ADPT_B  = 3;

  // Frame slots
  localparam int SLOT_FLITS   = 256;
  localparam int SLOT_MACROS  = 4;

  // Receive buffer and link credits
  localparam int RX_FIFO_WORDS    = 16;
  localparam int RX_QUEUE_FLITS   = 2;
  localparam int LINK_CREDITS     = 6;

  // Gap kept idle on the transmit lanes after a core reset, longer than any frame's payload
  localparam int RESTART_IDLE_CYCLES = 1040;
  localparam int RESTART_SPACING_CYCLES = 64;

  function automatic logic [1:0] header_type(input logic [HEADER_BITS-1:0] header);
    return header[HDR_TYPE_LSB +: 2];
  endfunction

  function automatic logic [DIE_BITS-1:0] header_dest(input logic [HEADER_BITS-1:0] header);
    return header[HDR_DEST_LSB +: DIE_BITS];
  endfunction

  function automatic logic [DIE_BITS-1:0] header_src(input logic [HEADER_BITS-1:0] header);
    return header[HDR_SRC_LSB +: DIE_BITS];
  endfunction

  function automatic logic header_parity(input logic [HEADER_BITS-1:0] header);
    return header[HDR_PARITY];
  endfunction

  function automatic logic [FIELD_BITS-1:0] header_field(input logic [HEADER_BITS-1:0] header);
    return header[HDR_FIELD_LSB +: FIELD_BITS];
  endfunction

endpackage
