module hondara_mtx #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_trace,
  input  logic         core_rst_n,
  input  logic         trace_rst_n,

  output logic         stim_valid,
  output logic [127:0] stim_data,
  input  logic         stim_ready,

  input  logic         obs_valid,
  input  logic [127:0] obs_data,
  output logic         obs_ready,

  output logic         log_valid,
  output logic [63:0]  log_data,
  input  logic         log_ready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANKS = 8;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets and observation FIFO
  logic         core_reset;
  logic         clk_trace_storage;
  logic         storage_enable;
  logic         head_valid;
  logic [127:0] head_data;
  logic         next_valid;
  logic [127:0] next_data;
  logic         later_waiting;
  logic [1:0]   pop;

  // configuration
  logic        run;
  logic        armed;
  logic [6:0]  window;
  logic [7:0]  prescale;
  logic [7:0]  mix;
  logic [12:0] granule_mask;
  logic [7:0]  agent_enable;
  logic [1:0]  beat_size;
  logic [15:0] seed;
  logic        seed_load;
  logic        answer_valid;
  logic [63:0] answer_data;
  logic        answer_ready;
  logic        answer_room;
  logic        answer_push;
  logic        config_busy;

  // time base
  logic       tick_stop;
  logic [6:0] tick;
  logic       tick_pulse;
  logic [7:0] cycle_count;

  // dispatch and lanes
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_record;
  logic [LANES-1:0]       lane_grant;
  logic                   dispatch_held;
  logic                   dispatch_busy;
  logic [3:0]             discarded_count;
  logic                   peak_cycle;
  logic [2:0]             peak_records;

  // generator update port
  logic        update_request;
  logic [12:0] update_granule;
  logic [3:0]  update_tag;
  logic        update_grant;
  logic        stim_wait;
  logic        generator_busy;

  // banks
  logic [BANKS-1:0]       bank_request;
  logic [BANKS-1:0][1:0]  bank_request_kind;
  logic [BANKS-1:0][7:0]  bank_row;
  logic [BANKS-1:0][1:0]  bank_entry_index;
  logic [BANKS-1:0][3:0]  bank_tag;
  logic [BANKS-1:0]       bank_write_busy;
  logic [BANKS-1:0][15:0] bank_merge_entry;
  logic [BANKS-1:0]       scrub_want;
  logic [BANKS-1:0]       scrub_urgent;
  logic [BANKS-1:0]       scrub_running;
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0]       bank_init_done;
  logic                   init_done;

  // verdicts
  logic [LANES-1:0][2:0]  return_bank;
  logic [LANES-1:0][15:0] return_entry;
  logic [LANES-1:0]       config_valid;
  logic [LANES-1:0][31:0] config_record;
  logic [LANES-1:0]       count_valid;
  logic [LANES-1:0][2:0]  count_agent;
  logic [LANES-1:0][2:0]  count_class;
  logic [LANES-1:0]       mismatch_valid;
  logic [LANES-1:0][63:0] mismatch_data;
  logic [LANES-1:0]       verdict_busy;

  // log
  logic [2:0] dropped_count;
  logic [2:0] logged_count;
  logic       log_busy;

  // root clock gates
  logic clk_config;
  logic clk_generator;
  logic clk_check;
  logic clk_log;
  logic config_enable;
  logic generator_enable;
  logic check_enable;
  logic log_enable;

  assign config_enable = core_reset | config_busy;
  assign generator_enable = core_reset | run | generator_busy | stim_valid | seed_load;
  assign check_enable = core_reset | ~init_done | head_valid | dispatch_busy | update_request
                      | (|bank_busy) | (|scrub_running) | (|verdict_busy);
  assign log_enable = core_reset | log_busy | answer_valid | (|mismatch_valid);

  mtx_clock_gate u_gate_config (
    .clk(clk_core),
    .enable(config_enable),
    .test_enable(scan_en),
    .gated_clk(clk_config)
  );

  mtx_clock_gate u_gate_generator (
    .clk(clk_core),
    .enable(generator_enable),
    .test_enable(scan_en),
    .gated_clk(clk_generator)
  );

  mtx_clock_gate u_gate_check (
    .clk(clk_core),
    .enable(check_enable),
    .test_enable(scan_en),
    .gated_clk(clk_check)
  );

  mtx_clock_gate u_gate_log (
    .clk(clk_core),
    .enable(log_enable),
    .test_enable(scan_en),
    .gated_clk(clk_log)
  );

  mtx_clock_gate u_gate_storage (
    .clk(clk_trace),
    .enable(storage_enable),
    .test_enable(scan_en),
    .gated_clk(clk_trace_storage)
  );

  mtx_obs_fifo u_obs_fifo (
    .clk_trace(clk_trace),
    .clk_trace_storage(clk_trace_storage),
    .clk_core(clk_core),
    .trace_rst_n(trace_rst_n),
    .core_rst_n(core_rst_n),
    .obs_valid(obs_valid),
    .obs_data(obs_data),
    .obs_ready(obs_ready),
    .storage_enable(storage_enable),
    .core_reset(core_reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .next_valid(next_valid),
    .next_data(next_data),
    .later_waiting(later_waiting),
    .pop(pop)
  );

  mtx_timebase u_timebase (
    .clk(clk_core),
    .reset(core_reset),
    .prescale(prescale),
    .stop(tick_stop),
    .tick(tick),
    .tick_pulse(tick_pulse),
    .cycle_count(cycle_count)
  );

  assign tick_stop = dispatch_held | stim_wait;

  mtx_config #(
    .LANES(LANES)
  ) u_config (
    .clk(clk_config),
    .reset(core_reset),
    .config_valid(config_valid),
    .config_record(config_record),
    .count_valid(count_valid),
    .count_agent(count_agent),
    .count_class(count_class),
    .dropped_count(dropped_count),
    .logged_count(logged_count),
    .discarded_count(discarded_count),
    .peak_cycle(peak_cycle),
    .peak_records(peak_records),
    .init_done(init_done),
    .generator_busy(generator_busy),
    .scrub_running(|scrub_running),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_ready(answer_ready),
    .answer_room(answer_room),
    .answer_push(answer_push),
    .run(run),
    .armed(armed),
    .window(window),
    .prescale(prescale),
    .mix(mix),
    .granule_mask(granule_mask),
    .agent_enable(agent_enable),
    .beat_size(beat_size),
    .seed(seed),
    .seed_load(seed_load),
    .busy(config_busy)
  );

  mtx_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(clk_check),
    .reset(core_reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .next_valid(next_valid),
    .next_data(next_data),
    .later_waiting(later_waiting),
    .pop(pop),
    .init_done(init_done),
    .armed(armed),
    .answer_room(answer_room),
    .answer_push(answer_push),
    .lane_grant(lane_grant),
    .lane_valid(lane_valid),
    .lane_record(lane_record),
    .held(dispatch_held),
    .busy(dispatch_busy),
    .discarded_count(discarded_count),
    .peak_cycle(peak_cycle),
    .peak_records(peak_records)
  );

  mtx_crossbar #(
    .LANES(LANES),
    .BANKS(BANKS)
  ) u_crossbar (
    .init_done(init_done),
    .lane_valid(lane_valid),
    .lane_record(lane_record),
    .lane_grant(lane_grant),
    .update_request(update_request),
    .update_granule(update_granule),
    .update_tag(update_tag),
    .update_grant(update_grant),
    .bank_write_busy(bank_write_busy),
    .scrub_want(scrub_want),
    .scrub_urgent(scrub_urgent),
    .bank_request(bank_request),
    .bank_request_kind(bank_request_kind),
    .bank_row(bank_row),
    .bank_entry_index(bank_entry_index),
    .bank_tag(bank_tag),
    .return_bank(return_bank),
    .bank_merge_entry(bank_merge_entry),
    .return_entry(return_entry)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mtx_shadow_bank u_bank (
      .clk(clk_check),
      .reset(core_reset),
      .request(bank_request[bank]),
      .request_kind(bank_request_kind[bank]),
      .row(bank_row[bank]),
      .entry_index(bank_entry_index[bank]),
      .new_tag(bank_tag[bank]),
      .tick(tick),
      .tick_pulse(tick_pulse),
      .window(window),
      .write_busy(bank_write_busy[bank]),
      .merge_entry(bank_merge_entry[bank]),
      .scrub_want(scrub_want[bank]),
      .scrub_urgent(scrub_urgent[bank]),
      .scrub_running(scrub_running[bank]),
      .busy(bank_busy[bank]),
      .init_done(bank_init_done[bank])
    );
  end

  assign init_done = &bank_init_done;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mtx_verdict u_verdict (
      .clk(clk_check),
      .reset(core_reset),
      .grant(lane_grant[lane]),
      .lane_record(lane_record[lane]),
      .window(window),
      .tick(tick),
      .cycle_count(cycle_count),
      .return_bank(return_bank[lane]),
      .return_entry(return_entry[lane]),
      .config_valid(config_valid[lane]),
      .config_record(config_record[lane]),
      .count_valid(count_valid[lane]),
      .count_agent(count_agent[lane]),
      .count_class(count_class[lane]),
      .mismatch_valid(mismatch_valid[lane]),
      .mismatch_data(mismatch_data[lane]),
      .busy(verdict_busy[lane])
    );
  end

  mtx_log #(
    .LANES(LANES)
  ) u_log (
    .clk(clk_log),
    .reset(core_reset),
    .mismatch_valid(mismatch_valid),
    .mismatch_data(mismatch_data),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_ready(answer_ready),
    .log_valid(log_valid),
    .log_data(log_data),
    .log_ready(log_ready),
    .dropped_count(dropped_count),
    .logged_count(logged_count),
    .busy(log_busy)
  );

  mtx_generator u_generator (
    .clk(clk_generator),
    .reset(core_reset),
    .run(run),
    .init_done(init_done),
    .mix(mix),
    .granule_mask(granule_mask),
    .agent_enable(agent_enable),
    .beat_size(beat_size),
    .seed(seed),
    .seed_load(seed_load),
    .stim_valid(stim_valid),
    .stim_data(stim_data),
    .stim_ready(stim_ready),
    .update_request(update_request),
    .update_granule(update_granule),
    .update_tag(update_tag),
    .update_grant(update_grant),
    .stim_wait(stim_wait),
    .busy(generator_busy)
  );

endmodule
