module mtx_config
  import mtx_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [LANES-1:0]       config_valid,
  input  logic [LANES-1:0][31:0] config_record,
  input  logic [LANES-1:0]       count_valid,
  input  logic [LANES-1:0][2:0]  count_agent,
  input  logic [LANES-1:0][2:0]  count_class,
  input  logic [2:0]             dropped_count,
  input  logic [2:0]             logged_count,
  input  logic [3:0]             discarded_count,
  input  logic                   peak_cycle,
  input  logic [2:0]             peak_records,
  input  logic                   init_done,
  input  logic                   generator_busy,
  input  logic                   scrub_running,

  output logic                   answer_valid,
  output logic [63:0]            answer_data,
  input  logic                   answer_ready,
  output logic                   answer_room,
  output logic                   answer_push,

  output logic                   run,
  output logic                   armed,
  output logic [6:0]             window,
  output logic [7:0]             prescale,
  output logic [7:0]             mix,
  output logic [12:0]            granule_mask,
  output logic [7:0]             agent_enable,
  output logic [1:0]             beat_size,
  output logic [15:0]            seed,
  output logic                   seed_load,
  output logic                   busy
);

  localparam int AGENTS = 8;
  localparam int CLASSES = 5;
  localparam int STEP_BITS = $clog2(LANES + 1);

  // record of the verdict cycle
  logic        record_valid;
  logic [31:0] selected_record;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        write_enable;

  always_comb begin
    selected_record = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (config_valid[lane]) begin
        selected_record = selected_record | config_record[lane];
      end
    end
  end

  assign record_valid = |config_valid;
  assign write_address = selected_record[CFG_ADDR_HI:CFG_ADDR_LO];
  assign write_data = selected_record[CFG_DATA_HI:CFG_DATA_LO];
  assign write_enable = record_valid & selected_record[CFG_WRITE_BIT];

  // control registers
  logic [6:0] window_clamped;
  logic [7:0] prescale_clamped;

  always_comb begin
    window_clamped = write_data[6:0];
    if (write_data[6:0] == 7'd0) begin
      window_clamped = 7'd1;
    end
    if (write_data[6:0] > WINDOW_MAX) begin
      window_clamped = WINDOW_MAX;
    end
  end

  assign prescale_clamped = (write_data[7:0] < PRESCALE_MIN) ? PRESCALE_MIN : write_data[7:0];

  // a mismatch that enters the queue, logged or dropped
  logic stop_on_mismatch;
  logic mismatch_counted;

  assign mismatch_counted = (|logged_count) | (|dropped_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      stop_on_mismatch <= 1'b0;
      armed <= 1'b0;
      window <= 7'h10;
      prescale <= 8'h10;
      mix <= 8'h82;
      granule_mask <= 13'h1fff;
      agent_enable <= 8'hff;
      beat_size <= 2'd3;
      seed <= 16'h0001;
      seed_load <= 1'b0;
    end else begin
      seed_load <= 1'b0;
      // a write of CONTROL in the same cycle wins over the stop
      if (stop_on_mismatch && mismatch_counted) begin
        run <= 1'b0;
      end
      if (write_enable) begin
        case (write_address)
          REG_CONTROL: begin
            run <= write_data[0];
            stop_on_mismatch <= write_data[1];
            if (write_data[0]) begin
              armed <= 1'b1;
            end
          end
          REG_WINDOW: window <= window_clamped;
          REG_PRESCALE: prescale <= prescale_clamped;
          REG_MIX: mix <= write_data[7:0];
          REG_GRANULES: granule_mask <= write_data[12:0];
          REG_AGENTS: begin
            agent_enable <= write_data[7:0];
            beat_size <= write_data[9:8];
          end
          REG_SEED: begin
            seed <= write_data;
            seed_load <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // increments of the verdict registers, one cycle after the verdicts
  logic [AGENTS-1:0][CLASSES-1:0][STEP_BITS-1:0] verdict_step;

  always_comb begin
    for (int agent = 0; agent < AGENTS; agent++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        verdict_step[agent][class_index] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (count_valid[lane] && count_agent[lane] == agent[2:0] && count_class[lane] == class_index[2:0]) begin
            verdict_step[agent][class_index] = verdict_step[agent][class_index] + 1'b1;
          end
        end
      end
    end
  end

  // dispatch figures come the cycle after a group loads. they are delayed to the
  // cycle that counts the group's classes, so a read counts nothing behind it
  localparam int DISPATCH_DELAY = 5;

  logic [DISPATCH_DELAY-1:0][3:0] discarded_delay;
  logic [DISPATCH_DELAY-1:0][2:0] peak_records_delay;
  logic [DISPATCH_DELAY-1:0]      peak_cycle_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      discarded_delay <= '0;
      peak_records_delay <= '0;
      peak_cycle_delay <= '0;
    end else begin
      discarded_delay <= {discarded_delay[DISPATCH_DELAY-2:0], discarded_count};
      peak_records_delay <= {peak_records_delay[DISPATCH_DELAY-2:0], peak_records};
      peak_cycle_delay <= {peak_cycle_delay[DISPATCH_DELAY-2:0], peak_cycle};
    end
  end

  // counter writes land one cycle after the control registers
  logic        counter_stage_valid;
  logic [31:0] counter_stage_record;
  logic        count_write;
  logic [7:0]  count_address;
  logic [15:0] count_data;
  logic        count_bank_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_stage_valid <= 1'b0;
    end else begin
      counter_stage_valid <= record_valid;
    end
    if (record_valid) begin
      counter_stage_record <= selected_record;
    end
  end

  assign count_write = counter_stage_valid & counter_stage_record[CFG_WRITE_BIT];
  assign count_address = counter_stage_record[CFG_ADDR_HI:CFG_ADDR_LO];
  assign count_data = counter_stage_record[CFG_DATA_HI:CFG_DATA_LO];
  assign count_bank_hit = count_write & (count_address[7:6] == REG_COUNT_BASE[7:6]);

  logic [AGENTS-1:0][CLASSES-1:0][15:0] verdict_counter;
  logic [15:0] dropped_counter;
  logic [15:0] logged_counter;
  logic [15:0] discarded_counter;
  logic [15:0] peak_checks_counter;
  logic [15:0] peak_cycles_counter;

  // Saturation is kept in a flag per counter, set by a carry out of bit 15
  // and cleared by a write. A counter whose flag is set reads as 0xffff,
  // whatever its register holds, so the count itself runs on unchanged.
  logic [AGENTS-1:0][CLASSES-1:0] verdict_saturated;
  logic dropped_saturated;
  logic logged_saturated;
  logic discarded_saturated;
  logic peak_checks_saturated;
  logic peak_cycles_saturated;

  logic [AGENTS-1:0][CLASSES-1:0] verdict_write;
  logic [AGENTS-1:0][CLASSES-1:0] verdict_carry;

  always_comb begin
    for (int agent = 0; agent < AGENTS; agent++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        verdict_write[agent][class_index] = count_bank_hit && count_address[5:3] == agent[2:0] && count_address[2:0] == class_index[2:0];
        verdict_carry[agent][class_index] = 17'(verdict_counter[agent][class_index]) + 17'(verdict_step[agent][class_index]) > 17'hffff;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int agent = 0; agent < AGENTS; agent++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (reset) begin
          verdict_counter[agent][class_index] <= '0;
          verdict_saturated[agent][class_index] <= 1'b0;
        end else if (verdict_write[agent][class_index]) begin
          verdict_counter[agent][class_index] <= count_data;
          verdict_saturated[agent][class_index] <= 1'b0;
        end else begin
          verdict_counter[agent][class_index] <= verdict_counter[agent][class_index] + 16'(verdict_step[agent][class_index]);
          verdict_saturated[agent][class_index] <= verdict_saturated[agent][class_index] | verdict_carry[agent][class_index];
        end
      end
    end
  end

  // The peak pair stops as one, so that its ratio covers the same cycles.
  // Records ahead of a write count first, so they can stop the pair even in
  // the cycle in which one of the two is written. Both flags mark the stop;
  // a second flag of each records which one carried and reads as 0xffff.
  logic [2:0] peak_checks_step;
  logic       peak_cycles_step;
  logic       peak_running;
  logic       peak_checks_carry;
  logic       peak_cycles_carry;
  logic       peak_stop;
  logic       peak_checks_carried;
  logic       peak_cycles_carried;

  assign peak_running = ~peak_checks_saturated & ~peak_cycles_saturated;
  assign peak_checks_step = peak_running ? peak_records_delay[DISPATCH_DELAY-1] : 3'd0;
  assign peak_cycles_step = peak_running & peak_cycle_delay[DISPATCH_DELAY-1];
  assign peak_checks_carry = 17'(peak_checks_counter) + 17'(peak_checks_step) > 17'hffff;
  assign peak_cycles_carry = 17'(peak_cycles_counter) + 17'(peak_cycles_step) > 17'hffff;
  assign peak_stop = peak_checks_carry | peak_cycles_carry;

  logic dropped_write;
  logic logged_write;
  logic discarded_write;
  logic peak_checks_write;
  logic peak_cycles_write;

  assign dropped_write = count_write && count_address == REG_DROPPED;
  assign logged_write = count_write && count_address == REG_LOGGED;
  assign discarded_write = count_write && count_address == REG_DISCARDED;
  assign peak_checks_write = count_write && count_address == REG_PEAK_CHECKS;
  assign peak_cycles_write = count_write && count_address == REG_PEAK_CYCLES;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_counter <= '0;
      logged_counter <= '0;
      discarded_counter <= '0;
      peak_checks_counter <= '0;
      peak_cycles_counter <= '0;
      dropped_saturated <= 1'b0;
      logged_saturated <= 1'b0;
      discarded_saturated <= 1'b0;
      peak_checks_saturated <= 1'b0;
      peak_cycles_saturated <= 1'b0;
      peak_checks_carried <= 1'b0;
      peak_cycles_carried <= 1'b0;
    end else begin
      dropped_counter <= dropped_counter + 16'(dropped_count);
      logged_counter <= logged_counter + 16'(logged_count);
      discarded_counter <= discarded_counter + 16'(discarded_delay[DISPATCH_DELAY-1]);
      peak_checks_counter <= peak_checks_counter + 16'(peak_checks_step);
      peak_cycles_counter <= peak_cycles_counter + 16'(peak_cycles_step);
      dropped_saturated <= dropped_saturated | (17'(dropped_counter) + 17'(dropped_count) > 17'hffff);
      logged_saturated <= logged_saturated | (17'(logged_counter) + 17'(logged_count) > 17'hffff);
      discarded_saturated <= discarded_saturated | (17'(discarded_counter) + 17'(discarded_delay[DISPATCH_DELAY-1]) > 17'hffff);
      peak_checks_saturated <= peak_checks_saturated | peak_stop;
      peak_cycles_saturated <= peak_cycles_saturated | peak_stop;
      peak_checks_carried <= peak_checks_carried | peak_checks_carry;
      peak_cycles_carried <= peak_cycles_carried | peak_cycles_carry;
      if (count_write) begin
        case (count_address)
          REG_DROPPED: begin
            dropped_counter <= count_data;
            dropped_saturated <= 1'b0;
          end
          REG_LOGGED: begin
            logged_counter <= count_data;
            logged_saturated <= 1'b0;
          end
          REG_DISCARDED: begin
            discarded_counter <= count_data;
            discarded_saturated <= 1'b0;
          end
          REG_PEAK_CHECKS: begin
            peak_checks_counter <= count_data;
            peak_checks_saturated <= 1'b0;
            peak_checks_carried <= 1'b0;
          end
          REG_PEAK_CYCLES: begin
            peak_cycles_counter <= count_data;
            peak_cycles_saturated <= 1'b0;
            peak_cycles_carried <= 1'b0;
          end
          default: ;
        endcase
      end
    end
  end

  // read stage
  logic        read_valid;
  logic [31:0] read_record;
  logic [7:0]  read_address;
  logic [15:0] read_value;
  logic [3:0]  status;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= counter_stage_valid;
    end
    if (counter_stage_valid) begin
      read_record <= counter_stage_record;
    end
  end

  assign read_address = read_record[CFG_ADDR_HI:CFG_ADDR_LO];
  assign status = {armed, scrub_running, generator_busy, init_done};

  always_comb begin
    read_value = '0;
    case (read_address)
      REG_CONTROL: read_value = {14'd0, stop_on_mismatch, run};
      REG_WINDOW: read_value = {9'd0, window};
      REG_PRESCALE: read_value = {8'd0, prescale};
      REG_MIX: read_value = {8'd0, mix};
      REG_GRANULES: read_value = {3'd0, granule_mask};
      REG_AGENTS: read_value = {6'd0, beat_size, agent_enable};
      REG_SEED: read_value = seed;
      REG_STATUS: read_value = {12'd0, status};
      REG_DROPPED: read_value = dropped_saturated ? 16'hffff : dropped_counter;
      REG_LOGGED: read_value = logged_saturated ? 16'hffff : logged_counter;
      REG_DISCARDED: read_value = discarded_saturated ? 16'hffff : discarded_counter;
      REG_PEAK_CHECKS: read_value = peak_checks_carried ? 16'hffff : peak_checks_counter;
      REG_PEAK_CYCLES: read_value = peak_cycles_carried ? 16'hffff : peak_cycles_counter;
      REG_SATURATED_0: begin
        for (int agent = 0; agent < AGENTS; agent++) begin
          read_value[agent] = verdict_saturated[agent][0];
          read_value[8 + agent] = verdict_saturated[agent][1];
        end
      end
      REG_SATURATED_1: begin
        for (int agent = 0; agent < AGENTS; agent++) begin
          read_value[agent] = verdict_saturated[agent][2];
          read_value[8 + agent] = verdict_saturated[agent][3];
        end
      end
      REG_SATURATED_2: begin
        for (int agent = 0; agent < AGENTS; agent++) begin
          read_value[agent] = verdict_saturated[agent][4];
        end
        read_value[12:8] = {peak_cycles_saturated, peak_checks_saturated, discarded_saturated, logged_saturated, dropped_saturated};
      end
      default: begin
        for (int agent = 0; agent < AGENTS; agent++) begin
          for (int class_index = 0; class_index < CLASSES; class_index++) begin
            if (read_address == REG_COUNT_BASE + 8'(agent * 8 + class_index)) begin
              read_value = verdict_saturated[agent][class_index] ? 16'hffff : verdict_counter[agent][class_index];
            end
          end
        end
      end
    endcase
  end

  // answer buffer, two entries
  logic        answer_take;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [63:0] answer_new;
  logic        head_after_take;
  logic        answer_valid_next;
  logic        spare_valid_next;

  assign answer_push = read_valid;
  assign answer_new = {read_record, 16'd0, read_value};
  assign answer_take = answer_valid & answer_ready;
  assign head_after_take = answer_take ? spare_valid : answer_valid;

  assign answer_valid_next = head_after_take | answer_push;
  assign spare_valid_next = (answer_take ? 1'b0 : spare_valid) | (answer_push & head_after_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      spare_valid <= 1'b0;
      answer_room <= 1'b1;
    end else begin
      answer_valid <= answer_valid_next;
      spare_valid <= spare_valid_next;
      answer_room <= 3'(answer_valid_next) + 3'(spare_valid_next) + 3'(record_valid) + 3'(counter_stage_valid) < 3'd2;
    end
    if (answer_take) begin
      answer_data <= spare_data;
    end
    if (answer_push && !head_after_take) begin
      answer_data <= answer_new;
    end
    if (answer_push && head_after_take) begin
      spare_data <= answer_new;
    end
  end

  // The decoder's root clock gate opens while any register here can change:
  // a record in the three stages, a count or dispatch figure on its way, a
  // seed load or an answer waiting. With all of them clear, every register
  // would load its own value.
  assign busy = record_valid | counter_stage_valid | read_valid | seed_load
              | (|count_valid) | (|dropped_count) | (|logged_count)
              | (|discarded_count) | peak_cycle | (|peak_records)
              | (|discarded_delay) | (|peak_records_delay) | (|peak_cycle_delay)
              | answer_valid | spare_valid;

endmodule
