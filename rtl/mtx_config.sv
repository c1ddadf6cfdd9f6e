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
  output logic                   seed_load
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

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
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
      if (write_enable) begin
        case (write_address)
          REG_CONTROL: begin
            run <= write_data[0];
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
    counter_stage_record <= selected_record;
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

  always_ff @(posedge clk) begin
    for (int agent = 0; agent < AGENTS; agent++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (reset) begin
          verdict_counter[agent][class_index] <= '0;
        end else if (count_bank_hit && count_address[5:3] == agent[2:0] && count_address[2:0] == class_index[2:0]) begin
          verdict_counter[agent][class_index] <= count_data;
        end else begin
          verdict_counter[agent][class_index] <= verdict_counter[agent][class_index] + 16'(verdict_step[agent][class_index]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_counter <= '0;
      logged_counter <= '0;
      discarded_counter <= '0;
      peak_checks_counter <= '0;
      peak_cycles_counter <= '0;
    end else begin
      dropped_counter <= dropped_counter + 16'(dropped_count);
      logged_counter <= logged_counter + 16'(logged_count);
      discarded_counter <= discarded_counter + 16'(discarded_delay[DISPATCH_DELAY-1]);
      peak_checks_counter <= peak_checks_counter + 16'(peak_records_delay[DISPATCH_DELAY-1]);
      peak_cycles_counter <= peak_cycles_counter + 16'(peak_cycle_delay[DISPATCH_DELAY-1]);
      if (count_write) begin
        case (count_address)
          REG_DROPPED: dropped_counter <= count_data;
          REG_LOGGED: logged_counter <= count_data;
          REG_DISCARDED: discarded_counter <= count_data;
          REG_PEAK_CHECKS: peak_checks_counter <= count_data;
          REG_PEAK_CYCLES: peak_cycles_counter <= count_data;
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
    read_record <= counter_stage_record;
  end

  assign read_address = read_record[CFG_ADDR_HI:CFG_ADDR_LO];
  assign status = {armed, scrub_running, generator_busy, init_done};

  always_comb begin
    read_value = '0;
    case (read_address)
      REG_CONTROL: read_value = {15'd0, run};
      REG_WINDOW: read_value = {9'd0, window};
      REG_PRESCALE: read_value = {8'd0, prescale};
      REG_MIX: read_value = {8'd0, mix};
      REG_GRANULES: read_value = {3'd0, granule_mask};
      REG_AGENTS: read_value = {6'd0, beat_size, agent_enable};
      REG_SEED: read_value = seed;
      REG_STATUS: read_value = {12'd0, status};
      REG_DROPPED: read_value = dropped_counter;
      REG_LOGGED: read_value = logged_counter;
      REG_DISCARDED: read_value = discarded_counter;
      REG_PEAK_CHECKS: read_value = peak_checks_counter;
      REG_PEAK_CYCLES: read_value = peak_cycles_counter;
      default: begin
        for (int agent = 0; agent < AGENTS; agent++) begin
          for (int class_index = 0; class_index < CLASSES; class_index++) begin
            if (read_address == REG_COUNT_BASE + 8'(agent * 8 + class_index)) begin
              read_value = verdict_counter[agent][class_index];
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

endmodule
