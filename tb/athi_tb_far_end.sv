`timescale 1ns/1ps

module athi_tb_far_end
  import athi_ref_pkg::*;
  import athi_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  output logic [LANES-1:0] lane_clk,
  output logic [LANES-1:0][31:0] rx_data,
  output logic [LANES-1:0] rx_ctl,
  input logic tx_clk,
  input logic tx_rst_n,
  input logic core_rst_n,
  input logic [LANES-1:0][31:0] tx_data,
  input logic [LANES-1:0] tx_ctl
);

  localparam int LANE_QUEUE = 128;
  localparam int OCCUPANCY_QUEUE = 256;
  localparam int RETRAIN_MARKS = 64;
  localparam int STRIDE_LULL = 16;

  // far transmit clock
  logic far_clk;

  initial begin
    real start;
    longint edges;
    far_clk = 1'b0;
    #0.5;
    start = $realtime + far_phase_ns[PORT];
    edges = 0;
    forever begin
      #(start + real'(edges) * far_period_ns[PORT] / 2.0 - $realtime);
      far_clk = ~far_clk;
      edges++;
    end
  end

  // phy lane queues, written by the transmitter and read in each lane clock
  logic [32:0] lane_word [LANES][LANE_QUEUE];
  real lane_time [LANES][LANE_QUEUE];
  int lane_tag [LANES][LANE_QUEUE];
  int lane_mark [LANES][LANE_QUEUE];
  int lane_write [LANES];

  // good flits with retrain = 1 on their way to the dut, and those whose last word has reached its pins
  int push_mark;
  int retrain_next;
  int retrain_words [RETRAIN_MARKS];
  real retrain_pin [RETRAIN_MARKS];
  int retrain_arrived [$];

  function automatic int retrain_mark();
    int slot;
    retrain_next++;
    slot = retrain_next % RETRAIN_MARKS;
    retrain_words[slot] = 0;
    retrain_pin[slot] = 0.0;
    return retrain_next;
  endfunction

  function automatic void mark_word(int mark);
    int slot;
    slot = mark % RETRAIN_MARKS;
    retrain_words[slot]++;
    if ($realtime > retrain_pin[slot]) retrain_pin[slot] = $realtime;
    if (retrain_words[slot] == LANES) retrain_arrived.push_back(mark);
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic clk;
    logic [32:0] word_out;
    int read_index;
    bit started;

    initial begin
      real start;
      longint edges;
      clk = 1'b0;
      #0.5;
      start = $realtime + lane_phase_ns[PORT][l];
      edges = 0;
      forever begin
        #(start + real'(edges) * lane_period_ns[PORT][l] / 2.0 - $realtime);
        clk = ~clk;
        edges++;
      end
    end

    initial begin
      read_index = 0;
      word_out = WORD_IDLE;
      started = 0;
    end

    // idle is inserted whenever the lane runs ahead of the far transmitter
    always @(negedge clk) begin
      if (phy_slips[PORT]) begin
        int next_index;
        next_index = (read_index + 1) % LANE_QUEUE;
        if (read_index == lane_write[l] || lane_time[l][read_index] > $realtime) begin
          word_out <= WORD_IDLE;
          if (started) lane_inserted[PORT][l]++;
        end else begin
          if (lane_word[l][read_index] == WORD_IDLE && next_index != lane_write[l]
              && lane_time[l][next_index] <= $realtime) begin
            read_index = next_index;
            lane_deleted[PORT][l]++;
          end
          word_out <= lane_word[l][read_index];
          if (lane_tag[l][read_index] > 0) pin_in(lane_tag[l][read_index], $realtime);
          if (lane_mark[l][read_index] > 0) mark_word(lane_mark[l][read_index]);
          read_index = (read_index + 1) % LANE_QUEUE;
          if (!started) lane_first_ns[PORT][l] = $realtime;
          started = 1;
        end
      end else if (read_index != lane_write[l] && lane_time[l][read_index] <= $realtime) begin
        word_out <= lane_word[l][read_index];
        if (lane_tag[l][read_index] > 0) pin_in(lane_tag[l][read_index], $realtime);
        if (lane_mark[l][read_index] > 0) mark_word(lane_mark[l][read_index]);
        read_index = (read_index + 1) % LANE_QUEUE;
      end else begin
        word_out <= WORD_IDLE;
      end
    end

    assign lane_clk[l] = clk;
    assign rx_ctl[l] = word_out[32];
    assign rx_data[l] = word_out[31:0];
  end

  // link state
  int state;
  int expected;
  bit nak_pending;
  bit nak_state;
  int next_seq;
  int acked;
  bit replay_active;
  int replay_seq;
  longint far_cycle;
  longint last_progress;
  logic [127:0] retry_flit [256];
  int retry_id [256];
  int dut_sizes [POOLS];
  int rx_last_total [POOLS];
  int freed_total [POOLS];
  int credit_pointer;
  int ack_delivered;
  int align_count;
  bit extra_align;
  longint last_align_sent;
  int loss_event;
  int mark_on_start;
  longint returned [POOLS];
  longint spent [POOLS];
  longint down_since;
  int last_ack_rx;
  bit last_ack_known;
  bit first_data_due;
  bit rx_seen [256];
  logic [127:0] rx_content [256];
  bit carrier_watch;
  int carrier_seq;
  bit dut_retraining;
  real relock_time;
  int relock_episode_naks;
  bit restart_pending;
  bit holdoff_watch;
  real restart_start_time;
  bit gap_open;
  int stride_lull;
  bit tx_reset_pulse;
  int start_acks_sent;

  // newest seq seen from the dut, and a nak of this end whose replay is still due
  int dut_newest;
  bit dut_newest_valid;
  bit replay_watch;
  int replay_watch_base;
  int replay_watch_first;

  // credit that the dut can hold for each pool: the region advertised at the link start and the totals sent since
  int start_region [POOLS];
  longint received_in_pool [POOLS];
  longint advertised [POOLS];
  int advertised_total [POOLS];
  int overdrawn [POOLS];

  // region occupancy at this end, each entry with the time it is freed
  real occupancy_time [POOLS][OCCUPANCY_QUEUE];
  int occupancy_head [POOLS];
  int occupancy_count [POOLS];

  // receiver
  bit rx_locked;
  bit relock_nak;
  longint rx_cycle;
  longint last_align_rx;
  bit cadence_valid;
  int tx_reset_cycles;
  real retrain_sent_time;
  bit retrain_watch;
  bit armed;
  real last_retrain_sent;
  longint align_grid;
  real next_align_time;
  real last_align_time;

  // lock loss episodes asked for by the test
  bit episode_active;
  bit episode_long;
  int episode_flits;
  real episode_lead;

  // credit pools of the latest good flits from the dut while no total changes
  int rotation_pool [POOLS];
  int rotation_count;

  initial begin
    state = STATE_DOWN;
    far_state[PORT] = STATE_DOWN;
    far_cycle = 0;
    rx_cycle = 0;
    align_count = 0;
    extra_align = 0;
    last_align_sent = 0;
    rx_locked = 0;
    relock_nak = 0;
    cadence_valid = 0;
    tx_reset_cycles = 0;
    retrain_watch = 0;
    armed = 0;
    last_retrain_sent = -1.0e9;
    align_grid = 0;
    rotation_count = 0;
    loss_event = 0;
    mark_on_start = 0;
    credit_pointer = 0;
    down_since = 0;
    carrier_watch = 0;
    dut_retraining = 0;
    relock_time = -1.0e9;
    relock_episode_naks = 0;
    restart_pending = 0;
    holdoff_watch = 0;
    tx_reset_pulse = 0;
    for (int l = 0; l < LANES; l++) lane_write[l] = 0;
    push_mark = 0;
    retrain_next = 0;
    episode_active = 0;
    episode_lead = 0.0;
    next_align_time = 0.0;
    last_align_time = 0.0;
    for (int q = 0; q < POOLS; q++) begin
      occupancy_head[q] = 0;
      occupancy_count[q] = 0;
      freed_total[q] = 0;
    end
    link_start_state();
  end

  function automatic void link_start_state();
    expected = 0;
    nak_pending = 0;
    nak_state = 0;
    next_seq = 0;
    acked = 255;
    ack_delivered = 255;
    replay_active = 0;
    last_progress = far_cycle;
    far_unacked[PORT] = 0;
    last_ack_known = 0;
    first_data_due = 1;
    carrier_watch = 0;
    rotation_count = 0;
    gap_open = 0;
    stride_lull = 0;
    dut_newest_valid = 0;
    replay_watch = 0;
    for (int s = 0; s < 256; s++) rx_seen[s] = 0;
    for (int q = 0; q < POOLS; q++) begin
      rx_last_total[q] = 0;
      freed_total[q] = 0;
      returned[q] = 0;
      spent[q] = 0;
      start_region[q] = far_region[PORT][q];
      received_in_pool[q] = 0;
      advertised[q] = 0;
      advertised_total[q] = 0;
      overdrawn[q] = 0;
    end
  endfunction

  // a credit total that left this end in a good flit, the most the dut can have received
  function automatic void advertise(logic [127:0] flit);
    int pool;
    pool = flit_credit_pool(flit);
    advertised[pool] += longint'(credit_increment(flit_credit_total(flit), advertised_total[pool]));
    advertised_total[pool] = flit_credit_total(flit);
  endfunction

  // a data flit beyond the region and every total sent was sent without credit, whatever this end has freed since.
  // Each such flit is reported once.
  function automatic void check_credit(int pool);
    received_in_pool[pool]++;
    credit_checks[PORT]++;
    if (received_in_pool[pool] - advertised[pool] - longint'(overdrawn[pool]) > longint'(start_region[pool])) begin
      overdrawn[pool]++;
      fail($sformatf("port %0d: data flit %0d of pool %0d in this link start, with a region of %0d and %0d credits returned (sent without credit)",
                     PORT, received_in_pool[pool], pool, start_region[pool], advertised[pool]));
    end
  endfunction

  function automatic int unacked_count();
    return seq_distance(seq_add(next_seq, -1), acked);
  endfunction

  function automatic void set_state(int new_state);
    if (new_state == STATE_DOWN && state != STATE_DOWN) down_since = far_cycle;
    state = new_state;
    far_state[PORT] = new_state;
  endfunction

  // link down at this end: flits not yet acknowledged by the dut may be lost, and so may every flit that the dut
  // routes to this port until its link is up again, since grants to a port whose link is down are discarded. At
  // most one is granted per core cycle, so the restart time bounds the loss.
  function automatic void link_down(string cause);
    int bound;
    restart_pending = 0;
    holdoff_watch = 0;
    bound = unacked_count() + PORT_HELD_FLITS + int'(restart_limit_ns(PORT) / core_period_ns + 0.5);
    loss_event = new_event($sformatf("link down at port %0d (%s)", PORT, cause), bound);
    for (int k = 0; k < unacked_count(); k++) sb_mark_id(retry_id[seq_add(acked, k + 1)], loss_event);
    sb_mark_output(PORT, loss_event);
    mark_on_start = loss_event;
    note($sformatf("far end %0d: link down, %s", PORT, cause));
    set_state(STATE_DOWN);
    replay_active = 0;
    rotation_count = 0;
  endfunction

  // a START of this end took the dut from UP to DOWN no sooner than the START left here, and the dut holds DOWN for
  // its REPLAY_TIMEOUT before it starts again
  function automatic void check_holdoff();
    real elapsed;
    elapsed = $realtime - restart_start_time;
    dut_holdoff_checks[PORT]++;
    note($sformatf("far end %0d: dut START %0.1f ns after the restart START, REPLAY_TIMEOUT %0d", PORT, elapsed,
                   dut_timeout[PORT]));
    if (elapsed < real'(dut_timeout[PORT]) * core_period_ns) begin
      fail($sformatf("port %0d: START %0.1f ns after the far end's restart START, inside the hold-off of %0d cycles", PORT,
                     elapsed, dut_timeout[PORT]));
    end
  endfunction

  function automatic void enter_acking(logic [127:0] flit);
    holdoff_watch = 0;
    restart_pending = 0;
    for (int q = 0; q < POOLS; q++) begin
      dut_sizes[q] = flit_size(flit, q);
      far_credit[PORT][q] = dut_sizes[q];
    end
    link_start_state();
    start_acks_sent = 0;
    set_state(STATE_ACKING);
  endfunction

  // consumption of received flits
  function automatic void consume();
    for (int q = 0; q < POOLS; q++) begin
      while (occupancy_count[q] > 0 && !far_hold[PORT][q]
             && occupancy_time[q][occupancy_head[q]] <= $realtime) begin
        occupancy_head[q] = (occupancy_head[q] + 1) % OCCUPANCY_QUEUE;
        occupancy_count[q]--;
        freed_total[q] = (freed_total[q] + 1) & 255;
      end
      far_occupancy[PORT][q] = occupancy_count[q];
    end
  endfunction

  function automatic bit occupancy_empty();
    for (int q = 0; q < POOLS; q++) begin
      if (occupancy_count[q] != 0) return 0;
    end
    return 1;
  endfunction

  // data source
  function automatic int pick_pool(bit ignore_credit);
    int total;
    int choice;
    total = 0;
    for (int q = 0; q < POOLS; q++) begin
      if (far_weight[PORT][q] > 0 && (ignore_credit || far_credit[PORT][q] > 0)
          && (q < 4 || far_dests[PORT].size() > 0)) total += far_weight[PORT][q];
    end
    if (total == 0) return -1;
    choice = random_below(total);
    for (int q = 0; q < POOLS; q++) begin
      if (far_weight[PORT][q] > 0 && (ignore_credit || far_credit[PORT][q] > 0)
          && (q < 4 || far_dests[PORT].size() > 0)) begin
        if (choice < far_weight[PORT][q]) return q;
        choice -= far_weight[PORT][q];
      end
    end
    return -1;
  endfunction

  function automatic bit new_flit(output logic [127:0] new_data, output int new_id);
    logic [127:0] flit;
    int id;
    int pool;
    int network;
    int dest;
    int output_index;
    bit forced;
    forced = far_overdraw[PORT];
    pool = pick_pool(forced);
    new_data = '0;
    new_id = 0;
    if (pool < 0) return 0;
    network = pool / 4;
    if (network == 1 && far_dest_random[PORT]) begin
      dest = far_dests[PORT][random_below(far_dests[PORT].size())];
    end else if (network == 1) begin
      dest = far_dests[PORT][far_dest_next[PORT] % far_dests[PORT].size()];
      far_dest_next[PORT]++;
    end else begin
      dest = random_below(8);
    end
    output_index = route_link_output(network, route_table[PORT][dest]);
    id = sb_allocate();
    flit = data_flit(pool % 4, network, dest, random_below(8), sb_payload(id));
    sb_add(id, PORT, output_index, route_link_network(network, output_index), flit);
    if (forced && far_credit[PORT][pool] == 0) begin
      far_overdraw[PORT] = 0;
      nak_cause_time[PORT] = $realtime;
      sb_mark_id(id, new_event($sformatf("flit sent without credit at port %0d", PORT), 1));
    end else begin
      far_credit[PORT][pool]--;
    end
    spent[pool]++;
    flit[117:110] = 8'(next_seq);
    retry_flit[next_seq] = flit;
    retry_id[next_seq] = id;
    next_seq = seq_add(next_seq, 1);
    far_sent_new[PORT]++;
    new_data = flit;
    new_id = id;
    return 1;
  endfunction

  function automatic void push_words(logic [131:0] words, int tag);
    for (int l = 0; l < LANES; l++) begin
      int slot;
      slot = lane_write[l];
      lane_word[l][slot] = {words[128 + l], words[32 * l +: 32]};
      lane_time[l][slot] = $realtime + lane_delay_ns[PORT][l];
      lane_tag[l][slot] = tag;
      lane_mark[l][slot] = push_mark;
      if ((slot + 1) % LANE_QUEUE == g_lane[0].read_index && l == 0) fail($sformatf("far end %0d: phy queue overrun", PORT));
      lane_write[l] = (slot + 1) % LANE_QUEUE;
    end
    push_mark = 0;
  endfunction

  function automatic void push_flit(logic [127:0] flit, int tag);
    push_words({4'b0000, flit}, tag);
  endfunction

  function automatic void push_control(logic [32:0] word);
    push_words({4'b1111, {4{word[31:0]}}}, 0);
  endfunction

  // ALIGN on three lanes and an unknown control code on the fourth
  function automatic void push_bad_code();
    logic [131:0] words;
    words = {4'b1111, {4{CODE_ALIGN, 24'h0}}};
    words[32 * bad_code_lane[PORT] + 24 +: 8] = CODE_UNKNOWN;
    push_words(words, 0);
  endfunction

  function automatic logic [127:0] corrupt(logic [127:0] flit);
    int position;
    position = random_below(128);
    flit[position] = ~flit[position];
    corrupted_to_dut[PORT]++;
    return flit;
  endfunction

  // transmitter, one slot per far clock cycle
  always @(posedge far_clk) begin
    logic [127:0] flit;
    int id;
    int tag;
    bit have_flit;
    bit is_new;
    bit spoil;
    int slot_write;
    far_cycle++;
    slot_write = lane_write[0];
    consume();

    if (far_restart_request[PORT]) begin
      far_restart_request[PORT] = 0;
      if (state != STATE_DOWN) begin
        bit was_up;
        was_up = state == STATE_UP;
        link_down("far-end restart");
        restart_pending = was_up;
      end
    end
    if (far_unlock_request[PORT]) begin
      far_unlock_request[PORT] = 0;
      rx_locked = 0;
      relock_nak = 1;
      retrain_watch = 0;
    end
    if (state == STATE_UP && rx_locked && cadence_valid && !episode_active) start_episode();
    // this end holds DOWN as the dut does, so that a START_ACK of the previous start has left the link
    if (state == STATE_DOWN && far_enable[PORT] && occupancy_empty() && far_cycle - down_since >= longint'(far_holdoff[PORT])) begin
      set_state(STATE_START);
    end
    if (state != STATE_DOWN && !far_enable[PORT]) link_down("far end disabled");

    if (state == STATE_UP && unacked_count() > 0 && far_cycle - last_progress >= longint'(far_timeout[PORT])) begin
      replay_active = 1;
      replay_seq = seq_add(acked, 1);
      last_progress = far_cycle;
    end

    have_flit = 0;
    tag = 0;
    is_new = 0;
    if (far_quiet[PORT]) begin
      // nothing is sent, and the ALIGN cadence resumes where it stopped
    end else if (align_count == ALIGN_PERIOD - 1 || extra_align) begin
      push_control(WORD_ALIGN);
      if (align_count == ALIGN_PERIOD - 1) align_count = 0;
      else align_count++;
      extra_align = 0;
      last_align_sent = far_cycle;
    end else if (phy_slips[PORT] && far_cycle == last_align_sent + 1) begin
      // the slot after each ALIGN stays empty, so a slow lane has an IDLE to drop
      align_count++;
    end else if (bad_code_request[PORT]) begin
      bad_code_request[PORT] = 0;
      push_bad_code();
      align_count++;
      nak_cause_time[PORT] = $realtime;
    end else begin
      align_count++;
      case (state)
        STATE_START: begin
          flit = control_flit(LINK_START, far_sizes());
          have_flit = 1;
          if (restart_pending) begin
            restart_pending = 0;
            holdoff_watch = 1;
            restart_start_time = $realtime;
          end
        end
        STATE_ACKING: begin
          flit = control_flit(LINK_START_ACK, far_sizes());
          have_flit = 1;
          far_start_ack_time[PORT] = $realtime;
          start_acks_sent++;
          if (far_restart_acks[PORT] > 0 && start_acks_sent == far_restart_acks[PORT]) begin
            far_restart_acks[PORT] = 0;
            far_untrained[PORT] = 1;
            far_restart_request[PORT] = 1;
          end
        end
        STATE_UP: begin
          if (stride_wait()) begin
            // nothing in this slot
          end else if (zero_flit_request[PORT]) begin
            zero_flit_request[PORT] = 0;
            push_flit('0, 0);
            corrupted_to_dut[PORT]++;
            nak_cause_time[PORT] = $realtime;
          end else begin
            if (replay_active) begin
              flit = retry_flit[replay_seq];
              replay_seq = seq_add(replay_seq, 1);
              if (replay_seq == next_seq) replay_active = 0;
              far_replays[PORT]++;
            end else if (unacked_count() < WINDOW && (far_burst[PORT] > 0 || far_rate[PORT] >= 1000
                                                      || random_below(1000) < far_rate[PORT])
                         && new_flit(flit, id)) begin
              is_new = 1;
              tag = id;
              if (far_burst[PORT] > 0) begin
                far_burst[PORT]--;
                if (far_burst[PORT] == 0) burst_end_time[PORT] = $realtime;
              end
            end else begin
              flit = control_flit(LINK_NORMAL, '0);
            end
            have_flit = 1;
          end
        end
        default: ;
      endcase
    end

    if (have_flit) begin
      bit nak_now;
      int pool;
      nak_now = 0;
      if (state == STATE_UP) begin
        nak_now = nak_pending && !far_blackout[PORT];
        if (nak_now) nak_pending = 0;
        if (nak_flood[PORT] > 0) begin
          nak_flood[PORT]--;
          nak_now = 1;
          flood_naks[PORT]++;
          if (flood_dropped[PORT] > 0) flood_naks_after_drop[PORT]++;
        end
        pool = credit_pointer;
        credit_pointer = (credit_pointer + 1) % POOLS;
        flit = link_fields(flit, flit_seq(flit), !rx_locked, nak_now, 1'b1, seq_add(expected, -1), pool,
                           freed_total[pool]);
        if (nak_now) far_naks_sent[PORT]++;
        if (!rx_locked && !retrain_watch) begin
          retrain_watch = 1;
          retrain_sent_time = $realtime;
        end
        if (!rx_locked) last_retrain_sent = $realtime;
      end else begin
        flit = seal(flit);
        if (state == STATE_ACKING && spoil_start_ack[PORT]) flit[0] = ~flit[0];
      end
      spoil = state == STATE_UP && (corrupt_to_dut_all[PORT] || far_blackout[PORT]);
      if (is_data(flit)) begin
        if (corrupt_to_dut_count[PORT] > 0) begin
          corrupt_to_dut_count[PORT]--;
          spoil = 1;
        end
        if (corrupt_to_dut_permille[PORT] > 0 && random_below(1000) < corrupt_to_dut_permille[PORT]) spoil = 1;
      end
      if (nak_now && drop_next_nak[PORT]) begin
        drop_next_nak[PORT] = 0;
        dropped_naks[PORT]++;
        spoil = 1;
      end
      if (is_new && send_gap_request[PORT]) begin
        send_gap_request[PORT] = 0;
        nak_cause_time[PORT] = $realtime;
      end else if (spoil) begin
        push_flit(corrupt(flit), 0);
        if (state == STATE_UP) nak_cause_time[PORT] = $realtime;
      end else begin
        if (state == STATE_UP && !rx_locked) begin
          push_mark = retrain_mark();
          episode_flits++;
        end
        push_flit(flit, tag);
        if (state == STATE_UP) begin
          if (nak_now) watch_replay();
          if (ack_stride[PORT] > 0 && seq_distance(seq_add(expected, -1), ack_delivered) == ack_stride[PORT]) begin
            stride_steps[PORT]++;
          end
          ack_delivered = seq_add(expected, -1);
          advertise(flit);
        end
      end
    end
    if (phy_slips[PORT] && lane_write[0] == slot_write) push_control(WORD_IDLE);
  end

  // while the acknowledgement has moved on by less than the stride, the slot stays empty, for at most STRIDE_LULL
  // slots in a row
  function automatic bit stride_wait();
    int moved;
    if (ack_stride[PORT] == 0) return 0;
    moved = seq_distance(seq_add(expected, -1), ack_delivered);
    if (moved > 0 && moved < ack_stride[PORT] && stride_lull < STRIDE_LULL) begin
      stride_lull++;
      return 1;
    end
    stride_lull = 0;
    return 0;
  endfunction

  // a nak that leaves in a good flit while the dut has flits beyond its ack_seq. Until the dut uses this flit it
  // knows no acknowledgement past that of the good flit before, so a seq more than WINDOW past that one can only be
  // assigned after the nak and must follow the replay from ack_seq + 1 (interface manual, Link protocol).
  function automatic void watch_replay();
    int acknowledged;
    int beyond;
    acknowledged = seq_add(expected, -1);
    beyond = seq_distance(dut_newest, acknowledged);
    if (!dut_newest_valid || beyond == 0 || beyond > WINDOW) return;
    replay_watch = 1;
    replay_watch_base = ack_delivered;
    replay_watch_first = seq_add(acknowledged, 1);
  endfunction

  // every flit from the dut with a good crc, before any spoiling by this end. A lock loss at the dut may have taken
  // the nak, so a flit with retrain = 1 ends the watch.
  function automatic void check_replay_order(logic [127:0] flit);
    int seq;
    bit newer;
    if (flit_retrain(flit)) replay_watch = 0;
    if (!is_data(flit)) return;
    seq = flit_seq(flit);
    newer = !dut_newest_valid || (seq_distance(seq, dut_newest) > 0 && seq_distance(seq, dut_newest) <= WINDOW);
    if (replay_watch && seq == replay_watch_first) begin
      replay_watch = 0;
      replay_orders[PORT]++;
    end else if (replay_watch && newer && seq_distance(seq, replay_watch_base) > WINDOW) begin
      fail($sformatf("port %0d: new seq %0d ahead of the replay from seq %0d asked for by a nak, though the window from ack_seq %0d allowed it only after the nak",
                     PORT, seq, replay_watch_first, replay_watch_base));
      replay_watch = 0;
    end
    if (newer) begin
      dut_newest = seq;
      dut_newest_valid = 1;
    end
    dut_window[PORT] = seq_distance(dut_newest, ack_delivered);
  endfunction

  // lock lost 0.5 to 4 ns before the dut's next periodic ALIGN is due here, so that only a few flits carry
  // retrain = 1 before that ALIGN relocks this end, or lost 100 to 200 ns before it
  function automatic void start_episode();
    real remaining;
    bit start;
    remaining = next_align_time - $realtime;
    start = 0;
    if (far_short_episodes[PORT] > 0) begin
      if (episode_lead == 0.0) episode_lead = random_real(1.75, 4.0);
      if (remaining > 0.0 && remaining <= episode_lead) begin
        start = 1;
        episode_long = 0;
      end
    end
    if (!start && far_short_episodes[PORT] == 0 && far_long_episodes[PORT] > 0 && remaining > 100.0 && remaining < 200.0
        && $realtime - last_align_time > 40.0) begin
      start = 1;
      episode_long = 1;
    end
    if (!start) return;
    episode_active = 1;
    episode_flits = 0;
    rx_locked = 0;
    relock_nak = 1;
    retrain_watch = 0;
  endfunction

  function automatic void end_episode();
    string kind;
    kind = "short";
    episode_active = 0;
    episode_lead = 0.0;
    if (episode_long) begin
      kind = "long";
      long_episodes_done[PORT]++;
      far_long_episodes[PORT]--;
    end else if (episode_flits >= 1 && episode_flits <= 4) begin
      short_episodes_done[PORT]++;
      far_short_episodes[PORT]--;
    end else begin
      other_episodes[PORT]++;
    end
    note($sformatf("far end %0d: relocked after %0d flits with retrain = 1 (%s episode)", PORT, episode_flits, kind));
  endfunction

  // every good flit with retrain = 1 that reached the dut's pins gets an ALIGN launched after it within the deadline
  function automatic void check_retrain_answers(bit all_align);
    real launch;
    launch = $realtime - tx_period_ns[PORT] / 2.0;
    while (retrain_arrived.size() > 0) begin
      real pin;
      pin = retrain_pin[retrain_arrived[0] % RETRAIN_MARKS];
      if (launch - pin > EXTRA_ALIGN_DEADLINE_NS) begin
        fail($sformatf("port %0d: no ALIGN within %0.1f ns of a good flit with retrain = 1 reaching the receive pins at %0.2f ns",
                       PORT, EXTRA_ALIGN_DEADLINE_NS, pin));
      end else if (all_align && launch > pin) begin
        retrain_answered[PORT]++;
        if (launch - pin > retrain_answer_max_ns[PORT]) retrain_answer_max_ns[PORT] = launch - pin;
      end else begin
        break;
      end
      void'(retrain_arrived.pop_front());
    end
  endfunction

  function automatic logic [63:0] far_sizes();
    logic [63:0] sizes;
    for (int q = 0; q < POOLS; q++) sizes[8 * q +: 8] = 8'(far_region[PORT][q]);
    return sizes;
  endfunction

  // acknowledgement and credit fields of a good flit in UP
  function automatic void use_link_fields(logic [127:0] flit);
    int distance;
    int outstanding;
    int pool;
    int increment;
    if (!flit_ack_valid(flit)) fail($sformatf("port %0d: flit in UP without ack_valid: %h", PORT, flit));
    if (last_ack_known && seq_distance(flit_ack_seq(flit), last_ack_rx) >= 128) begin
      fail($sformatf("port %0d: ack_seq went back from %0d to %0d between consecutive good flits (seq %0d, data %0d)", PORT,
                     last_ack_rx, flit_ack_seq(flit), flit_seq(flit), is_data(flit)));
    end
    last_ack_rx = flit_ack_seq(flit);
    last_ack_known = 1;

    // retrain episodes, and the one nak that follows a relock
    if (flit_retrain(flit)) begin
      dut_retraining = 1;
    end else if (dut_retraining) begin
      dut_retraining = 0;
      relock_time = $realtime;
      relock_episode_naks = 0;
    end
    distance = seq_distance(flit_ack_seq(flit), acked);
    outstanding = unacked_count();
    if (distance <= outstanding) begin
      if (distance > 0) begin
        acked = flit_ack_seq(flit);
        last_progress = far_cycle;
      end
    end else if (distance < 128) begin
      fail($sformatf("port %0d: ack_seq %0d acknowledges a flit never sent (last acked %0d, next %0d)", PORT,
                     flit_ack_seq(flit), acked, next_seq));
    end else begin
      fail($sformatf("port %0d: ack_seq %0d went back from %0d", PORT, flit_ack_seq(flit), acked));
    end
    far_unacked[PORT] = unacked_count();
    if (flit_nak(flit)) begin
      far_naks_received[PORT]++;
      if (!flit_retrain(flit) && $realtime - relock_time < 200.0) begin
        dut_relock_naks[PORT]++;
        relock_episode_naks++;
        if (relock_episode_naks > 1) begin
          fail($sformatf("port %0d: second nak from the dut within %0.1f ns of its relock (the relock nak must set the nak state)",
                         PORT, $realtime - relock_time));
        end
      end
      if ($realtime - nak_cause_time[PORT] > 300.0 && $realtime - relock_time > 300.0 && !dut_retraining) begin
        fail($sformatf("port %0d: nak from the dut with no bad flit, gap or lock loss to answer in the last 300 ns (seq %0d, data %0d, ack_seq %0d)",
                       PORT, flit_seq(flit), is_data(flit), flit_ack_seq(flit)));
      end
      if (unacked_count() > 0) begin
        replay_active = 1;
        replay_seq = seq_add(acked, 1);
        last_progress = far_cycle;
      end
    end
    pool = flit_credit_pool(flit);
    increment = credit_increment(flit_credit_total(flit), rx_last_total[pool]);
    if (increment > REGION_TOTAL) begin
      fail($sformatf("port %0d: pool %0d credit total went back from %0d to %0d (seq %0d, data %0d)", PORT, pool,
                     rx_last_total[pool], flit_credit_total(flit), flit_seq(flit), is_data(flit)));
      increment = 0;
    end
    rx_last_total[pool] = flit_credit_total(flit);
    far_credit[PORT][pool] += increment;
    returned[pool] += increment;
    check_rotation(pool, increment);
    if (far_credit[PORT][pool] > dut_sizes[pool]) begin
      fail($sformatf("port %0d: pool %0d credit %0d exceeds the region size %0d", PORT, pool, far_credit[PORT][pool],
                     dut_sizes[pool]));
    end
    if (returned[pool] > spent[pool]) begin
      fail($sformatf("port %0d: pool %0d returned %0d credits for %0d flits", PORT, pool, returned[pool], spent[pool]));
    end
    if ($realtime >= retrain_window_from[PORT] && $realtime <= retrain_window_until[PORT]) begin
      if (flit_retrain(flit)) begin
        window_retrain_flits[PORT]++;
      end else begin
        window_locked_flits[PORT]++;
        window_last_locked[PORT] = $realtime;
      end
    end
    if (flit_retrain(flit)) begin
      dut_retrain_flits[PORT]++;
      if (far_cycle - last_align_sent >= EXTRA_ALIGN_CYCLES / 2) extra_align = 1;
    end
  endfunction

  // once every credit is back no total can change, so any eight flits in a row carry all eight pools. The first
  // eight flits of a quiet spell are skipped because a changed total may be sent once more ahead of the rotation.
  function automatic void check_rotation(int pool, int increment);
    bit quiet;
    int missing;
    quiet = increment == 0;
    for (int q = 0; q < POOLS; q++) if (far_credit[PORT][q] != dut_sizes[q]) quiet = 0;
    if (!quiet) begin
      rotation_count = 0;
      return;
    end
    rotation_pool[rotation_count % POOLS] = pool;
    rotation_count++;
    if (rotation_count < 2 * POOLS) return;
    rotation_checks[PORT]++;
    missing = 0;
    for (int q = 0; q < POOLS; q++) begin
      bit seen;
      seen = 0;
      for (int k = 0; k < POOLS; k++) if (rotation_pool[k] == q) seen = 1;
      if (!seen) missing++;
    end
    if (missing != 0) begin
      fail($sformatf("port %0d: %0d pools missing from the credit totals of eight flits in a row with no total changing (pools %0d %0d %0d %0d %0d %0d %0d %0d)",
                     PORT, missing, rotation_pool[0], rotation_pool[1], rotation_pool[2], rotation_pool[3],
                     rotation_pool[4], rotation_pool[5], rotation_pool[6], rotation_pool[7]));
      rotation_count = 0;
    end
  endfunction

  function automatic void bad_flit();
    if (state != STATE_UP) return;
    if (!nak_state) nak_pending = 1;
    nak_state = 1;
  endfunction

  function automatic void check_control(logic [127:0] flit);
    logic [127:0] named;
    named = '0;
    named[127:118] = '1;
    named[117:110] = '1;
    if (flit_link_state(flit) == LINK_NORMAL) named[85:16] = '1;
    else named[85:80] = '1;
    if ((flit & named) != '0) fail($sformatf("port %0d: control flit with nonzero unused fields: %h", PORT, flit));
    if (flit_link_state(flit) == 2'd3) fail($sformatf("port %0d: control flit with link state 3", PORT));
    if (flit_link_state(flit) != LINK_NORMAL) begin
      for (int q = 0; q < POOLS; q++) begin
        if (flit_size(flit, q) != dut_region[PORT][q]) begin
          fail($sformatf("port %0d: start word advertises pool %0d size %0d, programmed %0d", PORT, q,
                         flit_size(flit, q), dut_region[PORT][q]));
        end
      end
    end
  endfunction

  function automatic void receive_data(logic [127:0] flit);
    int kind;
    int window;
    int pool;
    int id;
    kind = classify_seq(flit_seq(flit), expected);

    // flits granted to the port before its link came up were discarded, so the loss ends with the first data flit
    if (mark_on_start != 0) begin
      sb_mark_output(PORT, mark_on_start);
      mark_on_start = 0;
    end
    if (kind != SEQ_DUPLICATE) begin
      window = seq_distance(flit_seq(flit), ack_delivered);
      if (window > dut_max_window[PORT]) dut_max_window[PORT] = window;
      if (window > WINDOW) begin
        fail($sformatf("port %0d: seq %0d sent with %0d flits unacknowledged (last ack sent %0d)", PORT,
                       flit_seq(flit), window, ack_delivered));
      end
    end
    if (first_data_due && kind != SEQ_DUPLICATE) begin
      first_data_due = 0;
      if (flit_seq(flit) != 0) begin
        fail($sformatf("port %0d: first data flit after the link start has seq %0d, expected 0 (the ends started apart)",
                       PORT, flit_seq(flit)));
      end
    end
    if (kind == SEQ_DUPLICATE) begin
      far_duplicates[PORT]++;
      if (!rx_seen[flit_seq(flit)]) begin
        fail($sformatf("port %0d: seq %0d arrives as a duplicate (expected %0d) but was never received in this link start",
                       PORT, flit_seq(flit), expected));
      end else if (end_to_end(flit) != rx_content[flit_seq(flit)]) begin
        fail($sformatf("port %0d: replay of seq %0d carries flit %0d, first sent as flit %0d", PORT, flit_seq(flit),
                       flit[47:16], rx_content[flit_seq(flit)][47:16]));
      end
    end
    // during a nak flood no data flit is taken, so a flit dropped here stays unacknowledged at the dut and every
    // later nak of the flood finds it there
    if (nak_flood[PORT] > 0 && kind != SEQ_DUPLICATE) begin
      flood_dropped[PORT]++;
      return;
    end
    if (kind == SEQ_ACCEPT && drop_nak_carrier[PORT] && flit_nak(flit)) begin
      // the flit that carried the nak is dropped as if lost, so that it is replayed
      drop_nak_carrier[PORT] = 0;
      dropped_nak_carriers[PORT]++;
      carrier_watch = 1;
      carrier_seq = flit_seq(flit);
      bad_flit();
      return;
    end
    if (kind == SEQ_ACCEPT) begin
      id = int'(flit[47:16]);
      if (id > 0 && id < sb_next_id && sb_status[id] == SB_DELIVERED) begin
        fail($sformatf("port %0d: new seq %0d carries flit %0d, which was delivered before (old retry content)", PORT,
                       flit_seq(flit), id));
        return;
      end
      rx_seen[flit_seq(flit)] = 1;
      rx_content[flit_seq(flit)] = end_to_end(flit);
      rx_seen[seq_add(flit_seq(flit), 128)] = 0;
      if (nak_on_next_accept[PORT]) begin
        nak_on_next_accept[PORT] = 0;
        nak_pending = 1;
      end
      expected = seq_add(expected, 1);
      nak_state = 0;
      if (gap_open) far_gaps_filled[PORT]++;
      gap_open = 0;
      pool = flit_pool(flit);
      check_credit(pool);
      if (occupancy_count[pool] >= far_region[PORT][pool]) begin
        fail($sformatf("port %0d: data flit for full pool %0d (credit rule broken)", PORT, pool));
      end else begin
        real hold;
        hold = far_consume_ns[PORT][pool];
        if (far_consume_spread_ns[PORT] > 0.0) hold += random_real(0.0, far_consume_spread_ns[PORT]);
        occupancy_time[pool][(occupancy_head[pool] + occupancy_count[pool]) % OCCUPANCY_QUEUE] = $realtime + hold;
        occupancy_count[pool]++;
        far_occupancy[PORT][pool] = occupancy_count[pool];
      end
      far_accepted[PORT]++;
      if (id > 0 && id < sb_next_id && sb_input[id] == MESH) far_accepted_local[PORT]++;
      sb_deliver(PORT, flit);
    end else if (kind == SEQ_GAP) begin
      if (!gap_open) begin
        far_gaps[PORT]++;
        far_gap_flits[PORT] += seq_distance(flit_seq(flit), expected);
      end
      gap_open = 1;
      bad_flit();
    end
  endfunction

  function automatic void receive_flit(logic [127:0] flit);
    bit spoil;
    if (state == STATE_UP && crc_good(flit)) check_replay_order(flit);
    spoil = state == STATE_UP && corrupt_from_dut_all[PORT];
    if (is_data(flit) && state == STATE_UP) begin
      if (corrupt_from_dut_count[PORT] > 0) begin
        corrupt_from_dut_count[PORT]--;
        spoil = 1;
      end
      if (corrupt_from_dut_permille[PORT] > 0 && random_below(1000) < corrupt_from_dut_permille[PORT]) spoil = 1;
    end
    if (spoil) begin
      if (is_data(flit)) first_data_due = 0;
      rotation_count = 0;
      bad_flit();
      return;
    end
    if (!crc_good(flit)) begin
      fail($sformatf("port %0d: flit from the dut with a bad crc: %h", PORT, flit));
      rotation_count = 0;
      bad_flit();
      return;
    end
    if (is_data(flit)) pin_out(int'(flit[47:16]), $realtime - tx_period_ns[PORT] / 2.0);

    if (!is_data(flit)) begin
      check_control(flit);
      if (flit_link_state(flit) == LINK_START) begin
        dut_start_flits[PORT]++;
        dut_start_time[PORT] = $realtime;
        if (mark_on_start != 0) sb_mark_output(PORT, mark_on_start);
        if (holdoff_watch && state == STATE_START) check_holdoff();
        case (state)
          STATE_START: enter_acking(flit);
          STATE_UP: link_down("dut sent START");
          default: ;
        endcase
        return;
      end
      if (flit_link_state(flit) == LINK_START_ACK) begin
        case (state)
          STATE_START: enter_acking(flit);
          STATE_ACKING: set_state(STATE_UP);
          default: ;
        endcase
        return;
      end
    end

    if (state == STATE_ACKING) set_state(STATE_UP);
    if (state != STATE_UP) return;
    dut_normal_flits[PORT]++;
    if (!is_data(flit)) dut_control_flits[PORT]++;
    if (carrier_watch && is_data(flit) && flit_seq(flit) == carrier_seq) begin
      carrier_watch = 0;
      if (flit_nak(flit)) fail($sformatf("port %0d: replay of seq %0d carries nak=1 again, copied from its first transmission",
                                         PORT, carrier_seq));
    end
    use_link_fields(flit);
    if (is_data(flit)) receive_data(flit);
  endfunction

  // receiver, one word per lane per dut transmit cycle
  always @(negedge tx_clk) begin
    rx_cycle++;
    if (!tx_rst_n) tx_reset_cycles++;
    else tx_reset_cycles = 0;

    // outputs are judged only once the transmit reset has acted
    if (tx_reset_cycles >= 2) armed = 1;
    if (armed) receive_words();
    tx_reset_pulse = 0;
  end

  // a transmit reset shorter than a transmit cycle can fall between the edges that sample the pin
  always @(negedge tx_rst_n) tx_reset_pulse = 1;

  function automatic void receive_words();
    logic [127:0] flit;
    bit all_idle;
    bit all_align;
    bit all_data;
    bit periodic;
    all_idle = 1;
    all_align = 1;
    all_data = 1;
    for (int l = 0; l < LANES; l++) begin
      if (!tx_ctl[l]) begin
        all_idle = 0;
        all_align = 0;
      end else begin
        all_data = 0;
        if (tx_data[l] != {CODE_IDLE, 24'h0}) all_idle = 0;
        if (tx_data[l] != {CODE_ALIGN, 24'h0}) all_align = 0;
      end
    end

    if (!tx_rst_n || !core_rst_n || tx_reset_pulse) begin
      cadence_valid = 0;
      rotation_count = 0;
      retrain_arrived.delete();
    end else begin
      check_retrain_answers(all_align);
    end
    if (tx_reset_cycles >= 2 && !all_idle) fail($sformatf("port %0d: lanes not IDLE during the transmit reset", PORT));

    if (!all_idle && !all_align && !all_data) begin
      fail($sformatf("port %0d: lanes disagree or carry a bad control word: %b %h", PORT, tx_ctl, tx_data));
    end else if (all_align) begin
      if (cadence_valid && rx_cycle - last_align_rx > ALIGN_PERIOD) begin
        fail($sformatf("port %0d: %0d transmit cycles between ALIGN words", PORT, rx_cycle - last_align_rx));
      end

      // an ALIGN off the periodic grid must answer a retrain request of this end. The grid may restart at an extra
      // ALIGN, since the cadence after one is not specified.
      periodic = (rx_cycle - align_grid) % ALIGN_PERIOD == 0 || rx_cycle - last_align_rx == ALIGN_PERIOD;
      if (cadence_valid && !periodic && $realtime - last_retrain_sent > EXTRA_ALIGN_WINDOW_NS + lane_delay_max()) begin
        fail($sformatf("port %0d: extra ALIGN %0d transmit cycles after the periodic one, with no retrain request sent in the last %0.1f ns",
                       PORT, (rx_cycle - align_grid) % ALIGN_PERIOD, EXTRA_ALIGN_WINDOW_NS + lane_delay_max()));
      end
      if (!cadence_valid || periodic) begin
        align_grid = rx_cycle;
        next_align_time = $realtime + real'(ALIGN_PERIOD) * tx_period_ns[PORT];
      end
      cadence_valid = tx_rst_n && core_rst_n;
      last_align_rx = rx_cycle;
      last_align_time = $realtime;
      if (!rx_locked) begin
        rx_locked = 1;
        if (episode_active) end_episode();
        if (retrain_watch) begin
          dut_extra_aligns[PORT]++;
          if ($realtime - retrain_sent_time > 64.0) begin
            fail($sformatf("port %0d: no ALIGN within %0.1f ns of a retrain request", PORT,
                           $realtime - retrain_sent_time));
          end
          retrain_watch = 0;
        end
        if (relock_nak && state == STATE_UP) begin
          nak_pending = 1;
          nak_state = 1;
        end
        relock_nak = 0;
      end
    end else if (all_data && rx_locked && !far_untrained[PORT]) begin
      for (int l = 0; l < LANES; l++) flit[32 * l +: 32] = tx_data[l];
      receive_flit(flit);
    end else if (all_data) begin
      rotation_count = 0;
    end
  endfunction

  function automatic real lane_delay_max();
    real delay;
    delay = 0.0;
    for (int l = 0; l < LANES; l++) if (lane_delay_ns[PORT][l] > delay) delay = lane_delay_ns[PORT][l];
    return delay;
  endfunction

endmodule
