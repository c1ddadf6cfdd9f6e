module mtx_dispatch
  import mtx_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   head_valid,
  input  logic [127:0]           head_data,
  input  logic                   next_valid,
  input  logic [127:0]           next_data,
  input  logic                   later_waiting,
  output logic [1:0]             pop,

  input  logic                   init_done,
  input  logic                   armed,
  input  logic                   answer_room,
  input  logic                   answer_push,

  input  logic [LANES-1:0]       lane_grant,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][31:0] lane_record,

  output logic                   held,
  output logic                   busy,
  output logic [3:0]             discarded_count,
  output logic                   peak_cycle,
  output logic [2:0]             peak_records
);

  localparam int SLOTS = 8;

  logic [1:0] head_offset;
  logic       config_in_flight;
  logic       full_group;
  logic       full_loaded;

  // window of the two oldest beats
  logic [SLOTS-1:0][31:0] slot_record;
  logic [SLOTS-1:0]       slot_present;

  assign slot_record = {next_data, head_data};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot < 4) begin
        slot_present[slot] = head_valid & (slot >= head_offset);
      end else begin
        slot_present[slot] = head_valid & next_valid;
      end
    end
  end

  // record classes
  logic [SLOTS-1:0] slot_completion;
  logic [SLOTS-1:0] slot_config;
  logic [SLOTS-1:0] slot_needs_lane;
  logic [SLOTS-1:0] slot_discard;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_completion[slot] = slot_present[slot] & (slot_record[slot][KIND_HI:KIND_LO] == KIND_COMPLETION);
      slot_config[slot] = slot_present[slot] & (slot_record[slot][KIND_HI:KIND_LO] == KIND_CONFIG);
    end
  end

  assign slot_needs_lane = slot_config | (slot_completion & {SLOTS{armed}});
  assign slot_discard = slot_completion & {SLOTS{~armed}};

  // scan in stream order
  logic [SLOTS-1:0]        slot_taken;
  logic [SLOTS-1:0]        slot_consumed;
  logic [SLOTS-1:0][3:0]   slot_lane;

  always_comb begin
    logic       stopped;
    logic [3:0] lanes_used;

    stopped = 1'b0;
    lanes_used = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_config[slot] && (config_in_flight || !answer_room)) begin
        stopped = 1'b1;
      end
      // while not armed, a completion waits behind a configuration in flight,
      // because that configuration may be the write that arms
      if (slot_discard[slot] && config_in_flight) begin
        stopped = 1'b1;
      end
      if (slot_needs_lane[slot] && lanes_used >= 4'(LANES)) begin
        stopped = 1'b1;
      end

      slot_lane[slot] = lanes_used;
      slot_consumed[slot] = slot_present[slot] & ~stopped;
      slot_taken[slot] = slot_consumed[slot] & slot_needs_lane[slot];

      lanes_used = lanes_used + 4'(slot_needs_lane[slot]);
      if (slot_config[slot]) begin
        stopped = 1'b1;
      end
    end
  end

  // group for the lanes
  logic [LANES-1:0]       group_valid;
  logic [LANES-1:0][31:0] group_record;
  logic                   group_config;
  logic                   group_full;

  always_comb begin
    group_valid = '0;
    group_record = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_taken[slot] && slot_lane[slot] == 4'(lane)) begin
          group_valid[lane] = 1'b1;
        end
        group_record[lane] = group_record[lane]
                           | ({32{slot_taken[slot] && slot_lane[slot] == 4'(lane)}} & slot_record[slot]);
      end
    end
  end

  assign group_config = |(slot_taken & slot_config);
  assign group_full = group_valid[LANES-1];

  // beats used up and the new offset
  logic       pop_head;
  logic       pop_next;
  logic [1:0] next_offset;
  logic [3:0] discard_total;

  assign pop_head = head_valid & (&(slot_consumed[3:0] | ~slot_present[3:0]));
  assign pop_next = pop_head & next_valid & (&slot_consumed[7:4]);

  always_comb begin
    next_offset = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_present[slot] && !slot_consumed[slot]) begin
        next_offset = 2'(slot);
      end
    end
  end

  always_comb begin
    discard_total = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      discard_total = discard_total + 4'(slot_consumed[slot] & slot_discard[slot]);
    end
  end

  // load when the last record of the group is granted
  logic load;

  assign load = init_done & (&(~lane_valid | lane_grant));

  assign pop[1] = load & pop_next;
  assign pop[0] = load & pop_head & ~pop_next;
  // empty and reserved records are dropped without moving the tick
  logic waiting;
  logic moved;

  assign waiting = (|(slot_completion | slot_config)) | later_waiting;
  assign moved = load & (|(slot_consumed & (slot_needs_lane | slot_discard)));
  assign held = waiting & ~moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      head_offset <= '0;
      full_group <= 1'b0;
    end else if (load) begin
      lane_valid <= group_valid;
      head_offset <= next_offset;
      full_group <= group_full;
    end else begin
      lane_valid <= lane_valid & ~lane_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_record <= group_record;
    end
  end

  // the answer of a configuration record releases the next one
  always_ff @(posedge clk) begin
    if (reset) begin
      config_in_flight <= 1'b0;
    end else if (load && group_config) begin
      config_in_flight <= 1'b1;
    end else if (answer_push) begin
      config_in_flight <= 1'b0;
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (reset) begin
      full_loaded <= 1'b0;
      discarded_count <= '0;
    end else begin
      full_loaded <= load & group_full;
      discarded_count <= load ? discard_total : 4'd0;
    end
  end

  assign peak_cycle = full_group;
  assign peak_records = full_loaded ? 3'(LANES) : 3'd0;

  // pulses and the in-flight flag must clear before the clock stops
  assign busy = (|lane_valid) | config_in_flight | full_loaded | (|discarded_count);

endmodule
