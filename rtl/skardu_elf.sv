// Skardu-ELF link fabric slice

module skardu_elf
  import skardu_pkg::*;
#(
  parameter int NUM_DIES = 32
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

  // Clock roots
  logic core_clk_root;
  logic rxa_clk_root;
  logic rxb_clk_root;

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (core_clk_root)
  );

  clock_mux u_rxa_clock_mux (
    .functional_clk (rxa_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (rxa_clk_root)
  );

  clock_mux u_rxb_clock_mux (
    .functional_clk (rxb_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (rxb_clk_root)
  );

  // Domain resets
  logic core_rst_early;
  logic core_rst;
  logic rxa_rst_early;
  logic rxa_rst;
  logic rxb_rst_early;
  logic rxb_rst;

  domain_reset u_core_reset (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  domain_reset u_rxa_reset (
    .clk       (rxa_clk_root),
    .rst_n_in  (rxa_rst_n),
    .rst_early (rxa_rst_early),
    .rst       (rxa_rst)
  );

  domain_reset u_rxb_reset (
    .clk       (rxb_clk_root),
    .rst_n_in  (rxb_rst_n),
    .rst_early (rxb_rst_early),
    .rst       (rxb_rst)
  );

  // Receive fronts
  logic [1:0]        word_valid;
  logic [1:0][63:0]  word_data;
  logic [1:0]        word_header;
  logic [1:0]        word_ready;
  logic [1:0]        fifo_closed;
  logic [1:0]        rx_reopened;
  logic [1:0]        overflow_event;
  logic [1:0]        framing_event;

  die_rx u_die_rx_a (
    .rx_clk         (rxa_clk_root),
    .rx_rst         (rxa_rst),
    .rx_data        (rxa_data),
    .rx_frame       (rxa_frame),
    .core_clk       (core_clk_root),
    .core_rst       (core_rst),
    .word_valid     (word_valid[0]),
    .word_data      (word_data[0]),
    .word_header    (word_header[0]),
    .word_ready     (word_ready[0]),
    .fifo_closed    (fifo_closed[0]),
    .reopened       (rx_reopened[0]),
    .overflow_event (overflow_event[0]),
    .framing_event  (framing_event[0])
  );

  die_rx u_die_rx_b (
    .rx_clk         (rxb_clk_root),
    .rx_rst         (rxb_rst),
    .rx_data        (rxb_data),
    .rx_frame       (rxb_frame),
    .core_clk       (core_clk_root),
    .core_rst       (core_rst),
    .word_valid     (word_valid[1]),
    .word_data      (word_data[1]),
    .word_header    (word_header[1]),
    .word_ready     (word_ready[1]),
    .fifo_closed    (fifo_closed[1]),
    .reopened       (rx_reopened[1]),
    .overflow_event (overflow_event[1]),
    .framing_event  (framing_event[1])
  );

  // Configuration wiring
  logic [1:0]                config_valid;
  logic [1:0]                config_write;
  logic [1:0][8:0]           config_address;
  logic [1:0][31:0]          config_write_data;
  logic [1:0]                config_ready;
  logic [1:0]                answer_valid;
  logic [1:0][8:0]           answer_address;
  logic [1:0][31:0]          answer_data;
  logic [1:0]                answer_ready;
  logic [3:0]                stray_config_event;
  logic [1:0][6:0]           local_die;
  logic [1:0][8:0]           frame_length;
  logic [1:0][8:0]           share;
  logic [1:0][8:0]           credit_init;
  logic [1:0]                load_credit;
  logic [1:0][NUM_DIES-1:0]  mask;
  logic                      route_write_valid;
  logic [6:0]                route_write_die;
  logic [1:0]                route_write_port;
  logic [6:0]                route_read_die;
  logic [1:0]                route_read_port;

  // Credit take-off toward the packers and transmit lanes
  logic [1:0]        credit_valid;
  logic [1:0][31:0]  credit_header;
  logic [1:0]        credit_ready;
  logic [1:0]        credit_apply;
  logic [1:0]        link_credit_return;
  logic [1:0]        buffer_empty;

  // Link restart steps between each packer and its transmit lanes
  logic [1:0]        restart_sent;
  logic [1:0]        restart_sent_step;
  logic [1:0]        start_wanted;

  // Crossbar wiring
  logic [3:0]        xbar_in_valid;
  logic [3:0][287:0] xbar_in_flit;
  logic [3:0]        xbar_in_ready;
  logic [3:0]        xbar_out_valid;
  logic [3:0][287:0] xbar_out_flit;
  logic [3:0]        xbar_out_ready;
  logic [3:0][6:0]   xbar_lookup_die;
  logic [3:0][1:0]   xbar_lookup_port;
  logic [3:0]        count_valid;
  logic [3:0]        count_die;
  logic [3:0]        count_marker;
  logic [3:0][6:0]   count_src;
  logic [3:0]        count_parity;
  logic [3:0][8:0]   count_field;

  // Packers
  flit_packer #(
    .NUM_DIES (NUM_DIES)
  ) u_packer_a (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .word_valid         (word_valid[0]),
    .word_data          (word_data[0]),
    .word_header        (word_header[0]),
    .word_ready         (word_ready[0]),
    .fifo_closed        (fifo_closed[0]),
    .flit_valid         (xbar_in_valid[PORT_DIE_A]),
    .flit               (xbar_in_flit[PORT_DIE_A]),
    .flit_ready         (xbar_in_ready[PORT_DIE_A]),
    .config_valid       (config_valid[0]),
    .config_write       (config_write[0]),
    .config_address     (config_address[0]),
    .config_write_data  (config_write_data[0]),
    .config_ready       (config_ready[0]),
    .credit_apply       (credit_apply[0]),
    .credit_header      (credit_header[0]),
    .load_credit        (load_credit[0]),
    .credit_init        (credit_init[0]),
    .restart_sent       (restart_sent[0]),
    .restart_sent_step  (restart_sent_step[0]),
    .start_wanted       (start_wanted[0]),
    .link_credit_return (link_credit_return[0]),
    .buffer_empty       (buffer_empty[0])
  );

  flit_packer #(
    .NUM_DIES (NUM_DIES)
  ) u_packer_b (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .word_valid         (word_valid[1]),
    .word_data          (word_data[1]),
    .word_header        (word_header[1]),
    .word_ready         (word_ready[1]),
    .fifo_closed        (fifo_closed[1]),
    .flit_valid         (xbar_in_valid[PORT_DIE_B]),
    .flit               (xbar_in_flit[PORT_DIE_B]),
    .flit_ready         (xbar_in_ready[PORT_DIE_B]),
    .config_valid       (config_valid[1]),
    .config_write       (config_write[1]),
    .config_address     (config_address[1]),
    .config_write_data  (config_write_data[1]),
    .config_ready       (config_ready[1]),
    .credit_apply       (credit_apply[1]),
    .credit_header      (credit_header[1]),
    .load_credit        (load_credit[1]),
    .credit_init        (credit_init[1]),
    .restart_sent       (restart_sent[1]),
    .restart_sent_step  (restart_sent_step[1]),
    .start_wanted       (start_wanted[1]),
    .link_credit_return (link_credit_return[1]),
    .buffer_empty       (buffer_empty[1])
  );

  // Adapter input edges
  edge_in u_edge_in_a (
    .clk        (core_clk_root),
    .rst_early  (core_rst_early),
    .rst        (core_rst),
    .in_flit    (adpa_in_flit),
    .in_valid   (adpa_in_valid),
    .in_ready   (adpa_in_ready),
    .flit_valid (xbar_in_valid[PORT_ADPT_A]),
    .flit       (xbar_in_flit[PORT_ADPT_A]),
    .flit_ready (xbar_in_ready[PORT_ADPT_A])
  );

  edge_in u_edge_in_b (
    .clk        (core_clk_root),
    .rst_early  (core_rst_early),
    .rst        (core_rst),
    .in_flit    (adpb_in_flit),
    .in_valid   (adpb_in_valid),
    .in_ready   (adpb_in_ready),
    .flit_valid (xbar_in_valid[PORT_ADPT_B]),
    .flit       (xbar_in_flit[PORT_ADPT_B]),
    .flit_ready (xbar_in_ready[PORT_ADPT_B])
  );

  // Routing table, four crossbar lookups and one for credit flits
  logic [4:0][6:0] lookup_die;
  logic [4:0][1:0] lookup_port;
  logic [6:0]      credit_lookup_die;

  assign lookup_die = {credit_lookup_die, xbar_lookup_die};
  assign xbar_lookup_port = lookup_port[3:0];

  route_table #(
    .NUM_DIES (NUM_DIES),
    .LOOKUPS  (5)
  ) u_route_table (
    .clk         (core_clk_root),
    .rst         (core_rst),
    .lookup_die  (lookup_die),
    .lookup_port (lookup_port),
    .write_valid (route_write_valid),
    .write_die   (route_write_die),
    .write_port  (route_write_port),
    .read_die    (route_read_die),
    .read_port   (route_read_port)
  );

  // Crossbar
  xbar u_xbar (
    .clk          (core_clk_root),
    .rst          (core_rst),
    .in_valid     (xbar_in_valid),
    .in_flit      (xbar_in_flit),
    .in_ready     (xbar_in_ready),
    .lookup_die   (xbar_lookup_die),
    .lookup_port  (xbar_lookup_port),
    .out_valid    (xbar_out_valid),
    .out_flit     (xbar_out_flit),
    .out_ready    (xbar_out_ready),
    .count_valid  (count_valid),
    .count_die    (count_die),
    .count_marker (count_marker),
    .count_src    (count_src),
    .count_parity (count_parity),
    .count_field  (count_field)
  );

  // Barrier
  logic [1:0]       retire_valid;
  logic [1:0]       retire_parity;
  logic [1:0]       release_valid;
  logic [1:0]       release_parity;
  logic [1:0][8:0]  release_length;
  logic [1:0]       drain_done;
  logic [3:0]       credit_out_valid;
  logic [31:0]      credit_out_header;
  logic [3:0]       credit_out_ready;

  barrier #(
    .NUM_DIES (NUM_DIES)
  ) u_barrier (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .local_die          (local_die),
    .frame_length       (frame_length),
    .share              (share),
    .mask               (mask),
    .count_valid        (count_valid),
    .count_die          (count_die),
    .count_marker       (count_marker),
    .count_src          (count_src),
    .count_parity       (count_parity),
    .count_field        (count_field),
    .retire_valid       (retire_valid),
    .retire_parity      (retire_parity),
    .release_valid      (release_valid),
    .release_parity     (release_parity),
    .release_length     (release_length),
    .drain_done         (drain_done),
    .credit_lookup_die  (credit_lookup_die),
    .credit_lookup_port (lookup_port[4]),
    .credit_out_valid   (credit_out_valid),
    .credit_out_header  (credit_out_header),
    .credit_out_ready   (credit_out_ready)
  );

  // Frame assemblers
  logic [1:0]        frame_valid;
  logic [1:0][63:0]  frame_data;
  logic [1:0]        frame_first;
  logic [1:0]        frame_ready;

  frame_asm u_frame_a (
    .clk                   (core_clk_root),
    .rst                   (core_rst),
    .local_die             (local_die[0]),
    .flit_valid            (xbar_out_valid[PORT_DIE_A]),
    .flit                  (xbar_out_flit[PORT_DIE_A]),
    .flit_ready            (xbar_out_ready[PORT_DIE_A]),
    .barrier_credit_valid  (credit_out_valid[PORT_DIE_A]),
    .barrier_credit_header (credit_out_header),
    .barrier_credit_ready  (credit_out_ready[PORT_DIE_A]),
    .credit_valid          (credit_valid[0]),
    .credit_header         (credit_header[0]),
    .credit_ready          (credit_ready[0]),
    .credit_apply          (credit_apply[0]),
    .stray_config_event    (stray_config_event[PORT_DIE_A]),
    .retire_valid          (retire_valid[0]),
    .retire_parity         (retire_parity[0]),
    .release_valid         (release_valid[0]),
    .release_parity        (release_parity[0]),
    .release_length        (release_length[0]),
    .drain_done            (drain_done[0]),
    .frame_valid           (frame_valid[0]),
    .frame_data            (frame_data[0]),
    .frame_first           (frame_first[0]),
    .frame_ready           (frame_ready[0])
  );

  frame_asm u_frame_b (
    .clk                   (core_clk_root),
    .rst                   (core_rst),
    .local_die             (local_die[1]),
    .flit_valid            (xbar_out_valid[PORT_DIE_B]),
    .flit                  (xbar_out_flit[PORT_DIE_B]),
    .flit_ready            (xbar_out_ready[PORT_DIE_B]),
    .barrier_credit_valid  (credit_out_valid[PORT_DIE_B]),
    .barrier_credit_header (credit_out_header),
    .barrier_credit_ready  (credit_out_ready[PORT_DIE_B]),
    .credit_valid          (credit_valid[1]),
    .credit_header         (credit_header[1]),
    .credit_ready          (credit_ready[1]),
    .credit_apply          (credit_apply[1]),
    .stray_config_event    (stray_config_event[PORT_DIE_B]),
    .retire_valid          (retire_valid[1]),
    .retire_parity         (retire_parity[1]),
    .release_valid         (release_valid[1]),
    .release_parity        (release_parity[1]),
    .release_length        (release_length[1]),
    .drain_done            (drain_done[1]),
    .frame_valid           (frame_valid[1]),
    .frame_data            (frame_data[1]),
    .frame_first           (frame_first[1]),
    .frame_ready           (frame_ready[1])
  );

  // Transmit lanes
  die_tx u_die_tx_a (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .frame_valid        (frame_valid[0]),
    .frame_data         (frame_data[0]),
    .frame_first        (frame_first[0]),
    .frame_ready        (frame_ready[0]),
    .credit_valid       (credit_valid[0]),
    .credit_header      (credit_header[0]),
    .credit_ready       (credit_ready[0]),
    .answer_valid       (answer_valid[0]),
    .answer_address     (answer_address[0]),
    .answer_data        (answer_data[0]),
    .answer_ready       (answer_ready[0]),
    .link_credit_return (link_credit_return[0]),
    .rx_reopened        (rx_reopened[0]),
    .buffer_empty       (buffer_empty[0]),
    .start_wanted       (start_wanted[0]),
    .restart_sent       (restart_sent[0]),
    .restart_sent_step  (restart_sent_step[0]),
    .tx_data            (txa_data),
    .tx_frame           (txa_frame)
  );

  die_tx u_die_tx_b (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .frame_valid        (frame_valid[1]),
    .frame_data         (frame_data[1]),
    .frame_first        (frame_first[1]),
    .frame_ready        (frame_ready[1]),
    .credit_valid       (credit_valid[1]),
    .credit_header      (credit_header[1]),
    .credit_ready       (credit_ready[1]),
    .answer_valid       (answer_valid[1]),
    .answer_address     (answer_address[1]),
    .answer_data        (answer_data[1]),
    .answer_ready       (answer_ready[1]),
    .link_credit_return (link_credit_return[1]),
    .rx_reopened        (rx_reopened[1]),
    .buffer_empty       (buffer_empty[1]),
    .start_wanted       (start_wanted[1]),
    .restart_sent       (restart_sent[1]),
    .restart_sent_step  (restart_sent_step[1]),
    .tx_data            (txb_data),
    .tx_frame           (txb_frame)
  );

  clock_forward u_txa_forward (
    .clk           (core_clk_root),
    .forwarded_clk (txa_clk)
  );

  clock_forward u_txb_forward (
    .clk           (core_clk_root),
    .forwarded_clk (txb_clk)
  );

  // Adapter output edges
  edge_out u_edge_out_a (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .xbar_valid    (xbar_out_valid[PORT_ADPT_A]),
    .xbar_flit     (xbar_out_flit[PORT_ADPT_A]),
    .xbar_ready    (xbar_out_ready[PORT_ADPT_A]),
    .credit_valid  (credit_out_valid[PORT_ADPT_A]),
    .credit_header (credit_out_header),
    .credit_ready  (credit_out_ready[PORT_ADPT_A]),
    .out_flit      (adpa_out_flit),
    .out_valid     (adpa_out_valid),
    .out_ready     (adpa_out_ready),
    .stray_config_event (stray_config_event[PORT_ADPT_A])
  );

  edge_out u_edge_out_b (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .xbar_valid    (xbar_out_valid[PORT_ADPT_B]),
    .xbar_flit     (xbar_out_flit[PORT_ADPT_B]),
    .xbar_ready    (xbar_out_ready[PORT_ADPT_B]),
    .credit_valid  (credit_out_valid[PORT_ADPT_B]),
    .credit_header (credit_out_header),
    .credit_ready  (credit_out_ready[PORT_ADPT_B]),
    .out_flit      (adpb_out_flit),
    .out_valid     (adpb_out_valid),
    .out_ready     (adpb_out_ready),
    .stray_config_event (stray_config_event[PORT_ADPT_B])
  );

  // Configuration registers
  config_regs #(
    .NUM_DIES (NUM_DIES)
  ) u_config (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .request_valid      (config_valid),
    .request_write      (config_write),
    .request_address    (config_address),
    .request_data       (config_write_data),
    .request_ready      (config_ready),
    .answer_valid       (answer_valid),
    .answer_address     (answer_address),
    .answer_data        (answer_data),
    .answer_ready       (answer_ready),
    .overflow_event     (overflow_event),
    .framing_event      (framing_event),
    .stray_config_event (stray_config_event),
    .release_event      (release_valid),
    .local_die          (local_die),
    .frame_length       (frame_length),
    .share              (share),
    .credit_init        (credit_init),
    .load_credit        (load_credit),
    .mask               (mask),
    .route_write_valid  (route_write_valid),
    .route_write_die    (route_write_die),
    .route_write_port   (route_write_port),
    .route_read_die     (route_read_die),
    .route_read_port    (route_read_port)
  );

  // Scan outputs stay low until the chains are stitched in the layout
  assign scan_out = '0;

endmodule
