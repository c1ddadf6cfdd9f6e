module mtx_log
  import mtx_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [LANES-1:0]       mismatch_valid,
  input  logic [LANES-1:0][63:0] mismatch_data,

  input  logic                   answer_valid,
  input  logic [63:0]            answer_data,
  output logic                   answer_ready,

  output logic                   log_valid,
  output logic [63:0]            log_data,
  input  logic                   log_ready,

  output logic [2:0]             dropped_count,
  output logic [2:0]             logged_count,
  output logic                   busy
);

  localparam int QUEUE = 16;
  localparam int RING = 512;

  // mismatch queue
  logic [63:0] queue [QUEUE];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic [LANES:1] queue_room;
  logic        queue_empty;
  logic [3:0]  queue_second;

  logic [LANES-1:0][2:0] lane_place;
  logic [LANES-1:0]      lane_accept;
  logic [2:0]            offered;
  logic [2:0]            accepted;
  logic [63:0]           first_mismatch;

  assign queue_empty = queue_count == 5'd0;
  assign queue_second = queue_head + 4'd1;

  // lanes in order, the youngest dropped when the places run out
  always_comb begin
    offered = '0;
    accepted = '0;
    first_mismatch = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (mismatch_valid[lane]) begin
        first_mismatch = mismatch_data[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_place[lane] = offered;
      lane_accept[lane] = mismatch_valid[lane] && queue_room[offered + 3'd1];
      offered = offered + 3'(mismatch_valid[lane]);
      accepted = accepted + 3'(lane_accept[lane]);
    end
  end

  assign logged_count = accepted;
  assign dropped_count = offered - accepted;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accept[lane]) begin
        queue[queue_tail + 4'(lane_place[lane])] <= mismatch_data[lane];
      end
    end
  end

  // ring pointers and the read path
  logic [9:0]  ring_write;
  logic [9:0]  ring_read;
  logic [9:0]  ring_count;
  logic        ring_empty;
  logic        read_pending;
  logic        read_bank;
  logic        buffer_valid;
  logic        spare_valid;
  logic [63:0] buffer_data;
  logic [63:0] spare_data;
  logic        ring_active;
  logic        spill;

  assign ring_count = ring_write - ring_read;
  assign ring_empty = ring_count == 10'd0;
  assign ring_active = ~ring_empty | read_pending | buffer_valid;

  // the queue spills into the ring once the ring is in use, or when it could not
  // take a full cycle of mismatches. until then it feeds the output register
  // directly, which keeps the latency of a burst
  assign spill = ring_active | ~queue_room[LANES];

  logic       drain;
  logic [1:0] spill_offer;
  logic [1:0] spill_limit;
  logic [1:0] ring_writes;
  logic [9:0] ring_space;
  logic [1:0] write_banks;
  logic       read_issue;

  assign drain = ~ring_empty & (2'(buffer_valid) + 2'(spare_valid) + 2'(read_pending) <= 2'd1);
  assign spill_offer = (queue_count >= 5'd2) ? 2'd2 : 2'(queue_count);
  assign ring_space = 10'(RING) - ring_count;

  always_comb begin
    spill_limit = drain ? 2'd1 : 2'd2;
    if (ring_space < 10'(spill_limit)) begin
      spill_limit = 2'(ring_space);
    end
    ring_writes = '0;
    if (spill) begin
      ring_writes = (spill_offer < spill_limit) ? spill_offer : spill_limit;
    end
  end

  // the bank of the first write, and the other one too when two go in
  always_comb begin
    write_banks = '0;
    if (ring_writes != 2'd0) begin
      write_banks[ring_write[0]] = 1'b1;
    end
    if (ring_writes == 2'd2) begin
      write_banks = 2'b11;
    end
  end

  assign read_issue = drain & ~write_banks[ring_read[0]];

  // log memories, even and odd entries. write_odd copies ring_write[0] for the
  // 128 data selects, which would load the pointer's own logic
  logic write_odd;

  logic [1:0][7:0]  write_address;
  logic [1:0][63:0] ram_read_data;

  // an odd first write puts the second one on the next even row
  assign write_address[0] = ring_write[8:1] + 8'(ring_write[0]);
  assign write_address[1] = ring_write[8:1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_ram
    logic        first_here;
    logic [63:0] write_data;

    assign first_here = write_odd == bank[0];
    assign write_data = first_here ? queue[queue_head] : queue[queue_second];

    mtx_sram_256x64 u_ram (
      .clk(clk),
      .enable(write_banks[bank] | (read_issue & (ring_read[0] == bank[0]))),
      .write(write_banks[bank]),
      .address(write_banks[bank] ? write_address[bank] : ring_read[8:1]),
      .write_data(write_data),
      .read_data(ram_read_data[bank])
    );
  end

  // output register
  logic        output_free;
  logic        take_answer;
  logic        take_buffer;
  logic        take_read;
  logic        take_queue;
  logic        take_direct;
  logic [63:0] read_data;

  assign read_data = ram_read_data[read_bank];
  assign output_free = ~log_valid | log_ready;

  // the answer goes first, then the oldest mismatch: buffer, memory, queue, lanes
  assign take_answer = answer_valid;
  assign take_buffer = ~answer_valid & buffer_valid;
  assign take_read = ~answer_valid & ~buffer_valid & read_pending;
  assign take_queue = ~answer_valid & ~spill & ~queue_empty;
  assign take_direct = ~answer_valid & ~spill & queue_empty & (|mismatch_valid);

  assign answer_ready = output_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      log_valid <= 1'b0;
    end else if (output_free) begin
      log_valid <= take_answer | take_buffer | take_read | take_queue | take_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (take_answer) begin
        log_data <= answer_data;
      end else if (take_buffer) begin
        log_data <= buffer_data;
      end else if (take_read) begin
        log_data <= read_data;
      end else if (take_queue) begin
        log_data <= queue[queue_head];
      end else if (take_direct) begin
        log_data <= first_mismatch;
      end
    end
  end

  // read buffer, since memory data is there only in the cycle after its read
  logic buffer_pop;
  logic read_to_output;
  logic buffer_left;

  assign buffer_pop = output_free & take_buffer;
  assign read_to_output = output_free & take_read;
  assign buffer_left = buffer_pop ? spare_valid : buffer_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_left | (read_pending & ~read_to_output);
      spare_valid <= (spare_valid & ~buffer_pop) | (read_pending & ~read_to_output & buffer_left);
    end
    if (buffer_pop) begin
      buffer_data <= spare_data;
    end
    if (read_pending && !read_to_output && !buffer_left) begin
      buffer_data <= read_data;
    end
    if (read_pending && !read_to_output && buffer_left) begin
      spare_data <= read_data;
    end
  end

  // pointers
  logic queue_out;

  assign queue_out = output_free & (take_queue | take_direct);

  logic [3:0] queue_head_next;
  logic [3:0] queue_tail_next;
  logic [4:0] queue_count_next;

  assign queue_head_next = queue_head + 4'(ring_writes) + 4'(queue_out);
  assign queue_tail_next = queue_tail + 4'(accepted);
  assign queue_count_next = queue_count + 5'(accepted) - 5'(ring_writes) - 5'(queue_out);

  // room for one to LANES more mismatches, kept in flops because the counters
  // add the accepted count in the same cycle
  always_ff @(posedge clk) begin
    for (int places = 1; places <= LANES; places++) begin
      if (reset) begin
        queue_room[places] <= 1'b1;
      end else begin
        queue_room[places] <= queue_count_next <= 5'(QUEUE - places);
      end
    end
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      ring_write <= '0;
      write_odd <= 1'b0;
      ring_read <= '0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      queue_tail <= queue_tail_next;
      queue_head <= queue_head_next;
      ring_write <= ring_write + 10'(ring_writes);
      write_odd <= ring_write[0] ^ ring_writes[0];
      read_pending <= read_issue;
      if (read_issue) begin
        ring_read <= ring_read + 10'd1;
        read_bank <= ring_read[0];
      end
    end
  end

  assign busy = log_valid | ~queue_empty | ring_active;

endmodule
