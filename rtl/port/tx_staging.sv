module tx_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         stage_wr_valid,
  input  logic [127:0] stage_wr_flit,
  output logic         stage_valid,
  output logic [127:0] stage_flit,
  input  logic         stage_pop,
  output logic         stage_freed
);

  localparam int DEPTH = 8;

  logic         test_enable;
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [3:0]   count;
  logic         pop;
  logic         hold_head;
  logic [127:0] entry [DEPTH];

  assign test_enable = scan_en | test_mode;

  // The entry under the write pointer takes the input in every cycle unless it holds the head of a full
  // staging that is not popped, so the gate enables do not wait for the late flit valid from the crossbar.
  // A cycle without a write leaves the pointer where it is, and the next write overwrites the entry.
  assign hold_head = (count == 4'(DEPTH)) && !pop;

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;

    athi_clock_gate u_gate (
      .clk         (clk),
      .enable      (!hold_head && write_ptr == 3'(i)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= stage_wr_flit;
    end

    assign entry[i] = data;
  end

  // pointers
  assign pop = stage_pop && stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (stage_wr_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + 4'(stage_wr_valid) - 4'(pop);
    end
  end

  assign stage_valid   = count != 4'd0;
  assign stage_flit    = entry[read_ptr];
  assign stage_freed   = pop;

  // the allocator counts free entries, so a write never finds staging full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stage_wr_valid && count == 4'(DEPTH) && !pop));
    end
  end

endmodule
