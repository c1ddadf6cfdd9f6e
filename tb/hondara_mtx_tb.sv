`timescale 1ns/1ps

module hondara_mtx_tb;
  import mtx_tb_pkg::*;

  localparam int RING = 8192;
  localparam int BEAT_RING = 4096;
  localparam int TICK_HISTORY = 65536;
  localparam int STATES = 8;
  localparam int CANDIDATES = 48;
  localparam int STORE_BAND = 8;
  localparam int UPDATE_HISTORY = 1024;
  localparam int BUCKETS = 1024;
  localparam int RESET_SYNC = 3;
  localparam int INIT_CYCLES = 256;
  localparam int ANSWER_SLOTS = 2;
  localparam int SCRUB_DONE_AGE = 100;
  localparam int MAX_PRINTED_ERRORS = 30;
  localparam int RETIRE_DISTANCE = 8;

  // pins
  logic         clk_core = 1'b0;
  logic         clk_trace = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         trace_rst_n = 1'b0;
  logic         stim_valid;
  logic [127:0] stim_data;
  logic         stim_ready = 1'b0;
  logic         obs_valid = 1'b0;
  logic [127:0] obs_data = '0;
  logic         obs_ready;
  logic         log_valid;
  logic [63:0]  log_data;
  logic         log_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  hondara_mtx dut (
    .clk_core(clk_core),
    .clk_trace(clk_trace),
    .core_rst_n(core_rst_n),
    .trace_rst_n(trace_rst_n),
    .stim_valid(stim_valid),
    .stim_data(stim_data),
    .stim_ready(stim_ready),
    .obs_valid(obs_valid),
    .obs_data(obs_data),
    .obs_ready(obs_ready),
    .log_valid(log_valid),
    .log_data(log_data),
    .log_ready(log_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 1.25;
  real trace_period = 1.666;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    trace_period = core_period * 1.3328;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #0.311;
        forever #(trace_period / 2.0) clk_trace = ~clk_trace;
      end
    join
  end

  // errors and random numbers
  int error_count = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_core = 32'h1234_5678;
  int unsigned random_trace = 32'h8765_4321;
  int unsigned random_test = 32'h0bad_cafe;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned step_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int core_random(int range);
    random_core = step_random(random_core);
    return (range <= 1) ? 0 : int'(random_core % range);
  endfunction

  function automatic int trace_random(int range);
    random_trace = step_random(random_trace);
    return (range <= 1) ? 0 : int'(random_trace % range);
  endfunction

  function automatic int test_random(int range);
    random_test = step_random(random_test);
    return (range <= 1) ? 0 : int'(random_test % range);
  endfunction

  // knobs that the tests set
  int  stim_ready_percent = 100;
  bit  stim_hold = 0;
  int  fabric_limit = 48;
  int  apply_delay_max = 8;
  int  return_delay_max = 8;
  int  inject_per_mille = 0;
  int  obs_gap_percent = 0;
  int  obs_records_max = 4;
  bit  obs_pack_banks = 0;
  int  log_ready_percent = 100;
  bit  log_hold = 0;
  int  tick_band = 2;
  int  order_early = 6;
  int  order_late = 6;
  int  inject_override = -1;
  bit  seq_check = 1;
  bit  mask_check = 0;

  // core cycle count and tick model
  int  cycle = 0;
  int  tick_history [TICK_HISTORY];
  int  tick_correction [TICK_HISTORY];
  int  last_anchor_cycle = 0;
  int  tick_resyncs = 0;
  int  tick_drift_worst = 0;
  int  model_tick = 0;
  int  prescale_count = 0;
  int  model_prescale = 16;
  int  model_live_from = 0;
  int  model_init_done = 0;
  bit  stim_wait_last = 0;
  int  held_cycles = 0;
  int  prescale_change_cycle [$];
  int  prescale_change_value [$];
  int  generator_change_cycle [$];
  logic [7:0]  generator_change_address [$];
  logic [15:0] generator_change_value [$];
  logic [15:0] generator_agents = 16'h03ff;
  logic [15:0] generator_agents_before = 16'h03ff;
  logic [15:0] generator_granules = 16'h1fff;
  int          generator_agents_changed = 0;
  int  window_change_cycle [$];
  int  window_change_value [$];

  // observation stream as the block receives it
  logic [31:0] stream_record [RING];
  int          stream_beat [RING];
  byte         stream_state [RING];
  bit          stream_discard [RING];
  logic [4:0]  stream_classes [RING];
  logic [6:0]  stream_window [RING];
  int          stream_grant [RING];
  bit          stream_clean [RING];
  bit          stream_matched [RING];
  real         stream_deadline [RING];
  int          stream_candidate_count [RING];
  logic [47:0] stream_candidate [RING][CANDIDATES];
  int          stream_candidate_from [RING][CANDIDATES];
  int          stream_candidate_to [RING][CANDIDATES];
  int          stream_tail = 0;
  int          epoch_first = 0;
  int          consume_head = 0;
  bit          stream_armed = 0;

  localparam byte WAITING = 0;
  localparam byte IN_LANES = 1;
  localparam byte GRANTED = 2;
  localparam byte EVALUATED = 3;
  localparam byte CONSUMED = 4;

  // beats in the FIFO model
  real beat_write_time [BEAT_RING];
  real beat_accept_time [BEAT_RING];
  int  beat_edges [BEAT_RING];
  int  beat_ready [BEAT_RING];
  int  beat_first [BEAT_RING];
  int  beat_count [BEAT_RING];
  int  beat_taken [BEAT_RING];
  int  beat_head = 0;
  int  beat_tail = 0;
  int  beat_scan = 0;

  // lanes of the dispatch model
  int lane_count = 0;
  int lane_index [4];
  bit lane_granted [4];
  int lane_load_cycle = 0;
  int config_busy_until = -100;
  int answer_push_cycle [$];
  int evaluate_queue [$];
  int update_bank_cycle [16];
  logic [7:0] update_bank_mask [16];

  // shadow model, a set of possible entries for every granule
  int          shadow_count [GRANULE_COUNT];
  logic [47:0] shadow_state [GRANULE_COUNT][STATES];
  int          history_cycle [UPDATE_HISTORY];
  int          history_granule [UPDATE_HISTORY];
  int          history_count [UPDATE_HISTORY];
  logic [47:0] history_state [UPDATE_HISTORY][STATES];
  int          history_tail = 0;
  int          state_overflows = 0;

  // mismatch buckets by agent and sequence number
  int bucket_head [BUCKETS];
  int bucket_tail [BUCKETS];
  int bucket_next [RING];
  int bucket_prev [RING];
  bit bucket_member [RING];
  int          probe_queue [$];
  int          may_order [$];
  logic [63:0] deferred_beat [$];
  int          deferred_since [$];
  real         deferred_time [$];

  // fabric
  logic [3:0]  fabric_tag [GRANULE_COUNT];
  logic [31:0] pending_record [$];
  int          pending_apply [$];
  int          pending_done [$];
  bit          pending_applied [$];
  real         pending_issue_time [$];
  logic [31:0] obs_queue [$];
  real         obs_queue_issue [$];
  logic [127:0] special_queue [$];
  bit           special_probe [$];
  int          fabric_outstanding = 0;
  real         round_trip_max = 0.0;
  int          injected = 0;

  // obs driver
  bit           obs_current_probe = 0;
  real          obs_present_time = 0.0;
  real          obs_current_issue [4];
  int           beats_accepted = 0;
  int           crafted_seq = 0;
  int           beacon_cycles = 16;
  int           beacons_sent = 0;
  real          last_beacon_time = 0.0;
  bit           traffic_on = 0;

  // stim monitor
  bit           stim_valid_last = 0;
  bit           stim_ready_last = 0;
  logic [127:0] stim_data_last = '0;
  real          stim_present_time = 0.0;
  int           stim_beats = 0;
  int           stim_updates = 0;
  logic [6:0]   agent_seq [8];
  bit           agent_seq_known [8];

  // log monitor
  bit          log_valid_last = 0;
  bit          log_ready_last = 0;
  logic [63:0] log_data_last = '0;
  logic [63:0] answer_queue [$];
  int          answer_cycle [$];
  bit          debug = 0;
  int          watch_granule = -1;
  int          mismatches_received = 0;
  int          answers_received = 0;
  int          log_quiet_cycles = 0;

  // register model, counters as ranges
  logic [15:0] register_value [256];
  longint      count_low [256];
  longint      count_high [256];
  bit          consumer_armed = 0;
  bit          forbid_updates = 0;
  bit          expect_idle_status = 0;
  bit          expect_generator_idle = 0;
  logic [15:0] last_answer [256];
  int          configs_sent = 0;
  int          configs_checked = 0;
  longint      mismatch_must = 0;
  longint      mismatch_may = 0;
  longint      completions_judged = 0;
  logic [6:0]  dispatch_window = 7'd16;
  longint      logged_base = 0;
  longint      dropped_base = 0;
  int          mismatches_epoch_start = 0;
  int          log_count_first = 0;

  // statistics
  int band_accepts = 0;
  int order_accepts = 0;
  int mismatches_checked = 0;
  int latency_checked = 0;
  int latency_worst = 0;
  real latency_margin = 1000.0;
  int cycle_offset = 0;
  bit cycle_offset_known = 0;
  logic [2*STORE_BAND:0] read_offsets = '1;
  int residue_histogram [17];
  int word_distance [4];
  logic [31:0] sample_record = '0;
  logic [31:0] sample_wanted = '0;
  int sample_cycle = 0;
  int requests_by_agent [8];
  int completions_by_agent [8];
  int sample_tick = 0;
  int resets_trace = 0;
  int resets_core = 0;
  int resets_with_beat = 0;
  int discarded_total = 0;
  bit clean_phase = 0;
  int read_offset_worst = 0;
  int exact_reads = 0;
  int class_total [5];

  // last events before the idle state, and the idle window
  real         last_obs_time = -1.0e9;
  real         last_log_time = -1.0e9;
  real         last_update_time = -1.0e9;
  logic [31:0] pause_record = '0;
  real         pause_accept_time = -1.0;
  real         pause_answer_time = -1.0;
  bit          idle_watch = 0;

  // reset tracking
  bit  core_reset_pin_low = 1;
  int  core_reset_assert_cycle = 0;
  int  core_reset_release_cycle = 0;
  bit  core_epoch_flushed = 1;
  real trace_reset_assert_time = 0.0;
  real core_reset_assert_time = 0.0;
  real trace_reset_release_time = -1.0;
  bit  obs_ready_due = 0;
  bit  monitors_on = 0;
  int  epoch = 0;

  // small functions

  function automatic int ring(int index);
    return index % RING;
  endfunction

  function automatic int tick_at(int at_cycle);
    if (at_cycle < 0) return 0;
    return tick_history[at_cycle % TICK_HISTORY] + tick_correction[at_cycle % TICK_HISTORY];
  endfunction

  function automatic logic [6:0] window_at(int at_cycle);
    logic [6:0] value;
    value = 7'd16;
    foreach (window_change_cycle[i])
      if (window_change_cycle[i] <= at_cycle) value = window_change_value[i][6:0];
    return value;
  endfunction

  function automatic int bucket_of(logic [31:0] record);
    return {record_agent(record), record_seq(record)};
  endfunction

  function automatic void bucket_add(int index);
    int key;
    int slot;
    key = bucket_of(stream_record[ring(index)]);
    slot = ring(index);
    bucket_next[slot] = -1;
    bucket_prev[slot] = bucket_tail[key];
    if (bucket_tail[key] >= 0) bucket_next[ring(bucket_tail[key])] = index;
    else bucket_head[key] = index;
    bucket_tail[key] = index;
    bucket_member[slot] = 1;
  endfunction

  function automatic void bucket_remove(int index);
    int key;
    int slot;
    slot = ring(index);
    if (!bucket_member[slot]) return;
    key = bucket_of(stream_record[slot]);
    if (bucket_prev[slot] >= 0) bucket_next[ring(bucket_prev[slot])] = bucket_next[slot];
    else bucket_head[key] = bucket_next[slot];
    if (bucket_next[slot] >= 0) bucket_prev[ring(bucket_next[slot])] = bucket_prev[slot];
    else bucket_tail[key] = bucket_prev[slot];
    bucket_member[slot] = 0;
  endfunction

  function automatic void buckets_clear();
    for (int key = 0; key < BUCKETS; key++) begin
      bucket_head[key] = -1;
      bucket_tail[key] = -1;
    end
    for (int slot = 0; slot < RING; slot++) bucket_member[slot] = 0;
  endfunction

  // shadow model

  function automatic void shadow_clear();
    for (int granule = 0; granule < GRANULE_COUNT; granule++) begin
      shadow_count[granule] = 1;
      shadow_state[granule][0] = {32'hffff_ffff, 16'h0000};
    end
    history_tail = 0;
  endfunction

  // a state holds the cycle of the update that wrote it (-1 for the sweep) and the entry
  function automatic int stamp_of(logic [47:0] state);
    if (state[47:16] == 32'hffff_ffff) return 0;
    return tick_at(int'(state[47:16]));
  endfunction

  function automatic logic [15:0] entry_of(logic [47:0] state);
    return {state[15:7], 7'(stamp_of(state))};
  endfunction

  // entry as the block holds it once the scrub has surely passed
  function automatic logic [15:0] entry_seen(logic [15:0] entry, int age);
    if (!entry_multi(entry) && age >= SCRUB_DONE_AGE) return entry_closed(entry);
    return entry;
  endfunction

  function automatic void shadow_update(int grant_cycle, logic [12:0] granule, logic [3:0] tag);
    int          update_tick;
    int          count;
    int          new_count;
    logic [47:0] next_state [STATES];
    logic [47:0] candidate;
    logic [15:0] entry;
    logic [6:0]  window;
    int          age;
    int          slot;
    bit          known;

    update_tick = tick_at(grant_cycle);
    count = shadow_count[granule];
    new_count = 0;
    for (int index = 0; index < count; index++) begin
      for (int shift = -order_early; shift <= order_early; shift++) begin
        window = window_at(grant_cycle + 2 + shift);
        for (int band = -tick_band; band <= tick_band; band++) begin
          age = update_tick - stamp_of(shadow_state[granule][index]) + band;
          if (age < 0) age = 0;
          entry = entry_seen(entry_of(shadow_state[granule][index]), age);
          entry = update_entry(entry, entry_stamp(entry) + age[6:0], window, tag);
          candidate = {grant_cycle[31:0], entry[15:7], 7'd0};
          known = 0;
          for (int other = 0; other < new_count; other++)
            if (next_state[other] == candidate) known = 1;
          if (!known) begin
            if (new_count < STATES) begin
              next_state[new_count] = candidate;
              new_count++;
            end else begin
              state_overflows++;
            end
          end
        end
      end
    end

    slot = history_tail % UPDATE_HISTORY;
    history_cycle[slot] = grant_cycle;
    history_granule[slot] = granule;
    history_count[slot] = count;
    for (int index = 0; index < count; index++)
      history_state[slot][index] = shadow_state[granule][index];
    history_tail++;

    shadow_count[granule] = new_count;
    for (int index = 0; index < new_count; index++)
      shadow_state[granule][index] = next_state[index];
  endfunction

  // every entry a read granted in [first, last] may have seen, with the cycles it was current
  function automatic void read_candidates(int index, logic [12:0] granule, int first, int last);
    int          slot;
    int          count;
    int          set_count;
    logic [47:0] set_state [STATES];
    int          valid_to;
    int          back;

    slot = ring(index);
    count = 0;
    set_count = shadow_count[granule];
    for (int state = 0; state < set_count; state++) set_state[state] = shadow_state[granule][state];
    valid_to = 32'h7fff_ffff;

    back = history_tail - 1;
    while (back >= 0 && back >= history_tail - UPDATE_HISTORY) begin
      int hist;
      hist = back % UPDATE_HISTORY;
      if (history_cycle[hist] < first) break;
      if (history_granule[hist] == granule) begin
        if (history_cycle[hist] < last) begin
          for (int state = 0; state < set_count; state++) begin
            if (count < CANDIDATES) begin
              stream_candidate[slot][count] = set_state[state];
              stream_candidate_from[slot][count] = history_cycle[hist] + 1;
              stream_candidate_to[slot][count] = valid_to;
              count++;
            end else begin
              state_overflows++;
            end
          end
        end
        valid_to = history_cycle[hist];
        set_count = history_count[hist];
        for (int state = 0; state < set_count; state++) set_state[state] = history_state[hist][state];
      end
      back--;
    end
    for (int state = 0; state < set_count; state++) begin
      if (count < CANDIDATES) begin
        stream_candidate[slot][count] = set_state[state];
        stream_candidate_from[slot][count] = -32'h7fff_ffff;
        stream_candidate_to[slot][count] = valid_to;
        count++;
      end else begin
        state_overflows++;
      end
    end
    stream_candidate_count[slot] = count;
  endfunction

  function automatic logic [4:0] classes_of(logic [47:0] state, int verdict_tick, logic [6:0] window,
                                            logic [31:0] record, int band);
    logic [4:0]  classes;
    logic [15:0] entry;
    int          age;
    classes = '0;
    for (int shift = -band; shift <= band; shift++) begin
      age = verdict_tick - stamp_of(state) + shift;
      if (age < 0) age = 0;
      entry = entry_seen(entry_of(state), age);
      classes[judge(entry, entry_stamp(entry) + age[6:0], window, record_tag(record),
                    record_op(record), record_fault(record))] = 1'b1;
    end
    return classes;
  endfunction

  function automatic bit candidate_current(int slot, int candidate, int at_cycle);
    return stream_candidate_from[slot][candidate] <= at_cycle &&
           at_cycle <= stream_candidate_to[slot][candidate];
  endfunction

  function automatic bit candidate_near(int slot, int candidate, int first, int last);
    return stream_candidate_from[slot][candidate] <= last &&
           first <= stream_candidate_to[slot][candidate];
  endfunction

  function automatic void evaluate(int index);
    int          slot;
    logic [31:0] record;
    logic [4:0]  classes;
    logic [4:0]  nominal;
    logic [4:0]  nominal_band;
    int          grant;
    int          verdict_tick;

    slot = ring(index);
    record = stream_record[slot];
    grant = stream_grant[slot];
    if (!needs_bank(record)) begin
      classes = '0;
      classes[record_fault(record) ? 4 : 0] = 1'b1;
      stream_candidate_count[slot] = 0;
    end else begin
      read_candidates(index, record_granule(record), grant - STORE_BAND, grant + STORE_BAND);
      verdict_tick = tick_at(grant + 4);
      classes = '0;
      nominal = '0;
      nominal_band = '0;
      for (int candidate = 0; candidate < stream_candidate_count[slot]; candidate++) begin
        logic [47:0] state;
        state = stream_candidate[slot][candidate];
        if (candidate_near(slot, candidate, grant - order_early, grant + order_late))
          classes |= classes_of(state, verdict_tick, stream_window[slot], record, tick_band);
        if (candidate_current(slot, candidate, grant)) begin
          nominal |= classes_of(state, verdict_tick, stream_window[slot], record, 0);
          nominal_band |= classes_of(state, verdict_tick, stream_window[slot], record, tick_band);
        end
      end
      if (classes != nominal) begin
        if (nominal_band == classes) band_accepts++;
        else order_accepts++;
      end
      for (int back = history_tail - 1; back >= 0 && back >= history_tail - UPDATE_HISTORY; back--) begin
        int hist;
        hist = back % UPDATE_HISTORY;
        if (history_cycle[hist] < grant - 4) break;
        if (history_cycle[hist] < grant && history_granule[hist][12:2] == record_granule(record)[12:2]) begin
          word_distance[grant - history_cycle[hist] - 1]++;
          break;
        end
      end
    end
    if (classes == '0) begin
      fail($sformatf("the bench lost track of the entry that %08h read", record));
      if (debug) begin
        $display("  read estimated at %0d, verdict tick %0d, now %0d", grant, tick_at(grant + 4), cycle);
        for (int candidate = 0; candidate < stream_candidate_count[slot]; candidate++)
          $display("  candidate %04h, stamp %0d, current from %0d to %0d",
                   entry_of(stream_candidate[slot][candidate]), stamp_of(stream_candidate[slot][candidate]),
                   stream_candidate_from[slot][candidate], stream_candidate_to[slot][candidate]);
      end
    end
    stream_classes[slot] = classes;
    stream_state[slot] = EVALUATED;
    if (record_kind(record) == 2'd1 && record_granule(record) == watch_granule)
      $display("watch %0d: %08h read at %0d judged %05b at tick %0d", cycle, record, grant, classes,
               tick_at(grant + 4));
    if (!classes[3] && !classes[4]) bucket_remove(index);
    else may_order.push_back(index);
  endfunction

  // dispatch model, one cycle behind the pins

  function automatic bit beat_is_ready(int beat, int at_cycle);
    int slot;
    slot = beat % BEAT_RING;
    return beat < beat_tail && beat_ready[slot] >= 0 && beat_ready[slot] <= at_cycle;
  endfunction

  function automatic bit fifo_waiting(int at_cycle);
    for (int beat = beat_head; beat < beat_tail && beat < beat_head + 2; beat++) begin
      int slot;
      slot = beat % BEAT_RING;
      if (beat_is_ready(beat, at_cycle) && beat_taken[slot] < beat_count[slot]) return 1;
    end
    return 0;
  endfunction

  function automatic bit config_room(int at_cycle);
    int pushed;
    if (at_cycle <= config_busy_until) return 0;
    pushed = 0;
    foreach (answer_push_cycle[i]) if (answer_push_cycle[i] <= at_cycle) pushed++;
    return (pushed - answers_received) < ANSWER_SLOTS;
  endfunction

  function automatic logic [7:0] bank_blocked(int at_cycle);
    logic [7:0] mask;
    mask = '0;
    if (update_bank_cycle[at_cycle % 16] == at_cycle) mask |= update_bank_mask[at_cycle % 16];
    if (update_bank_cycle[(at_cycle - 3) % 16] == at_cycle - 3)
      mask |= update_bank_mask[(at_cycle - 3) % 16];
    return mask;
  endfunction

  function automatic void note_update_bank(int at_cycle, logic [2:0] bank);
    int slot;
    slot = at_cycle % 16;
    if (update_bank_cycle[slot] != at_cycle) begin
      update_bank_cycle[slot] = at_cycle;
      update_bank_mask[slot] = '0;
    end
    update_bank_mask[slot][bank] = 1'b1;
  endfunction

  function automatic void grant_record(int lane, int at_cycle);
    int          index;
    logic [31:0] record;
    index = lane_index[lane];
    lane_granted[lane] = 1;
    stream_grant[ring(index)] = at_cycle;
    stream_state[ring(index)] = GRANTED;
    stream_clean[ring(index)] = stream_clean[ring(index)] && (at_cycle == lane_load_cycle + 1);
    record = stream_record[ring(index)];
    if (record_kind(record) == 2'd2) begin
      answer_push_cycle.push_back(at_cycle + 6);
      if (record[29]) begin
        if (record[23:16] == 8'h01) begin
          window_change_cycle.push_back(at_cycle + 5);
          window_change_value.push_back(register_store(8'h01, record[15:0]));
        end
        if (record[23:16] == 8'h02) begin
          prescale_change_cycle.push_back(at_cycle + 5);
          prescale_change_value.push_back(register_store(8'h02, record[15:0]));
        end
        if (record[23:16] == 8'h04 || record[23:16] == 8'h05) begin
          generator_change_cycle.push_back(at_cycle + 5);
          generator_change_address.push_back(record[23:16]);
          generator_change_value.push_back(register_store(record[23:16], record[15:0]));
        end
      end
    end
    evaluate_queue.push_back(index);
  endfunction

  function automatic void grant_lanes(int at_cycle);
    logic [7:0] busy;
    bit         older_done;
    bit         all_done;
    busy = bank_blocked(at_cycle);
    older_done = 1;
    all_done = 1;
    for (int lane = 0; lane < lane_count; lane++) begin
      logic [31:0] record;
      record = stream_record[ring(lane_index[lane])];
      if (!lane_granted[lane]) begin
        if (needs_bank(record)) begin
          if (!busy[granule_bank(record_granule(record))]) begin
            busy[granule_bank(record_granule(record))] = 1'b1;
            grant_record(lane, at_cycle);
          end
        end else if (older_done) begin
          grant_record(lane, at_cycle);
        end
      end
      older_done = older_done && lane_granted[lane];
      all_done = all_done && lane_granted[lane];
    end
    if (all_done) lane_count = 0;
  endfunction

  // returns 1 when dispatch took any record
  function automatic bit load_group(int at_cycle);
    bit took;
    bit stop;
    took = 0;
    stop = 0;
    while (beat_head < beat_tail && beat_is_ready(beat_head, at_cycle) &&
           beat_taken[beat_head % BEAT_RING] >= beat_count[beat_head % BEAT_RING])
      beat_head++;
    for (int beat = beat_head; beat < beat_head + 2 && !stop; beat++) begin
      int slot;
      if (!beat_is_ready(beat, at_cycle)) break;
      slot = beat % BEAT_RING;
      while (beat_taken[slot] < beat_count[slot] && !stop) begin
        int          index;
        logic [31:0] record;
        index = beat_first[slot] + beat_taken[slot];
        record = stream_record[ring(index)];
        if (record_kind(record) == 2'd2) begin
          if (!config_room(at_cycle)) begin
            stop = 1;
          end else begin
            lane_index[lane_count] = index;
            lane_granted[lane_count] = 0;
            lane_count++;
            stream_state[ring(index)] = IN_LANES;
            stream_window[ring(index)] = dispatch_window;
            if (record[29] && record[23:16] == 8'h01)
              dispatch_window = register_store(8'h01, record[15:0]);
            config_busy_until = at_cycle + 7;
            beat_taken[slot]++;
            took = 1;
            stop = 1;
          end
        end else if (stream_discard[ring(index)]) begin
          beat_taken[slot]++;
          stream_state[ring(index)] = EVALUATED;
          took = 1;
        end else begin
          lane_index[lane_count] = index;
          lane_granted[lane_count] = 0;
          lane_count++;
          stream_state[ring(index)] = IN_LANES;
          stream_window[ring(index)] = dispatch_window;
          stream_clean[ring(index)] = (beat_ready[slot] == at_cycle);
          beat_taken[slot]++;
          took = 1;
          if (lane_count == 4) stop = 1;
        end
      end
      if (beat_taken[slot] < beat_count[slot]) stop = 1;
    end
    while (beat_head < beat_tail && beat_is_ready(beat_head, at_cycle) &&
           beat_taken[beat_head % BEAT_RING] >= beat_count[beat_head % BEAT_RING])
      beat_head++;
    if (lane_count > 0) lane_load_cycle = at_cycle;
    return took;
  endfunction

  function automatic bit model_step(int at_cycle);
    bit waiting;
    bit took;
    if (lane_count > 0) grant_lanes(at_cycle);
    waiting = fifo_waiting(at_cycle);
    took = 0;
    if (lane_count == 0 && at_cycle >= model_init_done) took = load_group(at_cycle);
    return waiting && !took;
  endfunction

  function automatic void generator_step();
    while (generator_change_cycle.size() > 0 && generator_change_cycle[0] <= cycle) begin
      if (generator_change_address[0] == 8'h05) begin
        generator_agents_before = generator_agents;
        generator_agents = generator_change_value[0];
        generator_agents_changed = cycle;
      end else begin
        generator_granules = generator_change_value[0];
      end
      void'(generator_change_cycle.pop_front());
      void'(generator_change_address.pop_front());
      void'(generator_change_value.pop_front());
    end
  endfunction

  function automatic void tick_step(bit stopped);
    while (prescale_change_cycle.size() > 0 && prescale_change_cycle[0] <= cycle) begin
      model_prescale = prescale_change_value[0];
      void'(prescale_change_cycle.pop_front());
      void'(prescale_change_value.pop_front());
    end
    if (cycle >= model_live_from && !stopped) begin
      prescale_count++;
      if (prescale_count >= model_prescale) begin
        prescale_count = 0;
        model_tick++;
      end
    end
    tick_history[cycle % TICK_HISTORY] = model_tick;
    tick_correction[cycle % TICK_HISTORY] = 0;
  endfunction

  // log beats

  // the tick at a verdict, read off a mismatch beat, steers the tick model and its prescaler phase
  function automatic void tick_resync(int verdict_cycle, logic [6:0] dut_tick);
    int delta;
    int allowed;
    int last_step;
    if (verdict_cycle > cycle || verdict_cycle <= cycle - TICK_HISTORY / 2) return;
    delta = (int'(dut_tick) - tick_at(verdict_cycle)) % 128;
    if (delta < 0) delta += 128;
    if (delta >= 64) delta -= 128;
    if (debug)
      $display("tick at %0d: block %0d, model %0d", verdict_cycle, dut_tick, tick_at(verdict_cycle) % 128);
    if (delta == 0) begin
      last_anchor_cycle = verdict_cycle;
      return;
    end
    allowed = 2 + (verdict_cycle - last_anchor_cycle) / model_prescale;
    if (delta > allowed || -delta > allowed)
      fail($sformatf("tick %0d at cycle %0d is %0d away from the model after %0d cycles", dut_tick,
                     verdict_cycle, delta, verdict_cycle - last_anchor_cycle));
    tick_resyncs++;
    if (delta > tick_drift_worst) tick_drift_worst = delta;
    if (-delta > tick_drift_worst) tick_drift_worst = -delta;
    last_anchor_cycle = verdict_cycle;

    // model one tick early, so its last step moves behind the verdict
    if (delta == -1) begin
      last_step = verdict_cycle;
      while (last_step > verdict_cycle - 1024 && tick_at(last_step) == tick_at(verdict_cycle))
        last_step--;
      for (int at_cycle = last_step + 1; at_cycle <= verdict_cycle; at_cycle++)
        tick_correction[at_cycle % TICK_HISTORY]--;
      if (tick_at(cycle) == tick_at(verdict_cycle + 1)) prescale_count = cycle - verdict_cycle - 1;
      return;
    end

    // model one tick late, so the block stepped at the verdict cycle
    if (delta == 1 && tick_at(cycle) == tick_at(verdict_cycle)) begin
      for (int at_cycle = verdict_cycle; at_cycle <= cycle; at_cycle++)
        tick_correction[at_cycle % TICK_HISTORY]++;
      model_tick++;
      prescale_count = cycle - verdict_cycle;
      return;
    end

    // model well ahead, so its latest steps are undone and the history never falls back
    if (delta < 0) begin
      last_step = verdict_cycle;
      for (int undo = 0; undo < -delta; undo++) begin
        while (last_step > verdict_cycle - 4096 && tick_at(last_step) == tick_at(last_step - 1))
          last_step--;
        for (int at_cycle = last_step; at_cycle <= verdict_cycle; at_cycle++)
          tick_correction[at_cycle % TICK_HISTORY]--;
        last_step--;
      end
      for (int at_cycle = verdict_cycle + 1; at_cycle <= cycle; at_cycle++)
        tick_correction[at_cycle % TICK_HISTORY] += delta;
      model_tick += delta;
      return;
    end

    for (int at_cycle = verdict_cycle; at_cycle <= cycle; at_cycle++)
      tick_correction[at_cycle % TICK_HISTORY] += delta;
    model_tick += delta;
  endfunction

  function automatic bit bank_taken_by_update(logic [2:0] bank, int at_cycle);
    for (int back = history_tail - 1; back >= 0 && back >= history_tail - UPDATE_HISTORY; back--) begin
      int hist;
      hist = back % UPDATE_HISTORY;
      if (history_cycle[hist] < at_cycle - 3) return 0;
      if (granule_bank(13'(history_granule[hist])) == bank &&
          (history_cycle[hist] == at_cycle || history_cycle[hist] == at_cycle - 3))
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_mismatch(int index, logic [63:0] beat, real arrival);
    int          slot;
    logic [31:0] record;
    logic [15:0] entry;
    logic [6:0]  verdict_tick;
    logic [6:0]  dut_age;
    logic [2:0]  dut_class;
    int          grant;
    int          dut_grant;
    logic [2*STORE_BAND:0] beat_offsets;
    bit          found;

    slot = ring(index);
    record = stream_record[slot];
    stream_matched[slot] = 1;
    mismatches_checked++;
    bucket_remove(index);

    // mismatches leave in check order, so older records that stayed silent are done
    while (may_order.size() > 0 && may_order[0] < index - RETIRE_DISTANCE)
      bucket_remove(may_order.pop_front());

    if (stream_deadline[slot] > 0.0) begin
      int latency;
      latency = int'((arrival - beat_accept_time[stream_beat[slot] % BEAT_RING]) / core_period);
      latency_checked++;
      if (latency > latency_worst) latency_worst = latency;
      if (stream_deadline[slot] - arrival < latency_margin) latency_margin = stream_deadline[slot] - arrival;
      if (arrival > stream_deadline[slot])
        fail($sformatf("mismatch %08h on log_data %0.3f ns after its deadline", record,
                       arrival - stream_deadline[slot]));
    end
    if (beat[15] !== 1'b0) fail($sformatf("mismatch beat %016h has bit 15 set", beat));
    if (clean_phase && inject_override <= 0 && needs_bank(record))
      fail($sformatf("legal outcome %08h logged as a mismatch with a correct fabric", record));

    // place the verdict in bench cycles through the cycle count
    grant = stream_grant[slot];
    if (!cycle_offset_known && stream_clean[slot] && !needs_bank(record)) begin
      cycle_offset = (grant + 4 - int'(beat[7:0])) & 255;
      cycle_offset_known = 1;
    end
    dut_grant = grant;
    if (cycle_offset_known) begin
      int residue;
      residue = (int'(beat[7:0]) + cycle_offset - (grant + 4)) & 255;
      if (residue >= 128) residue -= 256;
      dut_grant = grant + residue;
      if (residue >= -8 && residue <= 8) residue_histogram[residue + 8]++;
      if (residue < 0) residue = -residue;
      if (residue > read_offset_worst) read_offset_worst = residue;
      tick_resync(dut_grant + 4, beat[14:8]);
    end
    if (record == sample_wanted) begin
      sample_record = record;
      sample_cycle = dut_grant + 4;
      sample_tick = beat[14:8];
    end
    if (debug)
      $display("mismatch %08h entry %04h: model grant %0d, %0d by the cycle count, tick %0d, model %0d, out at %0d",
               record, beat[31:16], grant, dut_grant, beat[14:8], tick_at(dut_grant + 4) % 128, cycle);
    if (!needs_bank(record)) return;

    entry = beat[31:16];
    verdict_tick = beat[14:8];
    dut_age = verdict_tick - entry_stamp(entry);
    dut_class = judge(entry, verdict_tick, stream_window[slot], record_tag(record), record_op(record),
                      record_fault(record));
    if (!is_mismatch_class(dut_class))
      fail($sformatf("mismatch %016h: its own entry and tick give class %0d (window %0d)", beat,
                     dut_class, stream_window[slot]));

    // which versions of the entry fit, and at which read cycles
    found = 0;
    beat_offsets = '0;
    for (int candidate = 0; candidate < stream_candidate_count[slot]; candidate++) begin
      logic [47:0] state;
      logic [15:0] model_entry;
      int          model_age;
      int          difference;
      bit          fits;
      state = stream_candidate[slot][candidate];
      model_entry = entry_of(state);
      model_age = tick_at(dut_grant + 4) - stamp_of(state);
      difference = (int'(dut_age) - model_age) % 128;
      if (difference < 0) difference += 128;
      if (difference >= 64) difference -= 128;
      fits = entry[15:7] == model_entry[15:7] ||
             (!entry_multi(model_entry) && entry[15:7] == entry_closed(model_entry)[15:7]);
      // the age matters only where the entry can open
      if (entry[11:8] != entry[15:12] || entry[7])
        fits = fits && difference >= -tick_band && difference <= tick_band;
      if (!fits) continue;
      found = 1;
      for (int shift = -STORE_BAND; shift <= STORE_BAND; shift++)
        if (candidate_current(slot, candidate, dut_grant + shift))
          beat_offsets[shift + STORE_BAND] = 1'b1;
    end
    if (!found) begin
      fail($sformatf("mismatch %016h: entry %04h with age %0d is none that the shadow held",
                     beat, entry, dut_age));
      if (error_count <= MAX_PRINTED_ERRORS) begin
        $display("  read estimated at cycle %0d, %0d by the cycle count, window %0d", grant,
                 dut_grant, stream_window[slot]);
        for (int candidate = 0; candidate < stream_candidate_count[slot]; candidate++)
          $display("  candidate %04h, age %0d, current from %0d to %0d",
                   entry_of(stream_candidate[slot][candidate]),
                   tick_at(dut_grant + 4) - stamp_of(stream_candidate[slot][candidate]),
                   stream_candidate_from[slot][candidate], stream_candidate_to[slot][candidate]);
      end
      return;
    end
    if (!cycle_offset_known) return;

    // a read never takes its bank in an update's grant or write cycle
    for (int shift = -STORE_BAND; shift <= STORE_BAND; shift++)
      if (bank_taken_by_update(granule_bank(record_granule(record)), dut_grant + shift))
        beat_offsets[shift + STORE_BAND] = 1'b0;
    if (debug)
      $display("  read offsets %b, this entry %b", read_offsets, beat_offsets);
    if (beat_offsets == '0) begin
      fail($sformatf("mismatch %016h: entry %04h fits no cycle in which the read could be granted",
                     beat, entry));
    end else if ((read_offsets & beat_offsets) == '0) begin
      fail($sformatf("mismatch %016h: entry %04h needs a read timing that earlier entries exclude (%b, %b)",
                     beat, entry, read_offsets, beat_offsets));
      read_offsets = beat_offsets;
    end else begin
      read_offsets &= beat_offsets;
      if ($countones(beat_offsets) < 2 * STORE_BAND + 1) exact_reads++;
    end
  endfunction

  function automatic void show_record(logic [31:0] record, logic [63:0] beat);
    for (int index = stream_tail - 1; index >= epoch_first && index > stream_tail - RING; index--) begin
      int slot;
      slot = ring(index);
      if (stream_record[slot] != record) continue;
      $display("  record %0d classes %05b, read estimated at %0d, window %0d, entry read %04h, tick %0d",
               index, stream_classes[slot], stream_grant[slot], stream_window[slot], beat[31:16],
               beat[14:8]);
      for (int candidate = 0; candidate < stream_candidate_count[slot]; candidate++)
        $display("  candidate %04h, age %0d, current from %0d to %0d",
                 entry_of(stream_candidate[slot][candidate]),
                 tick_at(stream_grant[slot] + 4) - stamp_of(stream_candidate[slot][candidate]),
                 stream_candidate_from[slot][candidate], stream_candidate_to[slot][candidate]);
      break;
    end
  endfunction

  function automatic logic [4:0] classes_of_record(logic [31:0] record);
    for (int index = stream_tail - 1; index >= epoch_first && index > stream_tail - RING; index--)
      if (stream_record[ring(index)] == record)
        return (stream_state[ring(index)] >= EVALUATED) ? stream_classes[ring(index)] : 5'd0;
    return 5'd0;
  endfunction

  // returns 1 when the beat was matched or rejected, 0 to try again later
  function automatic bit match_mismatch(logic [63:0] beat, real arrival);
    logic [31:0] record;
    int          index;
    record = beat[63:32];
    index = bucket_head[bucket_of(record)];
    while (index >= 0) begin
      int slot;
      slot = ring(index);
      if (stream_record[slot] == record && !stream_matched[slot]) begin
        if (stream_state[slot] < EVALUATED) return 0;
        if (stream_classes[slot][3] || stream_classes[slot][4]) begin
          check_mismatch(index, beat, arrival);
          return 1;
        end
      end
      index = bucket_next[slot];
    end
    fail($sformatf("log beat %016h matches no record that may mismatch", beat));
    if (debug) show_record(record, beat);
    return 1;
  endfunction

  function automatic void take_log_beat(logic [63:0] beat);
    case (beat[63:62])
      2'd1: begin
        mismatches_received++;
        if (deferred_beat.size() > 0 || !match_mismatch(beat, $realtime)) begin
          deferred_beat.push_back(beat);
          deferred_since.push_back(cycle);
          deferred_time.push_back($realtime);
        end
      end
      2'd2: begin
        answers_received++;
        if (beat[63:32] == pause_record) pause_answer_time = $realtime;
        answer_queue.push_back(beat);
        answer_cycle.push_back(cycle);
      end
      default: fail($sformatf("log beat %016h is neither a mismatch nor an answer", beat));
    endcase
  endfunction

  function automatic void retry_deferred();
    while (deferred_beat.size() > 0) begin
      if (!match_mismatch(deferred_beat[0], deferred_time[0])) begin
        if (cycle - deferred_since[0] > 4000) begin
          fail($sformatf("log beat %016h waited too long for its record", deferred_beat[0]));
          void'(deferred_beat.pop_front());
          void'(deferred_since.pop_front());
          void'(deferred_time.pop_front());
        end
        break;
      end
      void'(deferred_beat.pop_front());
      void'(deferred_since.pop_front());
      void'(deferred_time.pop_front());
    end
  endfunction

  // registers, counters and answers in stream order

  function automatic void registers_reset();
    for (int address = 0; address < 256; address++) begin
      register_value[address] = '0;
      count_low[address] = 0;
      count_high[address] = 0;
    end
    register_value[8'h01] = 16'h0010;
    register_value[8'h02] = 16'h0010;
    register_value[8'h03] = 16'h0082;
    register_value[8'h04] = 16'h1fff;
    register_value[8'h05] = 16'h03ff;
    register_value[8'h06] = 16'h0001;
    consumer_armed = 0;
    dispatch_window = 7'd16;
  endfunction

  function automatic bit in_count_range(logic [15:0] value, longint low, longint high);
    longint offset;
    offset = (longint'(value) - low) % 65536;
    if (offset < 0) offset += 65536;
    return offset <= high - low;
  endfunction

  function automatic void check_answer(logic [31:0] record, logic [63:0] answer);
    logic [7:0]  address;
    logic [15:0] data;
    logic [31:0] value;
    address = record[23:16];
    data = record[15:0];
    value = answer[31:0];
    if (answer[63:32] !== record)
      fail($sformatf("answer %016h does not repeat configuration record %08h", answer, record));
    if (value[31:16] !== 16'd0) fail($sformatf("answer %016h is not zero extended", answer));
    last_answer[address] = value[15:0];

    if (address <= 8'h06) begin
      if (record[29]) begin
        register_value[address] = register_store(address, data);
        if (address == 8'h00 && data[0]) consumer_armed = 1;
      end
      if (value[15:0] !== register_value[address])
        fail($sformatf("register %02h answered %04h, expected %04h (record %08h)", address,
                       value[15:0], register_value[address], record));
    end else if (address == 8'h07) begin
      if (value[0] !== 1'b1 || value[3] !== consumer_armed || value[15:4] !== 12'd0)
        fail($sformatf("STATUS answered %04h, armed %0d", value[15:0], consumer_armed));
      if (expect_idle_status && value[2:1] !== 2'b00)
        fail($sformatf("STATUS answered %04h with the generator paused and every window closed",
                       value[15:0]));
      if (expect_generator_idle && value[1] !== 1'b0)
        fail($sformatf("STATUS answered %04h with the generator paused and its last beat taken",
                       value[15:0]));
    end else if (is_counter_address(address)) begin
      if (record[29]) begin
        count_low[address] = data;
        count_high[address] = data;
        if (value[15:0] !== data)
          fail($sformatf("counter %02h answered %04h after a write of %04h", address, value[15:0],
                         data));
      end else if (address == 8'h08 || address == 8'h09) begin
        if (!in_count_range(value[15:0], count_low[address], count_high[address] + mismatch_may
                            + mismatch_must))
          fail($sformatf("counter %02h answered %04h, beyond the mismatches ahead", address,
                         value[15:0]));
      end else if (address == 8'h0b) begin
        if (!in_count_range(value[15:0], count_low[address], count_high[address]) ||
            ((value[15:0] - count_low[address][15:0]) % 4) != 0)
          fail($sformatf("PEAK_CHECKS answered %04h (base %0d, at most %0d more records)",
                         value[15:0], count_low[address], count_high[address] - count_low[address]));
      end else if (address == 8'h0c) begin
        if (!in_count_range(value[15:0], count_low[address], count_high[address]))
          fail($sformatf("PEAK_CYCLES answered %04h (base %0d)", value[15:0], count_low[address]));
      end else if (debug && address >= 8'h40) begin
        $display("count %02h: block %0d, bench %0d to %0d (agent requests %0d, completions %0d)", address,
                 value[15:0], count_low[address], count_high[address], requests_by_agent[address[5:3]],
                 completions_by_agent[address[5:3]]);
        if (!in_count_range(value[15:0], count_low[address], count_high[address]))
          fail($sformatf("counter %02h answered %04h, expected %0d to %0d", address, value[15:0],
                         count_low[address] % 65536, count_high[address] % 65536));
      end else if (!in_count_range(value[15:0], count_low[address], count_high[address])) begin
        fail($sformatf("counter %02h answered %04h, expected %0d to %0d", address, value[15:0],
                       count_low[address] % 65536, count_high[address] % 65536));
      end
    end else begin
      if (value !== 32'd0)
        fail($sformatf("unmapped address %02h answered %08h", address, value));
    end
    configs_checked++;
  endfunction

  function automatic void consume();
    while (consume_head < stream_tail) begin
      int          slot;
      logic [31:0] record;
      slot = ring(consume_head);
      record = stream_record[slot];
      if (record_kind(record) == 2'd2) begin
        if (answer_queue.size() == 0) break;
        if (debug)
          $display("answer %08h: model load %0d grant %0d, on log_data at %0d", record,
                   stream_grant[slot] - 1, stream_grant[slot], answer_cycle[0]);
        void'(answer_cycle.pop_front());
        check_answer(record, answer_queue.pop_front());
      end else if (stream_discard[slot]) begin
        if (stream_state[slot] < EVALUATED) break;
        count_low[8'h0a]++;
        count_high[8'h0a]++;
      end else begin
        int base;
        if (stream_state[slot] < EVALUATED) break;
        base = 8'h40 + 8 * record_agent(record);
        for (int class_index = 0; class_index < 5; class_index++)
          if (stream_classes[slot][class_index]) begin
            count_high[base + class_index]++;
            if ($countones(stream_classes[slot]) == 1) begin
              count_low[base + class_index]++;
              class_total[class_index]++;
            end
          end
        completions_judged++;
        count_high[8'h0b]++;
        count_high[8'h0c]++;
        if (stream_classes[slot][3] || stream_classes[slot][4]) begin
          if ((stream_classes[slot] & 5'b00111) == 0) mismatch_must++;
          else mismatch_may++;
        end
      end
      stream_state[slot] = CONSUMED;
      consume_head++;
    end
  endfunction

  // core reset bookkeeping

  task automatic epoch_flush();
    // beats accepted so far are lost with the pipeline
    epoch++;
    epoch_first = stream_tail;
    consume_head = stream_tail;
    beat_head = beat_tail;
    beat_scan = beat_tail;
    lane_count = 0;
    evaluate_queue.delete();
    may_order.delete();
    answer_queue.delete();
    answer_cycle.delete();
    deferred_beat.delete();
    deferred_since.delete();
    deferred_time.delete();
    answer_push_cycle.delete();
    window_change_cycle.delete();
    window_change_value.delete();
    generator_change_cycle.delete();
    generator_change_address.delete();
    generator_change_value.delete();
    generator_agents = 16'h03ff;
    generator_agents_before = 16'h03ff;
    generator_granules = 16'h1fff;
    prescale_change_cycle.delete();
    prescale_change_value.delete();
    buckets_clear();
    shadow_clear();
    registers_reset();
    stream_armed = 0;
    traffic_on = 0;
    configs_sent = configs_checked;
    answers_received = 0;
    config_busy_until = -100;
    mismatch_must = 0;
    mismatch_may = 0;
    cycle_offset_known = 0;
    read_offsets = '1;
    model_prescale = 16;
    logged_base = 0;
    dropped_base = 0;
    mismatches_epoch_start = mismatches_received;
    log_count_first = stream_tail;
    for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
    core_epoch_flushed = 1;
  endtask

  // core clock

  task automatic fabric_step();
    int count;
    count = pending_record.size();
    // requests due in one cycle apply in a random order
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset < count; offset++) begin
        int          index;
        logic [31:0] record;
        index = (pass == 0) ? ((offset + core_random(count)) % count) : offset;
        if (pending_applied[index] || pending_apply[index] > cycle) continue;
        record = pending_record[index];
        if (is_update_op(record_op(record))) begin
          fabric_tag[record_granule(record)] = record_tag(record);
        end else begin
          record[24] = record_tag(record) != fabric_tag[record_granule(record)];
        end
        if (core_random(1000) < ((inject_override >= 0) ? inject_override : inject_per_mille)) begin
          record[24] = ~record[24];
          injected++;
        end
        pending_record[index] = record;
        pending_applied[index] = 1;
        if (record_granule(record) == watch_granule)
          $display("watch %0d: fabric applies %08h, memory tag now %0d", cycle, record,
                   fabric_tag[record_granule(record)]);
      end
    end
    for (int index = 0; index < pending_record.size(); index++) begin
      if (pending_applied[index] && pending_done[index] <= cycle) begin
        obs_queue.push_back(pending_record[index]);
        obs_queue_issue.push_back(pending_issue_time[index]);
        pending_record.delete(index);
        pending_apply.delete(index);
        pending_done.delete(index);
        pending_applied.delete(index);
        pending_issue_time.delete(index);
        index--;
      end
    end
  endtask

  function automatic void stim_monitor(bit valid, bit ready, logic [127:0] data);
    bit fresh;
    if (stim_valid_last && !stim_ready_last && !core_reset_pin_low) begin
      if (!valid || data !== stim_data_last)
        fail("stim beat changed or vanished before it was taken");
    end
    fresh = valid && !(stim_valid_last && !stim_ready_last);
    if (fresh) begin
      int updates;
      int requests;
      stim_present_time = $realtime;
      stim_beats++;
      updates = 0;
      requests = 0;
      for (int slot = 0; slot < 4; slot++) begin
        logic [31:0] record;
        record = data[32 * slot +: 32];
        if (record_kind(record) == 2'd0) continue;
        if (record_kind(record) != 2'd1) begin
          fail($sformatf("stim record %08h has kind %0d", record, record_kind(record)));
          continue;
        end
        requests++;
        if (record_fault(record)) fail($sformatf("stim record %08h has its fault bit set", record));
        if (seq_check) begin
          int agent;
          agent = record_agent(record);
          if (agent_seq_known[agent] && record_seq(record) != agent_seq[agent] &&
              record_seq(record) != 7'd0)
            fail($sformatf("agent %0d issued seq %0d after %0d", agent, record_seq(record),
                           agent_seq[agent] - 7'd1));
          agent_seq[agent] = record_seq(record) + 7'd1;
          agent_seq_known[agent] = 1;
        end
        if (seq_check && !generator_agents[record_agent(record)] &&
            !(cycle < generator_agents_changed + 8 && generator_agents_before[record_agent(record)]))
          fail($sformatf("disabled agent %0d issued %08h", record_agent(record), record));
        if (mask_check && (record_granule(record) & ~generator_granules[12:0]) != 0)
          fail($sformatf("granule of %08h is outside GRANULES %04h", record, generator_granules));
        if (is_update_op(record_op(record))) begin
          if (forbid_updates) fail($sformatf("tag update %08h issued with an update weight of 0", record));
          updates++;
          if (updates == 1) begin
            stim_updates++;
            note_update_bank(cycle - 1, granule_bank(record_granule(record)));
            shadow_update(cycle - 1, record_granule(record), record_tag(record));
            if (record_granule(record) == watch_granule) begin
              $write("watch %0d: update %08h granted at %0d tick %0d, shadow", cycle, record, cycle - 1,
                     tick_at(cycle - 1));
              for (int state = 0; state < shadow_count[record_granule(record)]; state++)
                $write(" %04h", entry_of(shadow_state[record_granule(record)][state]));
              $display("");
            end
          end
        end
      end
      if (updates > 1) fail($sformatf("stim beat %032h carries %0d tag updates", data, updates));
      if (seq_check && requests > generator_agents[9:8] + 1 &&
          !(cycle < generator_agents_changed + 8 && requests <= generator_agents_before[9:8] + 1))
        fail($sformatf("stim beat %032h carries %0d requests", data, requests));
    end
    if (valid && ready) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [31:0] record;
        record = data[32 * slot +: 32];
        if (record_kind(record) != 2'd1) continue;
        if (is_update_op(record_op(record))) last_update_time = $realtime;
        requests_by_agent[record_agent(record)]++;
        pending_record.push_back(record);
        pending_apply.push_back(cycle + 1 + core_random(apply_delay_max));
        pending_done.push_back(0);
        pending_applied.push_back(0);
        pending_issue_time.push_back(stim_present_time);
        pending_done[pending_done.size() - 1] =
          pending_apply[pending_apply.size() - 1] + 1 + core_random(return_delay_max);
        fabric_outstanding++;
      end
    end
  endfunction

  function automatic void log_monitor(bit valid, bit ready, logic [63:0] data);
    if (log_valid_last && !log_ready_last && !core_reset_pin_low) begin
      if (!valid || data !== log_data_last)
        fail("log beat changed or vanished before it was taken");
    end
    if (valid && ready) begin
      last_log_time = $realtime;
      take_log_beat(data);
    end
    log_quiet_cycles = valid ? 0 : log_quiet_cycles + 1;
  endfunction

  always @(posedge clk_core) begin
    bit          valid;
    bit          ready;
    logic [127:0] data;
    bit          log_valid_now;
    bit          log_ready_now;
    logic [63:0] log_data_now;
    bit          held;

    cycle++;
    valid = stim_valid;
    ready = stim_ready;
    data = stim_data;
    log_valid_now = log_valid;
    log_ready_now = log_ready;
    log_data_now = log_data;

    // FIFO model, a beat is ready at the third core edge after its write
    for (int beat = beat_scan; beat < beat_tail; beat++) begin
      int slot;
      slot = beat % BEAT_RING;
      if (beat_ready[slot] >= 0) continue;
      if ($realtime > beat_write_time[slot] + 0.001) begin
        beat_edges[slot]++;
        if (beat_edges[slot] == 3) beat_ready[slot] = cycle;
      end
    end
    while (beat_scan < beat_tail && beat_ready[beat_scan % BEAT_RING] >= 0) beat_scan++;

    // the outputs fall within four cycles of the pin, and what they carried until then still counts
    if (core_reset_pin_low && !core_epoch_flushed && cycle >= core_reset_assert_cycle + 5)
      epoch_flush();

    fabric_step();
    generator_step();
    if (monitors_on) stim_monitor(valid, ready, data);

    held = 0;
    if (!core_reset_pin_low && cycle - 1 >= model_live_from) held = model_step(cycle - 1);
    if (held) held_cycles++;
    tick_step(stim_wait_last || held);
    stim_wait_last = valid && !ready;

    while (evaluate_queue.size() > 0 &&
           stream_grant[ring(evaluate_queue[0])] + ((order_late > 4) ? order_late : 4) <= cycle - 1)
      evaluate(evaluate_queue.pop_front());

    if (monitors_on) log_monitor(log_valid_now, log_ready_now, log_data_now);
    retry_deferred();
    consume();

    // probes that missed their deadline
    while (probe_queue.size() > 0) begin
      int slot;
      slot = ring(probe_queue[0]);
      if (probe_queue[0] < epoch_first || stream_matched[slot]) begin
        void'(probe_queue.pop_front());
      end else if ($realtime > stream_deadline[slot] + core_period && deferred_beat.size() == 0) begin
        fail($sformatf("mismatch of %08h not on log_data by its deadline", stream_record[slot]));
        void'(probe_queue.pop_front());
      end else begin
        break;
      end
    end

    if (idle_watch) begin
      if (valid) fail("stim_valid high in the idle window");
      if (log_valid_now) fail("log_valid high in the idle window");
    end

    // outputs stay low through a core reset and the sweep after it
    if (core_reset_pin_low && cycle >= core_reset_assert_cycle + 5) begin
      if (valid) fail("stim_valid high during core reset");
      if (log_valid_now) fail("log_valid high during core reset");
    end
    if (!core_reset_pin_low && cycle < core_reset_release_cycle + INIT_CYCLES) begin
      if (valid) fail("stim_valid high before the initialization sweep ended");
      if (log_valid_now) fail("log_valid high before the initialization sweep ended");
    end

    stim_valid_last = valid;
    stim_ready_last = ready;
    stim_data_last = data;
    log_valid_last = log_valid_now;
    log_ready_last = log_ready_now;
    log_data_last = log_data_now;

    // inputs change a quarter period after the edge, clear of any clock that a gate delays
    stim_ready <= #(core_period / 4.0) monitors_on && !stim_hold && (fabric_outstanding < fabric_limit) &&
                  (core_random(100) < stim_ready_percent);
    log_ready <= #(core_period / 4.0) monitors_on && !log_hold && (core_random(100) < log_ready_percent);
  end

  // trace clock

  function automatic void accept_beat(logic [127:0] data);
    int beat;
    int slot;
    int count;
    beats_accepted++;
    last_obs_time = $realtime;
    beat = beat_tail;
    slot = beat % BEAT_RING;
    beat_write_time[slot] = $realtime + trace_period;
    beat_accept_time[slot] = $realtime;
    beat_edges[slot] = 0;
    beat_ready[slot] = -1;
    beat_first[slot] = stream_tail;
    beat_taken[slot] = 0;
    count = 0;
    for (int record_slot = 0; record_slot < 4; record_slot++) begin
      logic [31:0] record;
      int          index;
      record = data[32 * record_slot +: 32];
      if (record_kind(record) == 2'd0 || record_kind(record) == 2'd3) continue;
      index = stream_tail;
      stream_tail++;
      count++;
      stream_record[ring(index)] = record;
      stream_beat[ring(index)] = beat;
      stream_state[ring(index)] = WAITING;
      stream_matched[ring(index)] = 0;
      stream_clean[ring(index)] = 0;
      stream_candidate_count[ring(index)] = 0;
      stream_deadline[ring(index)] = 0.0;
      stream_discard[ring(index)] = record_kind(record) == 2'd1 && !stream_armed;
      if (record_kind(record) == 2'd2 && record[29] && record[23:16] == 8'h00 && record[0])
        stream_armed = 1;
      if (record_kind(record) == 2'd2 && record == pause_record) pause_accept_time = $realtime;
      if (record_kind(record) == 2'd1 && !stream_discard[ring(index)]) begin
        completions_by_agent[record_agent(record)]++;
        bucket_add(index);
        if (obs_current_probe) begin
          stream_deadline[ring(index)] = $realtime + 2.0 * trace_period + 3.0 * core_period
                                         + (5 + count) * core_period + 0.01;
          probe_queue.push_back(index);
        end
      end
      if (record_kind(record) == 2'd1 && obs_current_issue[record_slot] > 0.0) begin
        real trip;
        if (fabric_outstanding > 0) fabric_outstanding--;
        trip = (obs_present_time - obs_current_issue[record_slot]) / core_period;
        if (trip > round_trip_max && !stream_discard[ring(index)]) round_trip_max = trip;
      end
      if (stream_tail - consume_head >= RING - 16) fail("stream ring overflow in the bench");
    end
    beat_count[slot] = count;
    beat_tail++;
    if (watch_granule >= 0)
      for (int record_slot = 0; record_slot < 4; record_slot++)
        if (record_kind(data[32 * record_slot +: 32]) == 2'd1 &&
            record_granule(data[32 * record_slot +: 32]) == watch_granule)
          $display("watch %0d: beat %0d accepted, %032h", cycle, beat, data);
  endfunction

  function automatic logic [127:0] build_beat();
    logic [127:0] data;
    int           count;
    int           slots [4];
    data = '0;
    for (int slot = 0; slot < 4; slot++) obs_current_issue[slot] = 0.0;
    obs_current_probe = 0;
    if (special_queue.size() > 0 && obs_queue.size() == 0) begin
      obs_current_probe = special_probe.pop_front();
      return special_queue.pop_front();
    end
    if (obs_queue.size() == 0) begin
      if (beacon_due()) data[31:0] = beacon();
      return data;
    end
    if (obs_pack_banks) begin
      logic [7:0] used;
      int         picked;
      if (record_kind(obs_queue[0]) == 2'd2) begin
        data[31:0] = obs_queue.pop_front();
        void'(obs_queue_issue.pop_front());
        return data;
      end
      used = '0;
      picked = 0;
      for (int index = 0; index < obs_queue.size() && index < 48 && picked < 4; index++) begin
        logic [31:0] record;
        record = obs_queue[index];
        if (record_kind(record) != 2'd1) break;
        if (used[granule_bank(record_granule(record))]) continue;
        used[granule_bank(record_granule(record))] = 1'b1;
        slots[picked] = index;
        picked++;
      end
      // a short beat only when nothing more is coming or a record waits behind
      if (picked < 4 && pending_record.size() > 0 && obs_queue.size() < 48) begin
        bit behind;
        behind = 0;
        foreach (obs_queue[index]) if (record_kind(obs_queue[index]) != 2'd1) behind = 1;
        if (!behind) return '0;
      end
      for (int slot = picked - 1; slot >= 0; slot--) begin
        data[32 * slot +: 32] = obs_queue[slots[slot]];
        obs_current_issue[slot] = obs_queue_issue[slots[slot]];
        obs_queue.delete(slots[slot]);
        obs_queue_issue.delete(slots[slot]);
      end
      return data;
    end
    count = 1 + trace_random(obs_records_max);
    for (int slot = 0; slot < 4; slot++) begin
      if (count > 0 && obs_queue.size() > 0 && (4 - slot <= count || trace_random(3) != 0)) begin
        data[32 * slot +: 32] = obs_queue.pop_front();
        obs_current_issue[slot] = obs_queue_issue.pop_front();
        count--;
      end else if (trace_random(8) == 0) begin
        data[32 * slot +: 32] = {2'd3, 30'(step_random(random_trace))};
      end
    end
    if (beacon_due())
      for (int slot = 3; slot >= 0; slot--)
        if (data[32 * slot + 30 +: 2] == 2'd0 || data[32 * slot + 30 +: 2] == 2'd3) begin
          data[32 * slot +: 32] = beacon();
          break;
        end
    return data;
  endfunction

  // beacon, a tag update's completion reported as faulting, which needs no bank and always mismatches
  function automatic bit beacon_due();
    return beacon_cycles > 0 && traffic_on && !core_reset_pin_low &&
           $realtime - last_beacon_time >= beacon_cycles * core_period;
  endfunction

  function automatic logic [31:0] beacon();
    last_beacon_time = $realtime;
    beacons_sent++;
    crafted_seq++;
    return make_completion(3'd7, 2'd2 + 2'(trace_random(2)), 1'b1, 4'(trace_random(16)),
                           13'(trace_random(8192)), 7'(crafted_seq));
  endfunction

  always @(posedge clk_trace) begin
    bit accepted;
    accepted = obs_valid && obs_ready;
    if (idle_watch && obs_valid) fail("a beat was offered on obs in the idle window");
    if (accepted) begin
      if (core_reset_pin_low && $realtime > core_reset_assert_time + 3.0 * trace_period)
        fail("observation beat accepted during core reset");
      else if (!trace_rst_n && $realtime > trace_reset_assert_time + 3.0 * trace_period)
        fail("observation beat accepted during trace reset");
      if (!core_reset_pin_low) accept_beat(obs_data);
    end
    if (obs_ready === 1'b1 && !trace_rst_n && $realtime > trace_reset_assert_time + 3.0 * trace_period)
      fail("obs_ready high during trace reset");
    if (obs_ready === 1'b1 && core_reset_pin_low && $realtime > core_reset_assert_time + 3.0 * trace_period)
      fail("obs_ready high during core reset");
    if (obs_ready_due && trace_rst_n && core_rst_n &&
        $realtime > trace_reset_release_time + 8.0 * trace_period + 8.0 * core_period + 0.01) begin
      if (obs_ready !== 1'b1) fail("obs_ready did not rise within 8 trace and 8 core cycles");
      obs_ready_due = 0;
    end
    if (obs_ready === 1'b1) obs_ready_due = 0;

    if (!obs_valid || accepted) begin
      logic [127:0] data;
      data = '0;
      if (trace_random(100) >= obs_gap_percent) data = build_beat();
      if (data != '0) begin
        obs_valid <= #(trace_period / 4.0) 1'b1;
        obs_data <= #(trace_period / 4.0) data;
        obs_present_time = $realtime;
      end else begin
        obs_valid <= #(trace_period / 4.0) 1'b0;
        obs_data <= #(trace_period / 4.0) '0;
      end
    end
  end

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic send_config(logic write, logic [7:0] address, logic [15:0] data);
    logic [4:0] filler;
    filler = 5'(test_random(32));
    if (!write) data = 16'(test_random(65536));
    obs_queue.push_back(make_config(write, filler, address, data));
    obs_queue_issue.push_back(0.0);
    configs_sent++;
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    if (address == 8'h00) traffic_on = data[0];
    send_config(1'b1, address, data);
  endtask

  task automatic read_register(logic [7:0] address);
    send_config(1'b0, address, 16'd0);
  endtask

  task automatic wait_answers(int limit = 20000);
    int waited;
    waited = 0;
    while (configs_checked < configs_sent && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (configs_checked < configs_sent) begin
      fail($sformatf("%0d configuration answers missing", configs_sent - configs_checked));
      show_state();
    end
  endtask

  function automatic void show_state();
    $display("  stim %0d/%0d obs %0d/%0d log %0d/%0d, fabric %0d pending %0d queued, stream %0d consumed of %0d",
             stim_valid, stim_ready, obs_valid, obs_ready, log_valid, log_ready, pending_record.size(),
             obs_queue.size(), consume_head, stream_tail);
    if (consume_head < stream_tail)
      $display("  head record %08h state %0d", stream_record[ring(consume_head)],
               stream_state[ring(consume_head)]);
  endfunction

  task automatic send_beat(logic [127:0] data, bit probe = 0);
    special_queue.push_back(data);
    special_probe.push_back(probe);
  endtask

  // pause the generator and let every request come home
  task automatic drain(int limit = 40000);
    int waited;
    write_register(8'h00, 16'd0);
    wait_answers();
    waited = 0;
    while (waited < limit && (stim_valid || pending_record.size() > 0 || obs_queue.size() > 0 ||
                              special_queue.size() > 0 || obs_valid || consume_head < stream_tail ||
                              deferred_beat.size() > 0 || log_quiet_cycles < 64)) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail("the block did not drain");
      show_state();
    end
    fabric_outstanding = 0;
  endtask

  // pause with stim_ready and log_ready held high, wait out the idle-state bound, then stay idle
  task automatic pause_to_idle(int idle_cycles);
    int  waited;
    int  scrub_cycles;
    real idle_start;

    stim_ready_percent = 100;
    fabric_limit = RING;
    log_hold = 0;
    log_ready_percent = 100;
    pause_accept_time = -1.0;
    pause_answer_time = -1.0;
    write_register(8'h00, 16'd0);
    pause_record = obs_queue[obs_queue.size() - 1];
    waited = 0;
    while (pause_accept_time < 0.0 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (pause_accept_time < 0.0) fail("the pausing write was not accepted on obs");
    $display("FIGURE load_end_ns %0.0f", pause_accept_time);
    $display("FIGURE drain_start_ns %0.0f", pause_accept_time);
    wait_answers();

    waited = 0;
    while (waited < 20000 && (stim_valid || pending_record.size() > 0 || obs_queue.size() > 0 ||
                              special_queue.size() > 0 || obs_valid || log_valid ||
                              consume_head < stream_tail || deferred_beat.size() > 0)) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000) begin
      fail("the block did not drain after the pause");
      show_state();
    end
    fabric_outstanding = 0;

    // latest event plus its bound (Hondara-MTX interface, Idle state). the answer to the pausing
    // write stands for the write leaving the verdict stage, which it follows by at least three cycles
    scrub_cycles = (register_value[8'h01] + 1) * register_value[8'h02] + 1032;
    idle_start = pause_answer_time + 8 * core_period;
    if (last_obs_time + 64 * core_period > idle_start) idle_start = last_obs_time + 64 * core_period;
    if (last_log_time + 4 * core_period > idle_start) idle_start = last_log_time + 4 * core_period;
    if (last_update_time + scrub_cycles * core_period > idle_start)
      idle_start = last_update_time + scrub_cycles * core_period;
    $display("idle: pause answered at %0.3f ns, last obs beat %0.3f ns, last log beat %0.3f ns,",
             pause_answer_time, last_obs_time, last_log_time);
    $display("  last beat with an update %0.3f ns, scrub bound %0d cycles", last_update_time, scrub_cycles);
    if (idle_start > $realtime) #(idle_start - $realtime);
    $display("FIGURE idle_start_ns %0.0f", $realtime);

    idle_watch = 1;
    wait_cycles(idle_cycles);
    idle_watch = 0;
    $display("FIGURE idle_end_ns %0.0f", $realtime);

    expect_idle_status = 1;
    read_register(8'h07);
    wait_answers();
    expect_idle_status = 0;
  endtask

  task automatic core_reset_pulse(real length_ns);
    real release_time;
    core_reset_assert_time = $realtime;
    core_reset_assert_cycle = cycle;
    core_reset_pin_low = 1;
    core_epoch_flushed = 0;
    core_rst_n = 1'b0;
    release_time = $realtime + length_ns;
    resets_core++;
    wait (core_epoch_flushed);
    read_register(8'h07);
    #(release_time - $realtime);
    core_rst_n = 1'b1;
    core_reset_pin_low = 0;
    core_reset_release_cycle = cycle;
    model_live_from = cycle + RESET_SYNC;
    model_init_done = cycle + RESET_SYNC + INIT_CYCLES;
    model_tick = 0;
    prescale_count = 0;
    last_anchor_cycle = cycle;
    @(posedge clk_trace);
    if (obs_valid) resets_with_beat++;
  endtask

  task automatic trace_reset_pulse(real length_ns);
    trace_reset_assert_time = $realtime;
    trace_rst_n = 1'b0;
    resets_trace++;
    if (core_rst_n) read_register(8'h07);
    #(length_ns);
    trace_rst_n = 1'b1;
    trace_reset_release_time = $realtime;
    obs_ready_due = (beat_head >= beat_tail) && lane_count == 0;
    @(posedge clk_trace);
    if (obs_valid) resets_with_beat++;
  endtask

  // host duty after a core reset, fabric drained and every tag back to 0
  task automatic host_start();
    int waited;
    waited = 0;
    while ((pending_record.size() > 0 || obs_queue.size() > 0 || obs_valid) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    for (int granule = 0; granule < GRANULE_COUNT; granule++) fabric_tag[granule] = 4'd0;
    fabric_outstanding = 0;
    read_register(8'h07);
    read_register(8'h0a);
    wait_answers();
    discarded_total += last_answer[8'h0a];
  endtask

  task automatic start_run();
    write_register(8'h00, 16'd1);
    wait_answers();
  endtask

  task automatic read_all_counters();
    for (int agent = 0; agent < 8; agent++)
      for (int class_index = 0; class_index < 5; class_index++)
        read_register(8'h40 + 8 * agent + class_index);
    read_register(8'h0a);
    read_register(8'h0b);
    read_register(8'h0c);
    read_register(8'h08);
    read_register(8'h09);
    wait_answers();
  endtask

  // logged and dropped once the log has drained
  task automatic check_log_counters();
    longint must_missing;
    longint may_missing;
    must_missing = 0;
    may_missing = 0;
    for (int index = log_count_first; index < stream_tail; index++) begin
      int slot;
      slot = ring(index);
      if (stream_state[slot] < EVALUATED || stream_matched[slot] || stream_discard[slot]) continue;
      if (record_kind(stream_record[slot]) != 2'd1) continue;
      if (stream_classes[slot][3] || stream_classes[slot][4]) begin
        if ((stream_classes[slot] & 5'b00111) == 0) begin
          must_missing++;
          if (debug) $display("missing mismatch of %08h, read at %0d", stream_record[slot],
                              stream_grant[slot]);
        end else begin
          may_missing++;
        end
      end
    end
    read_register(8'h08);
    read_register(8'h09);
    wait_answers();
    if (longint'(last_answer[8'h09]) != (logged_base + mismatches_received_epoch()) % 65536)
      fail($sformatf("LOGGED is %0d, %0d mismatches came out", last_answer[8'h09],
                     mismatches_received_epoch()));
    if (!in_count_range(last_answer[8'h08], dropped_base + must_missing,
                        dropped_base + must_missing + may_missing))
      fail($sformatf("DROPPED is %0d, %0d mismatches surely missing and %0d perhaps",
                     last_answer[8'h08], must_missing, may_missing));
    $display("log: %0d mismatches out, %0d dropped, %0d surely missing, %0d perhaps",
             mismatches_received_epoch(), last_answer[8'h08], must_missing, may_missing);
  endtask

  function automatic int mismatches_received_epoch();
    return mismatches_received - mismatches_epoch_start;
  endfunction

  task automatic reset_log_counters();
    write_register(8'h08, 16'd0);
    write_register(8'h09, 16'd0);
    wait_answers();
    logged_base = 0;
    dropped_base = 0;
    mismatches_epoch_start = mismatches_received;
    log_count_first = stream_tail;
  endtask

  // both resets at power on, registers programmed for a run
  task automatic power_on();
    registers_reset();
    buckets_clear();
    shadow_clear();
    for (int granule = 0; granule < GRANULE_COUNT; granule++) fabric_tag[granule] = 4'd0;
    for (int slot = 0; slot < 16; slot++) update_bank_cycle[slot] = -1;
    core_reset_pin_low = 1;
    core_epoch_flushed = 1;
    core_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    core_reset_assert_time = $realtime;
    trace_reset_assert_time = $realtime;
    repeat (20) @(posedge clk_trace);
    trace_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_reset_pin_low = 0;
    monitors_on = 1;
    core_reset_release_cycle = cycle;
    model_live_from = cycle + RESET_SYNC;
    model_init_done = cycle + RESET_SYNC + INIT_CYCLES;
    model_tick = 0;
    prescale_count = 0;
    last_anchor_cycle = cycle;
    wait_cycles(INIT_CYCLES + 16);
    read_register(8'h07);
    wait_answers();
  endtask

  task automatic configure(int window, int prescale, logic [15:0] mix, logic [15:0] granules,
                           logic [15:0] agents, logic [15:0] seed_value);
    write_register(8'h01, 16'(window));
    write_register(8'h02, 16'(prescale));
    write_register(8'h03, mix);
    write_register(8'h04, granules);
    write_register(8'h05, agents);
    write_register(8'h06, seed_value);
    wait_answers();
    for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
  endtask

  task automatic finish_test();
    int judged;
    judged = 0;
    for (int class_index = 0; class_index < 5; class_index++) judged += class_total[class_index];
    $display("records %0d judged, classes %0d %0d %0d %0d %0d, %0d ambiguous by tick, %0d by order",
             completions_judged, class_total[0], class_total[1], class_total[2], class_total[3],
             class_total[4], band_accepts, order_accepts);
    $display("stim beats %0d with %0d updates, obs beats %0d, beacons %0d, injected %0d, round trip %0.1f cycles",
             stim_beats, stim_updates, beats_accepted, beacons_sent, injected, round_trip_max);
    $display("mismatches checked %0d (%0d exact reads, worst offset %0d), held cycles %0d, state overflows %0d",
             mismatches_checked, exact_reads, read_offset_worst, held_cycles, state_overflows);
    if (latency_checked > 0)
      $display("latency checks %0d, worst %0d cycles, closest %0.3f ns inside the bound", latency_checked,
               latency_worst, latency_margin);
    if (debug) begin
      $write("read cycle against the model:");
      for (int shift = 0; shift < 17; shift++) $write(" %0d:%0d", shift - 8, residue_histogram[shift]);
      $display("");
      $display("tick resyncs %0d, worst drift %0d", tick_resyncs, tick_drift_worst);
    end
    $display("reads 1 to 4 cycles after an update of their word: %0d %0d %0d %0d", word_distance[0],
             word_distance[1], word_distance[2], word_distance[3]);
    if (resets_trace + resets_core > 0)
      $display("resets: %0d trace, %0d core, %0d with a beat waiting at the release, %0d completions discarded",
               resets_trace, resets_core, resets_with_beat, discarded_total);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // reference vectors

  localparam int VECTORS = 8192;
  logic [83:0] vector_table [VECTORS];

  task automatic check_vectors();
    int file;
    int checked;
    checked = 0;
    for (int index = 0; index < VECTORS; index++) vector_table[index] = '1;
    file = $fopen("tests/cases/verdict_vectors.hex", "r");
    if (file == 0) begin
      fail("tests/cases/verdict_vectors.hex cannot be read");
      return;
    end
    $fclose(file);
    $readmemh("tests/cases/verdict_vectors.hex", vector_table);
    for (int index = 0; index < VECTORS; index++) begin
      logic [83:0] vector;
      logic [15:0] entry;
      logic [6:0]  tick;
      logic [6:0]  window;
      logic [3:0]  tag;
      logic [1:0]  op;
      logic [2:0]  flags;
      vector = vector_table[index];
      if (vector === '1 || $isunknown(vector)) break;
      entry = vector[79:64];
      tick = vector[62:56];
      window = vector[54:48];
      tag = vector[47:44];
      op = vector[41:40];
      flags = {entry_inwin(entry, tick, window), entry_multi(entry), entry_open(entry, tick, window)};
      if (flags != vector[82:80])
        fail($sformatf("vector %0d: inwin, multi, open %03b, reference %03b", index, flags,
                       vector[82:80]));
      if (judge(entry, tick, window, tag, op, vector[36]) != vector[34:32])
        fail($sformatf("vector %0d: class %0d, reference %0d", index,
                       judge(entry, tick, window, tag, op, vector[36]), vector[34:32]));
      if (update_entry(entry, tick, window, tag) != vector[31:16])
        fail($sformatf("vector %0d: updated entry %04h, reference %04h", index,
                       update_entry(entry, tick, window, tag), vector[31:16]));
      if (scrub_entry(entry, tick, window) != vector[15:0])
        fail($sformatf("vector %0d: scrubbed entry %04h, reference %04h", index,
                       scrub_entry(entry, tick, window), vector[15:0]));
      checked++;
    end
    if (checked == 0) fail("no reference vectors");
    $display("vectors: %0d checked", checked);
  endtask

  // crafted records


  function automatic logic [31:0] crafted(logic [1:0] op, logic fault, logic [3:0] tag,
                                          logic [12:0] granule);
    crafted_seq++;
    return make_completion(3'd7, op, fault, tag, granule, 7'(crafted_seq));
  endfunction

  // a granule the generator never touched, on the given bank
  function automatic logic [12:0] quiet_granule(int bank);
    return {8'(128 + test_random(128)), 3'(bank), 2'(test_random(4))};
  endfunction

  // four certain mismatches on four banks
  function automatic logic [127:0] mismatch_beat();
    logic [127:0] data;
    int           first_bank;
    first_bank = test_random(8);
    for (int slot = 0; slot < 4; slot++) begin
      logic [12:0] granule;
      granule = quiet_granule((first_bank + 2 * slot) % 8);
      case (test_random(3))
        0: data[32 * slot +: 32] = crafted(2'(test_random(2)), 1'b1, 4'd0, granule);
        1: data[32 * slot +: 32] = crafted(2'd2 + 2'(test_random(2)), 1'b1, 4'(test_random(16)), granule);
        default: data[32 * slot +: 32] = crafted(2'(test_random(2)), 1'b0, 4'd1 + 4'(test_random(15)), granule);
      endcase
    end
    return data;
  endfunction

  // a certain mismatch alone in its beat, on a quiet granule of one bank
  function automatic logic [127:0] single_mismatch_beat(int bank);
    logic [127:0] data;
    data = '0;
    data[32 * test_random(4) +: 32] = crafted(2'(test_random(2)), 1'b0, 4'd1 + 4'(test_random(15)),
                                              quiet_granule(bank));
    return data;
  endfunction

  // four certain mismatches on four banks, or one alone on the given bank
  task automatic latency_probe(int bank = -1);
    int waited;
    int beacons;
    beacons = beacon_cycles;
    beacon_cycles = 0;
    waited = 0;
    while ((consume_head < stream_tail || log_quiet_cycles < 32 || obs_valid) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    log_hold = 0;
    log_ready_percent = 100;
    repeat (test_random(3)) @(posedge clk_trace);
    #(test_random(16) * trace_period / 16.0);
    send_beat((bank < 0) ? mismatch_beat() : single_mismatch_beat(bank), 1'b1);
    wait_cycles(40);
    beacon_cycles = beacons;
  endtask

  task automatic wait_stim_idle(int limit = 5000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 32 && waited < limit) begin
      @(posedge clk_core);
      quiet = (stim_valid || pending_record.size() > 0) ? 0 : quiet + 1;
      waited++;
    end
    if (quiet < 32) fail("generator did not go quiet after run was cleared");
  endtask

  task automatic print_window_rule(int window, int prescale);
    $display("window %0d ticks of %0d cycles, longest round trip %0.1f cycles", window, prescale,
             round_trip_max);
    if ((window - 1) * prescale < 2.0 * round_trip_max + 16.0)
      fail($sformatf("window %0d x %0d is short of the round trip rule", window, prescale));
  endtask

  // tests

  task automatic test_workload();
    int  records_start;
    int  cycle_start;
    real peak;

    // peak with loads and stores only, every beat four records on four banks
    configure(10, 16, 16'h0080, 16'h1fff, 16'h03ff, 16'(seed));
    write_register(8'h0b, 16'd0);
    write_register(8'h0c, 16'd0);
    wait_answers();
    obs_pack_banks = 1;
    beacon_cycles = 0;
    fabric_limit = 96;
    apply_delay_max = 4;
    return_delay_max = 4;
    $display("FIGURE load_start_ns %0.0f", $realtime);
    start_run();

    // backlog, answers that cannot leave hold dispatch while the FIFO fills
    wait_cycles(300);
    log_hold = 1;
    for (int index = 0; index < 6; index++) read_register(8'h07);
    wait_cycles(200);
    log_hold = 0;
    wait_answers();
    wait_cycles(1500);
    read_register(8'h0b);
    read_register(8'h0c);
    wait_answers();
    peak = (last_answer[8'h0c] == 0) ? 0.0 : 1000.0 * last_answer[8'h0b] / last_answer[8'h0c];
    $display("FIGURE peak_checks_per_kcycle %0d", int'(peak));
    $display("peak: %0d records in full groups over %0d cycles", last_answer[8'h0b], last_answer[8'h0c]);
    if (last_answer[8'h0b] == 0 || last_answer[8'h0b] > 4 * last_answer[8'h0c])
      fail($sformatf("PEAK_CHECKS %0d and PEAK_CYCLES %0d after a backlog of four-bank beats",
                     last_answer[8'h0b], last_answer[8'h0c]));
    drain();
    obs_pack_banks = 0;

    // racing on a small pool with random latency and order
    write_register(8'h03, 16'h0082);
    write_register(8'h04, 16'h00ff);
    write_register(8'h06, 16'(seed + 7));
    wait_answers();
    for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
    apply_delay_max = 12;
    return_delay_max = 12;
    fabric_limit = 48;
    obs_gap_percent = 10;
    beacon_cycles = 24;
    round_trip_max = 0.0;
    clean_phase = 1;
    start_run();
    wait_cycles(200);
    records_start = completions_judged;
    cycle_start = cycle;
    wait_cycles(6000);
    $display("FIGURE sustained_checks_per_kcycle %0d",
             int'(1000.0 * (completions_judged - records_start) / (cycle - cycle_start)));

    // paused, drained and idle with both clocks running
    pause_to_idle(2000);
    clean_phase = 0;

    read_all_counters();
    check_log_counters();
    print_window_rule(10, 16);
  endtask

  task automatic test_races();
    apply_delay_max = 14;
    return_delay_max = 14;
    fabric_limit = 40;
    obs_gap_percent = 15;
    log_ready_percent = 85;
    stim_ready_percent = 80;

    // a correct fabric gives legal outcomes only, so only beacons may be logged
    configure(10, 18, 16'h0083, 16'h003f, 16'h03ff, 16'(seed * 31));
    reset_log_counters();
    clean_phase = 1;
    start_run();
    for (int step = 0; step < 8; step++) begin
      read_register(8'h40 + 8 * test_random(8) + test_random(5));
      wait_cycles(400 + test_random(300));
    end
    drain();
    clean_phase = 0;
    print_window_rule(10, 18);
    for (int probe = 0; probe < 4; probe++) latency_probe();

    // wrong outcomes injected, a narrower tick
    inject_per_mille = 40;
    round_trip_max = 0.0;
    configure(12, 12, 16'h0083, 16'h003f, 16'h03ff, 16'(seed * 53));
    start_run();
    wait_cycles(5000);

    // wider pool, more stores, fewer agents a beat
    drain();
    write_register(8'h03, 16'h0c42);
    write_register(8'h04, 16'h01ff);
    write_register(8'h05, 16'h01ff);
    write_register(8'h06, 16'(seed * 77));
    wait_answers();
    for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
    start_run();
    wait_cycles(4000);
    drain();
    read_all_counters();
    check_log_counters();
    print_window_rule(12, 12);

    // update weight 0: no tag update may leave
    write_register(8'h03, 16'h0080);
    wait_answers();
    start_run();
    wait_cycles(20);
    forbid_updates = 1;
    wait_cycles(1500);
    forbid_updates = 0;
    drain();

    // idle: the tick advances once every PRESCALE cycles
    begin
      int first_cycle;
      int first_tick;
      int last_cycle;
      int last_tick;
      int expected;
      tick_sample(first_cycle, first_tick);
      wait_cycles(600);
      tick_sample(last_cycle, last_tick);
      expected = (last_cycle - first_cycle) / 12;
      if (tick_difference(first_tick, last_tick) < expected - 1 ||
          tick_difference(first_tick, last_tick) > expected + 1)
        fail($sformatf("%0d ticks in %0d idle cycles at a PRESCALE of 12",
                       tick_difference(first_tick, last_tick), last_cycle - first_cycle));
    end

    // once every window has closed the scrub stops and the generator is idle
    wait_cycles(4000);
    expect_idle_status = 1;
    for (int index = 0; index < 8; index++) begin
      read_register(8'h07);
      wait_answers();
      wait_cycles(300);
    end
    expect_idle_status = 0;
  endtask

  task automatic send_hot_load(logic [12:0] granule);
    logic [3:0] tag;
    case (test_random(3))
      0: tag = fabric_tag[granule];
      1: tag = entry_prior(shadow_state[granule][0][15:0]);
      default: tag = 4'(test_random(16));
    endcase
    obs_queue.push_back(crafted(2'(test_random(2)), 1'(test_random(2)), tag, granule));
    obs_queue_issue.push_back(0.0);
  endtask

  // one certain mismatch that needs no bank, and the tick and cycle at its verdict
  task automatic tick_sample(output int verdict_cycle, output int tick);
    logic [31:0] record;
    int          waited;
    record = crafted(2'd3, 1'b1, 4'd0, 13'd9);
    sample_wanted = record;
    obs_queue.push_back(record);
    obs_queue_issue.push_back(0.0);
    waited = 0;
    while (sample_record != record && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (sample_record != record) fail("tick sample did not come out");
    verdict_cycle = sample_cycle;
    tick = sample_tick;
  endtask

  function automatic int tick_difference(int first, int last);
    return (last - first) & 127;
  endfunction

  // a few tag updates in one word, then loads whose tag is neither C nor R
  task automatic same_word_probe();
    configure(16, 16, 16'h000f, 16'h0007, 16'h0001, 16'h00a5);
    for (int round = 0; round < 4; round++) begin
      stim_hold = 1;
      write_register(8'h00, 16'd1);
      write_register(8'h00, 16'd0);
      wait_answers();
      stim_hold = 0;
      wait_stim_idle();
      wait_cycles(10);
      for (int granule = 0; granule < 8; granule++) begin
        logic [15:0] entry;
        logic [3:0]  other;
        if (shadow_count[granule] != 1) continue;
        entry = entry_of(shadow_state[granule][0]);
        other = entry_current(entry) + 4'd1;
        while (other == entry_prior(entry) || other == entry_current(entry)) other++;
        obs_queue.push_back(crafted(2'd0, 1'b0, other, 13'(granule)));
        obs_queue_issue.push_back(0.0);
        obs_queue.push_back(crafted(2'd1, 1'b1, other, 13'(granule)));
        obs_queue_issue.push_back(0.0);
      end
      wait_cycles(300);
    end
  endtask

  task automatic test_forwarding();
    logic [15:0] masks [3];
    masks[0] = 16'h0003;
    masks[1] = 16'h0000;
    masks[2] = 16'h0023;
    apply_delay_max = 3;
    return_delay_max = 3;
    fabric_limit = 16;
    stim_ready_percent = 40;
    beacon_cycles = 16;
    reset_log_counters();
    same_word_probe();
    configure(6, 24, 16'h004a, masks[0], 16'h0001, 16'(seed + 3));
    mask_check = 1;
    for (int burst = 0; burst < 12; burst++) begin
      logic [15:0] mask;
      mask = masks[burst % 3];
      write_register(8'h04, mask);
      write_register(8'h06, 16'(seed + burst));
      write_register(8'h00, 16'd1);
      for (int step = 0; step < 300; step++) begin
        @(posedge clk_core);
        if (test_random(3) == 0) send_hot_load(13'(test_random(65536)) & mask[12:0]);
      end
      write_register(8'h00, 16'd0);
      wait_answers();
      wait_stim_idle();
      for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
      // closed windows between bursts
      for (int step = 0; step < 250; step++) begin
        @(posedge clk_core);
        if (test_random(40) == 0) send_hot_load(13'(test_random(65536)) & mask[12:0]);
      end
    end
    mask_check = 0;
    drain();
    read_all_counters();
    check_log_counters();
    print_window_rule(6, 24);
  endtask

  task automatic test_config();
    logic [7:0]  unmapped [10];
    logic [15:0] window_writes [6];
    logic [15:0] prescale_writes [5];

    check_vectors();

    // reset values
    for (int address = 0; address <= 8'h0c; address++) read_register(8'(address));
    for (int address = 8'h40; address <= 8'h7f; address++) read_register(8'(address));
    unmapped = '{8'h0d, 8'h0e, 8'h1f, 8'h3f, 8'h45, 8'h47, 8'h7d, 8'h80, 8'hc0, 8'hff};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 16'(test_random(65536)));
      read_register(unmapped[i]);
    end
    wait_answers();

    // clamps and field widths
    window_writes = '{16'h0000, 16'h0001, 16'h0030, 16'h0031, 16'h007f, 16'h0005};
    foreach (window_writes[i]) write_register(8'h01, window_writes[i]);
    prescale_writes = '{16'h0000, 16'h0007, 16'h0008, 16'h00ff, 16'h0010};
    foreach (prescale_writes[i]) write_register(8'h02, prescale_writes[i]);
    write_register(8'h03, 16'hffff);
    write_register(8'h04, 16'hffff);
    write_register(8'h05, 16'hffff);
    write_register(8'h06, 16'hffff);
    write_register(8'h00, 16'hfffe);
    write_register(8'h07, 16'hffff);
    for (int address = 0; address <= 8'h07; address++) read_register(8'(address));
    wait_answers();

    // counter presets near the wrap
    for (int agent = 0; agent < 8; agent++)
      for (int class_index = 0; class_index < 5; class_index++)
        write_register(8'h40 + 8 * agent + class_index, 16'hfff0 + 16'(test_random(16)));
    write_register(8'h0b, 16'hfffc);
    write_register(8'h0c, 16'hffff);
    wait_answers();

    // traffic with counter reads among the records
    apply_delay_max = 6;
    return_delay_max = 6;
    inject_per_mille = 20;
    beacon_cycles = 16;
    configure(40, 16, 16'h0083, 16'h007f, 16'h03ff, 16'h1234);
    reset_log_counters();
    start_run();
    for (int step = 0; step < 40; step++) begin
      read_register(8'h40 + 8 * test_random(8) + test_random(5));
      if (step % 8 == 0) read_register(8'h07);
      wait_cycles(40 + test_random(60));
    end

    // a narrower window lands between records in flight
    write_register(8'h01, 16'd8);
    for (int step = 0; step < 40; step++) begin
      read_register(8'h40 + 8 * test_random(8) + test_random(5));
      wait_cycles(40 + test_random(60));
    end
    drain();
    read_all_counters();
    check_log_counters();
    print_window_rule(8, 16);
  endtask

  task automatic test_logfull();
    beacon_cycles = 0;
    configure(16, 16, 16'h0080, 16'h007f, 16'h0000, 16'h0042);
    reset_log_counters();
    start_run();

    // latency with an idle pipeline, last with one record on one bank and nothing else in flight
    for (int probe = 0; probe < 12; probe++) latency_probe();
    for (int probe = 0; probe < 4; probe++) latency_probe(3);

    // four mismatches a cycle with log_ready high, then low, then random
    for (int phase = 0; phase < 3; phase++) begin
      log_hold = (phase == 1);
      log_ready_percent = (phase == 2) ? 30 : 100;
      for (int beat = 0; beat < 100; beat++) send_beat(mismatch_beat());
      while (special_queue.size() > 0) @(posedge clk_core);
      if (phase == 1) begin
        read_register(8'h08);
        read_register(8'h09);
        wait_cycles(400);
        log_hold = 0;
      end
      wait_answers();
      while (log_quiet_cycles < 64 || consume_head < stream_tail) @(posedge clk_core);
      check_log_counters();
      reset_log_counters();
    end
    log_ready_percent = 100;

    // answers overtake queued mismatches
    log_hold = 1;
    for (int beat = 0; beat < 20; beat++) send_beat(mismatch_beat());
    while (special_queue.size() > 0) @(posedge clk_core);
    wait_cycles(60);
    log_hold = 0;
    for (int step = 0; step < 6; step++) begin
      read_register(8'h09);
      wait_cycles(5);
    end
    wait_answers();
    for (int probe = 0; probe < 4; probe++) latency_probe();

    // the generator running beside it
    inject_per_mille = 60;
    log_ready_percent = 50;
    write_register(8'h05, 16'h03ff);
    wait_answers();
    wait_cycles(3000);
    drain();
    log_ready_percent = 100;
    read_all_counters();
    check_log_counters();
    print_window_rule(16, 16);
  endtask

  task automatic test_backpressure();
    beacon_cycles = 16;
    apply_delay_max = 16;
    return_delay_max = 16;
    fabric_limit = 32;
    stim_ready_percent = 40;
    obs_gap_percent = 50;
    log_ready_percent = 30;
    inject_per_mille = 50;
    configure(16, 16, 16'h0083, 16'h00ff, 16'h03ff, 16'h0777);
    reset_log_counters();
    start_run();
    for (int phase = 0; phase < 4; phase++) begin
      stim_ready_percent = 20 + 20 * phase;
      obs_gap_percent = 60 - 15 * phase;
      log_ready_percent = 15 + 25 * phase;
      wait_cycles(3000);
      read_register(8'h40 + 8 * test_random(8) + test_random(5));
    end
    drain();
    log_ready_percent = 100;
    read_all_counters();
    check_log_counters();
    print_window_rule(16, 16);
  endtask

  task automatic racing_setup();
    beacon_cycles = 16;
    apply_delay_max = 8;
    return_delay_max = 8;
    fabric_limit = 32;
    obs_gap_percent = 10;
    configure(12, 16, 16'h0083, 16'h00ff, 16'h03ff, 16'(seed + epoch));
    start_run();
  endtask

  function automatic real reset_length();
    return 16.0 * ((trace_period > core_period) ? trace_period : core_period) + 0.05;
  endfunction

  // the assertion swept over a trace period from a beat's acceptance
  task automatic reset_phase(int phase, int phases);
    @(posedge clk_trace iff (obs_valid && obs_ready));
    #(phase * trace_period / phases + 0.05);
  endtask

  task automatic test_reset_trace();
    racing_setup();
    wait_cycles(600);
    for (int phase = 0; phase < 12; phase++) begin
      reset_phase(phase, 12);
      trace_reset_pulse(reset_length());
      wait_cycles(250);
    end
    drain();
    read_all_counters();
    check_log_counters();
    print_window_rule(12, 16);
  endtask

  task automatic test_reset_core(bit both);
    racing_setup();
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(400);
      reset_phase(phase, 8);
      if (both) begin
        fork
          core_reset_pulse(reset_length());
          trace_reset_pulse(reset_length());
        join
      end else begin
        core_reset_pulse(reset_length());
      end
      host_start();
      racing_setup();
    end
    wait_cycles(300);
    drain();
    read_all_counters();
    check_log_counters();
    print_window_rule(12, 16);
  endtask

  task automatic test_wrap();
    int          updated [$];
    int          base_tick;
    logic [12:0] granule;
    // one granule in each bank: rows 0, entries 0, banks 0 to 7
    configure(48, 8, 16'h000f, 16'h001c, 16'h0001, 16'h00a5);
    reset_log_counters();
    write_register(8'h40 + 8 * 7 + 3, 16'hfffd);
    wait_answers();

    // a short burst of tag updates on eight granules
    for (int attempt = 0; attempt < 8 && updated.size() < 6; attempt++) begin
      stim_hold = 1;
      write_register(8'h00, 16'd1);
      write_register(8'h00, 16'd0);
      wait_answers();
      stim_hold = 0;
      wait_stim_idle();
      wait_cycles(40);
      updated.delete();
      for (int bank = 0; bank < 8; bank++) begin
        int index;
        index = 4 * bank;
        if (shadow_count[index] == 1 && !entry_multi(shadow_state[index][0][15:0]) &&
            entry_prior(shadow_state[index][0][15:0]) != entry_current(shadow_state[index][0][15:0]))
          updated.push_back(index);
      end
      if (updated.size() < 6) wait_cycles(60 * 8);
    end
    if (updated.size() == 0) begin
      fail("no granule took exactly one retag");
      return;
    end

    // the prior tag one, two and three wraps later
    for (int wrap = 1; wrap <= 3; wrap++) begin
      foreach (updated[i]) begin
        logic [15:0] entry;
        granule = 13'(updated[i]);
        entry = shadow_state[granule][0][15:0];
        base_tick = stamp_of(shadow_state[granule][0]);
        while (tick_at(cycle) < base_tick + 128 * wrap + 8) @(posedge clk_core);
        obs_queue.push_back(crafted(2'd0, 1'b0, entry_prior(entry), granule));
        obs_queue_issue.push_back(0.0);
        obs_queue.push_back(crafted(2'd1, 1'b1, entry_current(entry), granule));
        obs_queue_issue.push_back(0.0);
        wait_cycles(20);
      end
    end
    lone_entry_wrap();
    // the scrub bound of the idle state at W 48 and PRESCALE 8, after which every scrub has
    // stopped at word 0
    wait_cycles((48 + 1) * 8 + 1032);
    contended_wrap();
    wait_cycles(100);
    read_all_counters();
    check_log_counters();
  endtask

  // one retag of granule 31, the last entry of word 0 in bank 7, alone in its bank. the scrub
  // must close it before its age wraps, so the prior and current tags are judged outside the window
  task automatic lone_entry_wrap();
    logic [12:0] target;
    logic [15:0] entry;
    bit          lone;
    int          attempts;

    target = 13'd31;
    lone = 0;
    write_register(8'h04, 16'h001f);
    write_register(8'h06, 16'h0357);
    wait_answers();
    for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
    for (attempts = 0; attempts < 80 && !lone; attempts++) begin
      int first;
      int bank_updates;
      int target_updates;
      first = history_tail;
      stim_hold = 1;
      write_register(8'h00, 16'd1);
      write_register(8'h00, 16'd0);
      wait_answers();
      stim_hold = 0;
      wait_stim_idle();
      bank_updates = 0;
      target_updates = 0;
      for (int back = first; back < history_tail; back++) begin
        if (granule_bank(13'(history_granule[back % UPDATE_HISTORY])) == granule_bank(target))
          bank_updates++;
        if (history_granule[back % UPDATE_HISTORY] == target) target_updates++;
      end
      lone = bank_updates == 1 && target_updates == 1 && shadow_count[target] == 1 &&
             !entry_multi(shadow_state[target][0][15:0]);
      // windows opened in that bank must close before the next try
      if (!lone && bank_updates > 0) wait_cycles(60 * 8);
    end
    if (!lone) begin
      fail($sformatf("no burst in %0d gave granule %0d the only update of its bank", attempts, target));
      return;
    end
    $display("wrap: granule %0d updated alone in its bank after %0d bursts", target, attempts);

    entry = shadow_state[target][0][15:0];
    while (tick_at(cycle) < stamp_of(shadow_state[target][0]) + 128 + 8) @(posedge clk_core);
    if (entry_prior(entry) != entry_current(entry)) begin
      obs_queue.push_back(crafted(2'd0, 1'b0, entry_prior(entry), target));
      obs_queue_issue.push_back(0.0);
    end
    obs_queue.push_back(crafted(2'd1, 1'b1, entry_current(entry), target));
    obs_queue_issue.push_back(0.0);
    wait_cycles(40);
  endtask

  // quiet loads on one bank, then a record that needs no bank and always mismatches, for the tick
  function automatic void feed_bank(int bank, int count);
    for (int index = 0; index < count; index++) begin
      obs_queue.push_back(crafted(2'(test_random(2)), 1'b0, 4'd0, quiet_granule(bank)));
      obs_queue_issue.push_back(0.0);
    end
    obs_queue.push_back(crafted(2'd3, 1'b1, 4'd0, 13'd9));
    obs_queue_issue.push_back(0.0);
  endfunction

  task automatic keep_bank_busy(int bank, int count);
    repeat (count) begin
      if (obs_queue.size() < 32) feed_bank(bank, 32);
      @(posedge clk_core);
    end
  endtask

  task automatic wait_stream_done();
    while (obs_queue.size() > 0 || obs_valid || consume_head < stream_tail) @(posedge clk_core);
  endtask

  // with a lane record on bank 3 in every cycle the scrub there gets only its urgent slots, four
  // a tick, and must still close a window opened under that load before the age wraps. GRANULES
  // 0x061f leaves rows 0, 16, 32 and 48. the last three are first visited while their window is
  // open, so a scrub that fell further behind would come back to them only after the wrap
  task automatic contended_wrap();
    logic [12:0] targets [$];
    bit          bank_hit;
    int          attempts;
    int          stamp;

    write_register(8'h04, 16'h061f);
    write_register(8'h05, 16'h00ff);
    write_register(8'h06, 16'h0b33);
    wait_answers();
    for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
    keep_bank_busy(3, 200);

    bank_hit = 0;
    for (attempts = 0; attempts < 16 && targets.size() == 0; attempts++) begin
      int first;
      // a try that started the scrub of bank 3 without a usable retag waits for it to stop
      if (bank_hit) begin
        wait_stream_done();
        wait_cycles((48 + 1) * 8 + 1032);
        keep_bank_busy(3, 200);
        bank_hit = 0;
      end
      first = history_tail;
      write_register(8'h00, 16'd1);
      feed_bank(3, 16);
      write_register(8'h00, 16'd0);
      while (configs_checked < configs_sent || stim_valid) keep_bank_busy(3, 1);
      keep_bank_busy(3, 16);
      for (int back = first; back < history_tail; back++) begin
        logic [12:0] granule;
        bit          known;
        granule = history_granule[back % UPDATE_HISTORY];
        if (granule_bank(granule) != 3'd3) continue;
        bank_hit = 1;
        known = 0;
        foreach (targets[i]) if (targets[i] == granule) known = 1;
        if (!known && shadow_count[granule] == 1 && !entry_multi(shadow_state[granule][0][15:0]) &&
            granule[12:5] != 0)
          targets.push_back(granule);
      end
    end
    if (targets.size() == 0) begin
      fail($sformatf("no usable retag in bank 3 under load in %0d tries", attempts));
      return;
    end

    stamp = stamp_of(shadow_state[targets[0]][0]);
    foreach (targets[i])
      if (stamp_of(shadow_state[targets[i]][0]) < stamp) stamp = stamp_of(shadow_state[targets[i]][0]);
    for (int age = 112; age <= 200; age += 6) begin
      while (tick_at(cycle) < stamp + age) keep_bank_busy(3, 1);
      foreach (targets[i]) begin
        logic [15:0] entry;
        entry = shadow_state[targets[i]][0][15:0];
        if (entry_prior(entry) != entry_current(entry)) begin
          obs_queue.push_back(crafted(2'd0, 1'b0, entry_prior(entry), targets[i]));
          obs_queue_issue.push_back(0.0);
        end
        obs_queue.push_back(crafted(2'd1, 1'b1, entry_current(entry), targets[i]));
        obs_queue_issue.push_back(0.0);
      end
    end
    keep_bank_busy(3, 32);
    wait_stream_done();
    $display("wrap: %0d granules of bank 3 retagged under load in try %0d, judged up to 200 ticks later",
             targets.size(), attempts);
  endtask

  task automatic test_pause();
    int          first_cycle;
    int          first_tick;
    int          last_cycle;
    int          last_tick;
    int          steps;
    int          prescales [4];

    // one tick every PRESCALE cycles when idle, at 11 (3 modulo 4) as well as at multiples of 8
    configure(8, 16, 16'h0084, 16'h00ff, 16'h0001, 16'h0311);
    write_register(8'h05, 16'h0000);
    start_run();
    prescales = '{8, 11, 24, 40};
    foreach (prescales[i]) begin
      write_register(8'h02, 16'(prescales[i]));
      wait_answers();
      tick_sample(first_cycle, first_tick);
      wait_cycles(300 + test_random(50));
      tick_sample(last_cycle, last_tick);
      steps = tick_difference(first_tick, last_tick);
      if (steps < (last_cycle - first_cycle) / prescales[i] - 1 ||
          steps > (last_cycle - first_cycle) / prescales[i] + 1)
        fail($sformatf("idle tick took %0d steps in %0d cycles at PRESCALE %0d", steps,
                       last_cycle - first_cycle, prescales[i]));
    end

    // it stands still while a beat waits on stim_ready
    write_register(8'h02, 16'd16);
    write_register(8'h05, 16'h0001);
    wait_answers();
    stim_hold = 1;
    wait_cycles(40);
    tick_sample(first_cycle, first_tick);
    wait_cycles(400);
    tick_sample(last_cycle, last_tick);
    if (tick_difference(first_tick, last_tick) > 1)
      fail($sformatf("tick took %0d steps in %0d cycles of stim_valid without stim_ready",
                     tick_difference(first_tick, last_tick), last_cycle - first_cycle));
    write_register(8'h00, 16'd0);
    wait_answers();
    stim_hold = 0;
    wait_stim_idle();
    write_register(8'h05, 16'h03ff);
    wait_answers();

    // pause while a beat waits on stim_ready
    configure(16, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'h0311);
    stim_hold = 1;
    start_run();
    wait_cycles(50);
    write_register(8'h00, 16'd0);
    wait_answers();
    wait_cycles(50);
    stim_hold = 0;
    wait_stim_idle();

    // pause while updates wait for their bank
    write_register(8'h03, 16'h000c);
    write_register(8'h04, 16'h0003);
    write_register(8'h06, 16'h0999);
    wait_answers();
    for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
    round_trip_max = 0.0;
    for (int round = 0; round < 8; round++) begin
      write_register(8'h00, 16'd1);
      wait_cycles(30 + test_random(80));
      write_register(8'h00, 16'd0);
      wait_answers();
      wait_stim_idle();
    end
    write_register(8'h03, 16'h0084);
    write_register(8'h04, 16'h00ff);
    wait_answers();
    print_window_rule(16, 16);

    // agent 1 alone, taken in every cycle, so it holds a proposal when the pause lands
    write_register(8'h03, 16'h0080);
    write_register(8'h05, 16'h0002);
    wait_answers();
    fabric_limit = RING;
    start_run();
    wait_cycles(120);
    write_register(8'h00, 16'd0);
    wait_answers();
    wait_cycles(16);
    expect_generator_idle = 1;
    read_register(8'h07);
    wait_answers();
    expect_generator_idle = 0;
    fabric_limit = 48;
    write_register(8'h03, 16'h0084);
    write_register(8'h05, 16'h03ff);
    wait_answers();

    // an answer waits while the block is idle
    drain();
    log_hold = 1;
    read_register(8'h01);
    wait_cycles(400);
    log_hold = 0;
    wait_answers();

    // core reset while paused
    read_all_counters();
    check_log_counters();
    core_reset_pulse(16.0 * trace_period + 0.05);
    host_start();

    // the generator starts again after the reset
    configure(16, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'h0411);
    start_run();
    wait_cycles(300);
    drain();
    read_all_counters();
    check_log_counters();
  endtask

  task automatic test_stall();
    int          waited;
    logic [31:0] racers [$];
    int          first_cycle;
    int          first_tick;
    int          last_cycle;
    int          last_tick;

    configure(8, 32, 16'h000f, 16'h000f, 16'h0000, 16'h0123);
    start_run();

    // the tick stands still while records wait behind an answer that cannot leave
    tick_sample(first_cycle, first_tick);
    log_hold = 1;
    for (int index = 0; index < 6; index++) read_register(8'h07);
    wait_cycles(60);
    log_hold = 0;
    tick_sample(last_cycle, last_tick);
    log_hold = 1;
    for (int index = 0; index < 6; index++) read_register(8'h07);
    begin
      int stall_tick;
      logic [31:0] record;
      record = crafted(2'd3, 1'b1, 4'd0, 13'd9);
      sample_wanted = record;
      obs_queue.push_back(record);
      obs_queue_issue.push_back(0.0);
      wait_cycles(800);
      log_hold = 0;
      while (sample_record != record) @(posedge clk_core);
      stall_tick = sample_tick;
      if (tick_difference(last_tick, stall_tick) > 4)
        fail($sformatf("tick took %0d steps across an 800-cycle hold of dispatch",
                       tick_difference(last_tick, stall_tick)));
    end
    wait_answers();

    // a long log stall holds dispatch, so the tick stands still
    write_register(8'h05, 16'h0001);
    start_run();
    waited = 0;
    while (stim_updates == 0 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(60);
    write_register(8'h00, 16'd0);
    wait_answers();
    wait_stim_idle();
    log_hold = 1;
    for (int index = 0; index < 6; index++) read_register(8'h07);
    for (int granule = 0; granule < 16; granule++) begin
      logic [15:0] entry;
      entry = shadow_state[granule][0][15:0];
      if (shadow_count[granule] != 1 || entry_prior(entry) == entry_current(entry)) continue;
      racers.push_back(crafted(2'd0, 1'b0, entry_prior(entry), 13'(granule)));
      racers.push_back(crafted(2'd1, 1'b1, entry_current(entry), 13'(granule)));
    end
    foreach (racers[i]) begin
      obs_queue.push_back(racers[i]);
      obs_queue_issue.push_back(0.0);
    end
    wait_cycles(1000);
    log_hold = 0;
    wait_answers();
    wait_cycles(100);
    if (racers.size() == 0) fail("no open window to race in after the stall");
    foreach (racers[i])
      if (classes_of_record(racers[i]) != 5'b00100)
        fail($sformatf("race %08h after the stall is not a certain race in the bench (%05b)", racers[i],
                       classes_of_record(racers[i])));
    $display("stall: %0d races after a 1000-cycle log stall", racers.size());
    read_all_counters();
    check_log_counters();
  endtask

  // run

  real watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    debug = $test$plusargs("debug");
    void'($value$plusargs("inject=%d", inject_override));
    void'($value$plusargs("watch=%d", watch_granule));
    void'($value$plusargs("order_late=%d", order_late));
    void'($value$plusargs("order_early=%d", order_early));
    void'($value$plusargs("tick_band=%d", tick_band));
    // every run draws its own numbers, also where two runs share a seed
    for (int index = 0; index < test_name.len(); index++) seed = seed * 31 + test_name[index];
    random_core = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    random_trace = 32'h8765_4321 ^ (seed * 32'h85eb_ca6b);
    random_test = 32'h0bad_cafe ^ (seed * 32'hc2b2_ae35);
    for (int slot = 0; slot < 16; slot++) update_bank_cycle[slot] = -1;
    for (int index = 0; index < TICK_HISTORY; index++) begin
      tick_history[index] = 0;
      tick_correction[index] = 0;
    end
    for (int index = 0; index < 256; index++) last_answer[index] = '0;
    for (int class_index = 0; class_index < 5; class_index++) class_total[class_index] = 0;
    for (int shift = 0; shift < 17; shift++) residue_histogram[shift] = 0;
    for (int distance = 0; distance < 4; distance++) word_distance[distance] = 0;
    for (int agent = 0; agent < 8; agent++) begin
      requests_by_agent[agent] = 0;
      completions_by_agent[agent] = 0;
    end
    for (int agent = 0; agent < 8; agent++) begin
      agent_seq[agent] = '0;
      agent_seq_known[agent] = 0;
    end
    for (int slot = 0; slot < 4; slot++) obs_current_issue[slot] = 0.0;
    #1;
    power_on();
    case (test_name)
      "workload": test_workload();
      "races": test_races();
      "forwarding": test_forwarding();
      "config": test_config();
      "logfull": test_logfull();
      "backpressure": test_backpressure();
      "reset_trace": test_reset_trace();
      "reset_core": test_reset_core(0);
      "reset_both": test_reset_core(1);
      "wrap": test_wrap();
      "pause": test_pause();
      "stall": test_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_test();
  end

endmodule
