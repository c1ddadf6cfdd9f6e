module mtx_obs_fifo
  import mtx_pkg::*;
(
  input  logic         clk_trace,
  input  logic         clk_trace_storage,
  input  logic         clk_core,
  input  logic         trace_rst_n,
  input  logic         core_rst_n,

  input  logic         obs_valid,
  input  logic [127:0] obs_data,
  output logic         obs_ready,
  output logic         storage_enable,

  output logic         core_reset,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         next_valid,
  output logic [127:0] next_data,
  output logic         later_waiting,
  input  logic [1:0]   pop
);

  // reset synchronizers. the trace side takes the core pin through its own pair
  // as well, so obs_ready falls within three trace cycles of either pin
  logic trace_rst_sync_n;
  logic core_rst_sync_n;
  logic core_rst_trace_n;
  logic trace_reset;
  logic core_pin_reset;
  logic core_pin_trace;

  mtx_sync u_trace_rst_sync (
    .clk(clk_trace),
    .clear(1'b0),
    .in(trace_rst_n),
    .out(trace_rst_sync_n)
  );

  mtx_sync u_core_rst_sync (
    .clk(clk_core),
    .clear(1'b0),
    .in(core_rst_n),
    .out(core_rst_sync_n)
  );

  mtx_sync u_core_rst_trace_sync (
    .clk(clk_trace),
    .clear(1'b0),
    .in(core_rst_n),
    .out(core_rst_trace_n)
  );

  assign trace_reset = ~trace_rst_sync_n;
  assign core_pin_reset = ~core_rst_sync_n;
  assign core_pin_trace = ~core_rst_trace_n;

  // handshake levels
  logic       stop_write;
  logic       stop_seen;
  logic       flush_ack;
  logic       ack_seen;
  logic       core_request;
  logic       request_seen;
  logic       trace_hold;

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_gray_core;
  logic [3:0] read_pointer_plus_one;
  logic [3:0] read_gray;
  logic [3:0] read_gray_trace;

  mtx_sync u_request_sync (
    .clk(clk_trace),
    .clear(1'b0),
    .in(core_request),
    .out(request_seen)
  );

  mtx_sync u_stop_sync (
    .clk(clk_core),
    .clear(1'b0),
    .in(stop_write),
    .out(stop_seen)
  );

  mtx_sync u_ack_sync (
    .clk(clk_trace),
    .clear(1'b0),
    .in(flush_ack),
    .out(ack_seen)
  );

  // pointer crossings, held clear through the flush
  mtx_sync #(
    .WIDTH(4)
  ) u_write_gray_sync (
    .clk(clk_core),
    .clear(flush_ack),
    .in(write_gray),
    .out(write_gray_core)
  );

  mtx_sync #(
    .WIDTH(4)
  ) u_read_gray_sync (
    .clk(clk_trace),
    .clear(trace_hold),
    .in(read_gray),
    .out(read_gray_trace)
  );

  // trace side
  logic         hold_request;
  logic         input_valid;
  logic [127:0] input_data;
  logic         accept;
  logic [3:0]   read_pointer_trace;
  logic [3:0]   written;
  logic         room_for_one;
  logic         room_for_two;

  assign hold_request = trace_reset | core_pin_trace | request_seen;
  assign trace_hold = stop_write | ack_seen;
  assign accept = obs_valid & obs_ready;

  assign read_pointer_trace[3] = read_gray_trace[3];
  assign read_pointer_trace[2] = read_pointer_trace[3] ^ read_gray_trace[2];
  assign read_pointer_trace[1] = read_pointer_trace[2] ^ read_gray_trace[1];
  assign read_pointer_trace[0] = read_pointer_trace[1] ^ read_gray_trace[0];

  // beats stored once this edge's write lands, against a read pointer that may lag
  assign written = write_pointer + {3'd0, input_valid} - read_pointer_trace;
  assign room_for_one = written <= 4'd7;
  assign room_for_two = written <= 4'd6;

  always_ff @(posedge clk_trace) begin
    obs_ready <= ~hold_request & ~trace_hold & (room_for_two | (room_for_one & ~accept));
    input_valid <= accept;
    storage_enable <= accept | trace_reset;
    if (accept) begin
      input_data <= obs_data;
    end
  end

  // the flush starts a cycle after the last write, so the write pointer has settled
  // in the core synchronizer by the time the stop level arrives there
  always_ff @(posedge clk_trace) begin
    if (stop_write) begin
      stop_write <= ~(ack_seen & ~hold_request);
    end else begin
      stop_write <= hold_request & ~ack_seen & ~input_valid & ~obs_ready;
    end
  end

  logic [3:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_trace) begin
    if (stop_write & ack_seen) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage
  logic [127:0] storage [8];

  always_ff @(posedge clk_trace_storage) begin
    if (input_valid) begin
      storage[write_pointer[2:0]] <= input_data;
    end
  end

  // core side
  logic       empty;
  logic       single;
  logic [3:0] read_gray_plus_one;
  logic [3:0] read_pointer_plus_two;
  logic       pop_one;
  logic       pop_two;
  logic       flush_ack_next;
  logic       core_request_next;

  assign read_pointer_plus_two = read_pointer_plus_one + 4'd1;
  assign read_gray_plus_one = read_pointer_plus_one ^ (read_pointer_plus_one >> 1);
  assign empty = read_gray == write_gray_core;
  assign single = read_gray_plus_one == write_gray_core;

  assign head_valid = ~empty & ~core_reset;
  assign next_valid = head_valid & ~single;

  assign pop_two = pop[1];
  assign pop_one = pop[0];

  always_ff @(posedge clk_core) begin
    if (flush_ack) begin
      read_pointer_plus_one <= 4'd1;
      read_gray <= '0;
    end else if (pop_two) begin
      read_pointer_plus_one <= read_pointer_plus_two + 4'd1;
      read_gray <= read_pointer_plus_two ^ (read_pointer_plus_two >> 1);
    end else if (pop_one) begin
      read_pointer_plus_one <= read_pointer_plus_two;
      read_gray <= read_gray_plus_one;
    end
  end

  // one-hot read selects, a copy for each record, because dispatch's longest
  // path starts at these muxes
  logic [3:0][7:0] head_select;
  logic [3:0][7:0] next_select;

  always_ff @(posedge clk_core) begin
    for (int record = 0; record < 4; record++) begin
      if (flush_ack) begin
        head_select[record] <= 8'b0000_0001;
        next_select[record] <= 8'b0000_0010;
      end else if (pop_two) begin
        head_select[record] <= {next_select[record][6:0], next_select[record][7]};
        next_select[record] <= {next_select[record][5:0], next_select[record][7:6]};
      end else if (pop_one) begin
        head_select[record] <= next_select[record];
        next_select[record] <= {next_select[record][6:0], next_select[record][7]};
      end
    end
  end

  always_comb begin
    head_data = '0;
    next_data = '0;
    for (int record = 0; record < 4; record++) begin
      for (int word = 0; word < 8; word++) begin
        if (head_select[record][word]) begin
          head_data[record*32 +: 32] = head_data[record*32 +: 32] | storage[word][record*32 +: 32];
        end
        if (next_select[record][word]) begin
          next_data[record*32 +: 32] = next_data[record*32 +: 32] | storage[word][record*32 +: 32];
        end
      end
    end
  end

  // completions and configuration records behind the two oldest beats
  logic [3:0] write_pointer_core;
  logic [3:0] read_pointer;
  logic [3:0] stored;
  logic [7:0] word_waiting;
  logic [7:0] word_later;

  assign write_pointer_core[3] = write_gray_core[3];
  assign write_pointer_core[2] = write_pointer_core[3] ^ write_gray_core[2];
  assign write_pointer_core[1] = write_pointer_core[2] ^ write_gray_core[1];
  assign write_pointer_core[0] = write_pointer_core[1] ^ write_gray_core[0];
  assign read_pointer = read_pointer_plus_one - 4'd1;
  assign stored = write_pointer_core - read_pointer;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      logic [2:0] distance;

      distance = 3'(word) - read_pointer[2:0];
      word_later[word] = (distance >= 3'd2) & ({1'b0, distance} < stored);
      word_waiting[word] = 1'b0;
      for (int record = 0; record < 4; record++) begin
        // kinds 1 and 2 are the completion and the configuration record
        word_waiting[word] = word_waiting[word] | (^storage[word][record*32 + KIND_LO +: 2]);
      end
    end
  end

  assign later_waiting = ~core_reset & (|(word_waiting & word_later));

  // the acknowledge waits for the pin, so a core reset always completes a whole
  // handshake after release and every level starts known
  assign flush_ack_next = ~core_pin_reset & stop_seen & (flush_ack | core_request | core_reset | empty);
  assign core_request_next = core_pin_reset | (core_request & ~flush_ack);

  always_ff @(posedge clk_core) begin
    flush_ack <= flush_ack_next;
    core_request <= core_request_next;
    core_reset <= core_request_next | (core_reset & flush_ack_next);
  end

endmodule
