module tx_gearbox (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_pclk,
  input  logic         tx_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         gb_write,
  input  logic [127:0] gb_flit,
  output logic         gb_full,
  output logic         gb_empty_core,
  input  logic         align_request,
  output logic [31:0]  tx_data0,
  output logic [31:0]  tx_data1,
  output logic [31:0]  tx_data2,
  output logic [31:0]  tx_data3,
  output logic         tx_ctl0,
  output logic         tx_ctl1,
  output logic         tx_ctl2,
  output logic         tx_ctl3
);

  import athi_pkg::*;

  localparam int DEPTH = 8;
  localparam logic [31:0] IDLE_WORD  = {CODE_IDLE, 24'd0};
  localparam logic [31:0] ALIGN_WORD = {CODE_ALIGN, 24'd0};

  logic         test_enable;
  logic [127:0] entry [DEPTH];
  logic [3:0]   write_bin;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_core;
  logic [3:0]   read_bin;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_tx;
  logic [3:0]   write_bin_next;
  logic [3:0]   read_bin_next;

  assign test_enable = scan_en | test_mode;

  // storage, written in core_clk
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;

    athi_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gb_write && write_bin[2:0] == 3'(i)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= gb_flit;
    end

    assign entry[i] = data;
  end

  // write pointer
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (gb_write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  athi_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  // full while this side is held in reset, so flits wait in the link pipeline
  assign gb_full       = !core_rst_n || write_gray == {~read_gray_core[3:2], read_gray_core[1:0]};
  assign gb_empty_core = core_rst_n && write_gray == read_gray_core;

  // extra align request
  // Each request toggles a line into tx_pclk, which answers with a toggle back. A request that comes while
  // one is open asks again after the answer, because the open one may already have been sent.
  logic align_toggle;
  logic align_again;
  logic align_open;
  logic align_done;
  logic align_done_core;
  logic align_toggle_tx;

  athi_sync #(
    .WIDTH (1)
  ) u_align_done_sync (
    .clk (core_clk),
    .d   (align_done),
    .q   (align_done_core)
  );

  assign align_open = align_toggle != align_done_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      align_toggle <= 1'b0;
      align_again  <= 1'b0;
    end else if (!align_open && (align_request || align_again)) begin
      align_toggle <= !align_toggle;
      align_again  <= 1'b0;
    end else if (align_request) begin
      align_again  <= 1'b1;
    end
  end

  // read side in tx_pclk
  logic [7:0] align_count;
  logic       send_align;
  logic       send_flit;

  athi_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (tx_pclk),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  athi_sync #(
    .WIDTH (1)
  ) u_align_sync (
    .clk (tx_pclk),
    .d   (align_toggle),
    .q   (align_toggle_tx)
  );

  // periodic align and the extra one asked for by a far receiver out of lock
  always_ff @(posedge tx_pclk) begin
    if (!tx_rst_n) begin
      align_count <= '0;
      align_done  <= 1'b0;
    end else begin
      align_count <= align_count + 8'd1;
      align_done  <= align_toggle_tx;
    end
  end

  assign send_align = align_count == 8'hFF || align_toggle_tx != align_done;
  assign send_flit  = read_gray != write_gray_tx && !send_align;

  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge tx_pclk) begin
    if (!tx_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (send_flit) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // output registers
  logic [127:0] read_flit;

  assign read_flit = entry[read_bin[2:0]];

  always_ff @(posedge tx_pclk) begin
    if (!tx_rst_n) begin
      tx_data0 <= IDLE_WORD;
      tx_data1 <= IDLE_WORD;
      tx_data2 <= IDLE_WORD;
      tx_data3 <= IDLE_WORD;
      tx_ctl0  <= 1'b1;
      tx_ctl1  <= 1'b1;
      tx_ctl2  <= 1'b1;
      tx_ctl3  <= 1'b1;
    end else if (send_flit) begin
      tx_data0 <= read_flit[31:0];
      tx_data1 <= read_flit[63:32];
      tx_data2 <= read_flit[95:64];
      tx_data3 <= read_flit[127:96];
      tx_ctl0  <= 1'b0;
      tx_ctl1  <= 1'b0;
      tx_ctl2  <= 1'b0;
      tx_ctl3  <= 1'b0;
    end else begin
      tx_data0 <= send_align ? ALIGN_WORD : IDLE_WORD;
      tx_data1 <= send_align ? ALIGN_WORD : IDLE_WORD;
      tx_data2 <= send_align ? ALIGN_WORD : IDLE_WORD;
      tx_data3 <= send_align ? ALIGN_WORD : IDLE_WORD;
      tx_ctl0  <= 1'b1;
      tx_ctl1  <= 1'b1;
      tx_ctl2  <= 1'b1;
      tx_ctl3  <= 1'b1;
    end
  end

endmodule
