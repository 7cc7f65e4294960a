module reg_port (
  input  logic            reg_clk,
  input  logic            reg_rst_n,
  input  logic            reg_core_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            test_mode,
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic [7:0]      cfg_sel,
  output logic            cfg_write,
  output logic [5:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [7:0][31:0] cfg_rdata,
  output logic [7:0][4:0] inject_route,
  output logic [7:0][7:0] ratio
);

  localparam logic [31:0] ID = 32'hA7110001;

  // reg_clk side
  logic        request_in;
  logic        request;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        ack;

  // core_clk side
  logic        rst_n_copy;
  logic        core_reset_n;
  logic        request_seen;
  logic        core_ack;
  logic        busy;
  logic [1:0]  wait_count;
  logic [7:0]  port_select;
  logic [31:0] core_rdata;
  logic        start;
  logic [3:0]  block;
  logic [5:0]  word;
  logic [31:0] top_rdata;
  logic [31:0] port_rdata;

  // request towards core_clk
  // The request rises only after the acknowledge of the last access has
  // fallen, which also covers an access abandoned by a reg_clk reset. The
  // core reset clears it at once, so that the core side, which leaves a
  // short reset before a synchronous clear would reach it, never repeats an
  // access acknowledged before the reset.
  always_ff @(posedge reg_clk or negedge reg_core_rst_n) begin
    if (!reg_core_rst_n) begin
      request_in <= 1'b0;
      request <= 1'b0;
    end else if (!reg_rst_n) begin
      request_in <= 1'b0;
      request <= 1'b0;
    end else begin
      request_in <= reg_req;
      request <= request_in && (request || !ack_seen);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  athi_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // the acknowledge is cleared at an edge, and the request at once
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !reg_core_rst_n) begin
      ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      ack <= request && ack_seen;
      if (request && ack_seen && !ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  /* verilator lint_on SYNCASYNCNET */

  assign reg_ack = ack && reg_rst_n && reg_core_rst_n;

  // local reset copy
  (* keep *) always_ff @(posedge core_clk) begin
    rst_n_copy <= core_rst_n;
  end

  assign core_reset_n = test_mode ? core_rst_n : rst_n_copy;

  // access in core_clk
  athi_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign start = request_seen && !core_ack && !busy;
  assign block = hold_addr[11:8];
  assign word = hold_addr[7:2];

  always_comb begin
    top_rdata = 32'd0;
    if (word == 6'd0) begin
      top_rdata = ID;
    end
    for (int d = 0; d < 8; d++) begin
      if (word == 6'(8 + d)) begin
        top_rdata = {27'd0, inject_route[d]};
      end
      if (word == 6'(16 + d)) begin
        top_rdata = {24'd0, ratio[d]};
      end
    end
  end

  always_comb begin
    port_rdata = 32'd0;
    for (int n = 0; n < 8; n++) begin
      port_rdata = port_rdata | (cfg_rdata[n] & {32{port_select[n]}});
    end
  end

  // Port read data is valid from the second cycle after the partition's
  // cfg_sel, which the row register delays by one, and is taken here at
  // the end of that cycle.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_ack <= 1'b0;
      busy <= 1'b0;
      wait_count <= 2'd0;
      port_select <= 8'd0;
      cfg_sel <= 8'd0;
      cfg_write <= 1'b0;
      cfg_addr <= 6'd0;
      cfg_wdata <= 32'd0;
      core_rdata <= 32'd0;
    end else begin
      cfg_sel <= 8'd0;
      if (start) begin
        if (!block[3]) begin
          cfg_sel <= 8'd1 << block[2:0];
          cfg_write <= hold_write;
          cfg_addr <= word;
          cfg_wdata <= hold_wdata;
          port_select <= 8'd1 << block[2:0];
          busy <= 1'b1;
          wait_count <= 2'd0;
        end else begin
          core_rdata <= (block == 4'd8) ? top_rdata : 32'd0;
          core_ack <= 1'b1;
        end
      end else if (busy) begin
        wait_count <= wait_count + 2'd1;
        if (wait_count == 2'd3) begin
          core_rdata <= port_rdata;
          core_ack <= 1'b1;
          busy <= 1'b0;
        end
      end else if (core_ack && !request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // top registers
  always_ff @(posedge core_clk) begin
    for (int d = 0; d < 8; d++) begin
      if (!core_reset_n) begin
        inject_route[d] <= 5'h08;
        ratio[d] <= 8'h11;
      end else if (start && hold_write && (block == 4'd8)) begin
        if (word == 6'(8 + d)) begin
          inject_route[d] <= hold_wdata[4:0];
        end
        if (word == 6'(16 + d)) begin
          ratio[d] <= hold_wdata[7:0];
        end
      end
    end
  end

endmodule
