`timescale 1ns/1ps

package athi_tb_pkg;

  import athi_ref_pkg::*;

  localparam int MAX_FLITS = 1 << 18;
  localparam int MAX_EVENTS = 64;
  localparam int ERROR_LIMIT = 8;
  // streams of network 1 start at 512. The array size stays a power of two, because with 648 queues the queue
  // methods under Verilator 5.046 lost their updates.
  localparam int NETWORK_STREAMS = 512;
  localparam int STREAMS = 2 * NETWORK_STREAMS;
  localparam logic [7:0] CODE_UNKNOWN = 8'h3C;
  localparam real EXTRA_ALIGN_WINDOW_NS = 100.0;
  localparam real EXTRA_ALIGN_DEADLINE_NS = 28.0;

  // regression floors of the rate checks, well under the goal of 780, which sign-off judges from the workload's
  // FIGURE line
  localparam real PORT_FLITS_FLOOR = 700.0;
  localparam real UNIFORM_FLITS_FLOOR = 650.0;

  // flits of one class that the injection and ejection queues hold
  localparam int INJECT_REGION = 64;
  localparam int EJECT_REGION = 64;

  // a restart's START and START_ACK cross the link once each way, each about 7 ns from tx_link to the transmit pins
  // and 7.5 ns from the receive pins to the checked flit, with the eight credit loads and margin
  localparam real START_SEQUENCE_NS = 64.0;

  // flits of one port's transmit staging
  localparam int STAGING_FLITS = 8;

  // flits that a port can lose at a link-down event besides those granted to it while it is down: its retry
  // window, staging and the flits between them
  localparam int PORT_HELD_FLITS = 127 + STAGING_FLITS + 8;

  // bench random numbers, seeded from +seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word()) / 4294967296.0;
  endfunction

  // run state
  int error_count = 0;
  bit finish_request = 0;
  real core_period_ns = CORE_PERIOD_NS;
  real tx_period_ns [PORTS];

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) finish_request = 1;
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // tables as the bench programmed them
  int route_table [PORTS][8];
  logic [4:0] inject_table [8];
  int dut_region [PORTS][POOLS];
  logic [7:0] ratio_table [PORTS];
  int dut_timeout [PORTS];

  function automatic void reset_tables();
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < 8; d++) route_table[p][d] = int'(ROUTE_RESET);
      for (int q = 0; q < POOLS; q++) dut_region[p][q] = int'(REGION_RESET);
      ratio_table[p] = RATIO_RESET[7:0];
      dut_timeout[p] = int'(REPLAY_TIMEOUT_RESET);
    end
    for (int d = 0; d < 8; d++) inject_table[d] = INJECT_ROUTE_RESET[4:0];
  endfunction

  // far-end link partners
  int far_state [PORTS];
  bit far_enable [PORTS];
  bit far_restart_request [PORTS];
  bit far_unlock_request [PORTS];
  int far_short_episodes [PORTS];
  int far_long_episodes [PORTS];
  int far_region [PORTS][POOLS];
  real far_consume_ns [PORTS][POOLS];
  real far_consume_spread_ns [PORTS];
  bit far_hold [PORTS][POOLS];
  int far_rate [PORTS];
  int far_burst [PORTS];
  int far_weight [PORTS][POOLS];
  int far_dests [PORTS][$];
  int far_dest_next [PORTS];
  bit far_dest_random [PORTS];
  int far_timeout [PORTS];
  real lane_period_ns [PORTS][LANES];
  real lane_phase_ns [PORTS][LANES];
  real lane_delay_ns [PORTS][LANES];
  real far_period_ns [PORTS];
  real far_phase_ns [PORTS];

  // phy clock compensation on every lane: the far end fills every slot, so a lane faster than the far clock
  // inserts IDLE when no word is due and a slower one drops an IDLE at its head once it is a word behind
  bit phy_slips [PORTS];
  real lane_ppm [PORTS][LANES];
  real lane_skew_words [PORTS][LANES];
  longint lane_inserted [PORTS][LANES];
  longint lane_deleted [PORTS][LANES];
  real lane_first_ns [PORTS][LANES];

  // error injection at the far end
  int corrupt_to_dut_permille [PORTS];
  int corrupt_from_dut_permille [PORTS];
  int corrupt_to_dut_count [PORTS];
  int corrupt_from_dut_count [PORTS];
  bit corrupt_to_dut_all [PORTS];
  bit corrupt_from_dut_all [PORTS];
  bit drop_next_nak [PORTS];
  bit zero_flit_request [PORTS];
  bit send_gap_request [PORTS];
  int dropped_naks [PORTS];
  int corrupted_to_dut [PORTS];
  bit far_overdraw [PORTS];
  real burst_end_time [PORTS];
  bit nak_on_next_accept [PORTS];
  bit drop_nak_carrier [PORTS];
  int far_holdoff [PORTS];
  real far_start_ack_time [PORTS];
  real nak_cause_time [PORTS];
  bit spoil_start_ack [PORTS];
  bit bad_code_request [PORTS];
  int bad_code_lane [PORTS];
  int nak_flood [PORTS];

  // the far transmitter sends nothing, as in its own transmit reset, and holds its flits back
  bit far_quiet [PORTS];

  // every flit of the far end spoiled, with a nak held back for the first good flit after the spell
  bit far_blackout [PORTS];

  // the far end sends a flit only once its acknowledgement has moved on by this many, or after a lull
  int ack_stride [PORTS];

  // the far receiver never trains on the dut's lanes, so this end takes no flit from the dut and stays in START
  bit far_untrained [PORTS];

  // after this many START_ACK flits the far end restarts with its receiver untrained (0: never)
  int far_restart_acks [PORTS];

  // far-end observations
  longint far_sent_new [PORTS];
  longint far_accepted [PORTS];
  longint far_accepted_local [PORTS];
  longint far_replays [PORTS];
  longint far_naks_sent [PORTS];
  longint far_naks_received [PORTS];
  longint dut_retrain_flits [PORTS];
  longint dut_extra_aligns [PORTS];
  int dut_max_window [PORTS];
  int dut_relock_naks [PORTS];
  longint dut_control_flits [PORTS];
  longint dut_normal_flits [PORTS];
  longint dut_start_flits [PORTS];
  longint rotation_checks [PORTS];
  int dropped_nak_carriers [PORTS];
  int far_unacked [PORTS];
  int far_credit [PORTS][POOLS];
  int far_occupancy [PORTS][POOLS];
  longint dut_holdoff_checks [PORTS];
  int flood_naks [PORTS];
  int flood_naks_after_drop [PORTS];
  int flood_dropped [PORTS];
  longint far_gaps [PORTS];
  longint far_gaps_filled [PORTS];
  longint far_gap_flits [PORTS];
  real dut_start_time [PORTS];
  int short_episodes_done [PORTS];
  int long_episodes_done [PORTS];
  int other_episodes [PORTS];
  longint retrain_answered [PORTS];
  real retrain_answer_max_ns [PORTS];
  longint credit_checks [PORTS];
  longint far_duplicates [PORTS];
  longint stride_steps [PORTS];
  longint replay_orders [PORTS];
  int dut_window [PORTS];

  // good flits from the dut in a window at its transmit pins, by their retrain bit
  real retrain_window_from [PORTS];
  real retrain_window_until [PORTS];
  longint window_retrain_flits [PORTS];
  longint window_locked_flits [PORTS];
  real window_last_locked [PORTS];

  // mesh model
  int mesh_rate = 0;
  int mesh_weight [CLASSES];
  int mesh_dests [CLASSES][$];
  int mesh_dest_next [CLASSES];
  int mesh_ready_permille [CLASSES];
  bit mesh_block [CLASSES];
  bit mesh_offer_blocked = 0;
  bit mesh_first_cycle_offer = 0;
  longint mesh_ejected [CLASSES];
  int mesh_directed [$];
  longint mesh_inj_refused = 0;
  longint mesh_ej_refused = 0;

  function automatic void reset_bench_config();
    for (int p = 0; p < PORTS; p++) begin
      far_enable[p] = 0;
      far_restart_request[p] = 0;
      far_unlock_request[p] = 0;
      far_short_episodes[p] = 0;
      far_long_episodes[p] = 0;
      far_rate[p] = 0;
      far_burst[p] = 0;
      far_dests[p].delete();
      far_dest_next[p] = 0;
      far_dest_random[p] = 0;
      far_timeout[p] = 400;
      far_period_ns[p] = TX_PERIOD_NS;
      tx_period_ns[p] = TX_PERIOD_NS;
      far_consume_spread_ns[p] = 0.0;
      for (int q = 0; q < POOLS; q++) begin
        far_region[p][q] = 32;
        far_consume_ns[p][q] = 4.0;
        far_hold[p][q] = 0;
        far_weight[p][q] = 0;
      end
      corrupt_to_dut_permille[p] = 0;
      corrupt_from_dut_permille[p] = 0;
      corrupt_to_dut_count[p] = 0;
      corrupt_from_dut_count[p] = 0;
      corrupt_to_dut_all[p] = 0;
      corrupt_from_dut_all[p] = 0;
      drop_next_nak[p] = 0;
      zero_flit_request[p] = 0;
      send_gap_request[p] = 0;
      dropped_naks[p] = 0;
      corrupted_to_dut[p] = 0;
      far_overdraw[p] = 0;
      burst_end_time[p] = 0.0;
      nak_on_next_accept[p] = 0;
      drop_nak_carrier[p] = 0;
      far_holdoff[p] = 160;
      far_start_ack_time[p] = 0.0;
      nak_cause_time[p] = -1.0e9;
      spoil_start_ack[p] = 0;
      bad_code_request[p] = 0;
      bad_code_lane[p] = 0;
      nak_flood[p] = 0;
      far_quiet[p] = 0;
      far_blackout[p] = 0;
      ack_stride[p] = 0;
      far_untrained[p] = 0;
      far_restart_acks[p] = 0;
      far_duplicates[p] = 0;
      stride_steps[p] = 0;
      replay_orders[p] = 0;
      dut_window[p] = 0;
      retrain_window_from[p] = 0.0;
      retrain_window_until[p] = 0.0;
      window_retrain_flits[p] = 0;
      window_locked_flits[p] = 0;
      window_last_locked[p] = 0.0;
      flood_naks[p] = 0;
      flood_naks_after_drop[p] = 0;
      flood_dropped[p] = 0;
      far_gaps[p] = 0;
      far_gaps_filled[p] = 0;
      far_gap_flits[p] = 0;
      dut_start_time[p] = -1.0e9;
      short_episodes_done[p] = 0;
      long_episodes_done[p] = 0;
      other_episodes[p] = 0;
      retrain_answered[p] = 0;
      retrain_answer_max_ns[p] = 0.0;
      credit_checks[p] = 0;
      dut_max_window[p] = 0;
      dut_relock_naks[p] = 0;
      dut_control_flits[p] = 0;
      dut_normal_flits[p] = 0;
      dut_start_flits[p] = 0;
      rotation_checks[p] = 0;
      dropped_nak_carriers[p] = 0;
      far_state[p] = STATE_DOWN;
      far_sent_new[p] = 0;
      far_accepted[p] = 0;
      far_accepted_local[p] = 0;
      far_replays[p] = 0;
      far_naks_sent[p] = 0;
      far_naks_received[p] = 0;
      dut_retrain_flits[p] = 0;
      dut_extra_aligns[p] = 0;
      far_unacked[p] = 0;
      dut_holdoff_checks[p] = 0;
      for (int q = 0; q < POOLS; q++) begin
        far_credit[p][q] = 0;
        far_occupancy[p][q] = 0;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      mesh_weight[c] = 0;
      mesh_dests[c].delete();
      mesh_dest_next[c] = 0;
      mesh_ready_permille[c] = 1000;
      mesh_block[c] = 0;
      mesh_ejected[c] = 0;
    end
    for (int e = 0; e < MAX_EVENTS; e++) begin
      event_lost[e] = 0;
      event_bound[e] = 0;
    end
    mesh_rate = 0;
    mesh_directed.delete();
    mesh_inj_refused = 0;
    mesh_ej_refused = 0;
    mesh_offer_blocked = 0;
    mesh_first_cycle_offer = 0;
    error_count = 0;
    finish_request = 0;
    sb_next_id = 1;
    sb_delivered = 0;
    sb_lost = 0;
    event_count = 0;
    latency_max_ns = 0.0;
    latency_samples = 0;
    reset_tables();
  endfunction

  // longest a link may take from its link-down event to UP again: the port's hold-off of REPLAY_TIMEOUT cycles,
  // the far end's own hold-off and the emptying of its regions, and the start sequence over the link both ways
  function automatic real restart_limit_ns(int port);
    real hold;
    real channel;
    hold = 0.0;
    for (int q = 0; q < POOLS; q++) if (far_consume_ns[port][q] > hold) hold = far_consume_ns[port][q];
    channel = 0.0;
    for (int l = 0; l < LANES; l++) if (lane_delay_ns[port][l] > channel) channel = lane_delay_ns[port][l];
    return real'(dut_timeout[port]) * core_period_ns + real'(far_holdoff[port]) * far_period_ns[port] + hold
           + far_consume_spread_ns[port] + START_SEQUENCE_NS + 4.0 * channel;
  endfunction

  // scoreboard
  logic [127:0] sb_flit [MAX_FLITS];
  byte sb_input [MAX_FLITS];
  byte sb_output [MAX_FLITS];
  byte sb_network [MAX_FLITS];
  byte sb_in_network [MAX_FLITS];
  byte sb_status [MAX_FLITS];
  int sb_event [MAX_FLITS];
  real sb_pin_in [MAX_FLITS];
  real sb_pin_out [MAX_FLITS];
  int sb_queue [STREAMS][$];
  int sb_next_id = 1;
  longint sb_delivered = 0;
  int sb_lost = 0;
  int event_count = 0;
  int event_lost [MAX_EVENTS];
  int event_bound [MAX_EVENTS];
  string event_name [MAX_EVENTS];
  real latency_max_ns = 0.0;
  int latency_samples = 0;

  localparam byte SB_PENDING = 0;
  localparam byte SB_DELIVERED = 1;
  localparam byte SB_LOST = 2;
  localparam byte SB_WITHDRAWN = 3;

  function automatic int sb_allocate();
    int id;
    id = sb_next_id;
    if (id >= MAX_FLITS) begin
      fail("scoreboard full");
      return MAX_FLITS - 1;
    end
    sb_next_id++;
    return id;
  endfunction

  function automatic logic [71:0] sb_payload(int id);
    return {random_word(), 8'(random_word()), 32'(id)};
  endfunction

  // order holds per input, output and class, and for a link input per network, since each pool has its own region
  function automatic int sb_stream(int input_index, int output_index, int cls, int network);
    return stream_index(input_index, output_index, cls) + ((input_index != MESH && network == 1) ? NETWORK_STREAMS : 0);
  endfunction

  // the mesh has one stream per output and class, so its network 1 index names the same queue
  function automatic int sb_waiting(int input_index, int output_index, int cls);
    if (input_index == MESH) return sb_queue[10'(sb_stream(input_index, output_index, cls, 0))].size();
    return sb_queue[10'(sb_stream(input_index, output_index, cls, 0))].size()
           + sb_queue[10'(sb_stream(input_index, output_index, cls, 1))].size();
  endfunction

  function automatic void sb_add(int id, int input_index, int output_index, int network, logic [127:0] flit);
    int stream;
    sb_flit[id] = end_to_end(flit);
    sb_input[id] = byte'(input_index);
    sb_output[id] = byte'(output_index);
    sb_network[id] = byte'(network);
    sb_in_network[id] = byte'(flit_network(flit));
    sb_status[id] = SB_PENDING;
    sb_event[id] = 0;
    sb_pin_in[id] = 0.0;
    sb_pin_out[id] = 0.0;
    stream = sb_stream(input_index, output_index, flit_class(flit), flit_network(flit));
    sb_queue[10'(stream)].push_back(id);
  endfunction

  function automatic string where_name(int index);
    if (index == EJECT) return "ejection";
    return $sformatf("port %0d", index);
  endfunction

  function automatic string input_name(int index);
    if (index == MESH) return "mesh";
    return $sformatf("port %0d", index);
  endfunction

  function automatic void sb_deliver(int output_index, logic [127:0] flit);
    int id;
    int stream;
    id = int'(flit[47:16]);
    if (id <= 0 || id >= sb_next_id) begin
      fail($sformatf("unknown flit at %s: %h", where_name(output_index), flit));
      return;
    end
    if (sb_status[id] == SB_DELIVERED) begin
      fail($sformatf("flit %0d delivered twice, now at %s", id, where_name(output_index)));
      return;
    end
    if (sb_status[id] == SB_WITHDRAWN) begin
      fail($sformatf("flit %0d reached %s, but the mesh withdrew it unaccepted (taken while mesh_inj_ready was low)", id,
                     where_name(output_index)));
      return;
    end
    if (sb_status[id] == SB_LOST) begin
      fail($sformatf("flit %0d from %s delivered at %s after a later flit of its stream", id,
                     input_name(sb_input[id]), where_name(output_index)));
      return;
    end
    if (int'(sb_output[id]) != output_index) begin
      fail($sformatf("flit %0d from %s dest %0d class %0d network in %0d went to %s, expected %s", id,
                     input_name(sb_input[id]), flit_dest(sb_flit[id]), flit_class(sb_flit[id]),
                     flit_network(sb_flit[id]), where_name(output_index), where_name(sb_output[id])));
      return;
    end
    if (end_to_end(flit) != sb_flit[id]) begin
      fail($sformatf("flit %0d corrupted at %s: %h expected %h", id, where_name(output_index), end_to_end(flit),
                     sb_flit[id]));
    end
    if (sb_network[id] >= 0 && flit_network(flit) != int'(sb_network[id])) begin
      fail($sformatf("flit %0d at %s has network %0d, expected %0d", id, where_name(output_index),
                     flit_network(flit), sb_network[id]));
    end
    stream = sb_stream(sb_input[id], output_index, flit_class(sb_flit[id]), sb_in_network[id]);
    while (sb_queue[10'(stream)].size() > 0 && sb_queue[10'(stream)][0] != id) begin
      int skipped;
      skipped = sb_queue[10'(stream)].pop_front();
      if (sb_event[skipped] == 0) begin
        fail($sformatf("order: flit %0d from %s class %0d%s reached %s ahead of flit %0d", id, input_name(sb_input[id]),
                       flit_class(sb_flit[id]), (sb_input[id] == MESH) ? "" : $sformatf(" network %0d", sb_in_network[id]),
                       where_name(output_index), skipped));
        sb_status[skipped] = SB_LOST;
      end else begin
        sb_status[skipped] = SB_LOST;
        event_lost[sb_event[skipped]]++;
        sb_lost++;
      end
    end
    if (sb_queue[10'(stream)].size() == 0) begin
      fail($sformatf("flit %0d missing from its stream queue", id));
      return;
    end
    void'(sb_queue[10'(stream)].pop_front());
    sb_status[id] = SB_DELIVERED;
    sb_delivered++;
  endfunction

  function automatic int new_event(string name, int bound);
    if (event_count + 1 >= MAX_EVENTS) begin
      fail("too many loss events");
      return event_count;
    end
    event_count++;
    event_lost[event_count] = 0;
    event_bound[event_count] = bound;
    event_name[event_count] = name;
    return event_count;
  endfunction

  // flits that a specified loss may take
  function automatic void sb_mark_output(int output_index, int loss_event);
    for (int i = 0; i < ENDPOINTS; i++) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int n = 0; n < 2; n++) begin
          int stream;
          stream = sb_stream(i, output_index, c, n);
          for (int k = 0; k < sb_queue[10'(stream)].size(); k++) begin
            if (sb_event[sb_queue[10'(stream)][k]] == 0) sb_event[sb_queue[10'(stream)][k]] = loss_event;
          end
        end
      end
    end
  endfunction

  function automatic void sb_mark_id(int id, int loss_event);
    if (id > 0 && id < sb_next_id && sb_status[id] == SB_PENDING && sb_event[id] == 0) sb_event[id] = loss_event;
  endfunction

  function automatic void sb_mark_all(int loss_event);
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int k = 0; k < sb_queue[10'(stream)].size(); k++) begin
        if (sb_event[sb_queue[10'(stream)][k]] == 0) sb_event[sb_queue[10'(stream)][k]] = loss_event;
      end
    end
  endfunction

  function automatic int sb_unresolved();
    int count;
    count = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int k = 0; k < sb_queue[10'(stream)].size(); k++) begin
        if (sb_event[sb_queue[10'(stream)][k]] == 0) count++;
      end
    end
    return count;
  endfunction

  function automatic void sb_final();
    int shown;
    shown = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      while (sb_queue[10'(stream)].size() > 0) begin
        int id;
        id = sb_queue[10'(stream)].pop_front();
        if (sb_event[id] == 0) begin
          if (shown < 4) begin
            fail($sformatf("flit %0d from %s class %0d to %s never arrived", id, input_name(sb_input[id]),
                           flit_class(sb_flit[id]), where_name(sb_output[id])));
          end
          shown++;
        end else begin
          event_lost[sb_event[id]]++;
          sb_lost++;
        end
        sb_status[id] = SB_LOST;
      end
    end
    if (shown > 4) fail($sformatf("%0d flits never arrived in all", shown));
    for (int e = 1; e <= event_count; e++) begin
      note($sformatf("loss event %0d (%s): %0d flits lost, bound %0d", e, event_name[e], event_lost[e], event_bound[e]));
      if (event_bound[e] >= 0 && event_lost[e] > event_bound[e]) begin
        fail($sformatf("%s lost %0d flits, more than %0d", event_name[e], event_lost[e], event_bound[e]));
      end
    end
    note($sformatf("scoreboard: %0d flits created, %0d delivered, %0d lost by specified losses", sb_next_id - 1,
                   sb_delivered, sb_lost));
  endfunction

  // pin times for the pass-through latency
  function automatic void pin_in(int id, real time_ns);
    if (id > 0 && id < MAX_FLITS && time_ns > sb_pin_in[id]) sb_pin_in[id] = time_ns;
  endfunction

  function automatic void pin_out(int id, real time_ns);
    real latency;
    if (id <= 0 || id >= sb_next_id) return;
    if (sb_pin_out[id] != 0.0 || sb_pin_in[id] == 0.0) return;
    if (sb_input[id] == MESH || sb_output[id] == EJECT) return;
    sb_pin_out[id] = time_ns;
    latency = time_ns - sb_pin_in[id];
    latency_samples++;
    if (latency > latency_max_ns) latency_max_ns = latency;
  endfunction

endpackage
