module xbar_if (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         new_valid,
  input  logic [2:0]   new_pool,
  input  logic [3:0]   new_tag,
  output logic         tag_advance,
  output logic [2:0]   tag_advance_region,
  input  logic [3:0]   tag_read,
  output logic         xbar_tag_valid,
  output logic [2:0]   xbar_tag_region,
  output logic [3:0]   xbar_tag_output,
  input  logic         xbar_grant_valid,
  input  logic [2:0]   xbar_grant_region,
  output logic         read_valid,
  output logic [2:0]   read_region,
  input  logic [127:0] read_flit,
  output logic         xbar_flit_out_valid,
  output logic [127:0] xbar_flit_out,
  input  logic         xbar_flit_in_valid,
  input  logic [127:0] xbar_flit_in,
  output logic         stage_wr_valid,
  output logic [127:0] stage_wr_flit,
  input  logic         stage_freed,
  output logic         xbar_staging_free,
  input  logic         credit_load_valid,
  input  logic [2:0]   credit_load_pool,
  input  logic [7:0]   credit_load_count,
  input  logic         rx_credit_valid,
  input  logic [2:0]   rx_credit_pool,
  input  logic [7:0]   rx_credit_count,
  output logic         xbar_credit_valid,
  output logic         xbar_credit_load,
  output logic [2:0]   xbar_credit_pool,
  output logic [7:0]   xbar_credit_count,
  input  logic         link_up,
  input  logic         load_cancel,
  output logic         xbar_link_up
);

  localparam int TAG_POOL = 8;

  logic            test_enable;
  logic            flit_clk;
  logic [7:0][7:0] unsent;
  logic [7:0][3:0] outstanding;
  logic [7:0]      has_unsent;
  logic [7:0]      has_room;
  logic [7:0]      waiting;
  logic [7:0]      after_last;
  logic [7:0]      upper;
  logic [7:0]      upper_first;
  logic [7:0]      waiting_first;
  logic [7:0]      pick;
  logic [2:0]      pick_index;
  logic            any_waiting;
  logic            direct;
  logic [7:0]      queue_in;
  logic [7:0]      count_out;
  logic            pick_valid;
  logic            pick_direct;
  logic [2:0]      pick_region;
  logic [3:0]      pick_tag;
  logic            grant_valid;
  logic [2:0]      grant_region;
  logic [7:0]      grant_onehot;

  assign test_enable = scan_en | test_mode;

  // tag choice
  // Tags already queued in a region go first, round robin from the region
  // after the last pick. A new flit for a region with nothing queued and room
  // at the allocator sends its own tag directly, a cycle earlier than the
  // queued path.
  assign waiting = has_unsent & has_room;
  assign any_waiting = |waiting;
  assign upper = waiting & after_last;
  assign upper_first = upper & (~upper + 8'd1);
  assign waiting_first = waiting & (~waiting + 8'd1);
  assign pick = (|upper) ? upper_first : waiting_first;

  always_comb begin
    pick_index = 3'd0;
    for (int r = 0; r < 8; r++) begin
      if (pick[r]) begin
        pick_index = pick_index | 3'(r);
      end
    end
  end

  assign direct = new_valid && !any_waiting && has_room[new_pool];

  assign tag_advance = any_waiting || direct;
  assign tag_advance_region = any_waiting ? pick_index : new_pool;

  // queued and outstanding tags per region
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      queue_in[r] = new_valid && !direct && (new_pool == 3'(r));
      count_out[r] = tag_advance && (tag_advance_region == 3'(r));
      grant_onehot[r] = grant_valid && (grant_region == 3'(r));
    end
  end

  // The flags are formed from the registered counts and the step, to keep
  // the adders off the choice path.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unsent <= '0;
      outstanding <= '0;
      has_unsent <= '0;
      has_room <= '1;
      after_last <= '1;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (queue_in[r] && !pick[r]) begin
          unsent[r] <= unsent[r] + 8'd1;
        end else if (pick[r] && !queue_in[r]) begin
          unsent[r] <= unsent[r] - 8'd1;
        end
        has_unsent[r] <= queue_in[r] || (has_unsent[r] && !(pick[r] && (unsent[r] == 8'd1)));
        if (count_out[r] && !grant_onehot[r]) begin
          outstanding[r] <= outstanding[r] + 4'd1;
        end else if (grant_onehot[r] && !count_out[r]) begin
          outstanding[r] <= outstanding[r] - 4'd1;
        end
        has_room[r] <= (outstanding[r] < 4'(TAG_POOL - 1))
                    || ((outstanding[r] == 4'(TAG_POOL - 1)) && !(count_out[r] && !grant_onehot[r]))
                    || (grant_onehot[r] && !count_out[r]);
      end
      if (any_waiting) begin
        after_last <= ~((pick - 8'd1) | pick);
      end
    end
  end

  // tag output, the queued tag read from the store a cycle after its pick
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_valid <= 1'b0;
      pick_direct <= 1'b0;
      pick_region <= 3'd0;
      pick_tag <= 4'd0;
      xbar_tag_valid <= 1'b0;
      xbar_tag_region <= 3'd0;
      xbar_tag_output <= 4'd0;
    end else begin
      pick_valid <= tag_advance;
      pick_direct <= direct;
      pick_region <= tag_advance_region;
      pick_tag <= new_tag;
      xbar_tag_valid <= pick_valid;
      xbar_tag_region <= pick_region;
      xbar_tag_output <= pick_direct ? pick_tag : tag_read;
    end
  end

  // grants, the sram read starts in the grant cycle
  assign read_valid = xbar_grant_valid;
  assign read_region = xbar_grant_region;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid <= 1'b0;
      grant_region <= 3'd0;
      xbar_flit_out_valid <= 1'b0;
    end else begin
      grant_valid <= xbar_grant_valid;
      grant_region <= xbar_grant_region;
      xbar_flit_out_valid <= grant_valid;
    end
  end

  athi_clock_gate u_flit_gate (
    .clk         (core_clk),
    .enable      (grant_valid),
    .test_enable (test_enable),
    .gclk        (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    xbar_flit_out <= read_flit;
  end

  // flits for the transmitter
  assign stage_wr_valid = xbar_flit_in_valid;
  assign stage_wr_flit = xbar_flit_in;

  // Credit loads come only on link start, when the far totals restart from
  // zero, so an increment in the same cycle is stale and is dropped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      xbar_staging_free <= 1'b0;
      xbar_credit_valid <= 1'b0;
      xbar_credit_load <= 1'b0;
      xbar_credit_pool <= 3'd0;
      xbar_credit_count <= 8'd0;
      xbar_link_up <= 1'b0;
    end else begin
      xbar_staging_free <= stage_freed;
      xbar_credit_valid <= credit_load_valid || rx_credit_valid;
      xbar_credit_load <= credit_load_valid;
      xbar_link_up <= link_up || load_cancel;
      if (credit_load_valid) begin
        xbar_credit_pool <= credit_load_pool;
        xbar_credit_count <= credit_load_count;
      end else if (rx_credit_valid) begin
        xbar_credit_pool <= rx_credit_pool;
        xbar_credit_count <= rx_credit_count;
      end
    end
  end

endmodule
