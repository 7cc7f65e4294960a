module tx_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_enable,
  input  logic [15:0]  replay_timeout,
  input  logic [63:0]  region_size,
  input  logic         rx_ack_valid,
  input  logic [7:0]   rx_ack_seq,
  input  logic         rx_ack_nak,
  input  logic         rx_start_seen,
  input  logic         rx_start_ack_seen,
  input  logic         rx_normal_seen,
  input  logic [63:0]  rx_far_sizes,
  input  logic [7:0]   rx_expected_seq,
  input  logic         rx_nak_request,
  input  logic         rx_locked,
  input  logic [63:0]  freed_total,
  input  logic         transit_empty,
  output logic [1:0]   link_state,
  output logic         link_restart,
  output logic         link_up,
  output logic         drained,
  input  logic         stage_valid,
  input  logic [127:0] stage_flit,
  output logic         stage_pop,
  output logic         credit_load_valid,
  output logic         load_cancel,
  output logic [2:0]   credit_load_pool,
  output logic [7:0]   credit_load_count,
  output logic         retry_wr_en,
  output logic [6:0]   retry_wr_addr,
  output logic [89:0]  retry_wr_data,
  output logic         retry_rd_en,
  output logic [6:0]   retry_rd_addr,
  input  logic [89:0]  retry_rd_data,
  output logic         gb_write,
  output logic [127:0] gb_flit,
  input  logic         gb_full,
  input  logic         gb_empty_core,
  output logic         tx_replay_start
);

  import athi_pkg::*;

  // link state
  logic [1:0] state;
  logic [15:0] guard;
  logic [15:0] holdoff;
  logic [5:0]  settle;
  logic       in_down;
  logic       in_start;
  logic       in_acking;
  logic       in_up;
  logic       go_down;
  logic       enter_start;
  logic       enter_acking;
  logic       enter_up;

  assign in_down   = state == LINK_DOWN;
  assign in_start  = state == LINK_START;
  assign in_acking = state == LINK_ACKING;
  assign in_up     = state == LINK_UP;

  assign go_down      = !in_down && (!link_enable || (in_up && rx_start_seen));
  assign enter_start  = in_down && link_enable && transit_empty && guard == 16'd0;
  assign enter_acking = in_start && link_enable && (rx_start_seen || rx_start_ack_seen);
  assign enter_up     = in_acking && link_enable && (rx_start_ack_seen || rx_normal_seen);

  // DOWN is held for REPLAY_TIMEOUT cycles, at least 32, so that a START_ACK of the far end's previous start
  // has left the link; after a core reset the hold-off is the reset value of REPLAY_TIMEOUT. The link counts
  // as drained 32 cycles after link_up fell, once flits granted before the fall have reached staging.
  assign holdoff = (replay_timeout > 16'd32) ? replay_timeout : 16'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      guard <= 16'd512;
      settle <= 6'd32;
    end else begin
      if (go_down) begin
        state <= LINK_DOWN;
      end else if (enter_start) begin
        state <= LINK_START;
      end else if (enter_acking) begin
        state <= LINK_ACKING;
      end else if (enter_up) begin
        state <= LINK_UP;
      end

      if (go_down) begin
        guard <= holdoff;
      end else if (in_down && guard != 16'd0) begin
        guard <= guard - 16'd1;
      end

      if (go_down) begin
        settle <= 6'd32;
      end else if (in_down && settle != 6'd0) begin
        settle <= settle - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_restart <= 1'b0;
      drained      <= 1'b0;
    end else begin
      link_restart <= enter_acking;
      drained      <= !link_enable && in_down && settle == 6'd0 && transit_empty;
    end
  end

  assign link_state = state;

  // credit load from the far end's region sizes
  logic [63:0] far_sizes;
  logic [2:0]  load_pool;
  logic        loading;

  always_ff @(posedge clk) begin
    if (enter_acking) begin
      far_sizes <= rx_far_sizes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading   <= 1'b0;
      load_pool <= '0;
    end else if (enter_acking) begin
      loading   <= 1'b1;
      load_pool <= '0;
    end else if (loading) begin
      loading   <= load_pool != 3'd7;
      load_pool <= load_pool + 3'd1;
    end
  end

  // Flits granted before the top saw the credit load had no credit check and reach staging up to ten
  // cycles after ACKING, so staging is discarded and link_up held low until 16 cycles after ACKING.
  logic [4:0] up_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || enter_acking) begin
      up_wait <= 5'd16;
    end else if (up_wait != 5'd0) begin
      up_wait <= up_wait - 5'd1;
    end
  end

  assign credit_load_valid = loading;
  assign link_up           = in_up && !loading && up_wait == 5'd0;

  // The top clears its load mark only when link_up falls, so a link-down before link_up rose ends with a
  // one-cycle pulse of the crossbar's link_up once the last load is out.
  logic load_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_open <= 1'b0;
    end else if (enter_acking) begin
      load_open <= 1'b1;
    end else if (link_up || load_cancel) begin
      load_open <= 1'b0;
    end
  end

  assign load_cancel = load_open && in_down && !loading;
  assign credit_load_pool  = load_pool;
  assign credit_load_count = far_sizes[8*load_pool +: 8];

  // acknowledgements, registered at entry
  logic       ack_valid_in;
  logic [7:0] ack_seq_in;
  logic       ack_nak_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_in <= 1'b0;
    end else begin
      ack_valid_in <= rx_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_ack_valid) begin
      ack_seq_in <= rx_ack_seq;
      ack_nak_in <= rx_ack_nak;
    end
  end

  // acked is the last acknowledged sequence and next_seq the next new one. send_seq
  // is the next to go out, which stays behind next_seq while a replay runs.
  logic [7:0]  acked;
  logic [7:0]  next_seq;
  logic [7:0]  send_seq;
  logic [7:0]  unacked;
  logic [7:0]  ack_advance;
  logic        ack_accept;
  logic [7:0]  acked_next;
  logic [7:0]  replay_seq;
  logic        window_full;
  logic        replay_pending;
  logic        nak_replay;
  logic        timer_replay;
  logic        replay_go;
  logic [15:0] timer;

  assign unacked     = next_seq + ~acked;
  assign ack_advance = ack_seq_in - acked;
  assign ack_accept  = ack_valid_in && (in_up || in_acking) && ack_advance <= unacked;
  assign acked_next  = ack_accept ? ack_seq_in : acked;
  assign replay_seq  = acked_next + 8'd1;

  assign window_full    = next_seq == {~acked[7], acked[6:0]};
  assign replay_pending = send_seq != next_seq;

  assign nak_replay   = ack_accept && ack_nak_in && in_up;
  assign timer_replay = in_up && unacked != 8'd0 && timer >= replay_timeout;
  assign replay_go    = nak_replay || timer_replay;

  // issue
  logic s1_valid;
  logic s2_valid;
  logic s2_ready;
  logic s1_advance;
  logic s1_ready;
  logic data_ready;
  logic issue_replay;
  logic issue_new;
  logic issue_control;
  logic s2_load;

  assign s2_ready   = !s2_valid || !gb_full;
  assign s1_advance = s1_valid && s2_ready;
  assign s1_ready   = !s1_valid || s2_ready;
  assign data_ready = link_up && stage_valid && !window_full;

  // Replays go first, then staging, then a control flit. In UP a control flit waits
  // for an empty gearbox, so it never sits ahead of a data flit.
  assign issue_replay  = in_up && replay_pending && s1_ready;
  assign issue_new     = in_up && !replay_pending && !s1_valid && s2_ready && data_ready;
  assign issue_control = ((in_start || in_acking) && !s1_valid && s2_ready)
                      || (in_up && !replay_pending && !data_ready && !s1_valid && !s2_valid && gb_empty_core);
  assign s2_load       = s1_advance || issue_new || issue_control;

  // staging flits are dropped until link_up
  assign stage_pop = issue_new || (!link_up && stage_valid);

  // sequence and timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked    <= 8'hFF;
      next_seq <= '0;
      send_seq <= '0;
      timer    <= '0;
    end else if (enter_acking) begin
      acked    <= 8'hFF;
      next_seq <= '0;
      send_seq <= '0;
      timer    <= '0;
    end else begin
      acked <= acked_next;
      if (issue_new) begin
        next_seq <= next_seq + 8'd1;
      end
      if (replay_go) begin
        send_seq <= replay_seq;
      end else if (issue_new || issue_replay) begin
        send_seq <= send_seq + 8'd1;
      end
      if (!in_up || unacked == 8'd0 || replay_go || (ack_accept && ack_advance != 8'd0)) begin
        timer <= '0;
      end else begin
        timer <= timer + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_replay_start <= 1'b0;
    end else begin
      tx_replay_start <= replay_go && (replay_seq != next_seq || issue_new);
    end
  end

  // retry buffer, written at the first transmission
  assign retry_wr_en   = issue_new;
  assign retry_wr_addr = next_seq[6:0];
  assign retry_wr_data = {1'b1, stage_flit[126:SEQ_LSB + 8], next_seq, stage_flit[87:PAYLOAD_LSB]};
  assign retry_rd_en   = issue_replay;
  assign retry_rd_addr = send_seq[6:0];

  // stage 1 holds a replay while the retry buffer is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (go_down || in_down) begin
      s1_valid <= 1'b0;
    end else if (issue_replay) begin
      s1_valid <= 1'b1;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  // credit return, round robin over the pools whose total changed
  logic [7:0]  sent_total [8];
  logic [7:0]  changed;
  logic [15:0] changed_twice;
  logic [7:0]  rotated;
  logic [2:0]  credit_last;
  logic [2:0]  credit_start;
  logic [2:0]  first_changed;
  logic [2:0]  credit_pool;
  logic [7:0]  credit_total;

  for (genvar p = 0; p < 8; p++) begin : g_changed
    assign changed[p] = freed_total[8*p +: 8] != sent_total[p];
  end

  assign changed_twice = {changed, changed};
  assign credit_start  = credit_last + 3'd1;
  assign rotated       = changed_twice[{1'b0, credit_start} +: 8];

  always_comb begin
    first_changed = '0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        first_changed = 3'(i);
      end
    end
  end

  assign credit_pool  = credit_start + first_changed;
  assign credit_total = freed_total[8*credit_pool +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n || enter_acking) begin
      credit_last <= 3'd7;
      for (int p = 0; p < 8; p++) begin
        sent_total[p] <= '0;
      end
    end else if (s2_load && in_up) begin
      credit_last             <= credit_pool;
      sent_total[credit_pool] <= credit_total;
    end
  end

  // nak owed to the far end
  logic nak_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || enter_acking) begin
      nak_pending <= 1'b0;
    end else if (rx_nak_request) begin
      nak_pending <= 1'b1;
    end else if (s2_load && in_up) begin
      nak_pending <= 1'b0;
    end
  end

  // link fields, filled at every transmission
  logic [21:0] link_fields;
  logic [7:0]  ack_seq;
  logic [1:0]  start_state;
  logic [71:0] control_payload;

  assign ack_seq     = rx_expected_seq - 8'd1;
  assign link_fields = in_up ? {!rx_locked, nak_pending, 1'b1, ack_seq, credit_pool, credit_total}
                             : {!rx_locked, 21'd0};

  assign start_state     = in_start ? LSTATE_START : (in_acking ? LSTATE_START_ACK : LSTATE_NORMAL);
  assign control_payload = in_up ? 72'd0 : {start_state, 6'd0, region_size};

  // stage 2 holds the flit without its crc
  logic [111:0] s2_body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (go_down || in_down) begin
      s2_valid <= 1'b0;
    end else if (s2_load) begin
      s2_valid <= 1'b1;
    end else if (!gb_full) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_body <= {retry_rd_data[89:72], link_fields, retry_rd_data[71:0]};
    end else if (issue_new) begin
      s2_body <= {1'b1, stage_flit[126:SEQ_LSB + 8], next_seq, link_fields, stage_flit[87:PAYLOAD_LSB]};
    end else if (issue_control) begin
      s2_body <= {18'd0, link_fields, control_payload};
    end
  end

  // crc and gearbox write
  assign gb_write = s2_valid && !gb_full;
  assign gb_flit  = {s2_body, crc16(s2_body)};

endmodule
