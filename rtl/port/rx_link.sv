module rx_link (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         slot_valid,
  input  logic [127:0] slot_flit,
  input  logic         relock,
  input  logic [1:0]   link_state,
  input  logic         link_restart,
  output logic         acc_valid,
  output logic [127:0] acc_flit,
  output logic         rx_ack_valid,
  output logic [7:0]   rx_ack_seq,
  output logic         rx_ack_nak,
  output logic         rx_start_seen,
  output logic         rx_start_ack_seen,
  output logic         rx_normal_seen,
  output logic [63:0]  rx_far_sizes,
  output logic [7:0]   rx_expected_seq,
  output logic         rx_nak_request,
  output logic         rx_retrain_seen,
  output logic         rx_crc_error,
  output logic         rx_credit_valid,
  output logic [2:0]   rx_credit_pool,
  output logic [7:0]   rx_credit_count
);

  import athi_pkg::*;

  // crc as parity masks
  // The package function is evaluated once per input bit at elaboration, so
  // each check bit becomes one balanced XOR tree instead of a 112-step chain.
  function automatic logic [15:0][111:0] crc_masks();
    logic [15:0][111:0] masks;
    logic [15:0]        column;
    for (int i = 0; i < 112; i++) begin
      column = crc16(112'(1) << i) ^ crc16('0);
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0]        CRC_SEED = crc16('0);
  localparam logic [15:0][111:0] CRC_MASK = crc_masks();

  logic [15:0]      crc;
  logic             test_enable;
  logic             check_clk;
  logic             accept_clk;
  logic             sizes_clk;
  logic             check_valid;
  logic             check_crc_ok;
  logic [127:0]     check_flit;

  logic             good;
  logic             bad;
  logic             is_data;
  logic [1:0]       start_state;
  logic             is_normal;
  logic             is_start;
  logic             is_start_ack;
  logic             link_up;
  logic [7:0]       seq;
  logic [7:0]       seq_behind;
  logic             in_order;
  logic             duplicate;
  logic             accept;
  logic             gap;
  logic             send_nak;
  logic             nak_state;
  logic [7:0]       expected;
  logic [2:0]       credit_pool;
  logic [7:0]       credit_total;
  logic [7:0]       credit_increment;
  logic [7:0][7:0]  last_total;
  logic             use_fields;

  assign test_enable = scan_en | test_mode;

  // crc check stage
  athi_clock_gate u_check_gate (
    .clk         (core_clk),
    .enable      (slot_valid),
    .test_enable (test_enable),
    .gclk        (check_clk)
  );

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      crc[j] = CRC_SEED[j] ^ (^(slot_flit[127:16] & CRC_MASK[j]));
    end
  end

  always_ff @(posedge check_clk) begin
    check_flit <= slot_flit;
    check_crc_ok <= (crc == slot_flit[15:0]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= slot_valid;
    end
  end

  // flit kind
  assign good = check_valid && check_crc_ok;
  assign bad = check_valid && !check_crc_ok;
  assign is_data = check_flit[TYPE_BIT];
  assign start_state = check_flit[LSTATE_LSB +: 2];
  assign is_normal = is_data || (start_state == LSTATE_NORMAL);
  assign is_start = !is_data && (start_state == LSTATE_START);
  assign is_start_ack = !is_data && (start_state == LSTATE_START_ACK);

  // A normal flit that moves ACKING to UP is handled as in UP in the same
  // cycle, before the new state comes back from the transmit side.
  assign link_up = (link_state == LINK_UP) || ((link_state == LINK_ACKING) && good && is_normal);
  assign use_fields = good && is_normal && link_up;

  // sequence check
  assign seq = check_flit[SEQ_LSB +: 8];
  assign seq_behind = expected - seq;
  assign in_order = (seq == expected);
  assign duplicate = (seq_behind >= 8'd1) && (seq_behind <= 8'd128);
  assign accept = use_fields && is_data && in_order;
  assign gap = use_fields && is_data && !in_order && !duplicate;

  // one nak per error burst, and one for every relock
  assign send_nak = ((link_state == LINK_UP) && relock)
                  || ((gap || (bad && (link_state == LINK_UP))) && !nak_state);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || link_restart) begin
      expected <= 8'd0;
      nak_state <= 1'b0;
    end else begin
      if (accept) begin
        expected <= expected + 8'd1;
      end
      if (send_nak) begin
        nak_state <= 1'b1;
      end else if (accept) begin
        nak_state <= 1'b0;
      end
    end
  end

  assign rx_expected_seq = expected;

  // credit totals to increments
  assign credit_pool = check_flit[CREDIT_POOL_LSB +: 3];
  assign credit_total = check_flit[CREDIT_TOTAL_LSB +: 8];
  assign credit_increment = credit_total - last_total[credit_pool];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || link_restart) begin
      last_total <= '0;
    end else if (use_fields) begin
      last_total[credit_pool] <= credit_total;
    end
  end

  // pulses to the transmit side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acc_valid <= 1'b0;
      rx_ack_valid <= 1'b0;
      rx_start_seen <= 1'b0;
      rx_start_ack_seen <= 1'b0;
      rx_normal_seen <= 1'b0;
      rx_nak_request <= 1'b0;
      rx_retrain_seen <= 1'b0;
      rx_crc_error <= 1'b0;
      rx_credit_valid <= 1'b0;
      rx_ack_seq <= 8'd0;
      rx_ack_nak <= 1'b0;
      rx_credit_pool <= 3'd0;
      rx_credit_count <= 8'd0;
    end else begin
      acc_valid <= accept && !link_restart;
      rx_ack_valid <= use_fields && check_flit[ACK_VALID_BIT];
      rx_start_seen <= good && is_start;
      rx_start_ack_seen <= good && is_start_ack;
      rx_normal_seen <= good && is_normal;
      rx_nak_request <= send_nak && !link_restart;
      rx_crc_error <= bad;
      rx_credit_valid <= use_fields && (credit_increment != 8'd0) && !link_restart;
      rx_retrain_seen <= good && check_flit[RETRAIN_BIT];
      if (use_fields) begin
        rx_ack_seq <= check_flit[ACK_SEQ_LSB +: 8];
        rx_ack_nak <= check_flit[NAK_BIT];
        rx_credit_pool <= credit_pool;
        rx_credit_count <= credit_increment;
      end
    end
  end

  // accepted flit
  athi_clock_gate u_accept_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    acc_flit <= check_flit;
  end

  // far region sizes
  athi_clock_gate u_sizes_gate (
    .clk         (core_clk),
    .enable      (good && (is_start || is_start_ack)),
    .test_enable (test_enable),
    .gclk        (sizes_clk)
  );

  always_ff @(posedge sizes_clk) begin
    rx_far_sizes <= check_flit[SIZES_LSB +: 64];
  end

endmodule
