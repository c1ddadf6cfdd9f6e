`timescale 1ns/1fs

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
  localparam longint COUNT_MAX = 65535;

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
  // every bench time is a whole number of units of a ten-thousandth of the core period, which
  // the femtosecond precision holds exactly at both grades. trace edges fall on odd units and
  // core edges on multiples of 5000, so the two clocks never share a time step
  localparam longint CORE_CYCLE = 10000;
  localparam longint CORE_HALF = 5000;
  localparam longint TRACE_CYCLE = 13328;
  localparam longint TRACE_HALF = 6664;
  localparam longint TRACE_START = 2489;
  localparam longint AFTER_EDGE = 2;
  localparam longint DEADLINE_SLACK = 80;
  real core_period = 1.25;
  real unit_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    unit_ns = core_period / CORE_CYCLE;
    fork
      forever #(CORE_HALF * unit_ns) clk_core = ~clk_core;
      begin
        #(TRACE_START * unit_ns);
        forever #(TRACE_HALF * unit_ns) clk_trace = ~clk_trace;
      end
    join
  end

  function automatic longint now_units();
    return longint'($realtime / unit_ns);
  endfunction

  function automatic bit edge_time(longint time_units);
    return time_units % CORE_HALF == 0 ||
           (time_units >= TRACE_START && (time_units - TRACE_START) % TRACE_HALF == 0);
  endfunction

  // a test step never lands in the time step of an edge, where the order of processes is free
  // and the block's flip-flops sample the pins
  task automatic wait_units(longint count);
    longint target;
    target = now_units() + count;
    if (edge_time(target)) target += AFTER_EDGE;
    if (target > now_units()) #((target - now_units()) * unit_ns);
  endtask

  task automatic core_edge();
    @(posedge clk_core);
    wait_units(AFTER_EDGE);
  endtask

  task automatic trace_edge();
    @(posedge clk_trace);
    wait_units(AFTER_EDGE);
  endtask

  // errors and random numbers
  int error_count = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_core = 32'h1234_5678;
  int unsigned random_trace = 32'h8765_4321;
  int unsigned random_test = 32'h0bad_cafe;

  // a run stops once its errors pass the printed ones, so that a broken design ends early
  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count > MAX_PRINTED_ERRORS) begin
      $display("BENCH FAIL: run stopped after %0d errors", error_count);
      $finish;
    end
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

  // random draws go into separate statements wherever one expression would need two, because
  // simulators evaluate operands and arguments in orders of their own
  function automatic logic [7:0] random_counter();
    int agent;
    agent = test_random(8);
    return 8'h40 + 8'(8 * agent + test_random(5));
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
  bit  tick_counted [TICK_HISTORY];
  int  last_anchor_cycle = 0;
  int  tick_resyncs = 0;

  // port digests, each beat folded with the cycle of its own clock
  int              trace_cycle = 0;
  longint unsigned digest_stim = 64'hcbf29ce484222325;
  longint unsigned digest_obs = 64'hcbf29ce484222325;
  longint unsigned digest_log = 64'hcbf29ce484222325;
  longint unsigned digest_answer = 64'hcbf29ce484222325;
  int              digest_stim_beats = 0;
  int              digest_obs_beats = 0;
  int              digest_log_beats = 0;
  int              digest_answer_beats = 0;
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
  longint      stream_deadline [RING];
  int          stream_probe [RING];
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
  longint beat_write_time [BEAT_RING];
  longint beat_accept_time [BEAT_RING];
  int  beat_edges [BEAT_RING];
  int  beat_ready [BEAT_RING];
  int  beat_first [BEAT_RING];
  int  beat_count [BEAT_RING];
  int  beat_taken [BEAT_RING];
  logic [3:0] beat_records [BEAT_RING];
  int  beat_passed [BEAT_RING];
  int  beat_head = 0;
  int  beat_tail = 0;
  int  beat_scan = 0;

  // lanes of the dispatch model
  int lane_count = 0;
  int lane_index [4];
  bit lane_granted [4];
  int lane_load_cycle = 0;
  int config_busy_until = -100;
  int armed_cycle = 32'h7fff_ffff;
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
  longint      deferred_time [$];

  // latency probes. a record on a bank whose scrub may run can be granted one cycle late, behind
  // an urgent visit. probe_grants holds the sets of late records that the arrivals so far allow,
  // and probe_out gives k for each record and set, its mismatch first on log_data in cycle 7+k
  localparam int PROBE_SLOTS = 64;
  longint      probe_base [PROBE_SLOTS];
  int          probe_first [PROBE_SLOTS];
  int          probe_size [PROBE_SLOTS];
  logic [15:0] probe_grants [PROBE_SLOTS];
  int          probe_out [PROBE_SLOTS][16][4];
  int          probes_planned = 0;

  // fabric
  logic [3:0]  fabric_tag [GRANULE_COUNT];
  logic [31:0] pending_record [$];
  int          pending_apply [$];
  int          pending_done [$];
  bit          pending_applied [$];
  longint      pending_issue_time [$];
  logic [31:0] obs_queue [$];
  longint      obs_queue_issue [$];
  logic [127:0] special_queue [$];
  bit           special_probe [$];
  int          fabric_outstanding = 0;
  real         round_trip_max = 0.0;
  int          injected = 0;
  bit          invert_updates = 0;

  // obs driver
  bit           obs_current_probe = 0;
  longint       obs_present_time = 0;
  longint       obs_current_issue [4];
  int           beats_accepted = 0;
  int           crafted_seq = 0;
  int           beacon_cycles = 16;
  int           beacons_sent = 0;
  longint       last_beacon_time = 0;
  bit           traffic_on = 0;

  // stim monitor
  bit           stim_valid_last = 0;
  bit           stim_ready_last = 0;
  logic [127:0] stim_data_last = '0;
  longint       stim_present_time = 0;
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
  bit          pair_flag_may [2];
  bit          consumer_armed = 0;
  bit          forbid_updates = 0;
  bit          expect_idle_status = 0;
  bit          expect_generator_idle = 0;
  bit          control_run_unsure = 0;
  logic [1:0]  control_stop_due = 2'd0;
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
  bit phase_wanted [logic [31:0]];
  int phase_cycle [logic [31:0]];
  int phase_tick [logic [31:0]];
  int phase_model_cycle [logic [31:0]];
  int resets_trace = 0;
  int resets_core = 0;
  int resets_with_beat = 0;
  int discarded_total = 0;
  bit clean_phase = 0;
  int read_offset_worst = 0;
  int exact_reads = 0;
  int class_total [5];

  // last events before the idle state, and the idle window
  longint      last_obs_time = -1_000_000_000;
  longint      last_log_time = -1_000_000_000;
  longint      last_update_time = -1_000_000_000;
  logic [31:0] pause_record = '0;
  longint      pause_accept_time = -1;
  longint      pause_answer_time = -1;
  bit          idle_watch = 0;

  // one record followed through the ports, and captured stimulus beats
  logic [31:0]  marked_record = '0;
  longint       marked_accept_time = -1;
  longint       marked_out_time = -1;
  int           marked_out_cycle = -1;
  int           last_stim_cycle = -1;
  bit           stim_capture = 0;
  logic [127:0] stim_captured [$];
  bit           obs_hold = 0;

  // reset tracking
  bit  core_reset_pin_low = 1;
  int  core_reset_assert_cycle = 0;
  int  core_reset_release_cycle = 0;
  bit  core_epoch_flushed = 1;
  longint trace_reset_assert_time = 0;
  longint core_reset_assert_time = 0;
  longint trace_reset_release_time = -1;
  longint trace_release_plan = -1;
  bit  obs_ready_due = 0;
  bit  monitors_on = 0;
  int  epoch = 0;

  // generator predictor, candidate states pruned by the beats on stim_data
  localparam int PREDICT_LIMIT = 256;
  localparam int WRITE_EARLIEST = 6;
  localparam int STOP_LINGER = 32;
  generator_t  predict_state [PREDICT_LIMIT];
  generator_t  predict_next [PREDICT_LIMIT];
  logic [31:0] predict_next_hash [PREDICT_LIMIT];
  int          predict_count = 1;
  int          predict_next_count = 0;
  logic [7:0]  predict_write_address [$];
  logic [15:0] predict_write_data [$];
  int          predict_write_earliest [$];
  int          predict_write_ordinal [$];
  int          predict_configs = 0;
  int          predict_answers = 0;
  int          predict_due = 0;
  bit          predict_failed = 0;
  int          predict_beats = 0;
  int          predict_requests = 0;
  int          predict_candidates_max = 1;
  int          last_mismatch_consumed = -1000;

  // exact edges, from what log_data and stim_data show
  localparam int RING_WINDOW = 512;
  localparam int RING_SHOWN = 12;
  localparam int RING_HELD = 64;
  int          predict_answer_low = -1;
  bit          predict_stop_now = 0;
  bit          predict_mismatch_shown = 0;
  int          predict_exact_writes = 0;
  int          predict_exact_stops = 0;
  int          predict_exact_updates = 0;
  logic [7:0]  scrub_may_run = '0;
  bit          log_free_before = 1;
  int          mismatch_shown_cycle [$];
  int          log_held_cycle [$];
  generator_t  predict_spare [PREDICT_LIMIT];

  // initialization sweep, counted from the release edge
  localparam int SWEEP_FIRST_EDGE = 9;
  localparam int SWEEP_LAST_CYCLE = 265;
  localparam int SWEEP_ACCEPT_BY = 248;
  bit          sweep_on = 0;
  int          sweep_base = 0;
  int          sweep_release = -1;
  longint      sweep_edge_units [2];
  bit          sweep_first_beat = 0;
  bit          sweep_config_first = 0;
  bit          sweep_answer_seen = 0;
  bit          sweep_rise_seen = 0;
  int          sweep_exact_answers = 0;
  int          sweep_exact_counts = 0;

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

  // a completion or configuration record that dispatch can take, in any beat of the FIFO
  function automatic bit fifo_waiting(int at_cycle);
    for (int beat = beat_head; beat_is_ready(beat, at_cycle); beat++)
      if (beat_taken[beat % BEAT_RING] < beat_count[beat % BEAT_RING]) return 1;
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
      config_busy_until = at_cycle + 6;
      if (record[29] && record[23:16] == 8'h00 && record[0] && armed_cycle > at_cycle + 5)
        armed_cycle = at_cycle + 5;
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

  // returns 1 when dispatch took a record. empty and reserved records keep their places until
  // dispatch passes them, so a beat of nothing else is still one of the two oldest. a taken
  // configuration record ends the group, and the places behind it are passed in a later cycle
  function automatic bit load_group(int at_cycle);
    bit took;
    bit stop;
    took = 0;
    stop = 0;
    for (int beat = beat_head; beat < beat_head + 2 && !stop; beat++) begin
      int slot;
      if (!beat_is_ready(beat, at_cycle)) break;
      slot = beat % BEAT_RING;
      while (beat_passed[slot] < 4 && !stop) begin
        int          index;
        logic [31:0] record;
        if (!beat_records[slot][beat_passed[slot]]) begin
          beat_passed[slot]++;
          continue;
        end
        index = beat_first[slot] + beat_taken[slot];
        record = stream_record[ring(index)];
        if (lane_count == 4) begin
          stop = 1;
        end else if (record_kind(record) == 2'd2) begin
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
            beat_passed[slot]++;
            took = 1;
            stop = 1;
          end
        end else if (at_cycle < armed_cycle && at_cycle <= config_busy_until) begin
          // until the arming write acts, a completion waits behind a configuration record in flight
          stop = 1;
        end else if (stream_discard[ring(index)]) begin
          beat_taken[slot]++;
          beat_passed[slot]++;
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
          beat_passed[slot]++;
          took = 1;
        end
      end
    end
    while (beat_head < beat_tail && beat_passed[beat_head % BEAT_RING] >= 4) beat_head++;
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
    tick_counted[cycle % TICK_HISTORY] = cycle >= model_live_from && !stopped;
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

  // deadline of every record of a probe, the latest over the grants still allowed
  function automatic void probe_deadlines(int probe);
    for (int lane = 0; lane < probe_size[probe]; lane++) begin
      int slot;
      int latest;
      slot = ring(probe_first[probe] + lane);
      if (record_kind(stream_record[slot]) != 2'd1 || stream_discard[slot]) continue;
      latest = 0;
      for (int late = 0; late < 16; late++)
        if (probe_grants[probe][late] && probe_out[probe][late][lane] > latest)
          latest = probe_out[probe][late][lane];
      stream_deadline[slot] = probe_base[probe] + (5 + latest) * CORE_CYCLE;
    end
  endfunction

  function automatic void plan_probe(int first, int size, longint base);
    int         probe;
    logic [3:0] late_may;
    probe = probes_planned % PROBE_SLOTS;
    probes_planned++;
    probe_base[probe] = base;
    probe_first[probe] = first;
    probe_size[probe] = size;
    late_may = '0;
    for (int lane = 0; lane < size; lane++) begin
      logic [31:0] record;
      record = stream_record[ring(first + lane)];
      stream_probe[ring(first + lane)] = probe;
      if (needs_bank(record) && scrub_may_run[granule_bank(record_granule(record))]) late_may[lane] = 1'b1;
    end

    probe_grants[probe] = '0;
    for (int late = 0; late < 16; late++) begin
      logic [3:0] delay;
      bit         older_late;
      int         out;
      if ((4'(late) & ~late_may) != 4'd0) continue;
      probe_grants[probe][late] = 1'b1;

      // a record that needs no bank goes with the older records of its group
      delay = '0;
      older_late = 0;
      for (int lane = 0; lane < size; lane++) begin
        delay[lane] = needs_bank(stream_record[ring(first + lane)]) ? late[lane] : older_late;
        older_late = older_late || delay[lane];
      end

      // one mismatch a cycle, by verdict cycle and then by lane
      out = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int lane = 0; lane < size; lane++)
          if (delay[lane] == pass[0]) begin
            out = (out >= pass + 1) ? out + 1 : pass + 1;
            probe_out[probe][late][lane] = out;
          end
    end
    probe_deadlines(probe);
  endfunction

  // an arrival rules out the grants under which it would be late
  function automatic void narrow_probe(int index, longint arrival);
    int          probe;
    int          lane;
    logic [15:0] kept;
    probe = stream_probe[ring(index)];
    lane = index - probe_first[probe];
    kept = '0;
    for (int late = 0; late < 16; late++)
      if (probe_grants[probe][late] &&
          probe_base[probe] + (5 + probe_out[probe][late][lane]) * CORE_CYCLE >= arrival)
        kept[late] = 1'b1;
    if (kept == '0) return;
    probe_grants[probe] = kept;
    probe_deadlines(probe);
  endfunction

  function automatic void check_mismatch(int index, logic [63:0] beat, longint arrival);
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

    if (stream_deadline[slot] > 0) begin
      int latency;
      latency = int'(real'(arrival - beat_accept_time[stream_beat[slot] % BEAT_RING]) / CORE_CYCLE);
      latency_checked++;
      if (latency > latency_worst) latency_worst = latency;
      if ((stream_deadline[slot] - arrival) * unit_ns < latency_margin)
        latency_margin = (stream_deadline[slot] - arrival) * unit_ns;
      if (arrival > stream_deadline[slot])
        fail($sformatf("mismatch %08h on log_data %0.3f ns after its deadline", record,
                       (arrival - stream_deadline[slot]) * unit_ns));
      narrow_probe(index, arrival);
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
    if (cycle_offset_known && phase_wanted.exists(record)) begin
      phase_cycle[record] = dut_grant + 4;
      phase_tick[record] = beat[14:8];
      phase_model_cycle[record] = grant + 4;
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
  function automatic bit match_mismatch(logic [63:0] beat, longint arrival);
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
    if (beat[63:32] == marked_record) begin
      marked_out_time = now_units();
      marked_out_cycle = cycle;
    end
    case (beat[63:62])
      2'd1: begin
        mismatches_received++;
        if (deferred_beat.size() > 0 || !match_mismatch(beat, now_units())) begin
          deferred_beat.push_back(beat);
          deferred_since.push_back(cycle);
          deferred_time.push_back(now_units());
        end
      end
      2'd2: begin
        answers_received++;
        if (beat[63:32] == pause_record) pause_answer_time = now_units();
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
    pair_flag_may = '{1'b0, 1'b0};
    register_value[8'h01] = 16'h0010;
    register_value[8'h02] = 16'h0010;
    register_value[8'h03] = 16'h0082;
    register_value[8'h04] = 16'h1fff;
    register_value[8'h05] = 16'h03ff;
    register_value[8'h06] = 16'h0001;
    consumer_armed = 0;
    control_run_unsure = 0;
    control_stop_due = 2'd0;
    dispatch_window = 7'd16;
  endfunction

  // counters stop at 0xffff, and a flag tells that one went past
  function automatic longint saturated(longint count);
    return (count > COUNT_MAX) ? COUNT_MAX : count;
  endfunction

  function automatic bit in_count_range(logic [15:0] value, longint low, longint high);
    return longint'(value) >= saturated(low) && longint'(value) <= saturated(high);
  endfunction

  // PEAK_CHECKS and PEAK_CYCLES stop together, and DROPPED and LOGGED take their ranges from the
  // mismatches ahead
  function automatic bit flag_must(logic [7:0] counter);
    if (counter == 8'h08 || counter == 8'h09) return 0;
    if (counter == 8'h0b || counter == 8'h0c) return count_low[8'h0b] > COUNT_MAX || count_low[8'h0c] > COUNT_MAX;
    return count_low[counter] > COUNT_MAX;
  endfunction

  function automatic bit flag_may(logic [7:0] counter);
    if (counter == 8'h08 || counter == 8'h09)
      return count_high[counter] + mismatch_may + mismatch_must > COUNT_MAX;
    if (counter == 8'h0b || counter == 8'h0c) return pair_flag_may[counter == 8'h0c];
    return count_high[counter] > COUNT_MAX;
  endfunction

  // a flag of the pair stays set after the other counter is written
  function automatic void pair_step(int count);
    count_high[8'h0b] += count;
    count_high[8'h0c] += count;
    if (count_high[8'h0b] > COUNT_MAX || count_high[8'h0c] > COUNT_MAX) pair_flag_may = '{1'b1, 1'b1};
  endfunction

  function automatic void check_flags(logic [7:0] address, logic [15:0] value);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      logic [7:0] counter;
      counter = flag_counter(address, bit_index);
      if (counter == 8'h00) begin
        if (value[bit_index] !== 1'b0)
          fail($sformatf("SATURATED_%0d answered %04h with bit %0d set, which holds no flag",
                         address - 8'h0d, value, bit_index));
      end else if (value[bit_index] !== 1'b1 && flag_must(counter)) begin
        fail($sformatf("SATURATED_%0d answered %04h, but counter %02h went past 0xffff (%0d to %0d)",
                       address - 8'h0d, value, counter, count_low[counter], count_high[counter]));
      end else if (value[bit_index] !== 1'b0 && !flag_may(counter)) begin
        fail($sformatf("SATURATED_%0d answered %04h, but counter %02h stayed within 0xffff (%0d to %0d)",
                       address - 8'h0d, value, counter, count_low[counter], count_high[counter]));
      end
    end
  endfunction

  // a write of CONTROL checked in the same cycle as the record at index, -1 where there is none
  function automatic int control_write_beside(int index);
    int grant;
    grant = stream_grant[ring(index)];
    for (int later = index + 1; later < stream_tail; later++) begin
      int          slot;
      logic [31:0] record;
      slot = ring(later);
      record = stream_record[slot];
      if (stream_discard[slot]) continue;
      if (stream_state[slot] < GRANTED || stream_grant[slot] != grant) return -1;
      if (record_kind(record) == 2'd2) return (record[29] && record[23:16] == 8'h00) ? later : -1;
    end
    return -1;
  endfunction

  // a mismatch is counted one edge after its verdict, and a write of CONTROL acts at the end of
  // its own verdict cycle. a mismatch of the write's group is therefore judged against the
  // written bit 1 and stops after the write, while every other one follows the stream order
  function automatic void control_mismatch(int index);
    int   slot;
    int   write_index;
    bit   certain;
    logic stop_enabled;
    slot = ring(index);
    certain = (stream_classes[slot] & 5'b00111) == 0;
    // with a correct fabric the block logs no record that only may mismatch
    if (!certain && clean_phase && inject_override <= 0 && needs_bank(stream_record[slot])) return;
    write_index = control_write_beside(index);
    stop_enabled = register_value[8'h00][1];
    if (write_index >= 0) stop_enabled = stream_record[ring(write_index)][1];
    if (!stop_enabled) return;
    if (write_index >= 0) begin
      if (certain) control_stop_due = 2'd1;
      else if (control_stop_due == 2'd0) control_stop_due = 2'd2;
    end else if (certain) begin
      register_value[8'h00][0] = 1'b0;
      control_run_unsure = 0;
    end else if (register_value[8'h00][0]) begin
      control_run_unsure = 1;
    end
  endfunction

  function automatic void control_write_stop();
    control_run_unsure = control_stop_due == 2'd2 && register_value[8'h00][0];
    if (control_stop_due == 2'd1) register_value[8'h00][0] = 1'b0;
    control_stop_due = 2'd0;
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
        if (address == 8'h00) control_write_stop();
      end
      if (address == 8'h00 && control_run_unsure) begin
        if (value[15:1] !== register_value[address][15:1])
          fail($sformatf("CONTROL answered %04h, expected %04h with run either way (record %08h)",
                         value[15:0], register_value[address], record));
      end else if (value[15:0] !== register_value[address]) begin
        fail($sformatf("register %02h answered %04h, expected %04h (record %08h)", address,
                       value[15:0], register_value[address], record));
      end
    end else if (is_flag_address(address)) begin
      check_flags(address, value[15:0]);
    end else if (address == 8'h07) begin
      if (value[0] !== 1'b1 || value[3] !== consumer_armed || value[15:4] !== 12'd0)
        fail($sformatf("STATUS answered %04h, armed %0d", value[15:0], consumer_armed));
      if (expect_idle_status && value[2:1] !== 2'b00)
        fail($sformatf("STATUS answered %04h with the generator paused and every window closed",
                       value[15:0]));
      // in the idle state no scrub runs again until its bank takes an update
      if (expect_idle_status && value[2:1] === 2'b00) scrub_may_run = '0;
      if (expect_generator_idle && value[1] !== 1'b0)
        fail($sformatf("STATUS answered %04h with the generator paused and its last beat taken",
                       value[15:0]));
    end else if (is_counter_address(address)) begin
      if (record[29]) begin
        count_low[address] = data;
        count_high[address] = data;
        if (address == 8'h0b || address == 8'h0c) pair_flag_may[address == 8'h0c] = 1'b0;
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
            (value[15:0] != 16'hffff && ((longint'(value[15:0]) - count_low[address]) % 4) != 0))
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
                         saturated(count_low[address]), saturated(count_high[address])));
      end else if (!in_count_range(value[15:0], count_low[address], count_high[address])) begin
        fail($sformatf("counter %02h answered %04h, expected %0d to %0d", address, value[15:0],
                       saturated(count_low[address]), saturated(count_high[address])));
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
        // a configuration record can fill a group as well
        pair_step(1);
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
        pair_step(1);
        if (stream_classes[slot][3] || stream_classes[slot][4]) begin
          if ((stream_classes[slot] & 5'b00111) == 0) mismatch_must++;
          else mismatch_may++;
          last_mismatch_consumed = cycle;
          control_mismatch(consume_head);
        end
      end
      stream_state[slot] = CONSUMED;
      consume_head++;
    end
  endfunction

  // generator predictor

  function automatic void predict_reset();
    predict_state[0] = generator_reset();
    predict_count = 1;
    predict_write_address.delete();
    predict_write_data.delete();
    predict_write_earliest.delete();
    predict_write_ordinal.delete();
    predict_configs = 0;
    predict_answers = 0;
    predict_due = 0;
    scrub_may_run = '0;
  endfunction

  // configuration records in stream order, the generator's writes kept with the earliest edge
  // at which they can act
  function automatic void predict_config(logic [31:0] record);
    if (record[29] && is_generator_address(record[23:16])) begin
      predict_write_address.push_back(record[23:16]);
      predict_write_data.push_back(record[15:0]);
      predict_write_earliest.push_back(cycle + WRITE_EARLIEST);
      predict_write_ordinal.push_back(predict_configs);
    end
    predict_configs++;
  endfunction

  function automatic void predict_add(generator_t state);
    logic [31:0] hash;
    generator_t  key;

    // a write edge that no answer to come can match is kept only as early
    for (int slot = 0; slot < 8; slot++)
      if (state.write_edge[slot] > 1 && int'(state.write_edge[slot]) < cycle - 3) state.write_edge[slot] = 1;

    // candidates that differ only in a pending stop keep the earliest, which any mismatch shown
    // later confirms first
    key = state;
    key.stop_edge = '0;
    for (int index = 0; index < predict_next_count; index++) begin
      generator_t other;
      other = predict_next[index];
      other.stop_edge = '0;
      if (other != key) continue;
      if (state.stop_edge < predict_next[index].stop_edge) begin
        predict_next[index].stop_edge = state.stop_edge;
        predict_next_hash[index] = generator_hash(predict_next[index]);
      end
      return;
    end
    hash = generator_hash(state);
    for (int index = 0; index < predict_next_count; index++)
      if (predict_next_hash[index] == hash && predict_next[index] == state) return;
    if (predict_next_count == PREDICT_LIMIT) begin
      fail($sformatf("run %s: the generator predictor needs more than %0d candidate states", test_name,
                     PREDICT_LIMIT));
      predict_failed = 1;
      return;
    end
    predict_next[predict_next_count] = state;
    predict_next_hash[predict_next_count] = hash;
    predict_next_count++;
  endfunction

  // first field in which two beats differ, as a message
  function automatic string beat_difference(logic [127:0] expected, logic [127:0] actual);
    for (int slot = 0; slot < 4; slot++)
      for (int field = 0; field < 7; field++)
        if (record_field(expected[32 * slot +: 32], field) !== record_field(actual[32 * slot +: 32], field))
          return $sformatf("slot %0d, %s: expected %0h, actual %0h (expected beat %032h, actual %032h)", slot,
                           record_field_name(field), record_field(expected[32 * slot +: 32], field),
                           record_field(actual[32 * slot +: 32], field), expected, actual);
    return "no field differs";
  endfunction

  // a write applied at this edge keeps the edge until its answer places it
  function automatic generator_t predict_written(generator_t state, int write);
    generator_t next;
    next = generator_write(state, predict_write_address[write], predict_write_data[write]);
    next.write_edge[write % 8] = 32'(cycle);
    return next;
  endfunction

  function automatic void predict_remerge();
    int count;
    count = predict_next_count;
    for (int index = 0; index < count; index++) predict_spare[index] = predict_next[index];
    predict_next_count = 0;
    for (int index = 0; index < count; index++) predict_add(predict_spare[index]);
  endfunction

  function automatic logic [2:0] update_bank_of(logic [127:0] beat);
    for (int slot = 0; slot < 4; slot++)
      if (record_kind(beat[32 * slot +: 32]) == 2'd1 && is_update_op(record_op(beat[32 * slot +: 32])))
        return granule_bank(record_granule(beat[32 * slot +: 32]));
    return 3'd0;
  endfunction

  function automatic bit bank_granted_at(logic [2:0] bank, int at_cycle);
    return update_bank_cycle[at_cycle % 16] == at_cycle && update_bank_mask[at_cycle % 16][bank];
  endfunction

  // one core edge of every candidate. moved tells that the issue register's beat went to
  // stim_data at this edge, output_free that stim_data was empty or taken at it, and
  // output_empty that it was empty
  function automatic void predict_edge(bit moved, logic [127:0] data, bit output_free, bit output_empty,
                                       bit relaxed);
    int    edge_cycle;
    bit    stop_possible;
    int    reason;
    string message;
    bit    stop_forced;

    stop_forced = 0;
    edge_cycle = cycle - 1;
    stop_possible = consume_head < stream_tail || cycle - last_mismatch_consumed <= STOP_LINGER;
    while (predict_due < predict_write_ordinal.size() && predict_write_ordinal[predict_due] < predict_answers)
      predict_due++;
    predict_next_count = 0;
    reason = 0;
    message = "";

    for (int index = 0; index < predict_count && !predict_failed; index++) begin
      generator_t state;
      generator_t base;
      int         write;
      bit         forced;
      state = predict_state[index];

      // a mismatch that went straight to log_data stops at this edge, so no earlier stop is left
      // unconfirmed
      if (predict_stop_now && state.stop_edge != 0) begin
        if (reason < 2) begin
          reason = 2;
          message = $sformatf("beat %0d, the generator stopped at edge %0d, before the mismatch first on log_data in cycle %0d",
                              predict_beats + 1, state.stop_edge, cycle);
        end
        continue;
      end

      // the beat on stim_data against the candidate's issue register
      if (moved && !state.issue_valid) begin
        if (reason < 1) begin
          reason = 1;
          message = $sformatf("beat %0d, %s (no beat was due)", predict_beats + 1,
                              beat_difference('0, data));
        end
        continue;
      end
      if (moved && state.issue !== data) begin
        if (reason < 3) begin
          reason = 3;
          message = $sformatf("beat %0d, %s", predict_beats + 1, beat_difference(state.issue, data));
        end
        continue;
      end
      if (moved && state.issue_update && !output_empty) begin
        if (reason < 2) begin
          reason = 2;
          message = $sformatf("beat %0d, a beat with a tag update moved while stim_data held a beat (%032h)",
                              predict_beats + 1, data);
        end
        continue;
      end
      if (!moved && output_free && state.issue_valid && !state.issue_update && !relaxed) begin
        if (reason < 2) begin
          reason = 2;
          message = $sformatf("beat %0d, %s (stim_data free and no beat came)", predict_beats + 1,
                              beat_difference(state.issue, '0));
        end
        continue;
      end

      // a tag update with stim_data empty moves unless its bank is taken. the scrub can take a
      // bank only after an update to it since a core reset or the idle state, so only an
      // update's own write is known to block
      if (state.issue_valid && state.issue_update && output_empty && !relaxed) begin
        logic [2:0] bank;
        bit         taken;
        bank = update_bank_of(state.issue);
        taken = bank_granted_at(bank, cycle - 4);
        if (moved && taken) begin
          if (reason < 2) begin
            reason = 2;
            message = $sformatf("beat %0d, a beat with a tag update moved while bank %0d was taken by the update granted in cycle %0d",
                                predict_beats + 1, bank, cycle - 4);
          end
          continue;
        end
        if (!moved && !taken && !scrub_may_run[bank]) begin
          if (reason < 2) begin
            reason = 2;
            message = $sformatf("beat %0d, %s (a tag update to bank %0d, which no scrub can take yet, did not move)",
                                predict_beats + 1, beat_difference(state.issue, '0), bank);
          end
          continue;
        end
      end

      // branches at this edge: a stop on a mismatch, the next write of the generator's registers
      base = generator_edge(state, moved);
      write = state.writes_applied;
      forced = predict_stop_now && state.run && state.stop_enable;
      if (forced) stop_forced = 1;
      if (!forced) predict_add(base);
      if ((stop_possible || forced) && state.run && state.stop_enable) begin
        generator_t stopped;
        stopped = base;
        stopped.run = 1'b0;
        if (!forced) stopped.stop_edge = 32'(cycle);
        predict_add(stopped);
        if (write < predict_write_address.size() && edge_cycle >= predict_write_earliest[write])
          predict_add(predict_written(stopped, write));
      end
      if (!forced && write < predict_write_address.size() && edge_cycle >= predict_write_earliest[write])
        predict_add(predict_written(base, write));
    end

    // a write whose answer is on log_data has acted in every candidate
    for (int index = 0; index < predict_next_count; index++) begin
      int write;
      write = predict_next[index].writes_applied;
      if (write >= predict_due) continue;
      if (reason < 1) begin
        reason = 1;
        message = $sformatf("write of %04h to register %02h answered before it could act",
                            predict_write_data[write], predict_write_address[write]);
      end
      predict_next[index] = predict_next[predict_next_count - 1];
      predict_next_hash[index] = predict_next_hash[predict_next_count - 1];
      predict_next_count--;
      index--;
    end

    // the answer first on log_data in this cycle places the edge of its write
    if (predict_answer_low >= 0 && predict_due > 0 && predict_write_ordinal[predict_due - 1] == predict_answers - 1) begin
      int write;
      write = predict_due - 1;
      for (int index = 0; index < predict_next_count; index++) begin
        int write_edge;
        if (int'(predict_next[index].writes_applied) > write + 8) continue;
        write_edge = int'(predict_next[index].write_edge[write % 8]);
        if (write_edge >= predict_answer_low && write_edge <= cycle - 3) begin
          predict_next[index].write_edge[write % 8] = '0;
          continue;
        end
        if (reason < 1) begin
          reason = 1;
          message = $sformatf("write of %04h to register %02h acted at edge %0d, its answer first on log_data in cycle %0d places it %s",
                              predict_write_data[write], predict_write_address[write], write_edge, cycle,
                              (predict_answer_low > 0) ? $sformatf("at edge %0d", cycle - 3) :
                                                         $sformatf("by edge %0d", cycle - 3));
        end
        predict_next[index] = predict_next[predict_next_count - 1];
        predict_next_count--;
        index--;
      end
      if (predict_answer_low > 0) predict_exact_writes++;
      predict_remerge();
    end

    // a mismatch shown in this cycle confirms every stop up to this edge
    if (predict_mismatch_shown) begin
      for (int index = 0; index < predict_next_count; index++)
        if (predict_next[index].stop_edge <= 32'(cycle)) predict_next[index].stop_edge = '0;
      if (stop_forced) predict_exact_stops++;
      predict_remerge();
    end

    if (predict_failed) return;
    if (predict_next_count == 0) begin
      fail($sformatf("run %s: generator prediction, %s (%0d candidates)", test_name, message, predict_count));
      predict_failed = 1;
      return;
    end
    for (int index = 0; index < predict_next_count; index++) predict_state[index] = predict_next[index];
    predict_count = predict_next_count;
    if (predict_count > predict_candidates_max) predict_candidates_max = predict_count;
    if (moved) begin
      predict_beats++;
      for (int slot = 0; slot < 4; slot++)
        if (record_kind(data[32 * slot +: 32]) == 2'd1) predict_requests++;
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
    armed_cycle = 32'h7fff_ffff;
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
    predict_reset();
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
        if (invert_updates && is_update_op(record_op(pending_record[index])))
          pending_record[index][24] = 1'b1;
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

  // 64-bit FNV-1a over the cycle and the beat, a byte at a time
  function automatic longint unsigned digest_fold(longint unsigned digest, int at_cycle, logic [127:0] beat,
                                                  int bytes);
    logic [159:0] word;
    word = {beat, 32'(at_cycle)};
    for (int index = 0; index < bytes + 4; index++) begin
      digest ^= 64'(word[8 * index +: 8]);
      digest *= 64'h0000_0100_0000_01b3;
    end
    return digest;
  endfunction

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
      stim_present_time = now_units();
      stim_beats++;
      if (stim_capture && stim_captured.size() < 32) stim_captured.push_back(data);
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
            if (!scrub_may_run[granule_bank(record_granule(record))]) predict_exact_updates++;
            scrub_may_run[granule_bank(record_granule(record))] = 1'b1;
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
      digest_stim = digest_fold(digest_stim, cycle, data, 16);
      digest_stim_beats++;
    end
    if (valid && ready) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [31:0] record;
        record = data[32 * slot +: 32];
        if (record_kind(record) != 2'd1) continue;
        if (is_update_op(record_op(record))) last_update_time = now_units();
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
      digest_log = digest_fold(digest_log, cycle, 128'(data), 8);
      digest_log_beats++;
      if (data[63:62] == 2'd2) begin
        digest_answer = digest_fold(digest_answer, cycle, 128'(data), 8);
        digest_answer_beats++;
      end
      last_log_time = now_units();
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
      if (now_units() > beat_write_time[slot]) begin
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
    if (monitors_on && valid) last_stim_cycle = cycle;

    // the predictor steps one edge behind, once the beat of that edge is on stim_data. while the
    // core reset pin is low and before the block has reset, a beat may still be due
    if (monitors_on && log_valid_now && (!log_valid_last || log_ready_last) && log_data_now[63:62] == 2'd2)
      predict_answers++;

    // an answer that did not wait acted 3 edges before it shows, and a mismatch that went
    // straight stops at the edge of its first cycle. past the ring the ports tell neither
    predict_answer_low = -1;
    if (monitors_on && log_valid_now && (!log_valid_last || log_ready_last) && log_data_now[63:62] == 2'd2)
      predict_answer_low = (log_free_before && !(log_valid_last && log_data_last[63:62] == 2'd2)) ? cycle - 3 : 0;
    while (mismatch_shown_cycle.size() > 0 && mismatch_shown_cycle[0] < cycle - RING_WINDOW)
      void'(mismatch_shown_cycle.pop_front());
    while (log_held_cycle.size() > 0 && log_held_cycle[0] < cycle - RING_WINDOW) void'(log_held_cycle.pop_front());
    predict_mismatch_shown = monitors_on && log_valid_now && (!log_valid_last || log_ready_last) &&
                             log_data_now[63:62] == 2'd1;
    predict_stop_now = predict_mismatch_shown && !log_valid_last && !core_reset_pin_low &&
                       mismatch_shown_cycle.size() < RING_SHOWN && log_held_cycle.size() < RING_HELD;
    if (predict_mismatch_shown) mismatch_shown_cycle.push_back(cycle);
    if (sweep_on && cycle == sweep_base + SWEEP_FIRST_EDGE) sweep_edge_units[0] = now_units();
    if (sweep_on && cycle == sweep_base + SWEEP_FIRST_EDGE + 1) sweep_edge_units[1] = now_units();
    if (sweep_on && !core_reset_pin_low && log_valid_now && !log_valid_last) sweep_answer(log_data_now);
    if (predict_stop_now) sweep_count(log_data_now);
    if (log_valid_now && !log_ready_now) log_held_cycle.push_back(cycle);
    if (monitors_on && !predict_failed && !(core_reset_pin_low && core_epoch_flushed))
      predict_edge(valid && (!stim_valid_last || stim_ready_last), data, !stim_valid_last || stim_ready_last,
                   !stim_valid_last, core_reset_pin_low);
    if (predict_failed) finish_test();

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
      end else if (now_units() > stream_deadline[slot] + CORE_CYCLE && deferred_beat.size() == 0) begin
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
    if (sweep_on && !core_reset_pin_low &&
        cycle <= ((sweep_release >= 0) ? sweep_release : sweep_base + SWEEP_FIRST_EDGE) + SWEEP_LAST_CYCLE) begin
      if (valid) fail($sformatf("stim_valid high in cycle %0d after the release edge", cycle - sweep_base - SWEEP_FIRST_EDGE));
      if (log_valid_now) fail($sformatf("log_valid high in cycle %0d after the release edge", cycle - sweep_base - SWEEP_FIRST_EDGE));
    end

    stim_valid_last = valid;
    stim_ready_last = ready;
    stim_data_last = data;
    log_free_before = !log_valid_last || log_ready_last;
    log_valid_last = log_valid_now;
    log_ready_last = log_ready_now;
    log_data_last = log_data_now;

    // inputs change a quarter period after the edge, clear of any clock that a gate delays
    stim_ready <= #(CORE_CYCLE / 4 * unit_ns) monitors_on && !stim_hold && (fabric_outstanding < fabric_limit) &&
                  (core_random(100) < stim_ready_percent);
    log_ready <= #(CORE_CYCLE / 4 * unit_ns) monitors_on && !log_hold && (core_random(100) < log_ready_percent);
  end

  // trace clock

  function automatic void accept_beat(logic [127:0] data);
    int beat;
    int slot;
    int count;
    beats_accepted++;
    last_obs_time = now_units();
    beat = beat_tail;
    slot = beat % BEAT_RING;
    beat_write_time[slot] = now_units() + TRACE_CYCLE;
    beat_accept_time[slot] = now_units();
    beat_edges[slot] = 0;
    beat_ready[slot] = -1;
    beat_first[slot] = stream_tail;
    beat_taken[slot] = 0;
    beat_records[slot] = '0;
    beat_passed[slot] = 0;
    count = 0;
    for (int record_slot = 0; record_slot < 4; record_slot++) begin
      logic [31:0] record;
      int          index;
      record = data[32 * record_slot +: 32];
      if (record_kind(record) == 2'd0 || record_kind(record) == 2'd3) continue;
      beat_records[slot][record_slot] = 1'b1;
      index = stream_tail;
      stream_tail++;
      count++;
      stream_record[ring(index)] = record;
      stream_beat[ring(index)] = beat;
      stream_state[ring(index)] = WAITING;
      stream_matched[ring(index)] = 0;
      stream_clean[ring(index)] = 0;
      stream_candidate_count[ring(index)] = 0;
      stream_deadline[ring(index)] = 0;
      stream_discard[ring(index)] = record_kind(record) == 2'd1 && !stream_armed;
      if (record_kind(record) == 2'd2 && record[29] && record[23:16] == 8'h00 && record[0])
        stream_armed = 1;
      if (record_kind(record) == 2'd2) predict_config(record);
      if (record_kind(record) == 2'd2 && record == pause_record) pause_accept_time = now_units();
      if (record == marked_record) marked_accept_time = now_units();
      if (record_kind(record) == 2'd1 && !stream_discard[ring(index)]) begin
        completions_by_agent[record_agent(record)]++;
        bucket_add(index);
        if (obs_current_probe) probe_queue.push_back(index);
      end
      if (record_kind(record) == 2'd1 && obs_current_issue[record_slot] > 0) begin
        real trip;
        if (fabric_outstanding > 0) fabric_outstanding--;
        trip = real'(obs_present_time - obs_current_issue[record_slot]) / CORE_CYCLE;
        if (trip > round_trip_max && !stream_discard[ring(index)]) round_trip_max = trip;
      end
      if (stream_tail - consume_head >= RING - 16) fail("stream ring overflow in the bench");
    end
    beat_count[slot] = count;
    beat_tail++;
    if (obs_current_probe && count > 0)
      plan_probe(beat_first[slot], count, now_units() + 2 * TRACE_CYCLE + 3 * CORE_CYCLE + DEADLINE_SLACK);
    if (sweep_on && !sweep_first_beat) begin
      longint by_units;
      by_units = sweep_edge_units[(sweep_release >= 0) ? sweep_release - sweep_base - SWEEP_FIRST_EDGE : 0] +
                 SWEEP_ACCEPT_BY * CORE_CYCLE;
      sweep_first_beat = 1;
      for (int record_slot = 0; record_slot < 4; record_slot++) begin
        logic [1:0] kind;
        kind = record_kind(data[32 * record_slot +: 32]);
        if (kind == 2'd0 || kind == 2'd3) continue;
        sweep_config_first = kind == 2'd2 && sweep_edge_units[0] >= 0 && now_units() < by_units;
        break;
      end
    end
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
    for (int slot = 0; slot < 4; slot++) obs_current_issue[slot] = 0;
    obs_current_probe = 0;
    if (special_queue.size() > 0 && (obs_queue.size() == 0 || obs_hold)) begin
      obs_current_probe = special_probe.pop_front();
      return special_queue.pop_front();
    end
    if (obs_hold) return data;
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
           now_units() - last_beacon_time >= beacon_cycles * CORE_CYCLE;
  endfunction

  function automatic logic [31:0] beacon();
    logic [1:0]  op;
    logic [3:0]  tag;
    logic [12:0] granule;
    last_beacon_time = now_units();
    beacons_sent++;
    crafted_seq++;
    op = 2'd2 + 2'(trace_random(2));
    tag = 4'(trace_random(16));
    granule = 13'(trace_random(8192));
    return make_completion(3'd7, op, 1'b1, tag, granule, 7'(crafted_seq));
  endfunction

  always @(posedge clk_trace) begin
    bit accepted;
    accepted = obs_valid && obs_ready;
    trace_cycle++;
    if (accepted) begin
      digest_obs = digest_fold(digest_obs, trace_cycle, obs_data, 16);
      digest_obs_beats++;
    end
    if (idle_watch && obs_valid) fail("a beat was offered on obs in the idle window");
    if (accepted) begin
      if (core_reset_pin_low && now_units() > core_reset_assert_time + 3 * TRACE_CYCLE)
        fail("observation beat accepted during core reset");
      else if (!trace_rst_n && now_units() > trace_reset_assert_time + 3 * TRACE_CYCLE)
        fail("observation beat accepted during trace reset");
      if (!core_reset_pin_low) accept_beat(obs_data);
    end
    if (obs_ready === 1'b1 && !trace_rst_n && now_units() > trace_reset_assert_time + 3 * TRACE_CYCLE)
      fail("obs_ready high during trace reset");
    if (obs_ready === 1'b1 && core_reset_pin_low && now_units() > core_reset_assert_time + 3 * TRACE_CYCLE)
      fail("obs_ready high during core reset");
    if (obs_ready_due && trace_rst_n && core_rst_n &&
        now_units() > trace_reset_release_time + 8 * TRACE_CYCLE + 8 * CORE_CYCLE + DEADLINE_SLACK) begin
      if (obs_ready !== 1'b1) fail("obs_ready did not rise within 8 trace and 8 core cycles");
      obs_ready_due = 0;
    end
    if (obs_ready === 1'b1) obs_ready_due = 0;
    if (obs_ready === 1'b1 && !core_reset_pin_low) sweep_rise(now_units() - TRACE_CYCLE);

    if (!obs_valid || accepted) begin
      logic [127:0] data;
      data = '0;
      if (trace_random(100) >= obs_gap_percent) data = build_beat();
      if (data != '0) begin
        obs_valid <= #(TRACE_CYCLE / 4 * unit_ns) 1'b1;
        obs_data <= #(TRACE_CYCLE / 4 * unit_ns) data;
        obs_present_time = now_units();
      end else begin
        obs_valid <= #(TRACE_CYCLE / 4 * unit_ns) 1'b0;
        obs_data <= #(TRACE_CYCLE / 4 * unit_ns) '0;
      end
    end
  end

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) core_edge();
  endtask

  task automatic send_config(logic write, logic [7:0] address, logic [15:0] data);
    logic [4:0] filler;
    filler = 5'(test_random(32));
    if (!write) data = 16'(test_random(65536));
    obs_queue.push_back(make_config(write, filler, address, data));
    obs_queue_issue.push_back(0);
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
      core_edge();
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
      core_edge();
      waited++;
    end
    if (waited >= limit) begin
      fail("the block did not drain");
      show_state();
    end
    fabric_outstanding = 0;
  endtask

  // everything home after a pause, with stim_ready and log_ready held high
  task automatic wait_home();
    int waited;
    waited = 0;
    while (waited < 20000 && (stim_valid || pending_record.size() > 0 || obs_queue.size() > 0 ||
                              special_queue.size() > 0 || obs_valid || log_valid ||
                              consume_head < stream_tail || deferred_beat.size() > 0)) begin
      core_edge();
      waited++;
    end
    if (waited >= 20000) begin
      fail("the block did not drain after the pause");
      show_state();
    end
    fabric_outstanding = 0;
  endtask

  // latest event plus its bound (Hondara-MTX interface, Idle state). the answer to the pausing
  // write stands for the write leaving the verdict stage, which it follows by at least three
  // cycles. held_cycles adds cycles in which the tick may have stood still to the scrub's bound
  function automatic longint idle_bound(int held_cycles);
    int     scrub_cycles;
    longint idle_start;
    scrub_cycles = (register_value[8'h01] + 1) * register_value[8'h02] + 1032 + held_cycles;
    idle_start = pause_answer_time + 8 * CORE_CYCLE;
    if (last_obs_time + 64 * CORE_CYCLE > idle_start) idle_start = last_obs_time + 64 * CORE_CYCLE;
    if (last_log_time + 4 * CORE_CYCLE > idle_start) idle_start = last_log_time + 4 * CORE_CYCLE;
    if (last_update_time + scrub_cycles * CORE_CYCLE > idle_start)
      idle_start = last_update_time + scrub_cycles * CORE_CYCLE;
    $display("idle: pause answered at %0.3f ns, last obs beat %0.3f ns, last log beat %0.3f ns,",
             pause_answer_time * unit_ns, last_obs_time * unit_ns, last_log_time * unit_ns);
    $display("  last beat with an update %0.3f ns, scrub bound %0d cycles", last_update_time * unit_ns,
             scrub_cycles);
    return idle_start;
  endfunction

  function automatic void prepare_pause();
    stim_ready_percent = 100;
    fabric_limit = RING;
    log_hold = 0;
    log_ready_percent = 100;
    pause_accept_time = -1;
    pause_answer_time = -1;
  endfunction

  // pause with stim_ready and log_ready held high, wait out the idle-state bound, then stay idle
  task automatic pause_to_idle(int idle_cycles);
    int     waited;
    longint idle_start;

    prepare_pause();
    write_register(8'h00, 16'd0);
    pause_record = obs_queue[obs_queue.size() - 1];
    waited = 0;
    while (pause_accept_time < 0 && waited < 20000) begin
      core_edge();
      waited++;
    end
    if (pause_accept_time < 0) fail("the pausing write was not accepted on obs");
    $display("FIGURE load_end_ns %0.0f", pause_accept_time * unit_ns);
    $display("FIGURE drain_start_ns %0.0f", pause_accept_time * unit_ns);
    wait_answers();
    wait_home();

    idle_start = idle_bound(0);
    wait_units(idle_start - now_units());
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

  task automatic core_reset_pulse(longint length);
    longint release_time;
    core_reset_assert_time = now_units();
    core_reset_assert_cycle = cycle;
    core_reset_pin_low = 1;
    core_epoch_flushed = 0;
    core_rst_n = 1'b0;
    release_time = now_units() + length;
    resets_core++;
    wait (core_epoch_flushed);
    wait_units(AFTER_EDGE);
    read_register(8'h07);
    wait_units(release_time - now_units());
    core_rst_n = 1'b1;
    core_reset_pin_low = 0;
    core_reset_release_cycle = cycle;
    sweep_begin();
    model_live_from = cycle + RESET_SYNC;
    model_init_done = cycle + RESET_SYNC + INIT_CYCLES;
    model_tick = 0;
    prescale_count = 0;
    last_anchor_cycle = cycle;
    trace_edge();
    if (obs_valid) resets_with_beat++;
  endtask

  task automatic trace_reset_pulse(longint length);
    trace_reset_assert_time = now_units();
    trace_rst_n = 1'b0;
    resets_trace++;
    // the planned release, so that a core pulse ending in the same time step sees it whatever the
    // order of the two threads
    trace_release_plan = now_units() + length;
    if (edge_time(trace_release_plan)) trace_release_plan += AFTER_EDGE;
    if (core_rst_n) read_register(8'h07);
    wait_units(length);
    trace_rst_n = 1'b1;
    trace_reset_release_time = now_units();
    obs_ready_due = (beat_head >= beat_tail) && lane_count == 0;
    trace_edge();
    if (obs_valid) resets_with_beat++;
  endtask

  // the release edge is the eighth or ninth core edge after the pin is seen high, with the trace
  // side out of reset first
  function automatic void sweep_begin();
    sweep_on = trace_rst_n || trace_release_plan == now_units();
    sweep_base = cycle;
    sweep_release = -1;
    sweep_edge_units = '{-1, -1};
    sweep_first_beat = 0;
    sweep_config_first = 0;
    sweep_answer_seen = 0;
    sweep_rise_seen = 0;
  endfunction

  // rising trace edges fall half a trace period after the start
  function automatic longint third_trace_edge(longint after_units);
    longint first;
    first = (after_units - TRACE_START - TRACE_HALF) / TRACE_CYCLE + 1;
    return TRACE_START + TRACE_HALF + (first + 2) * TRACE_CYCLE;
  endfunction

  // obs_ready rises at the third trace edge after the release edge, which tells the two apart
  // where they fall in different trace cycles
  function automatic void sweep_rise(longint rise_units);
    bit early;
    bit late;
    if (!sweep_on || sweep_rise_seen || sweep_edge_units[1] < 0) return;
    sweep_rise_seen = 1;
    early = third_trace_edge(sweep_edge_units[0]) == rise_units;
    late = third_trace_edge(sweep_edge_units[1]) == rise_units;
    if (!early && !late)
      fail($sformatf("obs_ready rose at %0d units, not at the third trace edge after the release edge", rise_units));
    if (early != late) sweep_release = sweep_base + (late ? SWEEP_FIRST_EDGE + 1 : SWEEP_FIRST_EDGE);
  endfunction

  // the first answer after the sweep, for a configuration record sent first and in time
  function automatic void sweep_answer(logic [63:0] beat);
    int early;
    early = sweep_base + SWEEP_FIRST_EDGE + SWEEP_LAST_CYCLE + 1;
    if (!sweep_on || sweep_answer_seen) return;
    sweep_answer_seen = 1;
    if (!sweep_config_first) return;
    if (beat[63:62] != 2'd2)
      fail($sformatf("first log beat after the sweep is %016h, not the answer to the first record", beat));
    else if (sweep_release >= 0 && cycle != sweep_release + SWEEP_LAST_CYCLE + 1)
      fail($sformatf("first answer after the sweep in cycle %0d after the release edge, expected %0d",
                     cycle - sweep_release, SWEEP_LAST_CYCLE + 1));
    else if (cycle != early && cycle != early + 1)
      fail($sformatf("first answer after the sweep %0d cycles after core_rst_n was seen high, expected %0d or %0d",
                     cycle - sweep_base - 1, early - sweep_base - 1, early - sweep_base));
    else sweep_exact_answers++;
  endfunction

  // a mismatch that went straight was judged two cycles before it shows, and the cycle count is
  // 0 in the first cycle of the sweep
  function automatic void sweep_count(logic [63:0] beat);
    int release_edge;
    bit matched;
    if (!sweep_on) return;
    matched = 0;
    for (int late = 0; late < 2; late++) begin
      release_edge = sweep_base + SWEEP_FIRST_EDGE + late;
      if (sweep_release >= 0 && release_edge != sweep_release) continue;
      if (beat[7:0] == 8'(cycle - release_edge - 3)) matched = 1;
    end
    if (!matched)
      fail($sformatf("mismatch %016h on log_data in cycle %0d carries cycle count %0d, expected %0d%s", beat,
                     cycle, beat[7:0], {8'(cycle - ((sweep_release >= 0) ? sweep_release : sweep_base + SWEEP_FIRST_EDGE) - 3)},
                     (sweep_release >= 0) ? "" : " or one less"));
    else sweep_exact_counts++;
  endfunction

  // host duty after a core reset, fabric drained and every tag back to 0
  task automatic host_start();
    int waited;
    waited = 0;
    while ((pending_record.size() > 0 || obs_queue.size() > 0 || obs_valid) && waited < 20000) begin
      core_edge();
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
    for (int address = 8'h0d; address <= 8'h0f; address++) read_register(8'(address));
    wait_answers();
  endtask

  // logged and dropped once the log has drained
  task automatic check_log_counters();
    longint must_missing;
    longint may_missing;
    longint logged;
    longint dropped_low;
    longint dropped_high;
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
    read_register(8'h0f);
    wait_answers();
    logged = logged_base + mismatches_received_epoch();
    if (longint'(last_answer[8'h09]) != saturated(logged) || last_answer[8'h0f][9] != (logged > COUNT_MAX))
      fail($sformatf("LOGGED is %0d with flag %0d, %0d mismatches came out after a write of %0d",
                     last_answer[8'h09], last_answer[8'h0f][9], mismatches_received_epoch(), logged_base));
    dropped_low = dropped_base + must_missing;
    dropped_high = dropped_low + may_missing;
    if (!in_count_range(last_answer[8'h08], dropped_low, dropped_high) ||
        (last_answer[8'h0f][8] && dropped_high <= COUNT_MAX) || (!last_answer[8'h0f][8] && dropped_low > COUNT_MAX))
      fail($sformatf("DROPPED is %0d with flag %0d, %0d mismatches surely missing and %0d perhaps after a write of %0d",
                     last_answer[8'h08], last_answer[8'h0f][8], must_missing, may_missing, dropped_base));
    $display("log: %0d mismatches out, %0d dropped, %0d surely missing, %0d perhaps",
             mismatches_received_epoch(), last_answer[8'h08], must_missing, may_missing);
  endtask

  function automatic int mismatches_received_epoch();
    return mismatches_received - mismatches_epoch_start;
  endfunction

  task automatic reset_log_counters();
    preset_log_counters(16'd0, 16'd0);
  endtask

  task automatic preset_log_counters(logic [15:0] dropped, logic [15:0] logged);
    write_register(8'h08, dropped);
    write_register(8'h09, logged);
    wait_answers();
    logged_base = logged;
    dropped_base = dropped;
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
    predict_reset();
    core_reset_pin_low = 1;
    core_epoch_flushed = 1;
    core_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    core_reset_assert_time = now_units();
    trace_reset_assert_time = now_units();
    repeat (20) trace_edge();
    trace_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_reset_pin_low = 0;
    monitors_on = 1;
    core_reset_release_cycle = cycle;
    sweep_begin();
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
    $display("PREDICT beats=%0d requests=%0d candidates_max=%0d", predict_beats, predict_requests,
             predict_candidates_max);
    $display("EXACT writes=%0d stops=%0d first_updates=%0d sweep_answers=%0d counts=%0d", predict_exact_writes,
             predict_exact_stops, predict_exact_updates, sweep_exact_answers, sweep_exact_counts);
    if (predict_beats == 0 && !predict_failed && test_name != "saturate" && test_name != "stop")
      fail($sformatf("run %s: no stimulus beat was predicted", test_name));
    $display("DIGEST stim %016h %0d obs %016h %0d log %016h %0d answer %016h %0d", digest_stim,
             digest_stim_beats, digest_obs, digest_obs_beats, digest_log, digest_log_beats, digest_answer,
             digest_answer_beats);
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
    logic [7:0] row;
    row = 8'(128 + test_random(128));
    return {row, 3'(bank), 2'(test_random(4))};
  endfunction

  // four certain mismatches on four banks
  function automatic logic [127:0] mismatch_beat();
    logic [127:0] data;
    int           first_bank;
    first_bank = test_random(8);
    for (int slot = 0; slot < 4; slot++) begin
      logic [12:0] granule;
      logic [1:0]  op;
      granule = quiet_granule((first_bank + 2 * slot) % 8);
      case (test_random(3))
        0: data[32 * slot +: 32] = crafted(2'(test_random(2)), 1'b1, 4'd0, granule);
        1: begin
          op = 2'd2 + 2'(test_random(2));
          data[32 * slot +: 32] = crafted(op, 1'b1, 4'(test_random(16)), granule);
        end
        default: begin
          op = 2'(test_random(2));
          data[32 * slot +: 32] = crafted(op, 1'b0, 4'd1 + 4'(test_random(15)), granule);
        end
      endcase
    end
    return data;
  endfunction

  // a certain mismatch alone in its beat, on a quiet granule of one bank
  function automatic logic [127:0] single_mismatch_beat(int bank);
    logic [127:0] data;
    int           record_slot;
    logic [1:0]   op;
    logic [3:0]   tag;
    data = '0;
    record_slot = test_random(4);
    op = 2'(test_random(2));
    tag = 4'd1 + 4'(test_random(15));
    data[32 * record_slot +: 32] = crafted(op, 1'b0, tag, quiet_granule(bank));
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
      core_edge();
      waited++;
    end
    log_hold = 0;
    log_ready_percent = 100;
    repeat (test_random(3)) trace_edge();
    wait_units(test_random(16) * TRACE_CYCLE / 16);
    // one call alone, since Verilator also runs the function of the branch not taken
    if (bank < 0) send_beat(mismatch_beat(), 1'b1);
    else send_beat(single_mismatch_beat(bank), 1'b1);
    wait_cycles(40);
    beacon_cycles = beacons;
  endtask

  task automatic wait_stim_idle(int limit = 5000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 32 && waited < limit) begin
      core_edge();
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
      read_register(random_counter());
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

    held_dispatch();
  endtask

  // held dispatch and the tick

  function automatic logic [127:0] lone_record(logic [31:0] record, int place = 0);
    logic [127:0] data;
    data = '0;
    data[32 * place +: 32] = record;
    return data;
  endfunction

  function automatic logic [31:0] quiet_load(int bank = -1);
    if (bank < 0) bank = test_random(8);
    return crafted(2'd0, 1'b0, 4'd0, quiet_granule(bank));
  endfunction

  function automatic logic [31:0] reserved_record();
    int bits;
    bits = test_random(32'h4000_0000);
    return {2'd3, 30'(bits)};
  endfunction

  function automatic logic [127:0] filler_beat();
    return lone_record(reserved_record());
  endfunction

  // a tag update's completion reported as faulting, whose mismatch beat gives the tick and cycle
  function automatic logic [31:0] phase_record();
    logic [31:0] record;
    record = stop_record();
    while (phase_wanted.exists(record)) record = stop_record();
    phase_wanted[record] = 1;
    return record;
  endfunction

  // a read, then two samples that dispatch takes in the next two cycles. the two samples lie
  // one prescaler count apart and the next unit's three counts further on, so over eight units
  // at PRESCALE 8 the step falls between the two samples of one unit
  task automatic send_phase_unit(ref logic [31:0] samples [$]);
    logic [31:0] first;
    logic [31:0] second;
    send_beat(lone_record(beat_config(1'b0, 8'h07, 16'd0)));
    first = phase_record();
    send_beat(lone_record(first));
    send_beat(lone_record(reserved_record()));
    second = phase_record();
    send_beat(lone_record(second));
    samples.push_back(first);
    samples.push_back(second);
  endtask

  // cycles in (first, last] that the tick model counted toward a step
  function automatic int running_cycles(int first, int last);
    int count;
    count = 0;
    for (int at_cycle = first + 1; at_cycle <= last; at_cycle++) count += tick_counted[at_cycle % TICK_HISTORY];
    return count;
  endfunction

  function automatic int tick_from_phase(int reference_cycle, int reference_tick, int phase, int prescale,
                                         int at_cycle);
    return (reference_tick + (phase + running_cycles(reference_cycle, at_cycle)) / prescale) & 127;
  endfunction

  function automatic int stream_index_of(logic [31:0] record);
    for (int index = stream_tail - 1; index >= epoch_first && index > stream_tail - RING; index--)
      if (stream_record[ring(index)] == record) return index;
    return -1;
  endfunction

  // the counted cycles depend on no arrival time and no bank slot. records wait wherever the
  // scrub may take a slot from the lanes, a group with nothing waiting behind it uses banks
  // without a scrub, and a stretch without waiting records ends with two reads in one beat, so
  // that the second waits from the cycle in which the first is taken
  task automatic held_dispatch();
    localparam logic [7:0] RACE_COUNT = 8'h40 + 8 * 7 + 2;
    localparam int PRESCALE = 8;
    localparam int WINDOW = 10;
    logic [31:0] pins_before [$];
    logic [31:0] pins_after [$];
    logic [31:0] racers [$];
    int          forms;
    int          history_start;
    int          answers_target;
    int          quiet;
    int          waited;
    int          phases;
    int          phase;
    int          reference_cycle;
    int          reference_tick;
    int          misses;
    int          offset_worst;
    logic [15:0] count_before;
    logic [7:0]  banks;

    forms = 7;
    void'($value$plusargs("hold_forms=%d", forms));
    inject_per_mille = 0;
    beacon_cycles = 0;
    obs_gap_percent = 0;
    log_ready_percent = 100;
    stim_ready_percent = 100;
    fabric_limit = RING;
    configure(WINDOW, PRESCALE, 16'h000f, 16'h0e0c, 16'h00ff, 16'(seed * 97 + 5));
    read_register(RACE_COUNT);
    wait_answers();
    count_before = last_answer[RACE_COUNT];
    settle(16);

    // only the case's own beats reach the block, and three reads build the backlog
    obs_hold = 1;
    history_start = history_tail;
    for (int index = 0; index < 3; index++) send_beat(lone_record(beat_config(1'b0, 8'h07, 16'd0)));
    for (int unit = 0; unit < 8; unit++) send_phase_unit(pins_before);

    // a burst of tag updates from every agent, one request a beat, then 40 reads one to a beat
    if (forms[0]) begin
      send_beat(lone_record(beat_config(1'b1, 8'h00, 16'h0001)));
      send_beat(lone_record(beat_config(1'b0, 8'h07, 16'd0)));
      send_beat(lone_record(beat_config(1'b1, 8'h00, 16'h0000)));
      answers_target = configs_sent;
      for (int index = 0; index < 40; index++) send_beat(lone_record(beat_config(1'b0, 8'h07, 16'd0)));

      waited = 0;
      quiet = 0;
      while (waited < 2000 && (configs_checked < answers_target || quiet < 16)) begin
        core_edge();
        quiet = stim_valid ? 0 : quiet + 1;
        waited++;
      end
      if (special_queue.size() < 8) fail("held dispatch: the reads ran out before the race was queued");

      // loads with the prior tag of each granule that one update retagged
      banks = '0;
      for (int back = history_start; back < history_tail && racers.size() < 4; back++) begin
        logic [12:0] granule;
        logic [15:0] entry;
        granule = 13'(history_granule[back % UPDATE_HISTORY]);
        if (shadow_count[granule] != 1 || banks[granule_bank(granule)]) continue;
        entry = entry_of(shadow_state[granule][0]);
        if (entry_flag(entry) || entry_prior(entry) == entry_current(entry)) continue;
        banks[granule_bank(granule)] = 1'b1;
        racers.push_back(crafted(2'd0, 1'b0, entry_prior(entry), granule));
      end
      if (racers.size() == 0) begin
        fail("held dispatch: no tag update opened a window to race");
      end else begin
        logic [127:0] data;
        data = '0;
        foreach (racers[i]) data[32 * i +: 32] = racers[i];
        send_beat(data);
      end
    end

    // a read in a beat of its own, beats of empty and reserved records, then loads
    if (forms[1]) begin
      for (int instance_index = 0; instance_index < 8; instance_index++) begin
        logic [127:0] data;
        int           first_bank;
        send_beat(lone_record(beat_config(1'b0, 8'h07, 16'd0)));
        data = '0;
        data[31:0] = reserved_record();
        data[95:64] = reserved_record();
        send_beat(data);
        send_beat(lone_record(reserved_record()));
        first_bank = test_random(8);
        for (int slot = 0; slot < 4; slot++)
          data[32 * slot +: 32] = crafted(2'd0, 1'b0, 4'd0, quiet_granule((first_bank + 2 * slot) % 8));
        send_beat(data);
      end
    end

    if (forms[2]) begin
      // one empty beat, and the records of the next six beats at one place with no reserved one
      for (int place = 0; place < 2; place++) begin
        logic [127:0] data;
        send_beat(lone_record(beat_config(1'b0, 8'h07, 16'd0), place));
        data = '0;
        data[31:0] = reserved_record();
        data[95:64] = reserved_record();
        send_beat(data);
        send_beat(lone_record(quiet_load(), place));
        for (int pair = 0; pair < 3; pair++) begin
          send_beat(lone_record(beat_config(1'b0, 8'h07, 16'd0), place));
          send_beat(lone_record(quiet_load(), place));
        end
      end

      // a group on one bank with only reserved records behind it, then loads waiting behind such
      // a group. banks 4 to 7 had no update since their scrub stopped, so a group takes four cycles
      send_beat(lone_record(beat_config(1'b0, 8'h07, 16'd0)));
      send_beat(lone_record(reserved_record(), 2));
      send_beat(one_bank_beat(4 + test_random(4)));
      for (int index = 0; index < 9; index++) send_beat(filler_beat());
      send_beat({64'd0, beat_config(1'b0, 8'h07, 16'd0), beat_config(1'b0, 8'h07, 16'd0)});
      begin
        logic [127:0] data;
        int           bank;
        bank = test_random(4);
        send_beat(one_bank_beat(4 + bank));
        data = '0;
        data[31:0] = quiet_load(4 + (bank + 1) % 4);
        data[63:32] = quiet_load(4 + (bank + 2) % 4);
        send_beat(data);
      end
      for (int index = 0; index < 9; index++) send_beat(filler_beat());
      send_beat({64'd0, beat_config(1'b0, 8'h07, 16'd0), beat_config(1'b0, 8'h07, 16'd0)});
    end

    for (int unit = 0; unit < 8; unit++) send_phase_unit(pins_after);
    send_beat(lone_record(beat_config(1'b0, RACE_COUNT, 16'd0)));
    wait_answers();
    wait_cycles(16);
    obs_hold = 0;

    // the phase at the first sample, from the samples before the sequence
    misses = 0;
    offset_worst = 0;
    for (int side = 0; side < 2; side++)
      for (int index = 0; index < ((side == 0) ? pins_before.size() : pins_after.size()); index++) begin
        logic [31:0] record;
        int          offset;
        record = (side == 0) ? pins_before[index] : pins_after[index];
        if (!phase_cycle.exists(record)) begin
          misses++;
          continue;
        end
        offset = phase_cycle[record] - phase_model_cycle[record];
        if (offset < 0) offset = -offset;
        if (offset > offset_worst) offset_worst = offset;
      end
    if (misses > 0) begin
      fail($sformatf("held dispatch: %0d samples gave no tick", misses));
      return;
    end
    reference_cycle = phase_cycle[pins_before[0]];
    reference_tick = phase_tick[pins_before[0]];
    phases = 0;
    phase = 0;
    for (int candidate = 0; candidate < PRESCALE; candidate++) begin
      bit fits;
      fits = 1;
      foreach (pins_before[i])
        if (tick_from_phase(reference_cycle, reference_tick, candidate, PRESCALE, phase_cycle[pins_before[i]]) !=
            phase_tick[pins_before[i]])
          fits = 0;
      if (fits) begin
        phases++;
        phase = candidate;
      end
    end
    $display("held dispatch: forms %0d, %0d phases fit the samples before, sample verdicts within %0d cycles of the model",
             forms, phases, offset_worst);
    if (phases != 1) begin
      fail($sformatf("held dispatch: %0d prescaler phases fit the %0d samples before the sequence", phases,
                     pins_before.size()));
      return;
    end

    // every sample after the sequence, from that phase and the cycles counted since
    misses = 0;
    foreach (pins_after[i]) begin
      int at_cycle;
      int expected;
      at_cycle = phase_cycle[pins_after[i]];
      expected = tick_from_phase(reference_cycle, reference_tick, phase, PRESCALE, at_cycle);
      if (i == 0)
        $display("held dispatch: tick %0d in cycle %0d before the sequence, %0d in cycle %0d after it, %0d expected from %0d counted cycles",
                 phase_tick[pins_before[pins_before.size() - 1]], phase_cycle[pins_before[pins_before.size() - 1]],
                 phase_tick[pins_after[i]], at_cycle, expected, running_cycles(reference_cycle, at_cycle));
      if (expected == phase_tick[pins_after[i]]) continue;
      if (misses == 0)
        fail($sformatf("held dispatch: sample %08h judged in cycle %0d carries tick %0d, expected %0d (count %0d of %0d in cycle %0d at tick %0d, %0d cycles counted since)",
                       pins_after[i], at_cycle, phase_tick[pins_after[i]], expected, phase, PRESCALE,
                       reference_cycle, reference_tick, running_cycles(reference_cycle, at_cycle)));
      misses++;
    end
    if (misses > 1)
      fail($sformatf("held dispatch: %0d of the %0d samples after the sequence carry another tick", misses,
                     pins_after.size()));

    // each race by the documents' tick, its stamp and verdict tick from the same phase
    foreach (racers[i]) begin
      logic [12:0] granule;
      logic [15:0] entry;
      logic [2:0]  verdict_class;
      int          index;
      int          update_cycle;
      int          verdict_cycle;
      int          stamp;
      int          verdict_tick;
      granule = record_granule(racers[i]);
      index = stream_index_of(racers[i]);
      update_cycle = int'(shadow_state[granule][0][47:16]);
      if (index < 0 || update_cycle <= reference_cycle) begin
        fail($sformatf("held dispatch: race %08h not found in the stream or retagged too early", racers[i]));
        continue;
      end
      verdict_cycle = stream_grant[ring(index)] + 4;
      stamp = tick_from_phase(reference_cycle, reference_tick, phase, PRESCALE, update_cycle);
      verdict_tick = tick_from_phase(reference_cycle, reference_tick, phase, PRESCALE, verdict_cycle);
      entry = {shadow_state[granule][0][15:7], 7'(stamp)};
      verdict_class = judge(entry, 7'(verdict_tick), 7'(WINDOW), record_tag(racers[i]), record_op(racers[i]),
                            record_fault(racers[i]));
      $display("held dispatch: race %08h on entry %04h (update in cycle %0d), verdict in cycle %0d at tick %0d, age %0d, class %0d",
               racers[i], entry, update_cycle, verdict_cycle, verdict_tick, (verdict_tick - stamp) & 127,
               verdict_class);
      if (verdict_class != 3'd2)
        fail($sformatf("held dispatch: race %08h has class %0d by the documents' tick, so the case tests nothing",
                       racers[i], verdict_class));
      if (record_logged(racers[i]))
        fail($sformatf("held dispatch: race %08h was logged as a mismatch", racers[i]));
    end
    $display("held dispatch: COUNT of agent 7 class 2 from %0d to %0d for %0d races", count_before,
             last_answer[RACE_COUNT], racers.size());
    if (last_answer[RACE_COUNT] != count_before + 16'(racers.size()))
      fail($sformatf("held dispatch: COUNT of agent 7 class 2 went from %0d to %0d for %0d races", count_before,
                     last_answer[RACE_COUNT], racers.size()));

    drain();
    read_all_counters();
    check_log_counters();
  endtask

  task automatic send_hot_load(logic [12:0] granule);
    logic [3:0] tag;
    logic [1:0] op;
    case (test_random(3))
      0: tag = fabric_tag[granule];
      1: tag = entry_prior(shadow_state[granule][0][15:0]);
      default: tag = 4'(test_random(16));
    endcase
    op = 2'(test_random(2));
    obs_queue.push_back(crafted(op, 1'(test_random(2)), tag, granule));
    obs_queue_issue.push_back(0);
  endtask

  // one certain mismatch that needs no bank, and the tick and cycle at its verdict
  task automatic tick_sample(output int verdict_cycle, output int tick);
    logic [31:0] record;
    int          waited;
    record = crafted(2'd3, 1'b1, 4'd0, 13'd9);
    sample_wanted = record;
    obs_queue.push_back(record);
    obs_queue_issue.push_back(0);
    waited = 0;
    while (sample_record != record && waited < 5000) begin
      core_edge();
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
        obs_queue_issue.push_back(0);
        obs_queue.push_back(crafted(2'd1, 1'b1, other, 13'(granule)));
        obs_queue_issue.push_back(0);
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
        core_edge();
        if (test_random(3) == 0) send_hot_load(13'(test_random(65536)) & mask[12:0]);
      end
      write_register(8'h00, 16'd0);
      wait_answers();
      wait_stim_idle();
      for (int agent = 0; agent < 8; agent++) agent_seq_known[agent] = 0;
      // closed windows between bursts
      for (int step = 0; step < 250; step++) begin
        core_edge();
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
    for (int address = 0; address <= 8'h0f; address++) read_register(8'(address));
    for (int address = 8'h40; address <= 8'h7f; address++) read_register(8'(address));
    unmapped = '{8'h10, 8'h20, 8'h1f, 8'h3f, 8'h45, 8'h47, 8'h7d, 8'h80, 8'hc0, 8'hff};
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
    for (int address = 8'h0d; address <= 8'h0f; address++) write_register(8'(address), 16'hffff);
    for (int address = 0; address <= 8'h0f; address++) read_register(8'(address));
    wait_answers();

    // counter presets just below saturation
    for (int agent = 0; agent < 8; agent++)
      for (int class_index = 0; class_index < 5; class_index++)
        write_register(8'h40 + 8 * agent + class_index, 16'hfff0 + 16'(test_random(16)));
    write_register(8'h0a, 16'hfff0 + 16'(test_random(16)));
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
      read_register(random_counter());
      if (step % 8 == 0) read_register(8'h07);
      wait_cycles(40 + test_random(60));
    end

    // a narrower window lands between records in flight
    // The rule is checked for the wide window first, since the records
    // behind the write are judged with the narrow one alone.
    print_window_rule(40, 16);
    write_register(8'h01, 16'd8);
    round_trip_max = 0.0;
    for (int step = 0; step < 40; step++) begin
      read_register(random_counter());
      wait_cycles(40 + test_random(60));
    end

    // SEED written while running, so the stream starts again from sequence number 0
    for (int step = 0; step < 3; step++) begin
      write_register(8'h06, 16'(seed * 41 + 9 * step));
      wait_answers();
      wait_cycles(100 + test_random(100));
    end
    drain();
    read_all_counters();
    check_log_counters();
    print_window_rule(8, 16);
    saturated_count();

    seed_reload();
    read_all_counters();
    check_log_counters();
  endtask

  // counters that surely went past 0xffff after the presets, whose flags the reads have checked
  function automatic void saturated_count();
    int counters;
    counters = 0;
    for (int address = 8'h08; address <= 8'h7f; address++)
      if (is_counter_address(8'(address)) && flag_must(8'(address))) counters++;
    $display("saturation: %0d counters surely stopped at 0xffff with their flags set", counters);
    if (counters == 0) fail("no counter went surely past 0xffff after the presets");
  endfunction

  // the first 32 stimulus beats after SEED is written and run is set
  task automatic seed_stream(logic [15:0] seed_value);
    int waited;
    configure(16, 16, 16'h0083, 16'h00ff, 16'h03ff, seed_value);
    stim_captured.delete();
    stim_capture = 1;
    start_run();
    waited = 0;
    while (stim_captured.size() < 32 && waited < 5000) begin
      core_edge();
      waited++;
    end
    stim_capture = 0;
    drain();
    if (stim_captured.size() < 32) fail($sformatf("only %0d stimulus beats after the SEED write",
                                                  stim_captured.size()));
  endtask

  // a SEED written while paused loads every agent as a core reset followed by the same SEED
  // does, so each agent issues the same requests. the rotation of the beat packing is not part
  // of what SEED loads, so the streams are compared agent by agent
  task automatic seed_reload();
    logic [127:0] paused [$];
    logic [127:0] after_reset [$];
    logic [15:0]  seed_value;
    int           compared;
    int           same_beats;

    // one agent's seed comes out as 0, which loads 1
    seed_value = 16'((1 + seed % 8) * 16'h1357);
    settle(32);
    seed_stream(seed_value);
    paused = stim_captured;
    core_reset_pulse(reset_length());
    host_start();
    seed_stream(seed_value);
    after_reset = stim_captured;

    compared = 0;
    for (int agent = 0; agent < 8; agent++) begin
      logic [31:0] first [$];
      logic [31:0] second [$];
      foreach (paused[beat])
        for (int slot = 0; slot < 4; slot++)
          if (record_kind(paused[beat][32 * slot +: 32]) == 2'd1 &&
              record_agent(paused[beat][32 * slot +: 32]) == agent)
            first.push_back(paused[beat][32 * slot +: 32]);
      foreach (after_reset[beat])
        for (int slot = 0; slot < 4; slot++)
          if (record_kind(after_reset[beat][32 * slot +: 32]) == 2'd1 &&
              record_agent(after_reset[beat][32 * slot +: 32]) == agent)
            second.push_back(after_reset[beat][32 * slot +: 32]);
      if (first.size() < 4 || second.size() < 4)
        fail($sformatf("agent %0d issued %0d and %0d requests in 32 beats", agent, first.size(),
                       second.size()));
      for (int index = 0; index < first.size() && index < second.size(); index++) begin
        if (first[index] !== second[index]) begin
          fail($sformatf("request %0d of agent %0d is %08h after a paused SEED write, %08h after a core reset",
                         index, agent, first[index], second[index]));
          break;
        end
        compared++;
      end
    end
    same_beats = 0;
    foreach (paused[beat]) if (beat < after_reset.size() && paused[beat] == after_reset[beat]) same_beats++;
    if (debug) begin
      $write("seed: agent in slot 0 of the first eight beats, paused");
      for (int beat = 0; beat < 8; beat++) $write(" %0d", record_agent(paused[beat][31:0]));
      $write(", after the reset");
      for (int beat = 0; beat < 8; beat++) $write(" %0d", record_agent(after_reset[beat][31:0]));
      $display("");
    end
    $display("seed: %0d requests agree agent by agent, %0d of 32 beats identical", compared, same_beats);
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
      // with log_ready low and gaps that let the ring take every mismatch, the last beats
      // overflow the ring of 512 and then the queue
      obs_gap_percent = (phase == 1) ? 50 : 0;
      for (int beat = 0; beat < ((phase == 1) ? 140 : 100); beat++) send_beat(mismatch_beat());
      while (special_queue.size() > 0) core_edge();
      obs_gap_percent = 0;
      if (phase == 1) begin
        read_register(8'h08);
        read_register(8'h09);
        wait_cycles(400);
        log_hold = 0;
      end
      wait_answers();
      while (log_quiet_cycles < 64 || consume_head < stream_tail) core_edge();
      check_log_counters();
      reset_log_counters();
    end
    log_ready_percent = 100;

    // answers overtake queued mismatches
    log_hold = 1;
    for (int beat = 0; beat < 20; beat++) send_beat(mismatch_beat());
    while (special_queue.size() > 0) core_edge();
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
      read_register(random_counter());
    end
    drain();
    log_ready_percent = 100;
    read_all_counters();
    check_log_counters();
    print_window_rule(16, 16);

    starved_bank();
    read_all_counters();
    check_log_counters();
  endtask

  // updates to bank 0 in every second cycle starve a lane record there. the record goes in well
  // clear of a tick, because an urgent scrub visit after a tick would free a slot for it, and the
  // read behind it then holds dispatch and with it the tick
  task automatic starved_bank();
    logic [127:0] data;
    logic [31:0]  read;
    logic [15:0]  faults;
    int           updates_start;
    int           cycle_start;
    int           mismatches_start;
    int           answers_start;
    int           waited;
    longint       fall_time;
    logic [1:0]   op;
    logic [3:0]   tag;
    logic [4:0]   filler;

    inject_per_mille = 0;
    beacon_cycles = 0;
    obs_gap_percent = 0;
    log_ready_percent = 100;
    configure(16, 64, 16'h000f, 16'h01e3, 16'h037f, 16'h2468);
    read_register(8'h79);
    wait_answers();
    faults = last_answer[8'h79];

    // the fabric holds its completions, so only the records below enter the FIFO
    stim_ready_percent = 100;
    fabric_limit = RING;
    start_run();
    obs_hold = 1;
    wait_cycles(200);
    updates_start = stim_updates;
    cycle_start = cycle;
    wait_cycles(320);
    $display("starved bank: %0d updates to bank 0 in %0d cycles with stim_ready high",
             stim_updates - updates_start, cycle - cycle_start);
    if (3 * (cycle - cycle_start) > 8 * (stim_updates - updates_start))
      fail("updates to bank 0 did not come nearly every second cycle");

    // a load that must fault, three quiet loads on other banks, and a COUNT read behind them
    while (prescale_count != 16) core_edge();
    op = 2'(test_random(2));
    tag = 4'd1 + 4'(test_random(15));
    data[31:0] = crafted(op, 1'b1, tag, quiet_granule(0));
    for (int slot = 1; slot < 4; slot++) begin
      op = 2'(test_random(2));
      data[32 * slot +: 32] = crafted(op, 1'b0, 4'd0, quiet_granule(2 * slot));
    end
    send_beat(data);
    filler = 5'(test_random(32));
    read = make_config(1'b0, filler, 8'h79, 16'(test_random(65536)));
    configs_sent++;
    send_beat({96'd0, read});
    marked_record = read;
    marked_accept_time = -1;
    marked_out_time = -1;
    waited = 0;
    while (marked_accept_time < 0 && waited < 200) begin
      core_edge();
      waited++;
    end

    // no answer and no log beat while stim_ready stays high
    answers_start = answers_received;
    mismatches_start = mismatches_received;
    updates_start = stim_updates;
    cycle_start = cycle;
    wait_cycles(400);
    $display("  %0d updates in %0d cycles with the record waiting", stim_updates - updates_start,
             cycle - cycle_start);
    if (answers_received != answers_start || log_quiet_cycles < 400)
      fail("the read behind a record on a bank full of updates came out while stim_ready stayed high");

    // stim_ready falls, the updates stop, and the record is judged
    stim_hold = 1;
    fall_time = now_units();
    waited = 0;
    while (answers_received == answers_start && waited < 200) begin
      core_edge();
      waited++;
    end
    $display("  answer %0.0f cycles after stim_ready fell", real'(marked_out_time - fall_time) / CORE_CYCLE);
    if (marked_out_time < 0 || marked_out_time > fall_time + 64 * CORE_CYCLE)
      fail("the read behind the waiting record was not answered within 64 cycles of stim_ready falling");
    wait_answers();
    if (last_answer[8'h79] != faults + 16'd1)
      fail($sformatf("COUNT of agent 7 class 1 went from %0d to %0d for the waiting record", faults,
                     last_answer[8'h79]));
    if (mismatches_received != mismatches_start)
      fail("a mismatch was logged for the records around the waiting one");

    // the fabric lets its completions go again, with backpressure that ends every later wait
    stim_ready_percent = 60;
    fabric_limit = 32;
    obs_hold = 0;
    stim_hold = 0;
    drain();
    beacon_cycles = 16;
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

  function automatic longint reset_length();
    return 16 * ((TRACE_CYCLE > CORE_CYCLE) ? TRACE_CYCLE : CORE_CYCLE) + 500;
  endfunction

  // the assertion swept over a trace period from a beat's acceptance
  task automatic reset_phase(int phase, int phases);
    @(posedge clk_trace iff (obs_valid && obs_ready));
    wait_units(phase * TRACE_CYCLE / phases + 400);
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

  // completions discarded while not armed, with the gates closed around them, counted once each
  task automatic lone_discards(int count);
    logic [127:0] data;
    logic [15:0]  previous;
    previous = last_answer[8'h0a];
    settle(16 + test_random(16));
    data = '0;
    for (int slot = 0; slot < count; slot++) begin
      logic [1:0] op;
      logic       fault;
      logic [3:0] tag;
      op = 2'(test_random(4));
      fault = 1'(test_random(2));
      tag = 4'(test_random(16));
      data[32 * slot +: 32] = crafted(op, fault, tag, quiet_granule(test_random(8)));
    end
    send_beat(data);
    settle(16 + test_random(16));
    for (int read = 0; read < 2; read++) begin
      read_register(8'h0a);
      wait_answers();
      if (last_answer[8'h0a] != previous + 16'(count))
        fail($sformatf("DISCARDED went from %0d to %0d for %0d discarded completions", previous,
                       last_answer[8'h0a], count));
      wait_cycles(64);
    end
    discarded_total += count;
  endtask

  task automatic test_reset_core(bit both);
    racing_setup();
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(400);
      reset_phase(phase, 8);
      if (both) begin
        // the trace pulse goes second, whichever branch a simulator starts first
        fork
          core_reset_pulse(reset_length());
          begin
            wait (!core_rst_n);
            trace_reset_pulse(reset_length());
          end
        join
      end else begin
        core_reset_pulse(reset_length());
      end
      host_start();
      if (phase == 7) lone_discards(3);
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
        while (tick_at(cycle) < base_tick + 128 * wrap + 8) core_edge();
        obs_queue.push_back(crafted(2'd0, 1'b0, entry_prior(entry), granule));
        obs_queue_issue.push_back(0);
        obs_queue.push_back(crafted(2'd1, 1'b1, entry_current(entry), granule));
        obs_queue_issue.push_back(0);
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
    while (tick_at(cycle) < stamp_of(shadow_state[target][0]) + 128 + 8) core_edge();
    if (entry_prior(entry) != entry_current(entry)) begin
      obs_queue.push_back(crafted(2'd0, 1'b0, entry_prior(entry), target));
      obs_queue_issue.push_back(0);
    end
    obs_queue.push_back(crafted(2'd1, 1'b1, entry_current(entry), target));
    obs_queue_issue.push_back(0);
    wait_cycles(40);
  endtask

  // quiet loads on one bank, then a record that needs no bank and always mismatches, for the tick
  function automatic void feed_bank(int bank, int count);
    for (int index = 0; index < count; index++) begin
      logic [1:0] op;
      op = 2'(test_random(2));
      obs_queue.push_back(crafted(op, 1'b0, 4'd0, quiet_granule(bank)));
      obs_queue_issue.push_back(0);
    end
    obs_queue.push_back(crafted(2'd3, 1'b1, 4'd0, 13'd9));
    obs_queue_issue.push_back(0);
  endfunction

  task automatic keep_bank_busy(int bank, int count);
    repeat (count) begin
      if (obs_queue.size() < 32) feed_bank(bank, 32);
      core_edge();
    end
  endtask

  task automatic wait_stream_done();
    while (obs_queue.size() > 0 || obs_valid || consume_head < stream_tail) core_edge();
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
          obs_queue_issue.push_back(0);
        end
        obs_queue.push_back(crafted(2'd1, 1'b1, entry_current(entry), targets[i]));
        obs_queue_issue.push_back(0);
      end
    end
    keep_bank_busy(3, 32);
    wait_stream_done();
    $display("wrap: %0d granules of bank 3 retagged under load in try %0d, judged up to 200 ticks later",
             targets.size(), attempts);
  endtask

  // nothing left in flight, then quiet cycles in which every root gate can close
  task automatic settle(int quiet_cycles);
    int waited;
    waited = 0;
    while (waited < 5000 && (obs_queue.size() > 0 || special_queue.size() > 0 || obs_valid || log_valid ||
                             consume_head < stream_tail || deferred_beat.size() > 0 ||
                             configs_checked < configs_sent)) begin
      core_edge();
      waited++;
    end
    if (waited >= 5000) begin
      fail("the block did not settle");
      show_state();
    end
    wait_cycles(quiet_cycles);
  endtask

  // the tick and cycle at the verdict of a sample record already on its way
  task automatic await_sample(logic [31:0] record, output int verdict_cycle, output int tick);
    int waited;
    sample_wanted = record;
    waited = 0;
    while (sample_record != record && waited < 20000) begin
      core_edge();
      waited++;
    end
    if (sample_record != record) fail($sformatf("tick sample %08h did not come out", record));
    verdict_cycle = sample_cycle;
    tick = sample_tick;
  endtask

  // counter reads right behind a pause hold dispatch and the tick, and the scrub's idle bound
  // counts only cycles in which the tick runs, so every cycle from the pause to the last answer
  // of the burst is added to it
  task automatic pause_behind_reads(int reads);
    logic [31:0] first_sample;
    logic [31:0] last_sample;
    int          first_cycle;
    int          first_tick;
    int          last_cycle;
    int          last_tick;
    int          steps;
    int          prescale;
    int          held_cycles;
    int          polls;
    longint      idle_start;
    longint      scrub_stop;

    configure(16, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'h0521);
    start_run();
    wait_cycles(400);

    prepare_pause();
    first_sample = crafted(2'd3, 1'b1, 4'd0, 13'd9);
    obs_queue.push_back(first_sample);
    obs_queue_issue.push_back(0);
    write_register(8'h00, 16'd0);
    pause_record = obs_queue[obs_queue.size() - 1];
    for (int index = 0; index < reads; index++) read_register(random_counter());
    marked_record = obs_queue[obs_queue.size() - 1];
    marked_out_time = -1;
    last_sample = crafted(2'd3, 1'b1, 4'd0, 13'd9);
    obs_queue.push_back(last_sample);
    obs_queue_issue.push_back(0);

    // the tick across the burst
    await_sample(first_sample, first_cycle, first_tick);
    await_sample(last_sample, last_cycle, last_tick);
    prescale = register_value[8'h02];
    steps = tick_difference(first_tick, last_tick);
    $display("pause: %0d ticks in the %0d cycles of %0d reads behind the pause, %0d if the tick ran",
             steps, last_cycle - first_cycle, reads, (last_cycle - first_cycle) / prescale);
    if (4 * steps * prescale > last_cycle - first_cycle + 4 * prescale)
      fail($sformatf("tick took %0d steps in %0d cycles of reads behind a pause at PRESCALE %0d", steps,
                     last_cycle - first_cycle, prescale));

    wait_answers();
    wait_home();
    if (pause_accept_time < 0 || marked_out_time < 0) begin
      fail("the pause or the last read behind it was not seen at the ports");
      return;
    end
    held_cycles = int'($ceil(real'(marked_out_time - pause_accept_time) / CORE_CYCLE));
    idle_start = idle_bound(held_cycles);
    $display("  %0d cycles from the pause to the last answer of the burst added", held_cycles);

    // when the scrub stops, for the record. it must still run once everything is home
    scrub_stop = -1;
    polls = 0;
    while (scrub_stop < 0 && now_units() + 48 * CORE_CYCLE < idle_start) begin
      read_register(8'h07);
      wait_answers();
      if (polls == 0 && last_answer[8'h07][2] !== 1'b1)
        fail($sformatf("STATUS answered %04h after the burst, so no scrub ran into the pause",
                       last_answer[8'h07]));
      if (last_answer[8'h07][2:1] == 2'b00) scrub_stop = now_units();
      polls++;
      wait_cycles(24);
    end
    if (scrub_stop >= 0)
      $display("  scrub seen stopped %0.0f cycles after the last beat with an update, %0.0f before the bound",
               real'(scrub_stop - last_update_time) / CORE_CYCLE, real'(idle_start - scrub_stop) / CORE_CYCLE);

    wait_units(idle_start - now_units());
    expect_idle_status = 1;
    read_register(8'h07);
    wait_answers();
    expect_idle_status = 0;
    fabric_limit = 48;
  endtask

  // a lone STATUS read, and its latency from acceptance to the answer on log_data
  task automatic lone_read(output longint latency);
    settle(16 + test_random(16));
    read_register(8'h07);
    marked_record = obs_queue[obs_queue.size() - 1];
    marked_accept_time = -1;
    marked_out_time = -1;
    wait_answers(2000);
    latency = (marked_accept_time < 0 || marked_out_time < 0) ? 1_000_000_000_000 :
              marked_out_time - marked_accept_time;
  endtask

  // one event at a time on the enable terms of the decoder and check-path gates, with the block
  // idle before and after it, then a read that must show the event's effect exactly once
  task automatic lone_events();
    longint       first_latency;
    longint       second_latency;
    longint       read_bound;
    logic [15:0]  faults;
    logic [15:0]  missed;
    logic [15:0]  logged;
    logic [15:0]  peak_checks;
    logic [15:0]  peak_cycles;
    logic [127:0] data;
    int           first_bank;
    int           record_slot;
    logic [1:0]   op;
    logic [3:0]   tag;

    // two lone reads, the second as fast as the first
    lone_read(first_latency);
    lone_read(second_latency);
    // the FIFO's two trace and three core cycles, then the answer on log_data by cycle 10
    read_bound = 2 * TRACE_CYCLE + 13 * CORE_CYCLE;
    $display("lone reads answered %0.3f and %0.3f ns after acceptance", first_latency * unit_ns,
             second_latency * unit_ns);
    if (second_latency > read_bound || second_latency > first_latency + TRACE_CYCLE + CORE_CYCLE)
      fail($sformatf("a lone read took %0.3f ns after one that took %0.3f ns", second_latency * unit_ns,
                     first_latency * unit_ns));

    read_register(8'h79);
    read_register(8'h7b);
    read_register(8'h09);
    read_register(8'h0b);
    read_register(8'h0c);
    wait_answers();
    faults = last_answer[8'h79];
    missed = last_answer[8'h7b];
    logged = last_answer[8'h09];
    peak_checks = last_answer[8'h0b];
    peak_cycles = last_answer[8'h0c];

    // a lone record that must fault
    settle(16 + test_random(16));
    data = '0;
    record_slot = test_random(4);
    op = 2'(test_random(2));
    tag = 4'd1 + 4'(test_random(15));
    data[32 * record_slot +: 32] = crafted(op, 1'b1, tag, quiet_granule(test_random(8)));
    send_beat(data);
    settle(16 + test_random(16));
    read_register(8'h79);
    wait_answers();
    if (last_answer[8'h79] != faults + 16'd1)
      fail($sformatf("COUNT of agent 7 class 1 went from %0d to %0d for one lone record", faults,
                     last_answer[8'h79]));

    // a lone certain mismatch, out by the latency bound
    latency_probe(test_random(8));
    settle(16 + test_random(16));
    read_register(8'h7b);
    read_register(8'h09);
    wait_answers();
    if (last_answer[8'h7b] != missed + 16'd1 || last_answer[8'h09] != logged + 16'd1)
      fail($sformatf("COUNT of agent 7 class 3 went from %0d to %0d and LOGGED from %0d to %0d for one mismatch",
                     missed, last_answer[8'h7b], logged, last_answer[8'h09]));

    // a lone full group on four banks
    settle(16 + test_random(16));
    first_bank = test_random(8);
    for (int slot = 0; slot < 4; slot++) begin
      op = 2'(test_random(2));
      data[32 * slot +: 32] = crafted(op, 1'b0, 4'd0, quiet_granule((first_bank + 2 * slot) % 8));
    end
    send_beat(data);
    settle(16 + test_random(16));
    read_register(8'h0b);
    read_register(8'h0c);
    wait_answers();
    if (last_answer[8'h0b] != peak_checks + 16'd4 || last_answer[8'h0c] != peak_cycles + 16'd1)
      fail($sformatf("PEAK_CHECKS went from %0d to %0d and PEAK_CYCLES from %0d to %0d for one full group",
                     peak_checks, last_answer[8'h0b], peak_cycles, last_answer[8'h0c]));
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

    // reads behind a pause hold the tick, then lone events on the gates of an idle block
    pause_behind_reads(24);
    lone_events();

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
    core_reset_pulse(16 * TRACE_CYCLE + 500);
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
      obs_queue_issue.push_back(0);
      wait_cycles(800);
      log_hold = 0;
      while (sample_record != record) core_edge();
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
      core_edge();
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
      obs_queue_issue.push_back(0);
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

  // release 1.2: counters stop at 0xffff and set their flags

  // a record of the agent that is judged in the class. classes 0 and 4 are tag updates'
  // completions, which need no bank, and classes 1 and 3 read a quiet granule
  function automatic logic [31:0] counted_record(int agent, int class_index);
    logic [1:0]  op;
    logic        fault;
    logic [3:0]  tag;
    logic [12:0] granule;
    crafted_seq++;
    if (class_index == 1 || class_index == 3) begin
      op = 2'(test_random(2));
      fault = class_index == 1;
      tag = 4'd1 + 4'(test_random(15));
      granule = quiet_granule(test_random(8));
    end else begin
      op = 2'd2 + 2'(test_random(2));
      fault = class_index == 4;
      tag = 4'(test_random(16));
      granule = 13'(test_random(8192));
    end
    return make_completion(3'(agent), op, fault, tag, granule, 7'(crafted_seq));
  endfunction

  // a configuration record that goes into a beat of the test's own
  function automatic logic [31:0] beat_config(logic write, logic [7:0] address, logic [15:0] data);
    configs_sent++;
    if (!write) data = 16'(test_random(65536));
    return make_config(write, 5'(test_random(32)), address, data);
  endfunction

  function automatic logic [127:0] group_of(int agent, int class_index);
    logic [127:0] data;
    for (int slot = 0; slot < 4; slot++) data[32 * slot +: 32] = counted_record(agent, class_index);
    return data;
  endfunction

  task automatic send_settled(logic [127:0] data);
    send_beat(data);
    settle(8);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string what);
    read_register(address);
    wait_answers();
    if (last_answer[address] !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, last_answer[address],
                     expected));
  endtask

  task automatic expect_flags(logic [15:0] flags [3], string what);
    for (int index = 0; index < 3; index++) expect_register(8'h0d + 8'(index), flags[index], what);
  endtask

  task automatic expect_peak(logic [15:0] checks, logic [15:0] cycles, logic [15:0] flags [3], string what);
    expect_register(8'h0b, checks, what);
    expect_register(8'h0c, cycles, what);
    expect_register(8'h0f, flags[2], what);
  endtask

  task automatic write_counter(logic [7:0] address, logic [15:0] value, inout logic [15:0] flags [3]);
    write_register(address, value);
    wait_answers();
    flags[flag_register(address)][flag_bit(address)] = 1'b0;
  endtask

  task automatic test_saturate();
    logic [15:0]  flags [3];
    logic [127:0] data;
    logic [12:0]  open_granules [$];
    logic [31:0]  racers [$];
    logic [7:0]   counter;

    // armed with no agent enabled, so that the crafted records are counted
    beacon_cycles = 0;
    apply_delay_max = 4;
    return_delay_max = 4;
    write_register(8'h05, 16'h0000);
    start_run();
    write_register(8'h00, 16'h0000);
    reset_log_counters();
    flags = '{16'h0000, 16'h0000, 16'h0000};

    // 0xfffd plus a step of 3 in one cycle stops at 0xffff
    counter = 8'h40 + 8 * 7;
    write_counter(counter, 16'hfffd, flags);
    data = group_of(7, 0);
    data[127:96] = counted_record(6, 0);
    send_settled(data);
    flags[0][7] = 1'b1;
    expect_register(counter, 16'hffff, "COUNT at 0xfffd after a step of 3");
    expect_flags(flags, "COUNT at 0xfffd after a step of 3");

    // a step of 4 past 0xffff from 0xfffc
    counter = 8'h40 + 8 * 3 + 4;
    write_counter(counter, 16'hfffc, flags);
    send_settled(group_of(3, 4));
    flags[2][3] = 1'b1;
    expect_register(counter, 16'hffff, "COUNT at 0xfffc after a step of 4");
    expect_flags(flags, "COUNT at 0xfffc after a step of 4");

    // a step that ends on 0xffff keeps the flag clear, the next one sets it, and the count stays
    counter = 8'h40 + 8 * 2;
    write_counter(counter, 16'hfffb, flags);
    send_settled(group_of(2, 0));
    expect_register(counter, 16'hffff, "COUNT at 0xfffb after a step of 4");
    expect_flags(flags, "COUNT at 0xfffb after a step of 4");
    data = '0;
    data[63:32] = counted_record(2, 0);
    send_settled(data);
    flags[0][2] = 1'b1;
    send_settled(group_of(2, 0));
    expect_register(counter, 16'hffff, "COUNT at 0xffff after two more steps");
    expect_flags(flags, "COUNT at 0xffff after two more steps");

    // records ahead of a write count in the cycle of the write, which replaces the result. a
    // write of 0xffff leaves the flag clear
    counter = 8'h40 + 8 * 6;
    write_counter(counter, 16'hfffe, flags);
    data = group_of(6, 0);
    data[127:96] = beat_config(1'b1, counter, 16'hffff);
    send_settled(data);
    expect_register(counter, 16'hffff, "COUNT written with 0xffff behind a step of 3");
    expect_flags(flags, "COUNT written with 0xffff behind a step of 3");

    // the same with the flag set before, and a record behind the write that counts after it
    data = '0;
    data[31:0] = counted_record(6, 0);
    send_settled(data);
    flags[0][6] = 1'b1;
    expect_flags(flags, "COUNT at 0xffff after one more record");
    data = group_of(6, 0);
    data[95:64] = beat_config(1'b1, counter, 16'h1234);
    send_settled(data);
    flags[0][6] = 1'b0;
    expect_register(counter, 16'h1235, "COUNT written with 0x1234 between records");
    expect_flags(flags, "COUNT written with 0x1234 between records");

    // records behind a write count on the written value
    counter = 8'h40 + 8 * 1 + 4;
    data = group_of(1, 4);
    data[31:0] = beat_config(1'b1, counter, 16'hfffd);
    send_settled(data);
    flags[2][1] = 1'b1;
    expect_register(counter, 16'hffff, "COUNT written with 0xfffd ahead of a step of 3");
    expect_flags(flags, "COUNT written with 0xfffd ahead of a step of 3");

    // a read samples in the cycle in which the step of the group behind it stops the counter,
    // and answers the old value, and the old flag
    counter = 8'h40 + 8 * 5;
    write_counter(counter, 16'hfffe, flags);
    data = group_of(5, 0);
    data[31:0] = beat_config(1'b0, counter, 16'd0);
    send_settled(data);
    if (last_answer[counter] !== 16'hfffe)
      fail($sformatf("COUNT read right ahead of the step that stops it answered %04h, expected fffe",
                     last_answer[counter]));
    flags[0][5] = 1'b1;
    expect_register(counter, 16'hffff, "COUNT after the step behind the read");
    counter = 8'h40 + 8 * 4;
    write_counter(counter, 16'hfffe, flags);
    data = group_of(4, 0);
    data[31:0] = beat_config(1'b0, 8'h0d, 16'd0);
    send_settled(data);
    if (last_answer[8'h0d] !== flags[0])
      fail($sformatf("SATURATED_0 read right ahead of the step that stops COUNT %02h answered %04h, expected %04h",
                     counter, last_answer[8'h0d], flags[0]));
    flags[0][4] = 1'b1;
    expect_flags(flags, "flags after the step behind the read");
    $display("saturate: steps of 3 and 4, a write and a read in the cycle of a step, flags %04h %04h %04h",
             flags[0], flags[1], flags[2]);

    // windows opened by tag updates on 16 granules stay open for 48 ticks of 64 cycles
    beacon_cycles = 16;
    configure(48, 64, 16'h000f, 16'h000f, 16'h0001, 16'(seed * 29 + 3));
    start_run();
    wait_cycles(300);
    drain();
    beacon_cycles = 0;
    for (int granule = 0; granule < 16; granule++) begin
      if (shadow_count[granule] != 1) continue;
      if (entry_open(entry_of(shadow_state[granule][0]), 7'(tick_at(cycle)), 7'd48))
        open_granules.push_back(13'(granule));
    end
    if (open_granules.size() == 0) begin
      fail("no window open after the tag updates");
      finish_test();
    end

    // every COUNT register at 0xffff and one record of each agent and class behind it
    for (int agent = 0; agent < 8; agent++)
      for (int class_index = 0; class_index < 5; class_index++)
        write_register(8'h40 + 8'(8 * agent + class_index), 16'hffff);
    wait_answers();
    flags[0] = '0;
    flags[1] = '0;
    flags[2][7:0] = '0;
    expect_flags(flags, "every COUNT written with 0xffff");
    for (int agent = 0; agent < 8; agent++) begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        logic [31:0] record;
        if (class_index == 2) begin
          logic [12:0] granule;
          logic [1:0]  op;
          granule = open_granules[agent % open_granules.size()];
          crafted_seq++;
          op = 2'(test_random(2));
          record = make_completion(3'(agent), op, 1'(test_random(2)),
                                   entry_current(entry_of(shadow_state[granule][0])), granule,
                                   7'(crafted_seq));
          racers.push_back(record);
        end else begin
          record = counted_record(agent, class_index);
        end
        obs_queue.push_back(record);
        obs_queue_issue.push_back(0);
      end
    end
    settle(16);
    foreach (racers[i])
      if (classes_of_record(racers[i]) != 5'b00100)
        fail($sformatf("%08h is not a certain race in the bench (%05b)", racers[i], classes_of_record(racers[i])));
    flags[0] = 16'hffff;
    flags[1] = 16'hffff;
    flags[2][7:0] = 8'hff;
    read_all_counters();
    expect_flags(flags, "one record of each agent and class past 0xffff");

    // writes to the flag registers are ignored and answered with the flags
    for (int index = 0; index < 3; index++) begin
      write_register(8'h0d + 8'(index), 16'h0000);
      wait_answers();
      if (last_answer[8'h0d + index] !== flags[index])
        fail($sformatf("a write of 0 to SATURATED_%0d answered %04h, expected %04h", index,
                       last_answer[8'h0d + index], flags[index]));
    end
    expect_flags(flags, "flag registers written with 0");

    // a trace reset keeps every flag
    trace_reset_pulse(reset_length());
    settle(16);
    expect_flags(flags, "flags after a trace reset");

    // a write to a COUNT register clears its own flag alone
    for (int agent = 0; agent < 8; agent++) begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        counter = 8'h40 + 8'(8 * agent + class_index);
        write_counter(counter, 16'(test_random(65536)), flags);
        expect_register(8'h0d + 8'(flag_register(counter)), flags[flag_register(counter)],
                        $sformatf("flags after a write of COUNT %02h", counter));
      end
    end
    for (int index = 0; index < 3; index++) begin
      write_register(8'h0d + 8'(index), 16'hffff);
      wait_answers();
      if (last_answer[8'h0d + index] !== flags[index])
        fail($sformatf("a write of 0xffff to SATURATED_%0d answered %04h, expected %04h", index,
                       last_answer[8'h0d + index], flags[index]));
    end
    expect_flags(flags, "flag registers written with 0xffff");
    $display("saturate: %0d races on %0d open granules, all 40 COUNT flags set, cleared one by one",
             racers.size(), open_granules.size());

    // PEAK_CHECKS stops the pair one group past 0xfff8, and PEAK_CYCLES takes its own step
    write_counter(8'h0b, 16'hfff8, flags);
    write_counter(8'h0c, 16'h3ffe, flags);
    for (int group = 0; group < 3; group++) send_settled(group_of(7, 0));
    flags[2][12:11] = 2'b11;
    expect_peak(16'hffff, 16'h4000, flags, "pair stopped by PEAK_CHECKS");
    begin
      real ratio;
      ratio = real'(last_answer[8'h0b]) / real'(last_answer[8'h0c]);
      $display("saturate: PEAK_CHECKS %0d over PEAK_CYCLES %0d, ratio %0.6f", last_answer[8'h0b],
               last_answer[8'h0c], ratio);
      if (4 * longint'(last_answer[8'h0c]) - longint'(last_answer[8'h0b]) > 3 || ratio < 4.0 * (1.0 - 1.0e-4))
        fail($sformatf("ratio of the stopped pair %0.6f, more than 3 records short of 4", ratio));
    end

    // the pair holds until both are written, and counts again after the second write
    write_counter(8'h0b, 16'h0000, flags);
    send_settled(group_of(7, 0));
    expect_peak(16'h0000, 16'h4000, flags, "pair with PEAK_CYCLES still flagged");
    send_beat({96'd0, beat_config(1'b1, 8'h0c, 16'h0000)});
    send_settled(group_of(7, 0));
    flags[2][12:11] = 2'b00;
    expect_peak(16'h0004, 16'h0001, flags, "pair counting again");

    // PEAK_CYCLES stops the pair, and PEAK_CHECKS takes its own step
    write_counter(8'h0c, 16'hffff, flags);
    write_counter(8'h0b, 16'h0100, flags);
    send_settled(group_of(7, 0));
    flags[2][12:11] = 2'b11;
    expect_peak(16'h0104, 16'hffff, flags, "pair stopped by PEAK_CYCLES");

    // both stop in one cycle
    write_counter(8'h0b, 16'hfffe, flags);
    write_counter(8'h0c, 16'hffff, flags);
    send_settled(group_of(7, 0));
    flags[2][12:11] = 2'b11;
    expect_peak(16'hffff, 16'hffff, flags, "pair stopped by both");

    // PEAK_CHECKS ends on 0xffff, and the next group stops the pair
    write_counter(8'h0b, 16'hfffb, flags);
    write_counter(8'h0c, 16'h0010, flags);
    send_settled(group_of(7, 0));
    expect_peak(16'hffff, 16'h0011, flags, "PEAK_CHECKS ending on 0xffff");
    send_settled(group_of(7, 0));
    flags[2][12:11] = 2'b11;
    expect_peak(16'hffff, 16'h0012, flags, "pair stopped after PEAK_CHECKS ended on 0xffff");

    // a group that stops the pair right ahead of a write of PEAK_CHECKS leaves PEAK_CYCLES
    // flagged, so the pair holds until PEAK_CYCLES is written too
    write_counter(8'h0b, 16'hfffd, flags);
    write_counter(8'h0c, 16'h0020, flags);
    send_beat(group_of(7, 0));
    send_settled({96'd0, beat_config(1'b1, 8'h0b, 16'h0005)});
    flags[2][12] = 1'b1;
    expect_peak(16'h0005, 16'h0021, flags, "pair stopped right ahead of a write");
    send_settled(group_of(7, 0));
    expect_peak(16'h0005, 16'h0021, flags, "pair held after the write");
    write_counter(8'h0c, 16'h0030, flags);
    send_settled(group_of(7, 0));
    expect_peak(16'h0009, 16'h0031, flags, "pair counting after both writes");

    // LOGGED from 0xfffd by one group of four mismatches
    preset_log_counters(16'h0000, 16'hfffd);
    flags[2][9:8] = 2'b00;
    send_settled(mismatch_beat());
    check_log_counters();
    flags[2][9] = 1'b1;
    expect_register(8'h09, 16'hffff, "LOGGED after four mismatches");
    expect_flags(flags, "LOGGED after four mismatches");

    // DROPPED from 0xfffb and LOGGED from 0xfe00, with log_ready low until the ring and the
    // queue overflow
    preset_log_counters(16'hfffb, 16'hfe00);
    flags[2][9:8] = 2'b00;
    log_hold = 1;
    obs_gap_percent = 50;
    for (int beat = 0; beat < 140; beat++) send_beat(mismatch_beat());
    while (special_queue.size() > 0) core_edge();
    obs_gap_percent = 0;
    wait_cycles(400);
    log_hold = 0;
    while (log_quiet_cycles < 64 || consume_head < stream_tail) core_edge();
    check_log_counters();
    flags[2][9:8] = 2'b11;
    expect_register(8'h08, 16'hffff, "DROPPED after the queue overflowed");
    expect_register(8'h09, 16'hffff, "LOGGED after the queue overflowed");
    expect_flags(flags, "DROPPED and LOGGED after the queue overflowed");
    $display("saturate: %0d mismatches out of 560 with DROPPED from 0xfffb", mismatches_received_epoch());

    // a core reset with flags set clears every counter and flag. every COUNT register outside
    // class 2 goes past 0xffff first, and then the pair
    for (int agent = 0; agent < 8; agent++)
      for (int class_index = 0; class_index < 5; class_index++)
        if (class_index != 2) write_counter(8'h40 + 8'(8 * agent + class_index), 16'hffff, flags);
    for (int agent = 0; agent < 8; agent++) begin
      for (int class_index = 0; class_index < 5; class_index++) begin
        if (class_index == 2) continue;
        obs_queue.push_back(counted_record(agent, class_index));
        obs_queue_issue.push_back(0);
      end
    end
    settle(16);
    flags[0] = 16'hffff;
    flags[1][15:8] = 8'hff;
    flags[2][7:0] = 8'hff;
    write_counter(8'h0b, 16'hfffe, flags);
    write_counter(8'h0c, 16'h0100, flags);
    send_settled(group_of(7, 0));
    flags[2][12:11] = 2'b11;
    expect_flags(flags, "flags ahead of the core reset");
    core_reset_pulse(reset_length());
    host_start();
    flags = '{16'h0000, 16'h0000, 16'h0000};
    read_all_counters();
    for (int address = 8'h08; address <= 8'h7f; address++)
      if ((is_counter_address(8'(address)) || is_flag_address(8'(address))) && last_answer[address] !== 16'h0000)
        fail($sformatf("register %02h reads %04h after a core reset", address, last_answer[address]));

    // DISCARDED while not armed: two beats end on 0xffff, one more record sets the flag, and
    // two beats of four go past it
    write_counter(8'h0a, 16'hfff7, flags);
    send_beat(group_of(0, 0));
    send_settled(group_of(1, 3));
    expect_register(8'h0a, 16'hffff, "DISCARDED after eight discarded completions");
    expect_flags(flags, "DISCARDED after eight discarded completions");
    data = '0;
    data[95:64] = counted_record(2, 1);
    send_settled(data);
    flags[2][10] = 1'b1;
    expect_register(8'h0a, 16'hffff, "DISCARDED after one more");
    expect_flags(flags, "DISCARDED after one more");
    write_counter(8'h0a, 16'hfffa, flags);
    expect_flags(flags, "DISCARDED written");
    send_beat(group_of(3, 4));
    send_settled(group_of(4, 1));
    flags[2][10] = 1'b1;
    expect_register(8'h0a, 16'hffff, "DISCARDED past 0xffff");
    expect_flags(flags, "DISCARDED past 0xffff");
    discarded_total += 17;

    // a second core reset clears the flag of DISCARDED
    core_reset_pulse(reset_length());
    host_start();
    flags[2][10] = 1'b0;
    expect_register(8'h0a, 16'h0000, "DISCARDED after a second core reset");
    expect_flags(flags, "flags after a second core reset");
  endtask

  // release 1.4: CONTROL bit 1 stops the generator on a mismatch

  // a tag update's completion reported as faulting, a certain mismatch that needs no bank
  function automatic logic [31:0] stop_record();
    logic [1:0] op;
    logic [3:0] tag;
    op = 2'd2 + 2'(test_random(2));
    tag = 4'(test_random(16));
    return crafted(op, 1'b1, tag, 13'(test_random(8192)));
  endfunction

  function automatic logic [127:0] stop_group();
    logic [127:0] data;
    for (int slot = 0; slot < 4; slot++) data[32 * slot +: 32] = stop_record();
    return data;
  endfunction

  // four loads on one bank are granted one a cycle
  function automatic logic [127:0] one_bank_beat(int bank);
    logic [127:0] data;
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] op;
      op = 2'(test_random(2));
      data[32 * slot +: 32] = crafted(op, 1'b0, 4'd0, quiet_granule(bank));
    end
    return data;
  endfunction

  function automatic bit record_logged(logic [31:0] record);
    for (int index = stream_tail - 1; index >= epoch_first && index > stream_tail - RING; index--)
      if (stream_record[ring(index)] == record) return stream_matched[ring(index)];
    return 0;
  endfunction

  task automatic wait_dispatch_empty();
    int waited;
    waited = 0;
    while (waited < 2000 && (obs_valid || special_queue.size() > 0 || beat_head < beat_tail ||
                             lane_count > 0)) begin
      core_edge();
      waited++;
    end
    if (waited >= 2000) fail("the FIFO and the lanes did not empty");
    wait_cycles(8);
  endtask

  task automatic wait_stim(int limit, string what);
    int beats;
    int waited;
    beats = stim_beats;
    waited = 0;
    while (stim_beats == beats && waited < limit) begin
      core_edge();
      waited++;
    end
    if (stim_beats == beats) fail($sformatf("no stimulus beat within %0d cycles %s", limit, what));
  endtask

  // with the fabric holding its completions, one that came home from a tag update is taken out
  // of the queue with its outcome inverted
  task automatic take_update_completion(output logic [31:0] record, output bit found);
    int waited;
    found = 0;
    waited = 0;
    while (!found && waited < 500) begin
      foreach (obs_queue[index]) begin
        if (!found && is_update_op(record_op(obs_queue[index]))) begin
          record = obs_queue[index];
          record[24] = ~record[24];
          obs_queue.delete(index);
          obs_queue_issue.delete(index);
          found = 1;
        end
      end
      if (!found) begin
        core_edge();
        waited++;
      end
    end
    if (!found) fail("no tag update came home to carry a wrong outcome");
  endtask

  // the last sample with stim_valid high against the first with the mismatch on log_data, while
  // agent 1 alone issues in every cycle until the beat given stops it
  task automatic stop_distance(logic [127:0] data, logic [31:0] mismatch, output int distance);
    int waited;
    fabric_limit = RING;
    wait_cycles(60);
    obs_hold = 1;
    wait_dispatch_empty();
    if (last_stim_cycle < cycle - 2) fail("agent 1 did not issue in every cycle ahead of the stop");
    marked_record = mismatch;
    marked_out_cycle = -1;
    send_beat(data);
    waited = 0;
    while (marked_out_cycle < 0 && waited < 200) begin
      core_edge();
      waited++;
    end
    wait_cycles(40);
    obs_hold = 0;
    fabric_limit = 48;
    distance = last_stim_cycle - marked_out_cycle;
    if (marked_out_cycle < 0) begin
      fail($sformatf("mismatch %08h did not come out", mismatch));
      distance = -1000;
    end
    wait_answers();
  endtask

  // four mismatches in the group right ahead of a write of CONTROL are counted at the edge at
  // which the write acts. two beats on one bank hold dispatch, so that both groups are in the
  // FIFO when the first is taken
  task automatic same_edge(logic [15:0] previous, logic [15:0] written);
    int bank;
    write_register(8'h00, previous);
    wait_answers();
    wait_home();
    settle(16);
    bank = test_random(8);
    send_beat(one_bank_beat(bank));
    send_beat(one_bank_beat(bank));
    send_beat(stop_group());
    send_beat({96'd0, beat_config(1'b1, 8'h00, written)});
    wait_answers();
  endtask

  task automatic stop_readback();
    logic [15:0] values [5];
    logic [31:0] mismatch;

    // no agent enabled, so run shows only in the register
    configure(16, 16, 16'h0080, 16'h00ff, 16'h0000, 16'(seed + 11));
    values = '{16'h0002, 16'h0003, 16'hfffd, 16'hfffe, 16'h0000};
    foreach (values[i]) write_register(8'h00, values[i]);
    wait_answers();

    // a read ahead of a mismatch, which is counted at the edge after the read samples
    write_register(8'h00, 16'h0003);
    wait_answers();
    settle(16);
    mismatch = stop_record();
    send_settled({64'd0, mismatch, beat_config(1'b0, 8'h00, 16'd0)});
    if (last_answer[8'h00] !== 16'h0003)
      fail($sformatf("CONTROL read ahead of a mismatch answered %04h, expected 0003",
                     last_answer[8'h00]));
    expect_register(8'h00, 16'h0002, "CONTROL read after the mismatch");

    // a read behind a mismatch of its own group
    write_register(8'h00, 16'h0003);
    wait_answers();
    settle(16);
    mismatch = stop_record();
    send_settled({64'd0, beat_config(1'b0, 8'h00, 16'd0), mismatch});
    if (last_answer[8'h00] !== 16'h0002)
      fail($sformatf("CONTROL read behind a mismatch of its group answered %04h, expected 0002",
                     last_answer[8'h00]));
    write_register(8'h00, 16'h0000);
    wait_answers();
  endtask

  task automatic stop_same_edge();
    int          written_distance;
    int          distance;
    logic [31:0] mismatch;

    stim_ready_percent = 100;
    configure(16, 16, 16'h0080, 16'h00ff, 16'h03ff, 16'(seed + 13));

    // the write wins over stops at its edge, from bit 1 set or clear before it
    same_edge(16'h0002, 16'h0003);
    wait_stim(100, "after a write of 0003 at the edge of stopping mismatches");
    expect_register(8'h00, 16'h0003, "CONTROL after a write of 0003 at the edge of stopping mismatches");
    same_edge(16'h0000, 16'h0003);
    wait_stim(100, "after a write of 0003 at the edge of mismatches with bit 1 clear");
    expect_register(8'h00, 16'h0003, "CONTROL after a write of 0003 at the edge of mismatches, bit 1 clear");
    drain();

    // agent 1 alone, one request a beat and no tag updates, issues in every cycle
    write_register(8'h05, 16'h0002);
    wait_answers();

    // a write of run = 0 in the group of a mismatch, which bit 1 clear lets pass
    write_register(8'h00, 16'h0001);
    wait_answers();
    mismatch = stop_record();
    stop_distance({64'd0, beat_config(1'b1, 8'h00, 16'h0000), mismatch}, mismatch, written_distance);

    // a mismatch alone stops one cycle later than a write of run = 0 beside it, and the generator
    // is idle 8 cycles after the count
    write_register(8'h00, 16'h0003);
    wait_answers();
    mismatch = stop_record();
    stop_distance({96'd0, mismatch}, mismatch, distance);
    $display("stop: last stimulus beat %0d cycles after a stopping mismatch is on log_data, %0d after one beside a write of 0",
             distance, written_distance);
    if (distance != written_distance + 1)
      fail($sformatf("stim_valid last high %0d cycles after a stopping mismatch, %0d after one beside a write of 0",
                     distance, written_distance));
    if (distance >= 8)
      fail($sformatf("stim_valid high %0d cycles after the stopping mismatch was counted", distance + 1));
    expect_register(8'h00, 16'h0002, "CONTROL after a mismatch stopped agent 1");

    // a mismatch of the write's own group is judged against the written bit 1
    write_register(8'h00, 16'h0001);
    wait_answers();
    mismatch = stop_record();
    stop_distance({64'd0, beat_config(1'b1, 8'h00, 16'h0003), mismatch}, mismatch, distance);
    if (distance != written_distance + 1)
      fail($sformatf("stim_valid last high %0d cycles after a mismatch beside a write of 0003, expected %0d",
                     distance, written_distance + 1));
    expect_register(8'h00, 16'h0002, "CONTROL after a mismatch of the group of a write of 0003");

    write_register(8'h00, 16'h0003);
    wait_answers();
    mismatch = stop_record();
    stop_distance({64'd0, beat_config(1'b1, 8'h00, 16'h0001), mismatch}, mismatch, distance);
    if (last_stim_cycle < cycle - 2)
      fail("agent 1 stopped on a mismatch of the group of a write of 0001");
    expect_register(8'h00, 16'h0001, "CONTROL after a mismatch of the group of a write of 0001");
    drain();
    write_register(8'h05, 16'h03ff);
    wait_answers();
  endtask

  // a logged mismatch stops the generator, and the completions still out are judged and logged
  task automatic stop_logged();
    logic [31:0] record;
    bit          found;
    int          waited;
    int          out_cycle;
    int          mismatches_out;
    int          beats;

    configure(32, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'(seed + 17));
    reset_log_counters();
    stim_ready_percent = 100;
    clean_phase = 1;
    write_register(8'h00, 16'h0003);
    wait_answers();
    wait_cycles(300);

    // the fabric holds its completions, and one tag update's goes alone with a fault
    fabric_limit = RING;
    obs_hold = 1;
    wait_dispatch_empty();
    take_update_completion(record, found);
    if (!found) begin
      obs_hold = 0;
      clean_phase = 0;
      fabric_limit = 48;
      drain();
      return;
    end
    marked_record = record;
    marked_out_cycle = -1;
    send_beat({96'd0, record}, 1'b1);
    waited = 0;
    while (marked_out_cycle < 0 && waited < 200) begin
      core_edge();
      waited++;
    end
    out_cycle = marked_out_cycle;
    mismatches_out = mismatches_received;
    if (out_cycle < 0) fail($sformatf("mismatch %08h did not come out", record));
    else if (last_stim_cycle < out_cycle - 16)
      fail("the generator was not issuing when the mismatch came");
    wait_cycles(40);
    if (out_cycle >= 0 && last_stim_cycle >= out_cycle + 8)
      fail($sformatf("stim_valid high %0d cycles after a logged mismatch was counted",
                     last_stim_cycle - out_cycle + 1));

    // completions of the beats already issued come home, every tag update's with a fault
    foreach (obs_queue[index])
      if (is_update_op(record_op(obs_queue[index]))) obs_queue[index][24] = 1'b1;
    invert_updates = 1;
    obs_hold = 0;
    beats = stim_beats;
    wait_home();
    invert_updates = 0;
    fabric_limit = 48;
    if (stim_beats != beats) fail($sformatf("%0d stimulus beats after the stop", stim_beats - beats));
    if (mismatches_received == mismatches_out)
      fail("no mismatch logged after the one that stopped the generator");
    $display("stop: %0d mismatches of beats issued before the stop logged after it",
             mismatches_received - mismatches_out);
    expect_generator_idle = 1;
    read_register(8'h07);
    wait_answers();
    expect_generator_idle = 0;
    expect_register(8'h00, 16'h0002, "CONTROL after a logged mismatch");
    read_all_counters();
    check_log_counters();

    // the host restarts the generator
    write_register(8'h00, 16'h0003);
    wait_answers();
    wait_stim(100, "after the restart");
    drain();
    clean_phase = 0;
  endtask

  // a mismatch dropped with the queue full stops the generator as well
  task automatic stop_dropped();
    logic [31:0] record;
    bit          found;
    int          waited;
    int          idle_cycle;
    longint      idle_time;

    configure(32, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'(seed + 19));
    reset_log_counters();
    stim_ready_percent = 100;

    // the ring and the queue fill with log_ready low and bit 1 clear
    log_hold = 1;
    obs_gap_percent = 50;
    for (int beat = 0; beat < 140; beat++) send_beat(mismatch_beat());
    while (special_queue.size() > 0) core_edge();
    obs_gap_percent = 0;
    wait_dispatch_empty();

    // the answer to the write waits behind the log
    write_register(8'h00, 16'h0003);
    wait_stim(300, "after a write of 0003 with the log full");
    wait_cycles(100);
    fabric_limit = RING;
    obs_hold = 1;
    wait_dispatch_empty();
    take_update_completion(record, found);
    if (found) begin
      marked_record = record;
      marked_accept_time = -1;
      send_beat({96'd0, record});
      waited = 0;
      while (marked_accept_time < 0 && waited < 200) begin
        core_edge();
        waited++;
      end
      if (last_stim_cycle < cycle - 16) fail("the generator was not issuing when the mismatch came");

      // counted by the latency bound of a first mismatch, then idle 8 cycles later
      idle_time = marked_accept_time + 2 * TRACE_CYCLE + 17 * CORE_CYCLE + DEADLINE_SLACK;
      while (now_units() < idle_time) core_edge();
      idle_cycle = cycle + 1;
      wait_cycles(40);
      if (last_stim_cycle >= idle_cycle)
        fail($sformatf("stim_valid high %0d cycles past the idle bound of a dropped mismatch",
                       last_stim_cycle - idle_cycle + 1));
    end

    log_hold = 0;
    obs_hold = 0;
    wait_answers();
    wait_home();
    fabric_limit = 48;
    if (found && record_logged(record))
      fail($sformatf("mismatch %08h came out although the queue was full", record));
    expect_generator_idle = 1;
    read_register(8'h07);
    wait_answers();
    expect_generator_idle = 0;
    expect_register(8'h00, 16'h0002, "CONTROL after a dropped mismatch");
    check_log_counters();
    drain();
  endtask

  // with bit 1 clear, mismatches leave run as it is, as in release 1.3
  task automatic stop_clear();
    int mismatches_start;
    int waited;
    int beats;

    beacon_cycles = 16;
    inject_per_mille = 40;
    apply_delay_max = 8;
    return_delay_max = 8;
    fabric_limit = 32;
    obs_gap_percent = 10;
    configure(12, 16, 16'h0083, 16'h00ff, 16'h03ff, 16'(seed + 23));
    reset_log_counters();
    write_register(8'h00, 16'h0002);
    wait_answers();
    expect_register(8'h00, 16'h0002, "CONTROL after a write of 0002");
    write_register(8'h00, 16'h0001);
    wait_answers();
    mismatches_start = mismatches_received;
    waited = 0;
    while (mismatches_received < mismatches_start + 8 && waited < 3000) begin
      core_edge();
      waited++;
    end
    if (mismatches_received < mismatches_start + 8) fail("fewer than eight mismatches with 4% inverted");
    beats = stim_beats;
    wait_cycles(400);
    if (stim_beats == beats) fail("the generator stopped on a mismatch with bit 1 clear");
    expect_register(8'h00, 16'h0001, "CONTROL after mismatches with bit 1 clear");
    drain();
    inject_per_mille = 0;
    beacon_cycles = 0;
    obs_gap_percent = 0;
    fabric_limit = 48;
    read_all_counters();
    check_log_counters();
  endtask

  // a core reset clears bit 1 and run
  task automatic stop_reset();
    int beats;
    configure(16, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'(seed + 29));
    write_register(8'h00, 16'h0003);
    wait_answers();
    expect_register(8'h00, 16'h0003, "CONTROL before the core reset");
    wait_cycles(200);
    core_reset_pulse(reset_length());
    host_start();
    beats = stim_beats;
    expect_register(8'h00, 16'h0000, "CONTROL after the core reset");
    wait_cycles(200);
    if (stim_beats != beats) fail($sformatf("%0d stimulus beats after a core reset", stim_beats - beats));
  endtask

  task automatic test_stop();
    string stop_case;
    stop_case = "all";
    void'($value$plusargs("stop_case=%s", stop_case));
    // a share of inverted outcomes would stop the generator at random
    inject_override = -1;
    inject_per_mille = 0;
    beacon_cycles = 0;
    fabric_limit = 48;
    stim_ready_percent = 100;
    obs_gap_percent = 0;
    apply_delay_max = 8;
    return_delay_max = 8;
    settle(16);

    // armed with no agent enabled, for a case run alone
    write_register(8'h05, 16'h0000);
    start_run();
    write_register(8'h00, 16'h0000);
    wait_answers();
    if (stop_case == "all" || stop_case == "readback") stop_readback();
    if (stop_case == "all" || stop_case == "edge") stop_same_edge();
    if (stop_case == "all" || stop_case == "logged") stop_logged();
    if (stop_case == "all" || stop_case == "dropped") stop_dropped();
    if (stop_case == "all" || stop_case == "clear") stop_clear();
    if (stop_case == "all" || stop_case == "reset") stop_reset();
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
      tick_counted[index] = 0;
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
    for (int slot = 0; slot < 4; slot++) obs_current_issue[slot] = 0;

    // every array starts known, whatever a simulator gives variables without a value
    for (int index = 0; index < RING; index++) begin
      stream_record[index] = '0;
      stream_beat[index] = 0;
      stream_state[index] = WAITING;
      stream_discard[index] = 0;
      stream_classes[index] = '0;
      stream_window[index] = '0;
      stream_grant[index] = 0;
      stream_clean[index] = 0;
      stream_matched[index] = 0;
      stream_deadline[index] = 0;
      stream_probe[index] = 0;
      stream_candidate_count[index] = 0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        stream_candidate[index][candidate] = '0;
        stream_candidate_from[index][candidate] = 0;
        stream_candidate_to[index][candidate] = 0;
      end
      bucket_next[index] = -1;
      bucket_prev[index] = -1;
      bucket_member[index] = 0;
    end
    for (int probe = 0; probe < PROBE_SLOTS; probe++) begin
      probe_base[probe] = 0;
      probe_first[probe] = 0;
      probe_size[probe] = 0;
      probe_grants[probe] = '0;
      for (int late = 0; late < 16; late++)
        for (int lane = 0; lane < 4; lane++) probe_out[probe][late][lane] = 0;
    end
    for (int slot = 0; slot < BEAT_RING; slot++) begin
      beat_write_time[slot] = 0;
      beat_accept_time[slot] = 0;
      beat_edges[slot] = 0;
      beat_ready[slot] = -1;
      beat_first[slot] = 0;
      beat_count[slot] = 0;
      beat_taken[slot] = 0;
      beat_records[slot] = '0;
      beat_passed[slot] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_index[lane] = 0;
      lane_granted[lane] = 0;
    end
    for (int slot = 0; slot < 16; slot++) update_bank_mask[slot] = '0;
    for (int granule = 0; granule < GRANULE_COUNT; granule++) begin
      shadow_count[granule] = 0;
      for (int state = 0; state < STATES; state++) shadow_state[granule][state] = '0;
      fabric_tag[granule] = '0;
    end
    for (int slot = 0; slot < UPDATE_HISTORY; slot++) begin
      history_cycle[slot] = 0;
      history_granule[slot] = 0;
      history_count[slot] = 0;
      for (int state = 0; state < STATES; state++) history_state[slot][state] = '0;
    end
    for (int key = 0; key < BUCKETS; key++) begin
      bucket_head[key] = -1;
      bucket_tail[key] = -1;
    end
    for (int address = 0; address < 256; address++) begin
      register_value[address] = '0;
      count_low[address] = 0;
      count_high[address] = 0;
    end
    pair_flag_may = '{1'b0, 1'b0};
    for (int index = 0; index < PREDICT_LIMIT; index++) begin
      predict_state[index] = '0;
      predict_next[index] = '0;
      predict_next_hash[index] = '0;
    end
    for (int index = 0; index < VECTORS; index++) vector_table[index] = '1;

    wait (unit_ns > 0.0);
    wait_units(AFTER_EDGE);
    power_on();
    if (error_count > 0) finish_test();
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
      // the sign-off takes twelve runs at most, so the saturating counters
      // run ahead of the stall, from the core reset that ends them, and the
      // stop cases follow the pauses
      "pause": begin
        test_pause();
        test_stop();
      end
      "stall": begin
        test_saturate();
        test_stall();
      end
      "saturate": test_saturate();
      "stop": test_stop();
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
