`timescale 1ns/1ps

module athi_tb;

  import athi_ref_pkg::*;
  import athi_tb_pkg::*;

  // pins
  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [LANES-1:0] rx_lclk [PORTS];
  logic [LANES-1:0] rx_rst_n [PORTS];
  logic [LANES-1:0][31:0] rx_data [PORTS];
  logic [LANES-1:0] rx_ctl [PORTS];
  logic tx_pclk [PORTS];
  logic tx_rst_n [PORTS];
  logic [LANES-1:0][31:0] tx_data [PORTS];
  logic [LANES-1:0] tx_ctl [PORTS];
  logic [CLASSES-1:0] mesh_inj_valid;
  logic [127:0] mesh_inj_data;
  logic [CLASSES-1:0] mesh_inj_ready;
  logic [CLASSES-1:0] mesh_ej_valid;
  logic [127:0] mesh_ej_data;
  logic [CLASSES-1:0] mesh_ej_ready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [67:0] scan_in;
  logic [67:0] scan_out;

  athi_ll dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .p0_rx_lclk0(rx_lclk[0][0]),
    .p0_rx_rst_n0(rx_rst_n[0][0]),
    .p0_rx_data0(rx_data[0][0]),
    .p0_rx_ctl0(rx_ctl[0][0]),
    .p0_rx_lclk1(rx_lclk[0][1]),
    .p0_rx_rst_n1(rx_rst_n[0][1]),
    .p0_rx_data1(rx_data[0][1]),
    .p0_rx_ctl1(rx_ctl[0][1]),
    .p0_rx_lclk2(rx_lclk[0][2]),
    .p0_rx_rst_n2(rx_rst_n[0][2]),
    .p0_rx_data2(rx_data[0][2]),
    .p0_rx_ctl2(rx_ctl[0][2]),
    .p0_rx_lclk3(rx_lclk[0][3]),
    .p0_rx_rst_n3(rx_rst_n[0][3]),
    .p0_rx_data3(rx_data[0][3]),
    .p0_rx_ctl3(rx_ctl[0][3]),
    .p0_tx_pclk(tx_pclk[0]),
    .p0_tx_rst_n(tx_rst_n[0]),
    .p0_tx_data0(tx_data[0][0]),
    .p0_tx_ctl0(tx_ctl[0][0]),
    .p0_tx_data1(tx_data[0][1]),
    .p0_tx_ctl1(tx_ctl[0][1]),
    .p0_tx_data2(tx_data[0][2]),
    .p0_tx_ctl2(tx_ctl[0][2]),
    .p0_tx_data3(tx_data[0][3]),
    .p0_tx_ctl3(tx_ctl[0][3]),
    .p1_rx_lclk0(rx_lclk[1][0]),
    .p1_rx_rst_n0(rx_rst_n[1][0]),
    .p1_rx_data0(rx_data[1][0]),
    .p1_rx_ctl0(rx_ctl[1][0]),
    .p1_rx_lclk1(rx_lclk[1][1]),
    .p1_rx_rst_n1(rx_rst_n[1][1]),
    .p1_rx_data1(rx_data[1][1]),
    .p1_rx_ctl1(rx_ctl[1][1]),
    .p1_rx_lclk2(rx_lclk[1][2]),
    .p1_rx_rst_n2(rx_rst_n[1][2]),
    .p1_rx_data2(rx_data[1][2]),
    .p1_rx_ctl2(rx_ctl[1][2]),
    .p1_rx_lclk3(rx_lclk[1][3]),
    .p1_rx_rst_n3(rx_rst_n[1][3]),
    .p1_rx_data3(rx_data[1][3]),
    .p1_rx_ctl3(rx_ctl[1][3]),
    .p1_tx_pclk(tx_pclk[1]),
    .p1_tx_rst_n(tx_rst_n[1]),
    .p1_tx_data0(tx_data[1][0]),
    .p1_tx_ctl0(tx_ctl[1][0]),
    .p1_tx_data1(tx_data[1][1]),
    .p1_tx_ctl1(tx_ctl[1][1]),
    .p1_tx_data2(tx_data[1][2]),
    .p1_tx_ctl2(tx_ctl[1][2]),
    .p1_tx_data3(tx_data[1][3]),
    .p1_tx_ctl3(tx_ctl[1][3]),
    .p2_rx_lclk0(rx_lclk[2][0]),
    .p2_rx_rst_n0(rx_rst_n[2][0]),
    .p2_rx_data0(rx_data[2][0]),
    .p2_rx_ctl0(rx_ctl[2][0]),
    .p2_rx_lclk1(rx_lclk[2][1]),
    .p2_rx_rst_n1(rx_rst_n[2][1]),
    .p2_rx_data1(rx_data[2][1]),
    .p2_rx_ctl1(rx_ctl[2][1]),
    .p2_rx_lclk2(rx_lclk[2][2]),
    .p2_rx_rst_n2(rx_rst_n[2][2]),
    .p2_rx_data2(rx_data[2][2]),
    .p2_rx_ctl2(rx_ctl[2][2]),
    .p2_rx_lclk3(rx_lclk[2][3]),
    .p2_rx_rst_n3(rx_rst_n[2][3]),
    .p2_rx_data3(rx_data[2][3]),
    .p2_rx_ctl3(rx_ctl[2][3]),
    .p2_tx_pclk(tx_pclk[2]),
    .p2_tx_rst_n(tx_rst_n[2]),
    .p2_tx_data0(tx_data[2][0]),
    .p2_tx_ctl0(tx_ctl[2][0]),
    .p2_tx_data1(tx_data[2][1]),
    .p2_tx_ctl1(tx_ctl[2][1]),
    .p2_tx_data2(tx_data[2][2]),
    .p2_tx_ctl2(tx_ctl[2][2]),
    .p2_tx_data3(tx_data[2][3]),
    .p2_tx_ctl3(tx_ctl[2][3]),
    .p3_rx_lclk0(rx_lclk[3][0]),
    .p3_rx_rst_n0(rx_rst_n[3][0]),
    .p3_rx_data0(rx_data[3][0]),
    .p3_rx_ctl0(rx_ctl[3][0]),
    .p3_rx_lclk1(rx_lclk[3][1]),
    .p3_rx_rst_n1(rx_rst_n[3][1]),
    .p3_rx_data1(rx_data[3][1]),
    .p3_rx_ctl1(rx_ctl[3][1]),
    .p3_rx_lclk2(rx_lclk[3][2]),
    .p3_rx_rst_n2(rx_rst_n[3][2]),
    .p3_rx_data2(rx_data[3][2]),
    .p3_rx_ctl2(rx_ctl[3][2]),
    .p3_rx_lclk3(rx_lclk[3][3]),
    .p3_rx_rst_n3(rx_rst_n[3][3]),
    .p3_rx_data3(rx_data[3][3]),
    .p3_rx_ctl3(rx_ctl[3][3]),
    .p3_tx_pclk(tx_pclk[3]),
    .p3_tx_rst_n(tx_rst_n[3]),
    .p3_tx_data0(tx_data[3][0]),
    .p3_tx_ctl0(tx_ctl[3][0]),
    .p3_tx_data1(tx_data[3][1]),
    .p3_tx_ctl1(tx_ctl[3][1]),
    .p3_tx_data2(tx_data[3][2]),
    .p3_tx_ctl2(tx_ctl[3][2]),
    .p3_tx_data3(tx_data[3][3]),
    .p3_tx_ctl3(tx_ctl[3][3]),
    .p4_rx_lclk0(rx_lclk[4][0]),
    .p4_rx_rst_n0(rx_rst_n[4][0]),
    .p4_rx_data0(rx_data[4][0]),
    .p4_rx_ctl0(rx_ctl[4][0]),
    .p4_rx_lclk1(rx_lclk[4][1]),
    .p4_rx_rst_n1(rx_rst_n[4][1]),
    .p4_rx_data1(rx_data[4][1]),
    .p4_rx_ctl1(rx_ctl[4][1]),
    .p4_rx_lclk2(rx_lclk[4][2]),
    .p4_rx_rst_n2(rx_rst_n[4][2]),
    .p4_rx_data2(rx_data[4][2]),
    .p4_rx_ctl2(rx_ctl[4][2]),
    .p4_rx_lclk3(rx_lclk[4][3]),
    .p4_rx_rst_n3(rx_rst_n[4][3]),
    .p4_rx_data3(rx_data[4][3]),
    .p4_rx_ctl3(rx_ctl[4][3]),
    .p4_tx_pclk(tx_pclk[4]),
    .p4_tx_rst_n(tx_rst_n[4]),
    .p4_tx_data0(tx_data[4][0]),
    .p4_tx_ctl0(tx_ctl[4][0]),
    .p4_tx_data1(tx_data[4][1]),
    .p4_tx_ctl1(tx_ctl[4][1]),
    .p4_tx_data2(tx_data[4][2]),
    .p4_tx_ctl2(tx_ctl[4][2]),
    .p4_tx_data3(tx_data[4][3]),
    .p4_tx_ctl3(tx_ctl[4][3]),
    .p5_rx_lclk0(rx_lclk[5][0]),
    .p5_rx_rst_n0(rx_rst_n[5][0]),
    .p5_rx_data0(rx_data[5][0]),
    .p5_rx_ctl0(rx_ctl[5][0]),
    .p5_rx_lclk1(rx_lclk[5][1]),
    .p5_rx_rst_n1(rx_rst_n[5][1]),
    .p5_rx_data1(rx_data[5][1]),
    .p5_rx_ctl1(rx_ctl[5][1]),
    .p5_rx_lclk2(rx_lclk[5][2]),
    .p5_rx_rst_n2(rx_rst_n[5][2]),
    .p5_rx_data2(rx_data[5][2]),
    .p5_rx_ctl2(rx_ctl[5][2]),
    .p5_rx_lclk3(rx_lclk[5][3]),
    .p5_rx_rst_n3(rx_rst_n[5][3]),
    .p5_rx_data3(rx_data[5][3]),
    .p5_rx_ctl3(rx_ctl[5][3]),
    .p5_tx_pclk(tx_pclk[5]),
    .p5_tx_rst_n(tx_rst_n[5]),
    .p5_tx_data0(tx_data[5][0]),
    .p5_tx_ctl0(tx_ctl[5][0]),
    .p5_tx_data1(tx_data[5][1]),
    .p5_tx_ctl1(tx_ctl[5][1]),
    .p5_tx_data2(tx_data[5][2]),
    .p5_tx_ctl2(tx_ctl[5][2]),
    .p5_tx_data3(tx_data[5][3]),
    .p5_tx_ctl3(tx_ctl[5][3]),
    .p6_rx_lclk0(rx_lclk[6][0]),
    .p6_rx_rst_n0(rx_rst_n[6][0]),
    .p6_rx_data0(rx_data[6][0]),
    .p6_rx_ctl0(rx_ctl[6][0]),
    .p6_rx_lclk1(rx_lclk[6][1]),
    .p6_rx_rst_n1(rx_rst_n[6][1]),
    .p6_rx_data1(rx_data[6][1]),
    .p6_rx_ctl1(rx_ctl[6][1]),
    .p6_rx_lclk2(rx_lclk[6][2]),
    .p6_rx_rst_n2(rx_rst_n[6][2]),
    .p6_rx_data2(rx_data[6][2]),
    .p6_rx_ctl2(rx_ctl[6][2]),
    .p6_rx_lclk3(rx_lclk[6][3]),
    .p6_rx_rst_n3(rx_rst_n[6][3]),
    .p6_rx_data3(rx_data[6][3]),
    .p6_rx_ctl3(rx_ctl[6][3]),
    .p6_tx_pclk(tx_pclk[6]),
    .p6_tx_rst_n(tx_rst_n[6]),
    .p6_tx_data0(tx_data[6][0]),
    .p6_tx_ctl0(tx_ctl[6][0]),
    .p6_tx_data1(tx_data[6][1]),
    .p6_tx_ctl1(tx_ctl[6][1]),
    .p6_tx_data2(tx_data[6][2]),
    .p6_tx_ctl2(tx_ctl[6][2]),
    .p6_tx_data3(tx_data[6][3]),
    .p6_tx_ctl3(tx_ctl[6][3]),
    .p7_rx_lclk0(rx_lclk[7][0]),
    .p7_rx_rst_n0(rx_rst_n[7][0]),
    .p7_rx_data0(rx_data[7][0]),
    .p7_rx_ctl0(rx_ctl[7][0]),
    .p7_rx_lclk1(rx_lclk[7][1]),
    .p7_rx_rst_n1(rx_rst_n[7][1]),
    .p7_rx_data1(rx_data[7][1]),
    .p7_rx_ctl1(rx_ctl[7][1]),
    .p7_rx_lclk2(rx_lclk[7][2]),
    .p7_rx_rst_n2(rx_rst_n[7][2]),
    .p7_rx_data2(rx_data[7][2]),
    .p7_rx_ctl2(rx_ctl[7][2]),
    .p7_rx_lclk3(rx_lclk[7][3]),
    .p7_rx_rst_n3(rx_rst_n[7][3]),
    .p7_rx_data3(rx_data[7][3]),
    .p7_rx_ctl3(rx_ctl[7][3]),
    .p7_tx_pclk(tx_pclk[7]),
    .p7_tx_rst_n(tx_rst_n[7]),
    .p7_tx_data0(tx_data[7][0]),
    .p7_tx_ctl0(tx_ctl[7][0]),
    .p7_tx_data1(tx_data[7][1]),
    .p7_tx_ctl1(tx_ctl[7][1]),
    .p7_tx_data2(tx_data[7][2]),
    .p7_tx_ctl2(tx_ctl[7][2]),
    .p7_tx_data3(tx_data[7][3]),
    .p7_tx_ctl3(tx_ctl[7][3]),
    .mesh_inj_valid(mesh_inj_valid),
    .mesh_inj_data(mesh_inj_data),
    .mesh_inj_ready(mesh_inj_ready),
    .mesh_ej_valid(mesh_ej_valid),
    .mesh_ej_data(mesh_ej_data),
    .mesh_ej_ready(mesh_ej_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // partners
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    athi_tb_far_end #(
      .PORT(p)
    ) u_far_end (
      .lane_clk(rx_lclk[p]),
      .rx_data(rx_data[p]),
      .rx_ctl(rx_ctl[p]),
      .tx_clk(tx_pclk[p]),
      .tx_rst_n(tx_rst_n[p]),
      .core_rst_n(core_rst_n),
      .tx_data(tx_data[p]),
      .tx_ctl(tx_ctl[p])
    );
  end

  athi_tb_mesh u_mesh (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .inj_valid(mesh_inj_valid),
    .inj_data(mesh_inj_data),
    .inj_ready(mesh_inj_ready),
    .ej_valid(mesh_ej_valid),
    .ej_data(mesh_ej_data),
    .ej_ready(mesh_ej_ready)
  );

  // clocks
  real reg_period_ns = REG_PERIOD_NS;
  real tx_phase_ns [PORTS];

  initial begin
    core_clk = 1'b0;
    #0.5;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.5;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_clock
    initial begin
      tx_pclk[p] = 1'b0;
      #0.5;
      #(tx_phase_ns[p]);
      forever #(tx_period_ns[p] / 2.0) tx_pclk[p] = ~tx_pclk[p];
    end
  end

  // resets, all asserted at the start
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = '0;
      tx_rst_n[p] = 1'b0;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // register port
  int reg_reset_cycles = 0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n || !core_rst_n) reg_reset_cycles++;
    else reg_reset_cycles = 0;
    if (reg_reset_cycles >= 2 && reg_ack) fail("reg_ack high while the register or core logic is in reset");
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = '0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400 && reg_rst_n);
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the access to %h", address));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) fail($sformatf("reg_ack stays high after the access to %h", address));
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) != (value & mask)) fail($sformatf("%s at %h reads %h, expected %h", what, address, data & mask, value & mask));
  endtask

  task automatic port_write(input int port, input int word, input logic [31:0] data);
    reg_write_word(port_address(port, word), data);
  endtask

  task automatic port_read(input int port, input int word, output logic [31:0] data);
    reg_read_word(port_address(port, word), data);
  endtask

  // table writes that the link accepts only while drained
  task automatic route_write(input int port, input int dest, input int output_index, input bit accepted);
    port_write(port, REG_ROUTE + dest, 32'(output_index));
    if (accepted) route_table[port][dest] = output_index;
  endtask

  task automatic region_write(input int port, input int pool, input int size, input bit accepted);
    port_write(port, REG_REGION + pool, 32'(size));
    if (accepted) dut_region[port][pool] = size;
  endtask

  task automatic inject_write(input int dest, input int output_index, input int network);
    reg_write_word(top_address(REG_INJECT_ROUTE + dest), 32'({network[0], output_index[3:0]}));
    inject_table[dest] = {network[0], output_index[3:0]};
  endtask

  task automatic wait_drained(input int port);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      port_read(port, REG_STATUS, status);
      polls++;
    end while (!status[STATUS_DRAINED] && polls < 50);
    if (!status[STATUS_DRAINED]) fail($sformatf("port %0d never drained (STATUS %h)", port, status));
  endtask

  // the far end may still be UP from before a disable, so the port's own state is read
  task automatic wait_status_up(input int port);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      port_read(port, REG_STATUS, status);
      polls++;
    end while (status[1:0] != 2'd3 && polls < 50);
    if (status[1:0] != 2'd3) fail($sformatf("port %0d link not up (STATUS %h)", port, status));
  endtask

  // watchdog
  real watchdog_ns = 20000.0;

  initial begin
    forever begin
      #200;
      if (finish_request) finish_run();
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d flits in, %0d out, %0d naks and %0d retrain flits from the dut, %0d naks and %0d replayed flits from the far end, %0d credit rotations checked",
                     p, far_sent_new[p], far_accepted[p], far_naks_received[p], dut_retrain_flits[p], far_naks_sent[p],
                     far_replays[p], rotation_checks[p]));
    end
    sb_final();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  // clock plans
  // simulation time grows with the number of distinct clock edges, so most runs put every lane, transmit and far
  // clock on one 1.25 ns grid, and only the runs that need free phases or ppm offsets pay for them.
  function automatic void plan_aligned_clocks(int skew_words);
    for (int p = 0; p < PORTS; p++) begin
      tx_phase_ns[p] = 0.0;
      far_phase_ns[p] = 0.0;
      for (int l = 0; l < LANES; l++) begin
        lane_period_ns[p][l] = TX_PERIOD_NS;
        lane_phase_ns[p][l] = 0.0;
        lane_delay_ns[p][l] = real'(random_below(skew_words + 1)) * TX_PERIOD_NS;
      end
    end
  endfunction

  // free phases on a 0.125 ns grid, lanes of a port alike and without skew
  function automatic void plan_phase_grid();
    for (int p = 0; p < PORTS; p++) begin
      real phase;
      tx_phase_ns[p] = 0.125 * real'(random_below(10));
      phase = 0.125 * real'(random_below(10));
      far_phase_ns[p] = phase;
      for (int l = 0; l < LANES; l++) begin
        lane_period_ns[p][l] = TX_PERIOD_NS;
        lane_phase_ns[p][l] = phase;
        lane_delay_ns[p][l] = 0.0;
      end
    end
  endfunction

  // lanes of one port 400 ppm apart in two clock pairs, skew spread over the deskew range less the phase word
  function automatic void plan_ppm_port(int port);
    int early;
    int late;
    far_phase_ns[port] = random_real(0.0, TX_PERIOD_NS);
    for (int l = 0; l < LANES; l++) begin
      lane_period_ns[port][l] = LANE_PERIOD_NS * (1.0 + ((l % 2 == 0) ? LANE_PPM : -LANE_PPM) * 1.0e-6);
      lane_phase_ns[port][l] = (l < 2) ? random_real(0.0, LANE_PERIOD_NS) : lane_phase_ns[port][l - 2];
      lane_delay_ns[port][l] = random_real(0.0, real'(DESKEW_WORDS - 1) * TX_PERIOD_NS);
    end
    early = random_below(LANES);
    late = (early + 1 + random_below(LANES - 1)) % LANES;
    lane_delay_ns[port][early] = 0.0;
    lane_delay_ns[port][late] = real'(DESKEW_WORDS - 1) * TX_PERIOD_NS;
  endfunction

  // every lane of every port on a clock of its own, one lane of each port at each end of the tolerance. The far
  // transmitters run at 800 MHz exactly, so a lane slips against its far end at its own ppm. The draw leaves out
  // lanes within SLIP_PPM_FLOOR of 800 MHz, which would slip too seldom for a run of useful length.
  localparam real SLIP_PPM_FLOOR = 100.0;

  function automatic void plan_ppm_all();
    real grid_phase;

    // the far and transmit clocks share one phase, which keeps the count of distinct edges down; phases stay above
    // zero because the run's own build schedules no #0
    grid_phase = random_real(0.05, TX_PERIOD_NS);
    for (int p = 0; p < PORTS; p++) begin
      int fast;
      int slow;
      int early;
      int late;
      fast = random_below(LANES);
      slow = (fast + 1 + random_below(LANES - 1)) % LANES;
      early = random_below(LANES);
      late = (early + 1 + random_below(LANES - 1)) % LANES;
      tx_phase_ns[p] = grid_phase;
      far_period_ns[p] = TX_PERIOD_NS;
      far_phase_ns[p] = grid_phase;
      for (int l = 0; l < LANES; l++) begin
        real ppm;
        if (l == fast) begin
          ppm = LANE_PPM;
        end else if (l == slow) begin
          ppm = -LANE_PPM;
        end else begin
          ppm = random_real(SLIP_PPM_FLOOR, LANE_PPM);
          if (random_below(2) == 0) ppm = -ppm;
        end
        lane_ppm[p][l] = ppm;
        lane_period_ns[p][l] = TX_PERIOD_NS / (1.0 + ppm * 1.0e-6);
        lane_phase_ns[p][l] = random_real(0.05, lane_period_ns[p][l]);

        // the clock phase adds up to one word, so the drawn skew stops one word short of the deskew range
        if (l == early) lane_skew_words[p][l] = 0.0;
        else if (l == late) lane_skew_words[p][l] = real'(DESKEW_WORDS - 1);
        else lane_skew_words[p][l] = random_real(0.0, real'(DESKEW_WORDS - 1));
        lane_delay_ns[p][l] = lane_skew_words[p][l] * TX_PERIOD_NS;
      end
      phy_slips[p] = 1;
    end
  endfunction

  // slips per ns, positive where the lane inserts IDLE
  function automatic real slip_rate(int port, int lane);
    return 1.0 / lane_period_ns[port][lane] - 1.0 / far_period_ns[port];
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // traffic shapes
  function automatic void far_mix(int port, int rate, int network1_weight, int network0_weight);
    far_rate[port] = rate;
    for (int c = 0; c < CLASSES; c++) begin
      far_weight[port][c] = network0_weight;
      far_weight[port][4 + c] = network1_weight;
    end
  endfunction

  function automatic void far_single(int port, int rate, int pool);
    far_rate[port] = rate;
    for (int q = 0; q < POOLS; q++) far_weight[port][q] = (q == pool) ? 1 : 0;
  endfunction

  function automatic void mesh_mix(int rate, int dest_first, int dest_count);
    mesh_rate = rate;
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = 1;
      mesh_dests[c].delete();
      for (int d = 0; d < dest_count; d++) mesh_dests[c].push_back((dest_first + d) % 8);
    end
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      far_rate[p] = 0;
      far_burst[p] = 0;
    end
    mesh_rate = 0;
  endfunction

  // wanted tables, written at bring-up
  int want_route [PORTS][8];
  int want_region [PORTS][POOLS];
  logic [4:0] want_inject [8];
  int want_timeout [PORTS];

  function automatic void want_defaults();
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < 8; d++) want_route[p][d] = int'(ROUTE_RESET);
      for (int q = 0; q < POOLS; q++) want_region[p][q] = int'(REGION_RESET);
      want_timeout[p] = int'(REPLAY_TIMEOUT_RESET);
    end
    for (int d = 0; d < 8; d++) want_inject[d] = INJECT_ROUTE_RESET[4:0];
  endfunction

  // each input forwards destination d to port p + 1 + d, so every output is fed by several inputs
  function automatic void want_ring(int spread);
    for (int p = 0; p < PORTS; p++) begin
      far_dests[p].delete();
      for (int d = 0; d < spread; d++) begin
        want_route[p][d] = (p + 1 + d) % PORTS;
        far_dests[p].push_back(d);
      end
    end
  endfunction

  function automatic void want_inject_spread();
    for (int d = 0; d < 8; d++) want_inject[d] = {d[0], d[3:0]};
  endfunction

  task automatic program_tables();
    bit needs [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      needs[p] = 0;
      for (int d = 0; d < 8; d++) if (want_route[p][d] != route_table[p][d]) needs[p] = 1;
      for (int q = 0; q < POOLS; q++) if (want_region[p][q] != dut_region[p][q]) needs[p] = 1;
      if (needs[p]) port_write(p, REG_CTRL, 32'h0);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!needs[p]) continue;
      for (int d = 0; d < 8; d++) begin
        if (want_route[p][d] != route_table[p][d]) route_write(p, d, want_route[p][d], 1);
      end
      for (int q = 0; q < POOLS; q++) begin
        if (want_region[p][q] < dut_region[p][q]) region_write(p, q, want_region[p][q], 1);
      end
      for (int q = 0; q < POOLS; q++) begin
        if (want_region[p][q] > dut_region[p][q]) region_write(p, q, want_region[p][q], 1);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (needs[p]) port_write(p, REG_CTRL, 32'h1);
      if (want_timeout[p] != int'(REPLAY_TIMEOUT_RESET)) port_write(p, REG_REPLAY_TIMEOUT, 32'(want_timeout[p]));
      dut_timeout[p] = want_timeout[p];
    end
    for (int d = 0; d < 8; d++) begin
      if (want_inject[d] != inject_table[d]) inject_write(d, int'(want_inject[d][3:0]), int'(want_inject[d][4]));
    end
  endtask

  task automatic wait_up(input int port_mask, input real limit_ns);
    real start;
    bit all_up;
    start = $realtime;
    do begin
      #10;
      all_up = 1;
      for (int p = 0; p < PORTS; p++) if (port_mask[p] && far_state[p] != STATE_UP) all_up = 0;
    end while (!all_up && $realtime - start < limit_ns);
    if (!all_up) begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_mask[p] && far_state[p] != STATE_UP) fail($sformatf("port %0d link not up (far end state %0d)", p, far_state[p]));
      end
    end
  endtask

  // a link restart through the link enable or a START of the far end, which must end in UP within the restart
  // limit, the port holding DOWN for its REPLAY_TIMEOUT first. The link goes down between the request for the
  // register write and its acknowledge, so the hold-off counts from the one and the limit from the other.
  task automatic restart_link(input int port, input bit by_register, output bit up);
    real request;
    real start;
    real limit;
    real first_start;
    longint starts_before;
    string cause;
    cause = by_register ? "link enable cleared and set" : "far end START";
    starts_before = dut_start_flits[port];
    limit = restart_limit_ns(port);
    request = $realtime;
    if (by_register) begin
      port_write(port, REG_CTRL, 32'h0);
      start = $realtime;
      port_write(port, REG_CTRL, 32'h1);
    end else begin
      far_restart_request[port] = 1;
      start = $realtime;
    end
    first_start = -1.0;
    await_restart(port, starts_before, start + limit, first_start, up);
    if (!up) begin
      int rates [PORTS];
      int mesh_saved;
      fail($sformatf("port %0d: link not up %0.0f ns after a restart (%s), limit %0.0f ns from REPLAY_TIMEOUT %0d cycles, the far end's hold-off and the start sequence",
                     port, $realtime - start, cause, limit, dut_timeout[port]));

      // the traffic stops for a while, so that the rest of the run can go on
      for (int p = 0; p < PORTS; p++) rates[p] = far_rate[p];
      mesh_saved = mesh_rate;
      stop_traffic();
      await_restart(port, starts_before, $realtime + 3000.0, first_start, up);
      if (up) note($sformatf("port %0d: link up with the traffic stopped", port));
      else fail($sformatf("port %0d: link still down with the traffic stopped", port));
      for (int p = 0; p < PORTS; p++) far_rate[p] = rates[p];
      mesh_rate = mesh_saved;
      up = 0;
      return;
    end
    note($sformatf("port %0d: link up %0.1f ns after a restart (%s), limit %0.1f ns", port, $realtime - start, cause,
                   limit));
    if (by_register && first_start - request < real'(dut_timeout[port]) * core_period_ns) begin
      fail($sformatf("port %0d: START %0.1f ns after its link enable was cleared, inside the hold-off of %0d cycles", port,
                     first_start - request, dut_timeout[port]));
    end
  endtask

  task automatic await_restart(input int port, input longint starts_before, input real deadline, inout real first_start,
                               output bit up);
    do begin
      #0.5;
      if (first_start < 0.0 && dut_start_flits[port] != starts_before) first_start = dut_start_time[port];
      up = first_start >= 0.0 && far_state[port] == STATE_UP;
    end while (!up && $realtime < deadline);
  endtask

  task automatic bring_up();
    #30;
    reg_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = '1;
      tx_rst_n[p] = 1'b1;
    end
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    program_tables();
    for (int p = 0; p < PORTS; p++) far_enable[p] = 1;
    wait_up(8'hFF, 600.0);
    note("all links up");
  endtask

  task automatic drain(input real limit_ns);
    real start;
    bit settled;
    stop_traffic();
    start = $realtime;
    do begin
      #20;
      settled = sb_unresolved() == 0;
      for (int p = 0; p < PORTS; p++) if (far_unacked[p] != 0) settled = 0;
    end while (!settled && $realtime - start < limit_ns);
    if (!settled) fail($sformatf("traffic did not drain in %0.0f ns: %0d flits outstanding", limit_ns, sb_unresolved()));
    else note($sformatf("drained in %0.0f ns", $realtime - start));

    // every injection region is empty now, so each class has room
    #20;
    if (core_rst_n && mesh_inj_ready != '1) fail($sformatf("mesh_inj_ready %b with every injected flit delivered", mesh_inj_ready));
  endtask

  // rate measurement
  longint window_in [PORTS];
  longint window_out [PORTS];
  longint window_local [PORTS];
  real window_start;

  function automatic void window_open();
    for (int p = 0; p < PORTS; p++) begin
      window_in[p] = far_sent_new[p];
      window_out[p] = far_accepted[p];
      window_local[p] = far_accepted_local[p];
    end
    window_start = $realtime;
  endfunction

  function automatic real per_kcycle(longint count);
    return real'(count) * 1000.0 * core_period_ns / ($realtime - window_start);
  endfunction

  function automatic real window_minimum(int port_mask, bit show);
    real minimum;
    minimum = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rate_in;
      real rate_out;
      if (!port_mask[p]) continue;
      rate_in = per_kcycle(far_sent_new[p] - window_in[p]);
      rate_out = per_kcycle(far_accepted[p] - window_out[p]);
      if (show) note($sformatf("port %0d: %0.1f flits per kcycle in, %0.1f out", p, rate_in, rate_out));
      if (rate_in < minimum) minimum = rate_in;
      if (rate_out < minimum) minimum = rate_out;
    end
    return minimum;
  endfunction

  task automatic check_errors_clear(input int port_mask);
    for (int p = 0; p < PORTS; p++) begin
      if (port_mask[p]) reg_expect(port_address(p, REG_STATUS), 32'h3F, 32'h0B, $sformatf("port %0d STATUS", p));
    end
  endtask

  // uniform forwarded traffic at the link rate: ROUTE[d] = d on every port, and every far end sends network 1 flits
  // of all classes, each to one of the seven other sockets drawn at random. The four pools that carry it have 24
  // entries at both ends and the others 8, and the far ends free an entry 17 cycles after it arrives.
  task automatic test_workload();
    real minimum;
    plan_aligned_clocks(1);
    for (int p = 0; p < PORTS; p++) begin
      far_dests[p].delete();
      for (int d = 0; d < 8; d++) begin
        if (d == p) continue;
        want_route[p][d] = d;
        far_dests[p].push_back(d);
      end
      far_dest_random[p] = 1;
      for (int q = 0; q < POOLS; q++) begin
        want_region[p][q] = (q >= 4) ? 24 : 8;
        far_region[p][q] = (q < 4) ? 24 : 8;
        far_consume_ns[p][q] = 17.0;
      end
    end
    want_inject_spread();
    bring_up();
    for (int p = 0; p < PORTS; p++) far_mix(p, 1000, 1, 0);
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    #400;
    window_open();
    #3000;
    minimum = window_minimum(8'hFF, 1);
    $display("FIGURE port_flits_per_kcycle %0.1f", minimum);
    note($sformatf("uniform traffic: link maximum %0.1f, goal %0.1f, regression floor %0.1f", LINK_FLITS_PER_KCYCLE,
                   PORT_FLITS_GOAL, UNIFORM_FLITS_FLOOR));
    check_port_rates(UNIFORM_FLITS_FLOOR);

    // ring: each port forwards to the next three ports, with a local share and mesh traffic to every port
    for (int p = 0; p < PORTS; p++) begin
      far_dests[p].delete();
      for (int d = 1; d <= 3; d++) far_dests[p].push_back((p + d) % PORTS);
      far_dest_random[p] = 0;
      far_mix(p, 1000, 9, 1);
    end
    mesh_mix(660, 0, 8);
    #300;
    window_open();
    #1500;
    minimum = window_minimum(8'hFF, 1);
    $display("FIGURE ring_port_flits_per_kcycle %0.1f", minimum);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    check_port_rates(PORT_FLITS_FLOOR);
    drain(3000.0);
    check_errors_clear(8'hFF);
  endtask

  function automatic void check_port_rates(real floor);
    for (int p = 0; p < PORTS; p++) begin
      real rate_in;
      real rate_out;
      rate_in = per_kcycle(far_sent_new[p] - window_in[p]);
      rate_out = per_kcycle(far_accepted[p] - window_out[p]);
      if (rate_in < floor || rate_out < floor) begin
        fail($sformatf("port %0d moves %0.1f flits per kcycle in and %0.1f out, under the regression floor of %0.1f (a regression check set well below the goal of %0.1f)",
                       p, rate_in, rate_out, floor, PORT_FLITS_GOAL));
      end
    end
  endfunction

  // single forwarded flits on an idle block, receive pins to transmit pins, with control flits flowing
  task automatic test_latency();
    longint control_before [PORTS];
    real control_start;
    plan_phase_grid();
    for (int p = 0; p < PORTS; p++) begin
      want_route[p][0] = (p + 3) % PORTS;
      far_dests[p].delete();
      far_dests[p].push_back(0);
    end

    // every START_ACK toward port 7 has a bad crc, so a good normal flit must take the port from ACKING to UP
    spoil_start_ack[7] = 1;
    bring_up();
    wait_status_up(7);
    for (int p = 0; p < PORTS; p++) control_before[p] = dut_control_flits[p];
    control_start = $realtime;
    for (int sample = 0; sample < 32; sample++) begin
      int port;
      longint accepted_before;
      real start;
      port = random_below(PORTS);
      far_single(port, 0, 4 + random_below(CLASSES));
      accepted_before = far_accepted[(port + 3) % PORTS];
      far_burst[port] = 1;
      start = $realtime;
      while (far_accepted[(port + 3) % PORTS] == accepted_before && $realtime - start < 300.0) #1;
      if (far_accepted[(port + 3) % PORTS] == accepted_before) fail($sformatf("forwarded flit from port %0d never left", port));
      #(random_real(2.0, 12.0));
    end
    $display("FIGURE passthrough_ns %0.2f", latency_max_ns);
    note($sformatf("%0d samples, budget %0.1f ns, limit %0.1f ns", latency_samples, PASSTHROUGH_BUDGET_NS,
                   PASSTHROUGH_LIMIT_NS));
    if (latency_samples < 30) fail($sformatf("only %0d latency samples", latency_samples));
    if (latency_max_ns > PASSTHROUGH_LIMIT_NS) fail($sformatf("pass-through latency %0.2f ns over the limit", latency_max_ns));
    for (int p = 0; p < PORTS; p++) begin
      real spacing;
      spacing = ($realtime - control_start) / real'(dut_control_flits[p] - control_before[p] + 1);
      if (p == 0) note($sformatf("port 0: a control flit every %0.1f ns during the samples", spacing));
      if (spacing > 20.0) fail($sformatf("port %0d: a control flit only every %0.1f ns on the idle link", p, spacing));
    end
    drain(1000.0);
    retrain_episodes();
  endtask

  // every far end loses lane lock twice just before a periodic ALIGN of the dut reaches it, so that one to four
  // good flits carry retrain = 1 before that ALIGN relocks it, and once well away from one. The far ends check
  // that an ALIGN follows each such flit.
  task automatic retrain_episodes();
    real start;
    bit pending;
    longint answered;
    real worst;
    for (int p = 0; p < PORTS; p++) begin
      far_short_episodes[p] = 2;
      far_long_episodes[p] = 1;
    end
    start = $realtime;
    do begin
      #20;
      pending = 0;
      for (int p = 0; p < PORTS; p++) if (far_short_episodes[p] > 0 || far_long_episodes[p] > 0) pending = 1;
    end while (pending && $realtime - start < 3000.0);
    answered = 0;
    worst = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      answered += retrain_answered[p];
      if (retrain_answer_max_ns[p] > worst) worst = retrain_answer_max_ns[p];
      if (far_short_episodes[p] > 0 || far_long_episodes[p] > 0) begin
        fail($sformatf("far end %0d: %0d short and %0d long lock losses done in %0.0f ns, %0d more that relocked otherwise",
                       p, short_episodes_done[p], long_episodes_done[p], $realtime - start, other_episodes[p]));
      end
    end
    note($sformatf("lock losses: %0d flits with retrain = 1 answered by an ALIGN, at most %0.1f ns after reaching the pins",
                   answered, worst));
    #100;
  endtask

  // lanes 400 ppm apart with skew at the full deskew range
  task automatic test_lanes();
    plan_aligned_clocks(DESKEW_WORDS - 1);
    plan_ppm_port(0);
    want_ring(1);
    want_inject_spread();
    bring_up();
    for (int p = 0; p < PORTS; p++) far_mix(p, 1000, 9, 1);
    mesh_mix(600, 0, 8);
    window_open();
    #1000;
    void'(window_minimum(8'hFF, 1));
    drain(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (dut_retrain_flits[p] != 0 || far_naks_received[p] != 0) begin
        fail($sformatf("port %0d lost lane lock: %0d retrain flits, %0d naks", p, dut_retrain_flits[p], far_naks_received[p]));
      end
    end
    check_errors_clear(8'hFF);
  endtask

  localparam int FLOOD_NAKS = 1100;
  localparam int STEP_TIMEOUT = 150;
  localparam int TOP_OFFSET_FIRST = -12;
  localparam int TOP_OFFSET_LAST = 12;

  // mesh flits of every class for one port alone, more than its link can carry
  function automatic void mesh_saturate(int port);
    mesh_rate = 1000;
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = 1;
      mesh_dests[c].delete();
      mesh_dests[c].push_back(port);
    end
  endfunction

  // the far end spoils every flit it sends while the port fills its window of 127 flits, so that no acknowledgement
  // arrives, and misses one flit on the way. The nak that ends the spell asks for a replay and opens the window at
  // once while staging is full, and the far end checks that the replay comes ahead of the flits past the old window.
  task automatic full_window_nak(input int port);
    real start;
    longint orders_before;
    mesh_saturate(port);
    #150;
    orders_before = replay_orders[port];
    far_blackout[port] = 1;
    #20;
    corrupt_from_dut_count[port] = 1;
    start = $realtime;
    while (dut_window[port] < WINDOW && $realtime - start < 400.0) #1;
    note($sformatf("port %0d: window of %0d flits seen beyond the last acknowledgement after %0.1f ns without one", port,
                   dut_window[port], $realtime - start + 20.0));
    if (dut_window[port] < WINDOW) fail($sformatf("port %0d: window never filled while no acknowledgement arrived", port));
    #40;
    far_blackout[port] = 0;
    start = $realtime;
    while (replay_orders[port] == orders_before && $realtime - start < 300.0) #1;
    if (replay_orders[port] == orders_before) fail($sformatf("port %0d: no replay after the nak that opened the full window", port));
    mesh_rate = 0;
    #200;
  endtask

  // the far end acknowledges in steps of exactly four flits while the port sends to it without pause. Each step
  // follows the last well inside REPLAY_TIMEOUT and no nak is sent, so no flit may be sent again.
  task automatic ack_steps(input int port);
    logic [31:0] errors;
    int replays_before;
    longint duplicates_before;
    longint steps_before;
    mesh_saturate(port);
    port_write(port, REG_REPLAY_TIMEOUT, 32'(STEP_TIMEOUT));
    dut_timeout[port] = STEP_TIMEOUT;
    ack_stride[port] = 4;
    #100;
    port_read(port, REG_ERRORS, errors);
    replays_before = int'(errors[31:16]);
    duplicates_before = far_duplicates[port];
    steps_before = stride_steps[port];
    #800;
    port_read(port, REG_ERRORS, errors);
    note($sformatf("port %0d: %0d acknowledgements in steps of four, %0d replays counted and %0d flits seen again, REPLAY_TIMEOUT %0d",
                   port, stride_steps[port] - steps_before, int'(errors[31:16]) - replays_before,
                   far_duplicates[port] - duplicates_before, STEP_TIMEOUT));
    if (stride_steps[port] - steps_before < 100) begin
      fail($sformatf("port %0d: only %0d acknowledgements in steps of four", port, stride_steps[port] - steps_before));
    end
    if (int'(errors[31:16]) != replays_before || far_duplicates[port] != duplicates_before) begin
      fail($sformatf("port %0d: %0d replays and %0d flits sent again while the acknowledgement kept advancing in steps of four and no nak was sent, REPLAY_TIMEOUT %0d",
                     port, int'(errors[31:16]) - replays_before, far_duplicates[port] - duplicates_before, STEP_TIMEOUT));
    end
    ack_stride[port] = 0;
    mesh_rate = 0;
    port_write(port, REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
    dut_timeout[port] = int'(REPLAY_TIMEOUT_RESET);
    #200;
  endtask

  // crc errors both ways, sequence gaps, a dropped nak, full windows, lock loss at the far end and a nak flood, then
  // a nak that opens a full window, acknowledgements in steps of four and staging filled behind a full window
  task automatic test_replay();
    logic [31:0] errors;
    longint replay_bound;
    int replays_before;
    longint naks_before;
    int replays;
    real start;
    plan_aligned_clocks(1);
    want_ring(2);
    want_inject_spread();
    want_timeout[6] = 150;
    for (int q = 0; q < POOLS; q++) begin
      far_region[0][q] = 64;
      far_region[7][q] = 64;
    end
    // pool 0 of port 0 covers a full window and staging
    far_region[0][0] = 160;
    bring_up();
    for (int p = 0; p < PORTS; p++) far_mix(p, 700, 9, 1);
    mesh_mix(400, 0, 8);
    for (int c = 0; c < CLASSES; c++) mesh_ready_permille[c] = 700;
    for (int p = 0; p < 4; p++) begin
      corrupt_to_dut_permille[p] = 20;
      corrupt_from_dut_permille[p] = 20;
    end
    #200;
    corrupt_to_dut_all[7] = 1;
    corrupt_from_dut_all[2] = 1;
    for (int step = 0; step < 3; step++) begin
      #150;
      send_gap_request[4] = 1;
      zero_flit_request[5] = 1;
      corrupt_from_dut_count[6] = 1;
      drop_next_nak[6] = 1;
      if (step == 0) far_unlock_request[1] = 1;
      if (step == 2) begin
        corrupt_to_dut_all[7] = 0;
        corrupt_from_dut_all[2] = 0;
      end
      #150;
    end
    for (int p = 0; p < 4; p++) begin
      corrupt_to_dut_permille[p] = 0;
      corrupt_from_dut_permille[p] = 0;
    end
    #300;
    drain(4000.0);
    for (int p = 0; p < PORTS; p++) begin
      port_read(p, REG_ERRORS, errors);
      note($sformatf("port %0d: ERRORS %0d crc, %0d replays; %0d flits spoiled toward the dut, %0d naks, window %0d", p,
                     errors[15:0], errors[31:16], corrupted_to_dut[p], far_naks_sent[p], dut_max_window[p]));
      if (int'(errors[15:0]) != corrupted_to_dut[p]) begin
        fail($sformatf("port %0d ERRORS counts %0d bad flits, %0d were sent", p, errors[15:0], corrupted_to_dut[p]));
      end
      if (far_naks_sent[p] > dropped_naks[p] && errors[31:16] == 0) fail($sformatf("port %0d counted no replay", p));

      // every replay answers a nak or the timer
      replay_bound = far_naks_sent[p] + longint'($realtime / (real'(dut_timeout[p]) * core_period_ns)) + 1;
      if (longint'(errors[31:16]) > replay_bound) begin
        fail($sformatf("port %0d ERRORS counts %0d replays, more than the %0d naks sent and the replay timer allow", p,
                       errors[31:16], replay_bound));
      end
    end
    if (dropped_naks[6] == 0) fail("no nak was dropped on port 6");
    if (dut_max_window[7] < WINDOW) note($sformatf("port 7 window reached only %0d", dut_max_window[7]));
    port_read(7, REG_ERRORS, errors);
    if (errors[31:16] == 0) fail("port 7 never replayed on its timer while no acknowledgement arrived");
    if (dut_extra_aligns[1] == 0) fail("port 1 never relocked after its retrain request");
    note($sformatf("%0d ejection offers met mesh_ej_ready low", mesh_ej_refused));
    if (mesh_ej_refused == 0) fail("no ejection offer met mesh_ej_ready low");

    // a nak on every flit toward port 7 while its far end takes no data flit, long enough to carry the replay count
    // past 1,024. Every nak sent after the first dropped flit must start a replay.
    port_read(7, REG_ERRORS, errors);
    replays_before = int'(errors[31:16]);
    naks_before = far_naks_sent[7];
    nak_flood[7] = FLOOD_NAKS;
    for (int k = 0; k < 4; k++) mesh_directed.push_back(7);
    start = $realtime;
    while (nak_flood[7] > 0 && $realtime - start < 3000.0) #10;
    if (nak_flood[7] > 0) fail($sformatf("port 7: nak flood stuck with %0d naks left", nak_flood[7]));
    #100;
    drain(2000.0);
    port_read(7, REG_ERRORS, errors);
    replays = int'(errors[31:16]) - replays_before;
    replay_bound = far_naks_sent[7] - naks_before
                   + longint'(($realtime - start) / (real'(dut_timeout[7]) * core_period_ns)) + 1;
    note($sformatf("port 7: %0d naks in the flood, %0d after the first of %0d dropped flits, %0d replays counted (from %0d)",
                   flood_naks[7], flood_naks_after_drop[7], flood_dropped[7], replays, replays_before));
    if (replays_before + flood_naks_after_drop[7] < 1024) begin
      fail("port 7: the nak flood does not carry the replay count past 1,024");
    end
    if (replays < flood_naks_after_drop[7] || longint'(replays) > replay_bound) begin
      fail($sformatf("port 7 ERRORS counts %0d replays for the nak flood, expected %0d to %0d", replays,
                     flood_naks_after_drop[7], replay_bound));
    end
    full_window_nak(0);
    ack_steps(0);
    drain(2000.0);
    staging_behind_window(0);
    check_errors_clear(8'hFF);
  endtask

  // no acknowledgement reaches the port while class 0 flits come from the mesh for it alone, so the block sends the
  // window, fills staging behind it and then the injection region
  task automatic staging_behind_window(input int port);
    real start;
    int held;
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = (c == 0) ? 1 : 0;
      mesh_dests[c].delete();
      mesh_dests[c].push_back(port);
    end
    far_blackout[port] = 1;
    #20;
    mesh_rate = 1000;
    start = $realtime;
    while ((mesh_inj_ready[0] || dut_window[port] < WINDOW) && $realtime - start < 400.0) @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    held = sb_waiting(MESH, port, 0);
    note($sformatf("port %0d: window of %0d flits, %0d class 0 flits held in the block, mesh_inj_ready %b", port,
                   dut_window[port], held, mesh_inj_ready[0]));
    if (dut_window[port] != WINDOW || held != INJECT_REGION + STAGING_FLITS || mesh_inj_ready[0]) begin
      fail($sformatf("port %0d: %0d class 0 flits held behind a window of %0d with mesh_inj_ready %b, expected %0d and ready low",
                     port, held, dut_window[port], mesh_inj_ready[0], INJECT_REGION + STAGING_FLITS));
    end
    mesh_rate = 0;
    far_blackout[port] = 0;
    drain(2000.0);
  endtask

  // lane, transmit and register resets, each alone in mid-traffic
  localparam int TRANSMIT_RESET_SOURCES [5] = '{0, 1, 4, 5, 6};
  bit access_done;

  task automatic test_resets_link();
    logic [31:0] data;
    longint retrain_before [PORTS];
    real start;
    plan_aligned_clocks(1);
    want_ring(2);
    want_inject_spread();
    foreach (TRANSMIT_RESET_SOURCES[k]) want_route[TRANSMIT_RESET_SOURCES[k]][7] = 3;
    bring_up();
    reg_period_ns = REG_PERIOD_NS;
    for (int p = 0; p < PORTS; p++) far_mix(p, 900, 9, 1);
    far_mix(2, 0, 9, 1);
    mesh_mix(500, 0, 8);
    #200;

    // lane reset under full traffic
    #(random_real(0.0, 5.0));
    nak_cause_time[1] = $realtime;
    rx_rst_n[1][0] = 1'b0;
    #(25 * LANE_PERIOD_NS);
    rx_rst_n[1][0] = 1'b1;
    port_read(1, REG_STATUS, data);
    if (dut_retrain_flits[1] == 0) fail("port 1 never asked for a retrain after its lane reset");
    #250;
    if (dut_relock_naks[1] == 0) fail("port 1: no nak followed the relock");

    // lane reset as the last flit of a burst crosses
    far_burst[2] = 12;
    wait (burst_end_time[2] != 0.0);
    #(lane_delay_ns[2][3] + 0.2);
    nak_cause_time[2] = $realtime;
    rx_rst_n[2][3] = 1'b0;
    #(6 * LANE_PERIOD_NS);
    rx_rst_n[2][3] = 1'b1;
    port_read(2, REG_STATUS, data);
    if (dut_retrain_flits[2] == 0) fail("port 2 never asked for a retrain after its lane reset");
    #400;
    if (dut_relock_naks[2] == 0) fail("port 2: no nak followed the relock");

    // transmit reset
    #(random_real(0.0, 5.0));
    tx_rst_n[3] = 1'b0;
    #(20 * TX_PERIOD_NS);
    tx_rst_n[3] = 1'b1;
    port_read(3, REG_STATUS, data);
    #250;
    transmit_reset_offsets(3);
    short_transmit_resets(0);

    // an unknown control code on each lane in turn beside ALIGN on the others
    for (int lane = 0; lane < LANES; lane++) begin
      int relock_naks_before;
      retrain_before[4] = dut_retrain_flits[4];
      relock_naks_before = dut_relock_naks[4];
      bad_code_lane[4] = lane;
      bad_code_request[4] = 1;
      start = $realtime;
      while (dut_retrain_flits[4] == retrain_before[4] && $realtime - start < 300.0) #1;
      if (dut_retrain_flits[4] == retrain_before[4]) begin
        fail($sformatf("port 4 kept lane lock after a control word with code %h on lane %0d beside ALIGN on the others",
                       CODE_UNKNOWN, lane));
      end
      while (dut_relock_naks[4] == relock_naks_before && $realtime - start < 600.0) #1;
      if (dut_relock_naks[4] == relock_naks_before) begin
        fail($sformatf("port 4: no nak followed the relock after the unknown control code on lane %0d", lane));
      end
      #50;
    end

    // each lane of port 0 alone on a quiet link, twice, because a lane whose read side is left uncleared still
    // drops lock when its read position happens to fall outside the safe range
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) quiet_lane_reset(0, lane);
    end

    // lane 0 of every port, staggered, with STATUS read while the lanes are held
    for (int p = 0; p < PORTS; p++) begin
      retrain_before[p] = dut_retrain_flits[p];
      nak_cause_time[p] = $realtime;
      rx_rst_n[p][0] = 1'b0;
      #(random_real(1.0, 4.0));
    end
    port_read(5, REG_STATUS, data);
    if (data[STATUS_LOCKED]) fail($sformatf("port 5 STATUS shows the lanes locked while lane 0 is in reset (%h)", data));
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p][0] = 1'b1;
      nak_cause_time[p] = $realtime;
      #(random_real(1.0, 4.0));
    end

    // register reset during an access, then an access in its first cycle
    access_done = 0;
    fork
      begin
        port_write(0, REG_REPLAY_TIMEOUT, 32'd700);
        access_done = 1;
      end
    join_none
    @(posedge reg_clk);
    @(posedge reg_clk);
    #2;
    reg_rst_n = 1'b0;
    #(3 * reg_period_ns);
    @(posedge reg_clk);
    #2;
    reg_rst_n = 1'b1;
    wait (access_done);
    for (int p = 0; p < PORTS; p++) begin
      if (dut_retrain_flits[p] == retrain_before[p]) fail($sformatf("port %0d never asked for a retrain after the reset of lane 0", p));
    end
    reg_expect(top_address(REG_ID), '1, ID_VALUE, "ID after the register reset");
    reg_read_word(port_address(0, REG_REPLAY_TIMEOUT), data);
    if (data[15:0] != 16'd700 && data[15:0] != 16'(REPLAY_TIMEOUT_RESET)) fail($sformatf("REPLAY_TIMEOUT reads %0d", data[15:0]));
    #200;
    drain(4000.0);
    check_errors_clear(8'hFF);
  endtask

  // one lane of a port held in reset while its far end sends nothing, so that the reset alone must drop lock. From
  // LOCK_DROP_NS after the assertion until the release, every flit at the transmit pins must carry retrain = 1 and
  // STATUS must show the lanes unlocked. The margin covers the reset synchronizer, the flits already in the gearbox
  // and its crossing. Without the reset the lanes must stay locked on a quiet link.
  localparam real QUIET_SETTLE_NS = 40.0;
  localparam real LOCK_DROP_NS = 40.0;
  localparam int HELD_FLITS_MIN = 20;

  task automatic open_retrain_window(input int port, input real from_ns, input real to_ns);
    window_locked_flits[port] = 0;
    window_retrain_flits[port] = 0;
    window_last_locked[port] = 0.0;
    retrain_window_from[port] = from_ns;
    retrain_window_until[port] = to_ns;
  endtask

  task automatic quiet_lane_reset(input int port, input int lane);
    logic [31:0] status;
    int relock_naks_before;
    real start;
    real hold;
    real relock;

    // quiet link, lanes locked
    far_quiet[port] = 1;
    #(QUIET_SETTLE_NS);
    open_retrain_window(port, $realtime, 1.0e12);
    #(random_real(10.0, 20.0));
    if (window_retrain_flits[port] != 0 || window_locked_flits[port] == 0) begin
      fail($sformatf("port %0d: %0d flits with retrain = 1 and %0d with 0 while its far end was quiet, before the reset of lane %0d",
                     port, window_retrain_flits[port], window_locked_flits[port], lane));
    end

    // lane held in reset
    hold = random_real(180.0, 240.0);
    relock_naks_before = dut_relock_naks[port];
    rx_rst_n[port][lane] = 1'b0;
    start = $realtime;
    open_retrain_window(port, start, start + hold);
    #(LOCK_DROP_NS);
    port_read(port, REG_STATUS, status);
    if (status[STATUS_LOCKED]) fail($sformatf("port %0d STATUS shows the lanes locked while lane %0d is in reset (%h)", port, lane, status));
    if ($realtime < start + hold) #(start + hold - $realtime);
    rx_rst_n[port][lane] = 1'b1;
    if (window_last_locked[port] > start + LOCK_DROP_NS) begin
      fail($sformatf("port %0d: flit with retrain = 0 at its transmit pins %0.1f ns after lane %0d went into reset, still held",
                     port, window_last_locked[port] - start, lane));
    end
    if (window_retrain_flits[port] + window_locked_flits[port] < HELD_FLITS_MIN) begin
      fail($sformatf("port %0d: only %0d flits at its transmit pins while lane %0d was in reset", port,
                     window_retrain_flits[port] + window_locked_flits[port], lane));
    end

    // relock on the far end's next ALIGN, and one nak
    #10;
    far_quiet[port] = 0;
    nak_cause_time[port] = $realtime;
    relock = $realtime;
    while (dut_relock_naks[port] == relock_naks_before && $realtime - relock < 400.0) #1;
    if (dut_relock_naks[port] == relock_naks_before) begin
      fail($sformatf("port %0d: no relock and nak within 400 ns after the reset of lane %0d", port, lane));
    end
    note($sformatf("port %0d lane %0d held %0.0f ns: %0d flits with retrain = 0 up to %0.1f ns after the assertion, %0d with retrain = 1, nak %0.1f ns after the far end resumed",
                   port, lane, hold, window_locked_flits[port],
                   (window_locked_flits[port] == 0) ? 0.0 : window_last_locked[port] - start, window_retrain_flits[port],
                   $realtime - relock));
    #(random_real(20.0, 60.0));
  endtask

  // transmit resets of one port at four points of a core_clk cycle, while five far ends send it forwarded flits at
  // the link rate so that its staging stays full. The flits in the gearbox must come again by a replay, and the
  // scoreboard sees to it that nothing else is lost or repeated.
  task automatic transmit_reset_offsets(input int port);
    logic [31:0] errors;
    int replays_before;
    port_read(port, REG_ERRORS, errors);
    replays_before = int'(errors[31:16]);
    foreach (TRANSMIT_RESET_SOURCES[k]) begin
      far_dests[TRANSMIT_RESET_SOURCES[k]].delete();
      far_dests[TRANSMIT_RESET_SOURCES[k]].push_back(7);
      far_mix(TRANSMIT_RESET_SOURCES[k], 1000, 1, 0);
    end
    #200;
    for (int k = 0; k < 4; k++) begin
      real offset;
      real start;
      longint gaps_before;
      longint filled_before;
      longint missing_before;
      longint accepted_before;
      gaps_before = far_gaps[port];
      filled_before = far_gaps_filled[port];
      missing_before = far_gap_flits[port];
      offset = (0.15 + 0.25 * real'(k)) * core_period_ns;
      window_open();
      #(random_real(50.0, 80.0));
      note($sformatf("port %0d: %0.1f flits per kcycle out ahead of the transmit reset", port,
                     per_kcycle(far_accepted[port] - window_out[port])));
      @(posedge core_clk);
      #(offset);
      tx_rst_n[port] = 1'b0;
      #(20.0 * TX_PERIOD_NS + random_real(0.0, TX_PERIOD_NS));
      tx_rst_n[port] = 1'b1;
      accepted_before = far_accepted[port];
      start = $realtime;
      while ((far_gaps_filled[port] == filled_before || far_accepted[port] < accepted_before + 64) && $realtime - start < 400.0) #2;
      note($sformatf("port %0d: transmit reset %0.2f ns after a core_clk edge, %0d flits missing at the far end, %0d flits in the next %0.0f ns",
                     port, offset, far_gap_flits[port] - missing_before, far_accepted[port] - accepted_before,
                     $realtime - start));
      if (far_gaps[port] == gaps_before) begin
        fail($sformatf("port %0d: no flit missing at the far end after the transmit reset %0.2f ns after a core_clk edge, though the gearbox was busy",
                       port, offset));
      end else if (far_gaps_filled[port] == filled_before) begin
        fail($sformatf("port %0d: flits lost in the gearbox by the transmit reset %0.2f ns after a core_clk edge not replayed within 400 ns",
                       port, offset));
      end
      if (far_accepted[port] < accepted_before + 64) begin
        fail($sformatf("port %0d: %0d flits in 400 ns after the transmit reset %0.2f ns after a core_clk edge", port,
                       far_accepted[port] - accepted_before, offset));
      end
    end
    port_read(port, REG_ERRORS, errors);
    if (int'(errors[31:16]) - replays_before < 4) begin
      fail($sformatf("port %0d ERRORS counts %0d replays for four transmit resets", port, int'(errors[31:16]) - replays_before));
    end
    reg_expect(port_address(port, REG_STATUS), 32'h3F, 32'h0B, $sformatf("port %0d STATUS after the transmit resets", port));
    foreach (TRANSMIT_RESET_SOURCES[k]) begin
      far_dests[TRANSMIT_RESET_SOURCES[k]].delete();
      for (int d = 0; d < 2; d++) far_dests[TRANSMIT_RESET_SOURCES[k]].push_back(d);
      far_mix(TRANSMIT_RESET_SOURCES[k], 900, 9, 1);
    end
  endtask

  // transmit reset pulses shorter than a core_clk cycle, each at a new phase of core_clk and tx_pclk, while flits
  // flow both ways. The gearbox must clear on both sides, so the port sends nothing from before the reset again other
  // than by replay, and the far end's checks of ack_seq, credit totals and replayed content hold.
  task automatic short_transmit_resets(input int port);
    longint accepted_before;
    longint gaps_before;
    gaps_before = far_gaps[port];
    for (int k = 0; k < 16; k++) begin
      real offset;
      accepted_before = far_accepted[port];
      #(random_real(60.0, 90.0));
      @(posedge core_clk);
      offset = 0.05 + 0.05 * real'(k % 8);
      #(offset);
      tx_rst_n[port] = 1'b0;
      #(random_real(0.1, 0.9 - offset));
      tx_rst_n[port] = 1'b1;
      if (far_state[port] != STATE_UP) fail($sformatf("port %0d: link not up after a short transmit reset", port));
      if (far_accepted[port] == accepted_before) fail($sformatf("port %0d: no flit accepted between short transmit resets", port));
    end
    note($sformatf("port %0d: 16 transmit resets shorter than a core_clk cycle, %0d left a gap at the far end", port,
                   far_gaps[port] - gaps_before));
    #200;
  endtask

  // port 1 restarted twelve times by its link enable and by its far end, while the mesh and, lightly, two links
  // send it flits. Its far end advertises regions of one to three entries and holds each entry 20 to 120 cycles,
  // so a flit that left without credit shows as a region overfilled.
  task automatic restarts_small_regions();
    for (int q = 0; q < POOLS; q++) begin
      far_region[1][q] = 1 + random_below(3);
      far_consume_ns[1][q] = 20.0;
    end
    far_consume_spread_ns[1] = 100.0;
    far_mix(0, 200, 1, 0);
    far_mix(7, 200, 1, 0);
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = 1;
      mesh_dests[c].delete();
      mesh_dests[c].push_back(1);
    end
    for (int k = 0; k < 12; k++) begin
      bit up;
      mesh_rate = 300 + random_below(301);
      if (k == 11) for (int q = 0; q < POOLS; q++) far_region[1][q] = 32;
      restart_link(1, k % 2 == 0, up);
      #(random_real(80.0, 160.0));
    end
    for (int q = 0; q < POOLS; q++) far_consume_ns[1][q] = 4.0;
    far_consume_spread_ns[1] = 0.0;
    note($sformatf("port 1: %0d data flits checked against the credit the far end returned", credit_checks[1]));
    drain(2000.0);
  endtask

  // register accesses against core resets, at the bench's reg_clk and at 100 MHz. A write that the host has seen
  // acknowledged must not be done again after the reset, so the register reads its reset value. At 400 MHz a request
  // still on its way is met only by a reset that ends within about a reg_clk cycle, so the pulses there last 0.5 to
  // 2 ns. An access not yet acknowledged when the reset asserts must be completed after it.
  localparam int ACKED_TRIALS [2] = '{12, 4};
  localparam real ACKED_HOLD_MIN [2] = '{0.2, 0.4};
  localparam real ACKED_HOLD_MAX [2] = '{0.8, 1.2};
  localparam real ACKED_SETTLE_NS = 10.0;
  localparam real LONG_RESET_NS = 100.0;

  task automatic core_reset_pulse(input real hold_ns, input int loss);
    real phase;

    // the mesh model samples mesh_inj_ready at a core_clk edge, so a reset that would assert exactly there is
    // moved 50 ps later
    phase = ($realtime - 0.5) / (core_period_ns / 2.0);
    if (phase - $floor(phase) < 0.01 || phase - $floor(phase) > 0.99) #0.05;
    sb_mark_all(loss);
    core_rst_n = 1'b0;
    reset_tables();
    #(hold_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic await_reg_ack(input bit level, input logic [11:0] address, output bit seen);
    int waited;
    waited = 0;
    while (reg_ack != level && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    seen = reg_ack == level;
    if (!seen) fail($sformatf("reg_ack stays %0d in the access to %h across a core reset", !level, address));
  endtask

  task automatic acked_write_reset(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                                   input logic [31:0] reset_value, input real delay_ns, input real hold_ns,
                                   input int loss);
    bit seen;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    await_reg_ack(1'b1, address, seen);
    reg_req = 1'b0;
    if (!seen) return;
    #(delay_ns);
    core_reset_pulse(hold_ns, loss);
    await_reg_ack(1'b0, address, seen);
    #(ACKED_SETTLE_NS);
    reg_expect(address, mask, reset_value,
               $sformatf("register written %h, core reset %0.2f ns after the host saw reg_ack and held %0.2f ns (reg_clk %0.1f ns),",
                         data & mask, delay_ns, hold_ns, reg_period_ns));
  endtask

  task automatic access_across_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     input logic [31:0] mask, input logic [31:0] expected, input bit after_rise,
                                     input real hold_ns, input int loss);
    real start;
    real offset;
    bit seen;
    logic [31:0] read_data;
    string what;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start = $realtime;

    // reg_ack rises at a rising edge of reg_clk and the host samples it at the falling edge
    if (after_rise) begin
      while (!reg_ack && $realtime - start < 1000.0) #0.1;
      offset = random_real(0.05, 0.4) * reg_period_ns;
    end else begin
      offset = random_real(0.1, 0.9) * reg_period_ns;
    end
    #(offset);
    what = $sformatf("%s of %h across a core reset %0.2f ns after %s and held %0.2f ns (reg_clk %0.1f ns)",
                     write ? "write" : "read", address, offset, after_rise ? "reg_ack rose" : "reg_req rose", hold_ns,
                     reg_period_ns);
    if (!after_rise && reg_ack) fail($sformatf("%s: reg_ack rose before the reset", what));
    core_reset_pulse(hold_ns, loss);
    @(negedge reg_clk);
    await_reg_ack(1'b1, address, seen);
    read_data = reg_rdata;
    reg_req = 1'b0;
    if (!seen) return;
    await_reg_ack(1'b0, address, seen);
    if (write) begin
      reg_read_word(address, read_data);
      if ((read_data & mask) != (data & mask)) fail($sformatf("%s: reads %h afterwards, expected %h", what, read_data & mask, data & mask));
    end else if ((read_data & mask) != (expected & mask)) begin
      fail($sformatf("%s: returns %h, expected %h", what, read_data & mask, expected & mask));
    end
  endtask

  task automatic register_core_resets();
    real saved_period;
    int loss;
    loss = new_event("core resets against register accesses", -1);
    saved_period = reg_period_ns;
    for (int speed = 0; speed < 2; speed++) begin
      reg_period_ns = (speed == 0) ? saved_period : REG_PERIOD_NS;

      // acknowledged writes of INJECT_ROUTE, RATIO and REPLAY_TIMEOUT
      if (speed == 1) acked_write_reset(top_address(REG_INJECT_ROUTE + 1), 32'h10, 32'h1F, INJECT_ROUTE_RESET, 8.0, 6.2, loss);
      for (int k = 0; k < ACKED_TRIALS[speed]; k++) begin
        real delay;
        real hold;
        delay = random_real(0.1, 0.9) * reg_period_ns;
        hold = random_real(ACKED_HOLD_MIN[speed], ACKED_HOLD_MAX[speed]) * reg_period_ns;
        case (k % 3)
          0: acked_write_reset(top_address(REG_INJECT_ROUTE + random_below(8)), 32'(5'h10 | 5'(random_below(8))),
                               32'h1F, INJECT_ROUTE_RESET, delay, hold, loss);
          1: acked_write_reset(top_address(REG_RATIO + random_below(8)),
                               32'({4'(1 + random_below(15)), 4'(2 + random_below(14))}), 32'hFF, RATIO_RESET, delay, hold,
                               loss);
          default: acked_write_reset(port_address(random_below(PORTS), REG_REPLAY_TIMEOUT), 32'(600 + random_below(1000)),
                                     32'hFFFF, REPLAY_TIMEOUT_RESET, delay, hold, loss);
        endcase
      end

      // accesses not yet acknowledged, across short and long resets
      access_across_reset(1'b1, top_address(REG_RATIO + 4), 32'h13, 32'hFF, 32'h0, 1'b1,
                          random_real(ACKED_HOLD_MIN[speed], ACKED_HOLD_MAX[speed]) * reg_period_ns, loss);
      if (speed == 1) continue;
      access_across_reset(1'b0, top_address(REG_ID), 32'h0, '1, ID_VALUE, 1'b0,
                          random_real(ACKED_HOLD_MIN[speed], ACKED_HOLD_MAX[speed]) * reg_period_ns, loss);
      access_across_reset(1'b1, top_address(REG_RATIO + 5), 32'h24, 32'hFF, 32'h0, 1'b0,
                          random_real(ACKED_HOLD_MIN[speed], ACKED_HOLD_MAX[speed]) * reg_period_ns, loss);
      access_across_reset(1'b1, top_address(REG_RATIO + 6), 32'h35, 32'hFF, 32'h0, 1'b1, LONG_RESET_NS, loss);
      reg_write_word(top_address(REG_RATIO + 3), 32'h5A);
      access_across_reset(1'b0, top_address(REG_RATIO + 3), 32'h0, 32'hFF, RATIO_RESET, 1'b1, LONG_RESET_NS, loss);
    end
    reg_period_ns = saved_period;
  endtask

  // core reset and a far-end restart, each alone in mid-traffic, then register accesses against core resets
  task automatic test_resets_core();
    logic [31:0] data;
    int loss;
    plan_aligned_clocks(1);
    want_ring(2);
    want_inject_spread();
    want_timeout[1] = 100;
    far_holdoff[1] = 40;
    bring_up();
    restarts_small_regions();
    for (int p = 0; p < PORTS; p++) far_mix(p, 900, 9, 1);
    mesh_mix(500, 0, 8);
    #300;

    // far end restarts
    far_restart_request[5] = 1;
    wait_up(8'h20, 800.0);
    #300;

    // core reset
    mesh_first_cycle_offer = 1;
    @(posedge core_clk);
    #0.2;
    loss = new_event("core reset", -1);
    sb_mark_all(loss);
    core_rst_n = 1'b0;
    reset_tables();
    #(20 * core_period_ns);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    reg_expect(top_address(REG_ID), '1, ID_VALUE, "ID after the core reset");
    reg_expect(port_address(4, REG_ROUTE + 1), 32'hF, ROUTE_RESET, "ROUTE after the core reset");
    mesh_first_cycle_offer = 0;

    // register accesses against further core resets, with no traffic
    stop_traffic();
    register_core_resets();
    for (int p = 0; p < PORTS; p++) far_mix(p, 80, 0, 1);
    mesh_mix(100, 0, 8);

    // the far ends learn of the reset only from the START that ends the hold-off
    for (int p = 0; p < PORTS; p++) begin
      real start;
      start = $realtime;
      while (far_state[p] == STATE_UP && $realtime - start < 1500.0) #10;
    end
    wait_up(8'hFF, 1500.0);
    #300;
    drain(4000.0);
    check_errors_clear(8'hFF);
  endtask

  // one pool carrying one stream at the link rate, after a reconfiguration through disable and drain
  task automatic test_single_pool();
    logic [31:0] data;
    real minimum;
    plan_aligned_clocks(1);
    want_route[0][0] = 5;
    far_dests[0].delete();
    far_dests[0].push_back(0);
    far_region[5][3] = 64;
    bring_up();

    // region and route writes while the link carries traffic are rejected
    far_single(0, 1000, 7);
    #300;
    region_write(0, 7, 64, 0);
    route_write(0, 0, 6, 0);
    port_read(0, REG_STATUS, data);
    if (!data[STATUS_REJECTED]) fail("REGION write during traffic not rejected");
    reg_expect(port_address(0, REG_REGION + 7), 32'hFF, 32'd16, "REGION[7] after a rejected write");
    reg_expect(port_address(0, REG_ROUTE), 32'hF, 32'd5, "ROUTE[0] after a rejected write");
    port_write(0, REG_STATUS, 32'h10);
    port_read(0, REG_STATUS, data);
    if (data[STATUS_REJECTED]) fail("STATUS.rejected not cleared by writing 1");
    #200;

    // reconfigure through disable and drain
    drain(2000.0);
    port_write(0, REG_CTRL, 32'h0);
    wait_drained(0);
    for (int q = 0; q < 7; q++) region_write(0, q, 9, 1);
    region_write(0, 7, 64, 1);
    region_write(0, 6, 20, 0);
    port_read(0, REG_STATUS, data);
    if (!data[STATUS_REJECTED]) fail($sformatf("REGION write past %0d entries not rejected", REGION_TOTAL));
    port_write(0, REG_STATUS, 32'h10);
    reg_expect(port_address(0, REG_REGION + 7), 32'hFF, 32'd64, "REGION[7] after reconfiguration");
    port_write(0, REG_CTRL, 32'h1);
    wait_status_up(0);
    wait_up(8'h01, 800.0);
    reg_expect(port_address(0, REG_STATUS), 32'h3F, 32'h0B, "port 0 STATUS after reconfiguration");

    // one class, one source, one pool at each end
    far_single(0, 1000, 7);
    #300;
    window_open();
    #1200;
    minimum = per_kcycle(far_sent_new[0] - window_in[0]);
    if (per_kcycle(far_accepted[5] - window_out[5]) < minimum) minimum = per_kcycle(far_accepted[5] - window_out[5]);
    $display("FIGURE single_pool_flits_per_kcycle %0.1f", minimum);
    if (minimum < PORT_FLITS_GOAL) fail($sformatf("single pool stream moves %0.1f flits per kcycle", minimum));
    drain(2000.0);
    full_region();
    for (int c = 0; c < CLASSES; c++) regions_at_top(c, 4 + (c + 1) % CLASSES);
    restore_regions();
  endtask

  // region 7 of port 0, 64 entries, filled to the top behind its held output. A flit sent into it without credit
  // must be dropped and set STATUS.overflow, and the port must still drain and start again.
  task automatic full_region();
    real start;
    far_hold[5][3] = 1;
    far_single(0, 1000, 7);
    start = $realtime;
    while ((far_credit[0][7] != 0 || far_occupancy[5][3] != far_region[5][3]) && $realtime - start < 1000.0) #10;
    #200;
    note($sformatf("port 0: far end holds %0d of %0d pool 7 credits, with %0d flits held at the far end of port 5",
                   far_credit[0][7], dut_region[0][7], far_occupancy[5][3]));
    if (far_credit[0][7] != 0) fail("port 0: region 7 did not fill behind its held output");
    far_overdraw[0] = 1;
    #300;
    reg_expect(port_address(0, REG_STATUS), 32'(1 << STATUS_OVERFLOW), '1, "STATUS.overflow after a flit sent into the full region 7");
    port_write(0, REG_STATUS, 32'(1 << STATUS_OVERFLOW));
    far_hold[5][3] = 0;
    drain(2000.0);
    port_write(0, REG_CTRL, 32'h0);
    wait_drained(0);
    port_write(0, REG_CTRL, 32'h1);
    wait_status_up(0);
    wait_up(8'h01, 800.0);
    reg_expect(port_address(0, REG_STATUS), 32'h3F, 32'h0B, "port 0 STATUS after the full region");
  endtask

  // regions first and second of port 0 at 64 entries and the other six empty, since the sizes add up to at most 128.
  // ROUTE[0] = 8 ejects both pools, each in its own class. Once full behind the blocked classes, each region holds
  // 63 flits while one flit arrives and one leaves per trial. The send moves against the ejection by one cycle per
  // trial, so that in some trials the arrival and the grant fall in the same cycle.
  task automatic regions_at_top(input int first, input int second);
    logic [CLASSES-1:0] classes;
    real start;
    classes = '0;
    classes[first % CLASSES] = 1'b1;
    classes[second % CLASSES] = 1'b1;

    // sizes and route while drained
    port_write(0, REG_CTRL, 32'h0);
    wait_drained(0);
    for (int q = 0; q < POOLS; q++) if (q != first && q != second) region_write(0, q, 0, 1);
    region_write(0, first, 64, 1);
    region_write(0, second, 64, 1);
    route_write(0, 0, 8, 1);
    reg_expect(port_address(0, REG_STATUS), 32'(1 << STATUS_REJECTED), 32'h0, $sformatf("STATUS.rejected after sizing regions %0d and %0d", first, second));
    port_write(0, REG_CTRL, 32'h1);
    wait_status_up(0);
    wait_up(8'h01, 800.0);

    // fill behind the blocked classes
    for (int c = 0; c < CLASSES; c++) if (classes[c]) mesh_block[c] = 1;
    for (int q = 0; q < POOLS; q++) far_weight[0][q] = (q == first || q == second) ? 1 : 0;
    far_rate[0] = 1000;
    start = $realtime;
    while ((far_credit[0][first] != 0 || far_credit[0][second] != 0) && $realtime - start < 1000.0) #10;
    far_rate[0] = 0;
    if (far_credit[0][first] != 0 || far_credit[0][second] != 0) begin
      fail($sformatf("port 0: regions %0d and %0d did not fill behind blocked ejection", first, second));
    end
    #50;
    @(posedge core_clk);
    eject_one(classes);

    // one arrival and one grant in each region per trial
    for (int offset = TOP_OFFSET_FIRST; offset <= TOP_OFFSET_LAST; offset++) begin
      await_credit(first, second, 1);
      fork
        begin
          repeat (offset > 0 ? offset : 0) @(posedge core_clk);
          eject_one(classes);
        end
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge core_clk);
          send_each(first, second);
        end
      join
    end

    // full, then one flit without credit for each region
    await_credit(first, second, 1);
    send_each(first, second);
    await_credit(first, second, 0);
    #100;
    for (int c = 0; c < CLASSES; c++) begin
      int pool;
      if (!classes[c]) continue;
      pool = (first % CLASSES == c) ? first : second;
      far_single(0, 0, pool);
      far_overdraw[0] = 1;
      far_burst[0] = 1;
      start = $realtime;
      while (far_overdraw[0] && $realtime - start < 300.0) #5;
      far_burst[0] = 0;
      #150;
      reg_expect(port_address(0, REG_STATUS), 32'(1 << STATUS_OVERFLOW), '1,
                 $sformatf("STATUS.overflow after a flit sent into the full region %0d", pool));
      port_write(0, REG_STATUS, 32'(1 << STATUS_OVERFLOW));
    end

    // drain and every credit back
    for (int c = 0; c < CLASSES; c++) mesh_block[c] = 0;
    drain(2000.0);
    #100;
    for (int q = 0; q < POOLS; q++) begin
      if (far_credit[0][q] != dut_region[0][q]) begin
        fail($sformatf("port 0: far end holds %0d of %0d pool %0d credits after the regions drained", far_credit[0][q],
                       dut_region[0][q], q));
      end
    end
    note($sformatf("port 0: regions %0d and %0d filled to 64 and drained", first, second));
  endtask

  // mesh_ej_ready high for three cycles, one class at a time, takes exactly one flit of each class. The block offers
  // in the cycle after it has seen ready twice, and only one class at a time.
  task automatic eject_one(input logic [CLASSES-1:0] classes);
    for (int c = 0; c < CLASSES; c++) begin
      if (!classes[c]) continue;
      mesh_block[c] = 0;
      repeat (3) @(posedge core_clk);
      mesh_block[c] = 1;
    end
  endtask

  // one flit in each pool, the second as soon as the first has left
  task automatic send_each(input int first, input int second);
    real start;
    start = $realtime;
    far_single(0, 0, first);
    far_burst[0] = 1;
    while (far_burst[0] != 0 && $realtime - start < 200.0) #0.5;
    far_single(0, 0, second);
    far_burst[0] = 1;
    while (far_burst[0] != 0 && $realtime - start < 200.0) #0.5;
    if (far_burst[0] != 0) fail($sformatf("port 0: far end sent no flit in pools %0d and %0d", first, second));
    far_burst[0] = 0;
  endtask

  task automatic await_credit(input int first, input int second, input int credit);
    real start;
    start = $realtime;
    while ((far_credit[0][first] != credit || far_credit[0][second] != credit || far_burst[0] != 0)
           && $realtime - start < 400.0) #1;
    if (far_credit[0][first] != credit || far_credit[0][second] != credit || far_burst[0] != 0) begin
      fail($sformatf("port 0: far end holds %0d and %0d credits of pools %0d and %0d, expected %0d each",
                     far_credit[0][first], far_credit[0][second], first, second, credit));
      far_burst[0] = 0;
    end
    repeat (8) @(posedge core_clk);
  endtask

  task automatic restore_regions();
    port_write(0, REG_CTRL, 32'h0);
    wait_drained(0);
    for (int q = 0; q < POOLS; q++) if (dut_region[0][q] > 16) region_write(0, q, 16, 1);
    for (int q = 0; q < POOLS; q++) if (dut_region[0][q] <= 16) region_write(0, q, 16, 1);
    route_write(0, 0, 5, 1);
    port_write(0, REG_CTRL, 32'h1);
    wait_status_up(0);
    wait_up(8'h01, 800.0);
    reg_expect(port_address(0, REG_STATUS), 32'h3F, 32'h0B, "port 0 STATUS after the regions at the top");
  endtask

  // one output fed by every input while its link replays, and regions that hover at one flit
  task automatic test_oversubscribe();
    plan_aligned_clocks(1);
    for (int p = 0; p < PORTS; p++) begin
      far_dests[p].delete();
      if (p == 4) continue;
      want_route[p][0] = 4;
      far_dests[p].push_back(0);
    end
    want_inject[4] = 5'h04;
    want_route[1][1] = 2;
    bring_up();
    for (int p = 0; p < PORTS; p++) if (p != 4) far_mix(p, 1000, 1, 0);
    mesh_rate = 1000;
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = 1;
      mesh_dests[c].delete();
      mesh_dests[c].push_back(4);
    end
    #300;

    // port 4 restarted while every input offers it a flit in every cycle
    begin
      bit up;
      restart_link(4, 1, up);
    end
    #200;
    corrupt_from_dut_permille[4] = 30;
    #300;
    corrupt_from_dut_all[4] = 1;
    #250;
    corrupt_from_dut_all[4] = 0;
    #300;
    corrupt_from_dut_count[4] = 1;
    drop_next_nak[4] = 1;
    #400;
    corrupt_from_dut_permille[4] = 0;
    drain(5000.0);

    // hovering regions: one forwarded class, one ejected class and one local class, each spaced near its latency
    far_dests[1].delete();
    far_dests[1].push_back(1);
    far_weight[1][6] = 1;
    far_weight[1][1] = 1;
    for (int q = 0; q < POOLS; q++) if (q != 6 && q != 1) far_weight[1][q] = 0;
    for (int c = 0; c < CLASSES; c++) mesh_weight[c] = (c == 2) ? 1 : 0;
    for (int k = 0; k < 30; k++) begin
      far_burst[1] = 1;
      if (k % 2 == 0) mesh_rate = 1000;
      #1;
      mesh_rate = 0;
      #(random_real(6.0, 24.0));
    end
    drain(2000.0);
    check_errors_clear(8'hFF);
  endtask

  // local share of one output at 1:1 and 3:1 under saturation
  task automatic measure_share(input logic [7:0] ratio);
    real share;
    real expected_share;
    longint local_count;
    longint total;
    #300;
    window_open();
    #1000;
    local_count = far_accepted_local[2] - window_local[2];
    total = far_accepted[2] - window_out[2];
    share = (total == 0) ? 0.0 : real'(local_count) / real'(total);
    expected_share = local_share(ratio);
    $display("FIGURE local_share_%0dto%0d %0.3f", ratio[3:0], ratio[7:4], share);
    note($sformatf("port 2: %0d flits, %0d local, %0.1f per kcycle", total, local_count, per_kcycle(total)));
    if (share < expected_share - RATIO_TOLERANCE || share > expected_share + RATIO_TOLERANCE) begin
      fail($sformatf("RATIO %h gives a local share of %0.3f, expected %0.3f", ratio, share, expected_share));
    end
  endtask

  task automatic test_ratio();
    plan_aligned_clocks(1);
    for (int p = 0; p < PORTS; p++) far_dests[p].delete();
    foreach (want_route[p]) begin
      if (p == 0 || p == 1 || p == 3 || p == 4) begin
        want_route[p][0] = 2;
        far_dests[p].push_back(0);
      end
    end
    want_inject[2] = 5'h12;
    far_region[2][0] = 64;
    far_region[2][4] = 64;
    bring_up();
    for (int p = 0; p < PORTS; p++) if (far_dests[p].size() > 0) far_single(p, 1000, 4);
    mesh_rate = 1000;
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = (c == 0) ? 1 : 0;
      mesh_dests[c].delete();
      mesh_dests[c].push_back(2);
    end
    measure_share(8'h11);
    reg_write_word(top_address(REG_RATIO + 2), 32'h13);
    ratio_table[2] = 8'h13;
    measure_share(8'h13);

    // the far end holds the local flits' network 1 pool, so their heads wait without credit beside forwarded flits
    // of the same class, which keep their network 0 credit and the link
    far_hold[2][4] = 1;
    #300;
    window_open();
    #300;
    begin
      longint local_count;
      longint forwarded;
      local_count = far_accepted_local[2] - window_local[2];
      forwarded = far_accepted[2] - window_out[2] - local_count;
      note($sformatf("port 2 with pool 4 held: %0.1f forwarded and %0.1f local flits per kcycle", per_kcycle(forwarded),
                     per_kcycle(local_count)));
      if (per_kcycle(forwarded) < PORT_FLITS_FLOOR) fail("forwarded flits held back behind local flits without credit");
    end
    far_hold[2][4] = 0;

    // and the other way round, the forwarded flits' network 0 pool held while the local flits keep theirs
    far_hold[2][0] = 1;
    #300;
    window_open();
    #300;
    begin
      longint local_count;
      longint forwarded;
      local_count = far_accepted_local[2] - window_local[2];
      forwarded = far_accepted[2] - window_out[2] - local_count;
      note($sformatf("port 2 with pool 0 held: %0.1f forwarded and %0.1f local flits per kcycle", per_kcycle(forwarded),
                     per_kcycle(local_count)));
      if (per_kcycle(local_count) < PORT_FLITS_FLOOR) fail("local flits held back behind forwarded flits without credit");
    end
    far_hold[2][0] = 0;
    drain(5000.0);
  endtask

  // one class blocked at the mesh on both sides, forwarding under held network-1 pools, and two full ejection regions
  task automatic test_blocking();
    int held_dest [CLASSES] = '{1, 7, 5, 3};
    longint flowing_before;
    longint blocked_before;
    longint forwarded_before;
    int ready_low_cycles;
    plan_aligned_clocks(1);
    want_ring(2);
    want_inject_spread();
    want_inject[7] = 5'h08;
    far_region[3][1] = 11;
    bring_up();
    for (int p = 0; p < PORTS; p++) far_mix(p, 700, 3, 1);
    mesh_rate = 700;
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = 1;
      mesh_dests[c].delete();
      if (c == 1) mesh_dests[c].push_back(7);
      else for (int d = 0; d < 7; d++) mesh_dests[c].push_back(d);
    end
    #200;
    mesh_block[1] = 1;
    mesh_offer_blocked = 1;
    #300;
    flowing_before = mesh_ejected[0] + mesh_ejected[2] + mesh_ejected[3];
    blocked_before = mesh_ejected[1];
    ready_low_cycles = 0;
    for (int k = 0; k < 600; k++) begin
      @(negedge core_clk);
      if (!mesh_inj_ready[1]) ready_low_cycles++;
    end
    note($sformatf("class 1 blocked: %0d flits of other classes ejected, injection ready low %0d cycles",
                   mesh_ejected[0] + mesh_ejected[2] + mesh_ejected[3] - flowing_before, ready_low_cycles));
    if (mesh_ejected[1] != blocked_before) fail("blocked class ejected");
    if (mesh_ejected[0] + mesh_ejected[2] + mesh_ejected[3] - flowing_before < 200) fail("other classes stalled behind the blocked class");
    if (ready_low_cycles < 300) fail("injection of the blocked class was never held back");
    note($sformatf("%0d offers in a cycle in which mesh_inj_ready had just fallen", mesh_inj_refused));
    mesh_block[1] = 0;
    mesh_offer_blocked = 0;
    #200;

    // far ends hold their network 1 pools, forwarded flits leave on network 0 and keep moving. The far end of port 3
    // also holds pool 1, so the class 1 flits forwarded to it stop once the advertised size is spent. Local flits of
    // classes 0, 2 and 3 leave on network 1, each class toward one port, and must stop the same way.
    for (int p = 0; p < PORTS; p++) for (int q = 4; q < POOLS; q++) far_hold[p][q] = 1;
    far_hold[3][1] = 1;
    mesh_rate = 1000;
    for (int c = 0; c < CLASSES; c++) begin
      if (c == 1) continue;
      mesh_dests[c].delete();
      mesh_dests[c].push_back(held_dest[c]);
    end
    #300;
    forwarded_before = 0;
    for (int p = 0; p < PORTS; p++) forwarded_before += far_accepted[p] - far_accepted_local[p];
    #500;
    begin
      longint forwarded;
      forwarded = 0;
      for (int p = 0; p < PORTS; p++) forwarded += far_accepted[p] - far_accepted_local[p];
      note($sformatf("network 1 held at the far ends: %0d forwarded flits delivered in 500 ns", forwarded - forwarded_before));
      if (forwarded - forwarded_before < 1000) fail("forwarding stalled while network 1 pools were held");
    end
    begin
      int waiting;
      waiting = sb_waiting(1, 3, 1) + sb_waiting(2, 3, 1);
      note($sformatf("port 3: far end holds %0d pool 1 flits, advertised %0d, %0d more waiting", far_occupancy[3][1],
                     far_region[3][1], waiting));
      if (waiting == 0) fail("port 3: no class 1 flit waiting behind the held pool");
      if (far_occupancy[3][1] != far_region[3][1]) begin
        fail($sformatf("port 3 sent %0d pool 1 flits into a held region of %0d with more waiting", far_occupancy[3][1],
                       far_region[3][1]));
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      int port;
      if (c == 1) continue;
      port = int'(inject_table[held_dest[c]][3:0]);
      note($sformatf("port %0d: far end holds %0d local class %0d flits in a held region of %0d", port,
                     far_occupancy[port][4 + c], c, far_region[port][4 + c]));
      if (far_occupancy[port][4 + c] != far_region[port][4 + c]) begin
        fail($sformatf("port %0d: %0d local class %0d flits sent into a held region of %0d with more waiting", port,
                       far_occupancy[port][4 + c], c, far_region[port][4 + c]));
      end
    end

    // the injection regions fill behind the spent credits, and only a full region drops ready
    @(negedge core_clk);
    for (int c = 0; c < CLASSES; c++) begin
      int held;
      if (c == 1) continue;
      held = 0;
      for (int o = 0; o < ENDPOINTS; o++) held += sb_waiting(MESH, o, c);
      note($sformatf("class %0d: %0d injected flits held in the block, mesh_inj_ready %b", c, held, mesh_inj_ready[c]));
      if (held != INJECT_REGION || mesh_inj_ready[c]) begin
        fail($sformatf("class %0d: %0d injected flits held with mesh_inj_ready %b, expected %0d and ready low", c,
                       held, mesh_inj_ready[c], INJECT_REGION));
      end
    end
    far_hold[3][1] = 0;
    for (int p = 0; p < PORTS; p++) for (int q = 4; q < POOLS; q++) far_hold[p][q] = 0;
    drain(5000.0);

    // classes 0 and 3 blocked at ejection with only local flits, so each fills its ejection region and then its
    // injection region
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = (c == 0 || c == 3) ? 1 : 0;
      mesh_block[c] = mesh_weight[c] != 0;
      mesh_dests[c].delete();
      mesh_dests[c].push_back(7);
    end
    mesh_rate = 1000;
    begin
      real start;
      start = $realtime;
      while ((mesh_inj_ready[0] || mesh_inj_ready[3]) && $realtime - start < 600.0) @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
    mesh_rate = 0;
    for (int c = 0; c < CLASSES; c++) begin
      int held;
      if (!mesh_block[c]) continue;
      held = sb_waiting(MESH, EJECT, c);
      note($sformatf("class %0d blocked at ejection: %0d local flits held in the block, mesh_inj_ready %b", c, held,
                     mesh_inj_ready[c]));
      if (held != EJECT_REGION + INJECT_REGION || mesh_inj_ready[c]) begin
        fail($sformatf("class %0d: %0d local flits held behind blocked ejection with mesh_inj_ready %b, expected %0d and ready low",
                       c, held, mesh_inj_ready[c], EJECT_REGION + INJECT_REGION));
      end
    end
    for (int c = 0; c < CLASSES; c++) mesh_block[c] = 0;
    drain(2000.0);
    check_errors_clear(8'hFF);
  endtask

  // register map, tables and status bits
  task automatic test_registers();
    logic [31:0] data;
    int outputs [8];
    plan_aligned_clocks(1);
    for (int p = 0; p < PORTS; p++) if (p != 3) far_region[p][0] = 4;
    bring_up();

    // reset values
    reg_expect(top_address(REG_ID), '1, ID_VALUE, "ID");
    reg_expect(port_address(7, REG_REPLAY_TIMEOUT), 32'hFFFF, REPLAY_TIMEOUT_RESET, "REPLAY_TIMEOUT");
    reg_expect(port_address(7, REG_ERRORS), '1, 32'h0, "ERRORS");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_address(p, REG_CTRL), 32'h1, CTRL_RESET, "CTRL");
      reg_expect(port_address(p, REG_ROUTE + p), 32'hF, ROUTE_RESET, "ROUTE");
      reg_expect(port_address(p, REG_REGION + 7 - p), 32'hFF, REGION_RESET, "REGION");
    end
    reg_expect(port_address(7, REG_STATUS), 32'h3F, 32'h0B, "STATUS");
    for (int k = 0; k < 2; k++) begin
      reg_expect(top_address(REG_INJECT_ROUTE + 7 * k), 32'h1F, INJECT_ROUTE_RESET, "INJECT_ROUTE");
      reg_expect(top_address(REG_RATIO + 7 * k), 32'hFF, RATIO_RESET, "RATIO");
    end

    // unlisted words and blocks read 0 and ignore writes
    begin
      logic [11:0] unlisted [6];
      unlisted[0] = port_address(0, 4);
      unlisted[1] = port_address(5, 40);
      unlisted[2] = port_address(7, 63);
      unlisted[3] = top_address(1);
      unlisted[4] = top_address(24);
      unlisted[5] = 12'hC44;
      for (int k = 0; k < 6; k++) begin
        reg_write_word(unlisted[k], 32'hFFFF_FFFF);
        reg_expect(unlisted[k], '1, 32'h0, "unlisted word");
      end
    end
    reg_write_word(top_address(REG_ID), 32'h0);
    reg_expect(top_address(REG_ID), '1, ID_VALUE, "ID after a write");
    reg_write_word(port_address(6, REG_ERRORS), 32'hFFFF_FFFF);
    reg_expect(port_address(6, REG_ERRORS), '1, 32'h0, "ERRORS after a write");
    reg_expect(top_address(REG_ID) | 12'h3, '1, ID_VALUE, "ID with address bits 1:0 set");
    reg_write_word(port_address(2, REG_REPLAY_TIMEOUT) | 12'h2, 32'd300);
    dut_timeout[2] = 300;
    reg_expect(port_address(2, REG_REPLAY_TIMEOUT), 32'hFFFF, 32'd300, "REPLAY_TIMEOUT");
    reg_expect(port_address(0, REG_CTRL), 32'h1, CTRL_RESET, "CTRL after unlisted writes");
    reg_expect(port_address(1, REG_ROUTE + 7), 32'hF, ROUTE_RESET, "ROUTE after unlisted writes");

    // table writes while the link is up are rejected
    route_write(3, 2, 5, 0);
    reg_expect(port_address(3, REG_STATUS), 32'h3F, 32'h1B, "STATUS after a rejected ROUTE write");
    reg_expect(port_address(3, REG_ROUTE + 2), 32'hF, ROUTE_RESET, "ROUTE after a rejected write");
    port_write(3, REG_STATUS, 32'h10);
    reg_expect(port_address(3, REG_STATUS), 32'h3F, 32'h0B, "STATUS after clearing rejected");

    // reconfigure port 3 through disable and drain
    port_write(3, REG_CTRL, 32'h0);
    wait_drained(3);
    reg_expect(port_address(3, REG_STATUS), 32'h37, 32'h04, "STATUS of a disabled port");
    for (int d = 0; d < 8; d++) begin
      outputs[d] = (d == 5) ? EJECT : (3 + 1 + random_below(PORTS - 1)) % PORTS;
      route_write(3, d, outputs[d], 1);
    end
    // a forwarded pool over entries 8 to 47 and the network 0 pools at two entries each
    for (int q = 0; q < 4; q++) region_write(3, q, 2, 1);
    region_write(3, 4, 40, 1);
    region_write(3, 5, 24, 1);
    for (int d = 0; d < 8; d++) reg_expect(port_address(3, REG_ROUTE + d), 32'hF, 32'(outputs[d]), "ROUTE after a write");
    reg_expect(port_address(3, REG_REGION + 5), 32'hFF, 32'd24, "REGION after a write");
    reg_expect(port_address(3, REG_STATUS), 32'h10, 32'h0, "STATUS.rejected after drained writes");
    port_write(3, REG_CTRL, 32'h1);
    inject_write(0, 3, 1);
    inject_write(1, EJECT, 0);
    inject_write(2, 6, 0);
    reg_expect(top_address(REG_INJECT_ROUTE), 32'h1F, 32'h13, "INJECT_ROUTE");
    reg_expect(top_address(REG_INJECT_ROUTE + 1), 32'h1F, 32'h08, "INJECT_ROUTE");
    reg_write_word(top_address(REG_RATIO + 5), 32'h37);
    reg_expect(top_address(REG_RATIO + 5), 32'hFF, 32'h37, "RATIO");
    wait_status_up(3);
    wait_up(8'h08, 800.0);

    // traffic through the new tables
    far_dests[3].delete();
    for (int d = 0; d < 8; d++) far_dests[3].push_back(d);
    far_mix(3, 600, 3, 1);
    mesh_rate = 500;
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = 1;
      mesh_dests[c].delete();
      for (int d = 0; d < 3; d++) mesh_dests[c].push_back(d);
    end
    #500;
    drain(2000.0);

    // class 0 held at every link output, so region 4 of port 3 fills and its tags wait in the tag store. Pool 4 is
    // the only one in use, so that no flit of class 0 from port 3 to the ejection queue is in another region, and
    // seven destinations in turn give entries eight apart different outputs.
    far_dests[3].delete();
    for (int d = 0; d < 8; d++) if (d != 5) far_dests[3].push_back(d);
    far_single(3, 1000, 4);
    for (int p = 0; p < PORTS; p++) if (p != 3) far_hold[p][0] = 1;
    #300;
    note($sformatf("port 3: far end holds %0d of %0d pool 4 credits with class 0 held at every output", far_credit[3][4],
                   dut_region[3][4]));
    if (far_credit[3][4] > 0) fail("port 3: region 4 did not fill while class 0 was held at every output");
    for (int p = 0; p < PORTS; p++) far_hold[p][0] = 0;
    #200;
    drain(2000.0);

    // a sender that breaks the credit rule sets STATUS.overflow
    mesh_block[1] = 1;
    far_single(0, 1000, pool_of(0, 1));
    #400;
    while (far_credit[0][pool_of(0, 1)] != 0) #20;
    #200;
    far_overdraw[0] = 1;
    #300;
    reg_expect(port_address(0, REG_STATUS), 32'(1 << STATUS_OVERFLOW), '1, "STATUS.overflow");
    port_write(0, REG_STATUS, 32'(1 << STATUS_OVERFLOW));
    reg_expect(port_address(0, REG_STATUS), 32'(1 << STATUS_OVERFLOW), '0, "STATUS.overflow after clearing");
    reg_expect(port_address(0, REG_STATUS), 32'(1 << STATUS_LOCKED), '1, "STATUS.locked");
    mesh_block[1] = 0;
    drain(3000.0);
  endtask

  // link faults: naks at every pipeline offset, fresh fields on replays, two links down with transit flits for each
  // other, a link left without START_ACK, and quick restarts and a core reset on a long link
  localparam int FAR_LINK_WORDS = 80;

  function automatic int held_between(int input_index, int output_index);
    int count;
    count = 0;
    for (int c = 0; c < CLASSES; c++) count += sb_waiting(input_index, output_index, c);
    return count;
  endfunction

  // a new flit leaves staging at a swept offset from the nak for the flit before it
  task automatic nak_sweep();
    int steps;
    steps = 30;
    #100;
    for (int step = 0; step < steps; step++) begin
      longint accepted [2];
      real start;
      for (int p = 0; p < 2; p++) accepted[p] = far_accepted[p];
      corrupt_from_dut_count[0] = 1;
      nak_on_next_accept[1] = 1;
      mesh_directed.push_back(0);
      mesh_directed.push_back(1);
      #(0.3 * real'(step));
      mesh_directed.push_back(0);
      mesh_directed.push_back(1);
      start = $realtime;
      while ((far_accepted[0] < accepted[0] + 2 || far_accepted[1] < accepted[1] + 2) && $realtime - start < 200.0) #2;
      for (int p = 0; p < 2; p++) begin
        if (far_accepted[p] < accepted[p] + 2) begin
          fail($sformatf("port %0d: nak sweep step %0d, the replay after the nak did not deliver both flits within 200 ns", p,
                         step));
        end
      end
      #(random_real(10.0, 20.0));
    end
    corrupt_from_dut_count[0] = 0;
    nak_on_next_accept[1] = 0;
    note($sformatf("nak sweep: %0d steps, port 0 replays after %0d naks, port 1 after %0d forced naks", steps,
                   far_naks_sent[0], far_naks_sent[1]));
  endtask

  // a nak from the dut rides on a data flit that the far end drops, so the replay of that flit is checked
  task automatic replay_fields();
    longint naks_before;
    int rounds;
    rounds = 6;
    naks_before = far_naks_received[4];
    for (int k = 0; k < rounds; k++) begin
      #150;
      corrupt_to_dut_count[4] = 1;
      drop_nak_carrier[4] = 1;
    end
    #250;
    drop_nak_carrier[4] = 0;
    note($sformatf("port 4: %0d naks from the dut for %0d bad flits, %0d carried by data flits and replayed",
                   far_naks_received[4] - naks_before, rounds, dropped_nak_carriers[4]));
    if (far_naks_received[4] - naks_before != rounds) begin
      fail($sformatf("port 4: %0d naks from the dut for %0d bad flits, expected exactly one each",
                     far_naks_received[4] - naks_before, rounds));
    end
    if (dropped_nak_carriers[4] < 2) fail($sformatf("port 4: only %0d naks rode on data flits", dropped_nak_carriers[4]));
  endtask

  // ports 2 and 3 forward to each other, their far ends hold the pools, and both links are disabled
  task automatic transit_drain();
    int loss;
    int held [2];
    longint accepted [2];
    logic [31:0] status;
    for (int p = 2; p <= 3; p++) begin
      for (int q = 0; q < 4; q++) far_hold[p][q] = 1;
      far_mix(p, 1000, 1, 0);
    end
    #400;
    far_rate[2] = 0;
    far_rate[3] = 0;
    #100;
    held[0] = held_between(2, 3);
    held[1] = held_between(3, 2);
    note($sformatf("links 2 and 3 go down with %0d flits from 2 to 3 and %0d from 3 to 2 in the block", held[0], held[1]));
    if (held[0] < 32 || held[1] < 32) fail("the transit buffers of ports 2 and 3 did not fill before the disable");
    loss = new_event("ports 2 and 3 disabled with transit flits for each other", -1);
    sb_mark_output(2, loss);
    sb_mark_output(3, loss);
    port_write(2, REG_CTRL, 32'h0);
    port_write(3, REG_CTRL, 32'h0);
    for (int p = 2; p <= 3; p++) begin
      int polls;
      polls = 0;
      do begin
        port_read(p, REG_STATUS, status);
        polls++;
      end while (!status[STATUS_DRAINED] && polls < 60);
      if (!status[STATUS_DRAINED]) begin
        fail($sformatf("port %0d not drained %0d reads after its disable (STATUS %h): transit flits for the other disabled link must be granted and discarded",
                       p, polls, status));
      end
    end
    for (int p = 2; p <= 3; p++) for (int q = 0; q < 4; q++) far_hold[p][q] = 0;
    port_write(2, REG_CTRL, 32'h1);
    port_write(3, REG_CTRL, 32'h1);
    wait_status_up(2);
    wait_status_up(3);
    wait_up(8'h0C, 1000.0);
    accepted[0] = far_accepted[3];
    accepted[1] = far_accepted[2];
    far_mix(2, 500, 1, 0);
    far_mix(3, 500, 1, 0);
    #300;
    far_rate[2] = 0;
    far_rate[3] = 0;
    if (far_accepted[3] - accepted[0] < 50 || far_accepted[2] - accepted[1] < 50) begin
      fail($sformatf("links 2 and 3 carry %0d and %0d flits in 300 ns after the restart", far_accepted[3] - accepted[0],
                     far_accepted[2] - accepted[1]));
    end
  endtask

  // the far end of the long link restarts twice, the second time just after the first START_ACK exchange
  task automatic quick_restarts();
    real start;
    far_restart_request[6] = 1;
    #10;
    start = $realtime;
    while (far_state[6] != STATE_UP && $realtime - start < 2000.0) #1;
    #5;
    far_restart_request[6] = 1;
    #10;
    wait_up(8'h40, 2000.0);
    #200;
  endtask

  // port 5 is left without its START_ACK twice: in ACKING, where the host then clears its link enable, and in UP
  // before xbar_link_up has risen, where the far end starts again and falls silent. After each link-down the
  // crossbar must grant the port's flits with a staging check and discard them, so nothing else waits for them.
  localparam int STALLED_PORT = 5;
  localparam real STALL_HOLD_NS = 300.0;
  localparam real STALL_PILE_NS = 50.0;
  localparam real STALL_LIMIT_NS = 1000.0;
  bit stall_marking;

  // flits for the stalled port may be discarded from its link-down until it is up again
  task automatic mark_stalled(input int loss);
    while (stall_marking) begin
      sb_mark_output(STALLED_PORT, loss);
      #5;
    end
    sb_mark_output(STALLED_PORT, loss);
  endtask

  // flits for other outputs that entered before the given flit and are still in the block
  function automatic int held_elsewhere(int boundary);
    int count;
    count = 0;
    for (int i = 0; i < ENDPOINTS; i++) begin
      for (int o = 0; o < ENDPOINTS; o++) begin
        if (o == STALLED_PORT) continue;
        for (int c = 0; c < CLASSES; c++) begin
          for (int n = 0; n < ((i == MESH) ? 1 : 2); n++) begin
            int stream;
            stream = sb_stream(i, o, c, n);
            for (int k = 0; k < sb_queue[10'(stream)].size(); k++) begin
              if (sb_queue[10'(stream)][k] < boundary && sb_event[sb_queue[10'(stream)][k]] == 0) count++;
            end
          end
        end
      end
    end
    return count;
  endfunction

  // the flits that entered before the boundary and are not for the stalled port must leave within the limit
  task automatic await_held_elsewhere(input int boundary, input string what);
    real start;
    int held;
    start = $realtime;
    held = held_elsewhere(boundary);
    while (held != 0 && $realtime - start < STALL_LIMIT_NS) begin
      #10;
      held = held_elsewhere(boundary);
    end
    if (held != 0) begin
      fail($sformatf("port %0d %s: %0d flits for other outputs that entered before it still undelivered %0.0f ns later",
                     STALLED_PORT, what, held, $realtime - start));
    end else begin
      note($sformatf("port %0d %s: flits for other outputs delivered within %0.0f ns", STALLED_PORT, what, $realtime - start));
    end
  endtask

  task automatic stalled_link();
    logic [31:0] status;
    real start;
    int boundary;
    int loss;
    int polls;
    int holdoff;

    // odd destinations to the stalled port, the rest to other ports or ejection
    for (int d = 0; d < 8; d++) begin
      logic [4:0] entry;
      entry = (d % 2 == 1) ? 5'(STALLED_PORT) : ((d == 0) ? 5'(EJECT) : 5'(d));
      if (inject_table[d] != entry) inject_write(d, int'(entry), 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      far_dests[p].delete();
      far_dests[p].push_back(0);
      far_dests[p].push_back(1);
      far_mix(p, (p == STALLED_PORT) ? 0 : 150, 3, 2);
    end
    mesh_mix(300, 0, 8);

    // far end restarts and its receiver never trains, so the port waits in ACKING
    loss = new_event($sformatf("port %0d without START_ACK", STALLED_PORT), -1);
    holdoff = far_holdoff[STALLED_PORT];
    far_holdoff[STALLED_PORT] = 8;
    far_untrained[STALLED_PORT] = 1;
    far_restart_request[STALLED_PORT] = 1;
    #2;
    stall_marking = 1;
    fork
      mark_stalled(loss);
    join_none
    polls = 0;
    do begin
      port_read(STALLED_PORT, REG_STATUS, status);
      polls++;
    end while (status[1:0] != 2'd2 && polls < 60);
    if (status[1:0] != 2'd2) fail($sformatf("port %0d never reached ACKING after its far end restarted (STATUS %h)", STALLED_PORT, status));
    #(STALL_HOLD_NS);

    // link enable cleared in ACKING
    port_write(STALLED_PORT, REG_CTRL, 32'h0);
    boundary = sb_next_id;
    await_held_elsewhere(boundary, "disabled in ACKING");
    reg_expect(port_address(STALLED_PORT, REG_STATUS), 32'h7, 32'h4, "STATUS after the link enable was cleared in ACKING");

    // start again with the far end silent, then a far-end START just after the port is UP
    far_enable[STALLED_PORT] = 0;
    far_untrained[STALLED_PORT] = 0;
    far_holdoff[STALLED_PORT] = 0;
    far_restart_acks[STALLED_PORT] = 2;
    port_write(STALLED_PORT, REG_CTRL, 32'h1);
    far_enable[STALLED_PORT] = 1;
    start = $realtime;
    while (far_state[STALLED_PORT] != STATE_ACKING && $realtime - start < 400.0) #0.5;
    while (far_state[STALLED_PORT] == STATE_ACKING && $realtime - start < 400.0) #0.5;
    if (far_state[STALLED_PORT] != STATE_START || far_restart_acks[STALLED_PORT] != 0) begin
      fail($sformatf("port %0d: far end did not restart after two START_ACK flits (state %0d)", STALLED_PORT,
                     far_state[STALLED_PORT]));
    end
    #5;
    far_enable[STALLED_PORT] = 0;
    #(STALL_PILE_NS);
    boundary = sb_next_id;
    reg_read_word(port_address(STALLED_PORT, REG_STATUS), status);
    if (status[1:0] >= 2'd2) fail($sformatf("port %0d: link not down after a far-end START in UP (STATUS %h)", STALLED_PORT, status));
    await_held_elsewhere(boundary, "down before xbar_link_up rose");

    // every other flit delivered, then the link up again
    drain(STALL_LIMIT_NS);
    stall_marking = 0;
    far_holdoff[STALLED_PORT] = 8;
    far_untrained[STALLED_PORT] = 0;
    far_enable[STALLED_PORT] = 1;
    wait_up(1 << STALLED_PORT, 600.0);
    far_holdoff[STALLED_PORT] = holdoff;
  endtask

  function automatic void link_faults_background();
    stop_traffic();
    far_mix(4, 600, 0, 1);
    far_mix(6, 300, 0, 1);
    mesh_rate = 700;
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = 1;
      mesh_dests[c].delete();
    end
    mesh_dests[0].push_back(0);
    mesh_dests[0].push_back(1);
    mesh_dests[1].push_back(6);
    mesh_dests[2].push_back(4);
    mesh_dests[3].push_back(4);
  endfunction

  // both ends of the long link start together, so that START_ACK flits of the far end are still on their way when
  // the dut is reset just after its link came up
  task automatic test_link_faults();
    logic [31:0] status;
    real start;
    real reset_end;
    longint normal_before;
    longint accepted_before;
    longint starts_before;
    int loss;
    int polls;
    plan_aligned_clocks(1);
    for (int l = 0; l < LANES; l++) lane_delay_ns[6][l] += real'(FAR_LINK_WORDS) * TX_PERIOD_NS;
    want_route[2][5] = 3;
    want_route[3][5] = 2;
    far_dests[2].push_back(5);
    far_dests[3].push_back(5);
    for (int p = 0; p < PORTS; p++) if (p != STALLED_PORT) want_route[p][1] = STALLED_PORT;
    want_timeout[STALLED_PORT] = 100;
    for (int d = 0; d < 8; d++) want_inject[d] = 5'(d);
    bring_up();

    // background
    link_faults_background();
    #400;
    mesh_weight[0] = 0;

    fork
      nak_sweep();
      replay_fields();
      transit_drain();
      quick_restarts();
    join
    stalled_link();
    link_faults_background();
    mesh_weight[0] = 0;

    // the long link goes down with nothing for it in the block
    far_rate[6] = 0;
    mesh_weight[1] = 0;
    #100;
    far_enable[6] = 0;
    port_write(6, REG_CTRL, 32'h0);
    wait_drained(6);
    port_write(6, REG_CTRL, 32'h1);
    polls = 0;
    do begin
      port_read(6, REG_STATUS, status);
      polls++;
    end while (status[1:0] != 2'd1 && polls < 100);
    if (status[1:0] != 2'd1) fail($sformatf("port 6 never reached START (STATUS %h)", status));

    // core reset once the dut is up and has sent data on the new start
    normal_before = dut_normal_flits[6];
    accepted_before = far_accepted[6];
    far_enable[6] = 1;
    start = $realtime;
    while (dut_normal_flits[6] == normal_before && $realtime - start < 1000.0) #0.5;
    for (int k = 0; k < 3; k++) mesh_directed.push_back(6);
    #30;
    @(posedge core_clk);
    #0.2;
    loss = new_event("core reset", -1);
    sb_mark_all(loss);
    core_rst_n = 1'b0;
    reset_tables();
    #(5 * core_period_ns);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    reset_end = $realtime;
    starts_before = dut_start_flits[6];
    fork
      begin
        // the port holds DOWN for REPLAY_TIMEOUT cycles, while START_ACK flits of the far end are still arriving
        while (dut_start_flits[6] == starts_before && $realtime - reset_end < 1500.0) #0.5;
        note($sformatf("port 6: first START %0.1f ns after the core reset", $realtime - reset_end));
        if ($realtime - reset_end < real'(REPLAY_TIMEOUT_RESET) * core_period_ns) begin
          fail($sformatf("port 6 sent START %0.1f ns after the core reset, inside the hold-off of %0d cycles",
                         $realtime - reset_end, REPLAY_TIMEOUT_RESET));
        end
      end
    join_none
    #100;
    note($sformatf("port 6: far end took %0d data flits of the new start before the reset, last START_ACK arrives %0.1f ns after it",
                   far_accepted[6] - accepted_before,
                   far_start_ack_time[6] + real'(FAR_LINK_WORDS) * TX_PERIOD_NS - reset_end));
    if (far_accepted[6] == accepted_before) fail("port 6: no data flit of the new start reached the far end before the core reset");
    if (far_start_ack_time[6] + real'(FAR_LINK_WORDS) * TX_PERIOD_NS < reset_end) begin
      fail("port 6: no START_ACK of the far end was on the link when the core reset ended");
    end

    // the far ends learn of the reset only from the START that ends the hold-off
    for (int p = 0; p < PORTS; p++) begin
      start = $realtime;
      while (far_state[p] == STATE_UP && $realtime - start < 1500.0) #10;
    end
    wait_up(8'hFF, 2500.0);
    for (int p = 0; p < PORTS; p++) far_mix(p, 300, 0, 1);
    mesh_mix(300, 0, 8);
    #300;
    drain(3000.0);
    check_errors_clear(8'hFF);
  endtask

  function automatic longint lane_slips(int port, int lane);
    longint net;
    net = lane_inserted[port][lane] - lane_deleted[port][lane];
    return (net < 0) ? -net : net;
  endfunction

  function automatic bit slips_reached(int slips_wanted);
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) if (lane_slips(p, l) < longint'(slips_wanted)) return 0;
    end
    return 1;
  endfunction

  // every lane of every port at its own ppm with skew over the deskew range, until each lane has absorbed +slips
  // clock slips (10 unless given). +run_ns ends the traffic at that time instead.
  task automatic test_ppm_all();
    string text;
    int seed;
    int slips_wanted;
    bit fixed_run;
    real run_ns;
    real slowest;
    real budget;
    int far_permille;
    int mesh_permille;
    longint slips_min;
    longint slips_max;
    int withdrawn;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("slips=%d", slips_wanted)) slips_wanted = 10;
    plan_ppm_all();
    slowest = 1.0;
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) if (magnitude(slip_rate(p, l)) < slowest) slowest = magnitude(slip_rate(p, l));
    end
    run_ns = real'(slips_wanted + 1) / slowest;
    fixed_run = $value$plusargs("run_ns=%s", text);
    if (fixed_run) run_ns = text.atoreal();
    watchdog_ns = run_ns + 20000.0;

    // rates that keep the scoreboard within its size over the run
    budget = 0.75 * real'(MAX_FLITS) / run_ns;
    far_permille = int'(850.0 * budget / (real'(PORTS) * LINK_FLITS_PER_KCYCLE / 1000.0));
    if (far_permille > 1000) far_permille = 1000;
    if (far_permille < 20) far_permille = 20;
    mesh_permille = int'(150.0 * budget * core_period_ns);
    if (mesh_permille > 600) mesh_permille = 600;
    if (mesh_permille < 10) mesh_permille = 10;
    note($sformatf("ppm_all: seed %0d, %0d slips asked per lane, traffic until %0.0f ns at the latest, far ends at %0d and mesh at %0d per mille",
                   seed, slips_wanted, run_ns, far_permille, mesh_permille));

    want_ring(1);
    want_inject_spread();
    bring_up();
    for (int p = 0; p < PORTS; p++) far_mix(p, far_permille, 9, 1);
    mesh_mix(mesh_permille, 0, 8);
    window_open();
    while ($realtime < run_ns && !finish_request && (fixed_run || !slips_reached(slips_wanted))) begin
      #100;
      if (int'($realtime) % 10000 < 100) note($sformatf("ppm_all: %0d flits delivered", sb_delivered));
    end
    note($sformatf("ppm_all: traffic stopped, %0d flits delivered", sb_delivered));
    void'(window_minimum(8'hFF, 1));
    drain(5000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (dut_retrain_flits[p] != 0 || far_naks_received[p] != 0 || far_replays[p] != 0) begin
        fail($sformatf("port %0d lost lane lock or a flit: %0d retrain flits and %0d naks from the dut, %0d replays",
                       p, dut_retrain_flits[p], far_naks_received[p], far_replays[p]));
      end
    end
    check_errors_clear(8'hFF);
    for (int p = 0; p < PORTS; p++) reg_expect(port_address(p, REG_ERRORS), 32'hFFFF_FFFF, 32'h0, $sformatf("port %0d ERRORS", p));

    // slips per lane, counted at the phy and held against the clocks
    slips_min = 64'h7FFF_FFFF_FFFF_FFFF;
    slips_max = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        longint net;
        longint slips;
        real expected;
        net = lane_inserted[p][l] - lane_deleted[p][l];
        slips = lane_slips(p, l);
        expected = ($realtime - lane_first_ns[p][l]) * slip_rate(p, l);
        $display("lane %0d %0d: ppm %s%0.1f, skew %0.2f words, slips %0d (inserted %0d, deleted %0d, %0.1f from the clocks)",
                 p, l, lane_ppm[p][l] < 0.0 ? "-" : "+", magnitude(lane_ppm[p][l]), lane_skew_words[p][l], slips,
                 lane_inserted[p][l], lane_deleted[p][l], magnitude(expected));
        if (slips < slips_min) slips_min = slips;
        if (slips > slips_max) slips_max = slips;
        if (slips < longint'(slips_wanted)) begin
          fail($sformatf("port %0d lane %0d absorbed %0d slips, fewer than the %0d asked for", p, l, slips, slips_wanted));
        end
        if (magnitude(real'(net) - expected) > 2.0) begin
          fail($sformatf("port %0d lane %0d: %0d slips counted against %0.1f from the clocks", p, l, net, expected));
        end
      end
    end
    $display("slips per lane: min %0d, max %0d, asked %0d", slips_min, slips_max, slips_wanted);

    // every flit that entered arrived, once and in order
    withdrawn = 0;
    for (int id = 1; id < sb_next_id; id++) if (sb_status[id] == SB_WITHDRAWN) withdrawn++;
    $display("flits checked %0d (%0d offers withdrawn by the mesh before transfer, %0d lost)", sb_delivered, withdrawn,
             sb_unresolved());
    if (sb_delivered == 0) fail("no flit checked");
    if (event_count != 0) fail($sformatf("%0d loss events in a run that allows none", event_count));
  endtask

  // run selection
  string test_name;

  initial begin
    string text;
    int seed;
    int name_hash;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    name_hash = 0;
    for (int k = 0; k < test_name.len(); k++) name_hash = name_hash * 31 + int'(test_name[k]);
    random_seed(seed * 7919 + name_hash);
    reg_period_ns = 2.5;
    // the power workload runs the register port at its signed-off period
    if ($value$plusargs("reg_period_ns=%s", text)) reg_period_ns = text.atoreal();
    reset_bench_config();
    want_defaults();

    for (int k = 0; k < 16; k++) begin
      logic [127:0] flit;
      flit = {random_word(), random_word(), random_word(), random_word()};
      if (crc16(flit) != crc16_serial(flit)) fail("crc table disagrees with the serial crc");
    end
    if (crc_good('0)) fail("an all-zero flit passes the crc");

    case (test_name)
      "workload": begin
        // bring-up writes about 150 registers
        watchdog_ns = 12000.0 + 1600.0 * reg_period_ns;
        test_workload();
      end
      "latency": begin
        watchdog_ns = 8000.0;
        test_latency();
      end
      "lanes": begin
        watchdog_ns = 14000.0;
        test_lanes();
      end
      "replay": begin
        watchdog_ns = 14000.0;
        test_replay();
      end
      "resets_link": begin
        watchdog_ns = 14000.0;
        test_resets_link();
      end
      "resets_core": begin
        watchdog_ns = 14000.0;
        test_resets_core();
      end
      "single_pool": begin
        watchdog_ns = 40000.0;
        test_single_pool();
      end
      "oversubscribe": begin
        watchdog_ns = 14000.0;
        test_oversubscribe();
      end
      "ratio": begin
        watchdog_ns = 14000.0;
        test_ratio();
      end
      "blocking": begin
        watchdog_ns = 14000.0;
        test_blocking();
      end
      "registers": begin
        watchdog_ns = 20000.0;
        test_registers();
      end
      "link_faults": begin
        watchdog_ns = 16000.0;
        test_link_faults();
      end
      "ppm_all": begin
        test_ppm_all();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
