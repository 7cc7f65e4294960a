module athi_port #(
  parameter int EB_DEPTH = 12
) (
  input  logic         rx_lclk0,
  input  logic         rx_lclk1,
  input  logic         rx_lclk2,
  input  logic         rx_lclk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [31:0]  rx_data0,
  input  logic [31:0]  rx_data1,
  input  logic [31:0]  rx_data2,
  input  logic [31:0]  rx_data3,
  input  logic         rx_ctl0,
  input  logic         rx_ctl1,
  input  logic         rx_ctl2,
  input  logic         rx_ctl3,
  input  logic         tx_pclk,
  input  logic         tx_rst_n,
  output logic [31:0]  tx_data0,
  output logic [31:0]  tx_data1,
  output logic [31:0]  tx_data2,
  output logic [31:0]  tx_data3,
  output logic         tx_ctl0,
  output logic         tx_ctl1,
  output logic         tx_ctl2,
  output logic         tx_ctl3,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         xbar_tag_valid,
  output logic [2:0]   xbar_tag_region,
  output logic [3:0]   xbar_tag_output,
  input  logic         xbar_grant_valid,
  input  logic [2:0]   xbar_grant_region,
  output logic         xbar_flit_out_valid,
  output logic [127:0] xbar_flit_out,
  input  logic         xbar_flit_in_valid,
  input  logic [127:0] xbar_flit_in,
  output logic         xbar_staging_free,
  output logic         xbar_credit_valid,
  output logic         xbar_credit_load,
  output logic [2:0]   xbar_credit_pool,
  output logic [7:0]   xbar_credit_count,
  output logic         xbar_link_up,
  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  localparam int PTR_W = $clog2(EB_DEPTH);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic [3:0]        rx_lclk;
  logic [3:0]        rx_rst_n;
  logic [3:0][31:0]  rx_data;
  logic [3:0]        rx_ctl;

  assign rx_lclk  = {rx_lclk3, rx_lclk2, rx_lclk1, rx_lclk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data  = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_ctl   = {rx_ctl3, rx_ctl2, rx_ctl1, rx_ctl0};

  // resets
  // Each side of a crossing FIFO is held clear while the other side is in reset.
  // The side that trusts the synchronized pointer (the elastic buffer read side in
  // core_clk, the gearbox read side in tx_pclk) takes its reset from a copy of the
  // other side's reset synchronizer, so it is released only after the other side has
  // cleared its pointer and that pointer has passed the two-stage synchronizer. The
  // other side can see a stale pointer for a few cycles after its own release, which
  // is harmless because its partner is still cleared and reads nothing until later.
  // A lane or transmit reset reaches core_clk logic through a two-stage synchronizer
  // behind its reset synchronizer, so every core register sees it at the same edge.
  // The copies keep every reset net either synchronous or asynchronous, never both.
  logic       core_rst_n_s;
  logic [3:0] lane_rst_n_s;
  logic [3:0] lane_release_n;
  logic [3:0] lane_release_core_n;
  logic [3:0] lane_rst_core_n;
  logic       tx_rst_core_n;
  logic       tx_core_release_n;
  logic       tx_release_in_n;
  logic       tx_rst_n_s;

  athi_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_s)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    athi_reset_sync u_lane_reset (
      .clk       (rx_lclk[lane]),
      .rst_n_in  (rx_rst_n[lane] & core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n_s[lane])
    );

    athi_reset_sync u_lane_release (
      .clk       (rx_lclk[lane]),
      .rst_n_in  (rx_rst_n[lane] & core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_release_n[lane])
    );

    athi_reset_sync u_lane_core_reset (
      .clk       (core_clk),
      .rst_n_in  (lane_release_n[lane]),
      .test_mode (test_mode),
      .rst_n_out (lane_release_core_n[lane])
    );

    athi_sync u_lane_core_sync (
      .clk (core_clk),
      .d   (lane_release_core_n[lane]),
      .q   (lane_rst_core_n[lane])
    );
  end

  athi_reset_sync u_tx_core_release (
    .clk       (core_clk),
    .rst_n_in  (tx_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_core_release_n)
  );

  athi_sync u_tx_core_sync (
    .clk (core_clk),
    .d   (tx_core_release_n),
    .q   (tx_rst_core_n)
  );

  // scan controls the transmit reset from its pins alone
  assign tx_release_in_n = tx_core_release_n & (tx_rst_core_n | test_mode);

  athi_reset_sync u_tx_reset (
    .clk       (tx_pclk),
    .rst_n_in  (tx_release_in_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_n_s)
  );

  // receive lanes
  logic [3:0][EB_DEPTH-1:0][32:0] eb_words;
  logic [3:0][PTR_W-1:0]          eb_wptr_gray;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rx_lane #(
      .EB_DEPTH (EB_DEPTH)
    ) u_rx_lane (
      .rx_lclk         (rx_lclk[lane]),
      .lane_rst_n      (lane_rst_n_s[lane]),
      .core_rst_lane_n (lane_rst_n_s[lane]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .rx_data         (rx_data[lane]),
      .rx_ctl          (rx_ctl[lane]),
      .eb_words        (eb_words[lane]),
      .eb_wptr_gray    (eb_wptr_gray[lane])
    );
  end

  // receive path
  logic         slot_valid;
  logic [127:0] slot_flit;
  logic         rx_locked;
  logic         relock;

  rx_deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_rx_deskew (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_s),
    .lane_rst_core_n (lane_rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .eb_words        (eb_words),
    .eb_wptr_gray    (eb_wptr_gray),
    .slot_valid      (slot_valid),
    .slot_flit       (slot_flit),
    .rx_locked       (rx_locked),
    .relock          (relock)
  );

  logic [1:0]   link_state;
  logic         link_restart;
  logic         acc_valid;
  logic [127:0] acc_flit;
  logic         rx_ack_valid;
  logic [7:0]   rx_ack_seq;
  logic         rx_ack_nak;
  logic         rx_start_seen;
  logic         rx_start_ack_seen;
  logic         rx_normal_seen;
  logic [63:0]  rx_far_sizes;
  logic [7:0]   rx_expected_seq;
  logic         rx_nak_request;
  logic         rx_retrain_seen;
  logic         rx_crc_error;
  logic         rx_credit_valid;
  logic [2:0]   rx_credit_pool;
  logic [7:0]   rx_credit_count;

  rx_link u_rx_link (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_s),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .slot_valid        (slot_valid),
    .slot_flit         (slot_flit),
    .relock            (relock),
    .link_state        (link_state),
    .link_restart      (link_restart),
    .acc_valid         (acc_valid),
    .acc_flit          (acc_flit),
    .rx_ack_valid      (rx_ack_valid),
    .rx_ack_seq        (rx_ack_seq),
    .rx_ack_nak        (rx_ack_nak),
    .rx_start_seen     (rx_start_seen),
    .rx_start_ack_seen (rx_start_ack_seen),
    .rx_normal_seen    (rx_normal_seen),
    .rx_far_sizes      (rx_far_sizes),
    .rx_expected_seq   (rx_expected_seq),
    .rx_nak_request    (rx_nak_request),
    .rx_retrain_seen   (rx_retrain_seen),
    .rx_crc_error      (rx_crc_error),
    .rx_credit_valid   (rx_credit_valid),
    .rx_credit_pool    (rx_credit_pool),
    .rx_credit_count   (rx_credit_count)
  );

  logic         link_enable;
  logic [15:0]  replay_timeout;
  logic [31:0]  route_table;
  logic [63:0]  region_size;
  logic [7:0]   region_full;
  logic         new_valid;
  logic [2:0]   new_pool;
  logic [3:0]   new_tag;
  logic         wr_valid;
  logic [3:0]   wr_tag;
  logic [127:0] wr_flit;
  logic         rx_overflow;

  rx_route u_rx_route (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_s),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .acc_valid   (acc_valid),
    .acc_flit    (acc_flit),
    .route_table (route_table),
    .region_full (region_full),
    .new_valid   (new_valid),
    .new_pool    (new_pool),
    .new_tag     (new_tag),
    .wr_valid    (wr_valid),
    .wr_tag      (wr_tag),
    .wr_flit     (wr_flit),
    .rx_overflow (rx_overflow)
  );

  logic         tag_advance;
  logic [2:0]   tag_advance_region;
  logic [3:0]   tag_read;
  logic         read_valid;
  logic [2:0]   read_region;
  logic [127:0] read_flit;
  logic [63:0]  freed_total;
  logic         transit_empty;

  transit_buffer u_transit_buffer (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_s),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .region_size        (region_size),
    .link_state         (link_state),
    .link_restart       (link_restart),
    .acc_valid          (acc_valid),
    .new_valid          (new_valid),
    .new_pool           (new_pool),
    .wr_valid           (wr_valid),
    .wr_tag             (wr_tag),
    .wr_flit            (wr_flit),
    .region_full        (region_full),
    .tag_advance        (tag_advance),
    .tag_advance_region (tag_advance_region),
    .tag_read           (tag_read),
    .read_valid         (read_valid),
    .read_region        (read_region),
    .read_flit          (read_flit),
    .freed_total        (freed_total),
    .transit_empty      (transit_empty)
  );

  // crossbar
  logic         stage_wr_valid;
  logic [127:0] stage_wr_flit;
  logic         stage_freed;
  logic         credit_load_valid;
  logic [2:0]   credit_load_pool;
  logic [7:0]   credit_load_count;
  logic         link_up;
  logic         load_cancel;

  xbar_if u_xbar_if (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_s),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .new_valid           (new_valid),
    .new_pool            (new_pool),
    .new_tag             (new_tag),
    .tag_advance         (tag_advance),
    .tag_advance_region  (tag_advance_region),
    .tag_read            (tag_read),
    .xbar_tag_valid      (xbar_tag_valid),
    .xbar_tag_region     (xbar_tag_region),
    .xbar_tag_output     (xbar_tag_output),
    .xbar_grant_valid    (xbar_grant_valid),
    .xbar_grant_region   (xbar_grant_region),
    .read_valid          (read_valid),
    .read_region         (read_region),
    .read_flit           (read_flit),
    .xbar_flit_out_valid (xbar_flit_out_valid),
    .xbar_flit_out       (xbar_flit_out),
    .xbar_flit_in_valid  (xbar_flit_in_valid),
    .xbar_flit_in        (xbar_flit_in),
    .stage_wr_valid      (stage_wr_valid),
    .stage_wr_flit       (stage_wr_flit),
    .stage_freed         (stage_freed),
    .xbar_staging_free   (xbar_staging_free),
    .credit_load_valid   (credit_load_valid),
    .credit_load_pool    (credit_load_pool),
    .credit_load_count   (credit_load_count),
    .rx_credit_valid     (rx_credit_valid),
    .rx_credit_pool      (rx_credit_pool),
    .rx_credit_count     (rx_credit_count),
    .xbar_credit_valid   (xbar_credit_valid),
    .xbar_credit_load    (xbar_credit_load),
    .xbar_credit_pool    (xbar_credit_pool),
    .xbar_credit_count   (xbar_credit_count),
    .link_up             (link_up),
    .load_cancel         (load_cancel),
    .xbar_link_up        (xbar_link_up)
  );

  // transmit path
  logic         stage_valid;
  logic [127:0] stage_flit;
  logic         stage_pop;

  tx_staging u_tx_staging (
    .clk            (core_clk),
    .rst_n          (core_rst_n_s),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .stage_wr_valid (stage_wr_valid),
    .stage_wr_flit  (stage_wr_flit),
    .stage_valid    (stage_valid),
    .stage_flit     (stage_flit),
    .stage_pop      (stage_pop),
    .stage_freed    (stage_freed)
  );

  logic         drained;
  logic         retry_wr_en;
  logic [6:0]   retry_wr_addr;
  logic [89:0]  retry_wr_data;
  logic         retry_rd_en;
  logic [6:0]   retry_rd_addr;
  logic [89:0]  retry_rd_data;
  logic         gb_write;
  logic [127:0] gb_flit;
  logic         gb_full;
  logic         gb_empty_core;
  logic         tx_replay_start;

  tx_link u_tx_link (
    .clk               (core_clk),
    .rst_n             (core_rst_n_s),
    .link_enable       (link_enable),
    .replay_timeout    (replay_timeout),
    .region_size       (region_size),
    .rx_ack_valid      (rx_ack_valid),
    .rx_ack_seq        (rx_ack_seq),
    .rx_ack_nak        (rx_ack_nak),
    .rx_start_seen     (rx_start_seen),
    .rx_start_ack_seen (rx_start_ack_seen),
    .rx_normal_seen    (rx_normal_seen),
    .rx_far_sizes      (rx_far_sizes),
    .rx_expected_seq   (rx_expected_seq),
    .rx_nak_request    (rx_nak_request),
    .rx_locked         (rx_locked),
    .freed_total       (freed_total),
    .transit_empty     (transit_empty),
    .link_state        (link_state),
    .link_restart      (link_restart),
    .link_up           (link_up),
    .drained           (drained),
    .stage_valid       (stage_valid),
    .stage_flit        (stage_flit),
    .stage_pop         (stage_pop),
    .credit_load_valid (credit_load_valid),
    .load_cancel       (load_cancel),
    .credit_load_pool  (credit_load_pool),
    .credit_load_count (credit_load_count),
    .retry_wr_en       (retry_wr_en),
    .retry_wr_addr     (retry_wr_addr),
    .retry_wr_data     (retry_wr_data),
    .retry_rd_en       (retry_rd_en),
    .retry_rd_addr     (retry_rd_addr),
    .retry_rd_data     (retry_rd_data),
    .gb_write          (gb_write),
    .gb_flit           (gb_flit),
    .gb_full           (gb_full),
    .gb_empty_core     (gb_empty_core),
    .tx_replay_start   (tx_replay_start)
  );

  retry_buffer u_retry_buffer (
    .clk     (core_clk),
    .wr_en   (retry_wr_en),
    .wr_addr (retry_wr_addr),
    .wr_data (retry_wr_data),
    .rd_en   (retry_rd_en),
    .rd_addr (retry_rd_addr),
    .rd_data (retry_rd_data)
  );

  tx_gearbox u_tx_gearbox (
    .core_clk      (core_clk),
    .core_rst_n    (tx_rst_core_n),
    .tx_pclk       (tx_pclk),
    .tx_rst_n      (tx_rst_n_s),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .gb_write      (gb_write),
    .gb_flit       (gb_flit),
    .gb_full       (gb_full),
    .gb_empty_core (gb_empty_core),
    .align_request (rx_retrain_seen),
    .tx_data0      (tx_data0),
    .tx_data1      (tx_data1),
    .tx_data2      (tx_data2),
    .tx_data3      (tx_data3),
    .tx_ctl0       (tx_ctl0),
    .tx_ctl1       (tx_ctl1),
    .tx_ctl2       (tx_ctl2),
    .tx_ctl3       (tx_ctl3)
  );

  // registers
  port_regs u_port_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n_s),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .link_state      (link_state),
    .drained         (drained),
    .rx_locked       (rx_locked),
    .rx_overflow     (rx_overflow),
    .rx_crc_error    (rx_crc_error),
    .tx_replay_start (tx_replay_start),
    .link_enable     (link_enable),
    .replay_timeout  (replay_timeout),
    .route_table     (route_table),
    .region_size     (region_size)
  );

endmodule
