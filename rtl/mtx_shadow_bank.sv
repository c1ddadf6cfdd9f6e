module mtx_shadow_bank
  import mtx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic [1:0]  request_kind,
  input  logic [7:0]  row,
  input  logic [1:0]  entry_index,
  input  logic [3:0]  new_tag,

  input  logic [6:0]  tick,
  input  logic        tick_pulse,
  input  logic [6:0]  window,

  output logic        write_busy,
  output logic [15:0] merge_entry,
  output logic        scrub_want,
  output logic        scrub_urgent,
  output logic        scrub_running,
  output logic        busy,
  output logic        init_done
);

  // initialization sweep
  logic       sweep_active;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hff) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign init_done = ~sweep_active;

  // scrub state
  logic [7:0] scrub_pointer;
  logic [3:0] scrub_due;
  logic       found_flag;
  logic       update_flag;

  // request decode
  logic       update_granted;
  logic       scrub_granted;
  logic [7:0] access_row;

  assign update_granted = request & (request_kind == REQ_UPDATE);
  assign scrub_granted = request & (request_kind == REQ_SCRUB);
  assign access_row = (request_kind == REQ_SCRUB) ? scrub_pointer : row;

  // write stage and post-write register
  logic        merge_valid;
  logic        merge_write;
  logic [7:0]  merge_row;
  logic [1:0]  merge_index;
  logic [63:0] merge_word;
  logic [63:0] post_word;

  assign write_busy = merge_write;

  // memory port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  assign sram_enable = sweep_active | merge_write | request;
  assign sram_write = sweep_active | merge_write;
  assign sram_write_data = sweep_active ? 64'd0 : merge_word;

  always_comb begin
    if (sweep_active) begin
      sram_address = sweep_row;
    end else if (merge_write) begin
      sram_address = merge_row;
    end else begin
      sram_address = access_row;
    end
  end

  mtx_sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // issue stage, while the memory reads
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic [7:0] issue_row;
  logic [1:0] issue_index;
  logic [3:0] issue_tag;
  logic [6:0] issue_tick;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      issue_kind <= request_kind;
      issue_row <= access_row;
      issue_index <= entry_index;
      issue_tag <= new_tag;
      issue_tick <= tick;
    end
  end

  // read register
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [7:0]  read_row;
  logic [1:0]  read_index;
  logic [3:0]  read_tag;
  logic [6:0]  read_tick;
  logic [63:0] read_word;
  logic        read_after_merge;
  logic        read_after_post;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // the memory output is unknown after an edge without a read, and the row
  // matches for forwarding are taken a cycle early to shorten the merge path
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_kind <= issue_kind;
      read_row <= issue_row;
      read_index <= issue_index;
      read_tag <= issue_tag;
      read_tick <= issue_tick;
      read_word <= sram_read_data;
      read_after_merge <= issue_row == read_row;
      read_after_post <= merge_write & (issue_row == merge_row);
    end
  end

  // forwarding, write stage first
  logic [63:0] current_word;

  always_comb begin
    if (merge_write && read_after_merge) begin
      current_word = merge_word;
    end else if (read_after_post) begin
      current_word = post_word;
    end else begin
      current_word = read_word;
    end
  end

  // the window as a range of stamps ending at the tick of the grant, so that
  // each stamp needs two compares and no subtraction behind the forwarding.
  // a window of 0 would read as all 128 stamps, but the register stores 1 for it
  logic [6:0] window_first;
  logic       window_wraps;

  assign window_first = read_tick - window + 7'd1;
  assign window_wraps = window_first > read_tick;

  // window state of the four entries
  logic [3:0]  entry_in_window;
  logic [3:0]  entry_multi;
  logic [3:0]  entry_open;
  logic [3:0]  entry_closes;
  logic [63:0] scrubbed_word;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      logic [15:0] value;
      logic        after_first;
      logic        up_to_tick;
      logic        tags_differ;

      value = current_word[16*entry +: 16];
      after_first = value[ENTRY_S_HI:ENTRY_S_LO] >= window_first;
      up_to_tick = value[ENTRY_S_HI:ENTRY_S_LO] <= read_tick;
      tags_differ = value[ENTRY_R_HI:ENTRY_R_LO] != value[ENTRY_C_HI:ENTRY_C_LO];

      if (window_wraps) begin
        entry_in_window[entry] = after_first | up_to_tick;
      end else begin
        entry_in_window[entry] = after_first & up_to_tick;
      end
      entry_multi[entry] = value[ENTRY_F_BIT] & tags_differ;
      entry_open[entry] = entry_in_window[entry] & (tags_differ | value[ENTRY_F_BIT]);
      entry_closes[entry] = ~entry_in_window[entry] & ~entry_multi[entry] & (tags_differ | value[ENTRY_F_BIT]);

      scrubbed_word[16*entry +: 16] = value;
      if (entry_closes[entry]) begin
        scrubbed_word[16*entry+ENTRY_R_LO +: 4] = value[ENTRY_C_HI:ENTRY_C_LO];
        scrubbed_word[16*entry+ENTRY_F_BIT] = 1'b0;
      end
    end
  end

  // update rule on the selected entry
  logic [3:0]  old_current;
  logic [3:0]  old_prior;
  logic [15:0] new_entry;
  logic [63:0] updated_word;
  logic        old_in_window;
  logic        old_multi;
  logic        old_open;

  logic [15:0] old_entry;

  always_comb begin
    old_entry = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (read_index == 2'(entry)) begin
        old_entry = current_word[16*entry +: 16];
      end
    end
  end

  assign old_current = old_entry[ENTRY_C_HI:ENTRY_C_LO];
  assign old_prior = old_entry[ENTRY_R_HI:ENTRY_R_LO];
  assign old_in_window = entry_in_window[read_index];
  assign old_multi = entry_multi[read_index];
  assign old_open = entry_open[read_index];

  always_comb begin
    new_entry[ENTRY_C_HI:ENTRY_C_LO] = read_tag;
    new_entry[ENTRY_S_HI:ENTRY_S_LO] = read_tick;
    if (old_multi && old_in_window) begin
      new_entry[ENTRY_F_BIT] = 1'b1;
      if (read_tag != old_current) begin
        new_entry[ENTRY_R_HI:ENTRY_R_LO] = old_current;
      end else begin
        new_entry[ENTRY_R_HI:ENTRY_R_LO] = old_prior;
      end
    end else if (old_multi) begin
      new_entry[ENTRY_F_BIT] = 1'b1;
      new_entry[ENTRY_R_HI:ENTRY_R_LO] = read_tag;
    end else begin
      new_entry[ENTRY_F_BIT] = old_open | (read_tag == old_current);
      new_entry[ENTRY_R_HI:ENTRY_R_LO] = old_current;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      if (read_index == 2'(entry)) begin
        updated_word[16*entry +: 16] = new_entry;
      end else begin
        updated_word[16*entry +: 16] = current_word[16*entry +: 16];
      end
    end
  end

  // merge register
  logic [63:0] merged_word;
  logic        merged_write;

  always_comb begin
    case (read_kind)
      REQ_UPDATE: begin
        merged_word = updated_word;
        merged_write = 1'b1;
      end
      REQ_SCRUB: begin
        merged_word = scrubbed_word;
        merged_write = |entry_closes;
      end
      default: begin
        merged_word = current_word;
        merged_write = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_write <= 1'b0;
    end else begin
      merge_valid <= read_valid;
      merge_write <= read_valid & merged_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      merge_row <= read_row;
      merge_index <= read_index;
      merge_word <= merged_word;
    end
  end

  always_comb begin
    merge_entry = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (merge_index == 2'(entry)) begin
        merge_entry = merge_word[16*entry +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_write) begin
      post_word <= merge_word;
    end
  end

  // scrub pass, decided when the last word is granted. visits still in the
  // pipe then set the found flag for the pass after, and start the scrub
  // again if it has stopped. a multi entry does not set it, because no visit
  // can close it and its age wraps back into the window, which would keep the
  // scrub running for good
  logic found_now;
  logic pass_end;
  logic restart;
  logic running_next;

  assign found_now = read_valid & (read_kind == REQ_SCRUB) & (|(entry_open & ~entry_multi));
  assign pass_end = scrub_granted & (scrub_pointer == 8'hff);
  assign restart = pass_end & (found_flag | update_flag | found_now);

  always_comb begin
    if (update_granted || found_now) begin
      running_next = 1'b1;
    end else if (pass_end && !restart) begin
      running_next = 1'b0;
    end else begin
      running_next = scrub_running;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_running <= 1'b0;
      scrub_pointer <= '0;
      found_flag <= 1'b0;
      update_flag <= 1'b0;
    end else begin
      scrub_running <= running_next;

      if (scrub_granted) begin
        scrub_pointer <= scrub_pointer + 8'd1;
      end

      if (restart) begin
        found_flag <= 1'b0;
      end else if (found_now) begin
        found_flag <= 1'b1;
      end

      if (update_granted) begin
        update_flag <= 1'b1;
      end else if (restart) begin
        update_flag <= 1'b0;
      end
    end
  end

  // due count, a visit first and then the tick
  logic [3:0] due_visited;
  logic [4:0] due_added;

  assign due_visited = (scrub_granted && scrub_due != 4'd0) ? scrub_due - 4'd1 : scrub_due;
  assign due_added = {1'b0, due_visited} + ((tick_pulse && running_next) ? 5'd4 : 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_due <= '0;
    end else if (!scrub_running) begin
      scrub_due <= '0;
    end else begin
      scrub_due <= (due_added > 5'd8) ? 4'd8 : due_added[3:0];
    end
  end

  assign scrub_want = scrub_running;
  assign scrub_urgent = scrub_running & (scrub_due >= 4'd4);

  assign busy = sweep_active | issue_valid | read_valid | merge_valid;

endmodule
