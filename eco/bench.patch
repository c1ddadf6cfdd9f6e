--- a/tb/hondara_mtx_tb.sv
+++ b/tb/hondara_mtx_tb.sv
@@ -243,6 +243,7 @@
   int          fabric_outstanding = 0;
   real         round_trip_max = 0.0;
   int          injected = 0;
+  bit          invert_updates = 0;
 
   // obs driver
   bit           obs_current_probe = 0;
@@ -286,6 +287,8 @@
   bit          forbid_updates = 0;
   bit          expect_idle_status = 0;
   bit          expect_generator_idle = 0;
+  bit          control_run_unsure = 0;
+  logic [1:0]  control_stop_due = 2'd0;
   logic [15:0] last_answer [256];
   int          configs_sent = 0;
   int          configs_checked = 0;
@@ -338,6 +341,8 @@
   logic [31:0]  marked_record = '0;
   real          marked_accept_time = -1.0;
   real          marked_out_time = -1.0;
+  int           marked_out_cycle = -1;
+  int           last_stim_cycle = -1;
   bit           stim_capture = 0;
   logic [127:0] stim_captured [$];
   bit           obs_hold = 0;
@@ -1093,7 +1098,10 @@
   endfunction
 
   function automatic void take_log_beat(logic [63:0] beat);
-    if (beat[63:32] == marked_record) marked_out_time = $realtime;
+    if (beat[63:32] == marked_record) begin
+      marked_out_time = $realtime;
+      marked_out_cycle = cycle;
+    end
     case (beat[63:62])
       2'd1: begin
         mismatches_received++;
@@ -1146,6 +1154,8 @@
     register_value[8'h05] = 16'h03ff;
     register_value[8'h06] = 16'h0001;
     consumer_armed = 0;
+    control_run_unsure = 0;
+    control_stop_due = 2'd0;
     dispatch_window = 7'd16;
   endfunction
 
@@ -1198,6 +1208,55 @@
     end
   endfunction
 
+  // a write of CONTROL checked in the same cycle as the record at index, -1 where there is none
+  function automatic int control_write_beside(int index);
+    int grant;
+    grant = stream_grant[ring(index)];
+    for (int later = index + 1; later < stream_tail; later++) begin
+      int          slot;
+      logic [31:0] record;
+      slot = ring(later);
+      record = stream_record[slot];
+      if (stream_discard[slot]) continue;
+      if (stream_state[slot] < GRANTED || stream_grant[slot] != grant) return -1;
+      if (record_kind(record) == 2'd2) return (record[29] && record[23:16] == 8'h00) ? later : -1;
+    end
+    return -1;
+  endfunction
+
+  // a mismatch is counted one edge after its verdict, and a write of CONTROL acts at the end of
+  // its own verdict cycle. a mismatch of the write's group is therefore judged against the
+  // written bit 1 and stops after the write, while every other one follows the stream order
+  function automatic void control_mismatch(int index);
+    int   slot;
+    int   write_index;
+    bit   certain;
+    logic stop_enabled;
+    slot = ring(index);
+    certain = (stream_classes[slot] & 5'b00111) == 0;
+    // with a correct fabric the block logs no record that only may mismatch
+    if (!certain && clean_phase && inject_override <= 0 && needs_bank(stream_record[slot])) return;
+    write_index = control_write_beside(index);
+    stop_enabled = register_value[8'h00][1];
+    if (write_index >= 0) stop_enabled = stream_record[ring(write_index)][1];
+    if (!stop_enabled) return;
+    if (write_index >= 0) begin
+      if (certain) control_stop_due = 2'd1;
+      else if (control_stop_due == 2'd0) control_stop_due = 2'd2;
+    end else if (certain) begin
+      register_value[8'h00][0] = 1'b0;
+      control_run_unsure = 0;
+    end else if (register_value[8'h00][0]) begin
+      control_run_unsure = 1;
+    end
+  endfunction
+
+  function automatic void control_write_stop();
+    control_run_unsure = control_stop_due == 2'd2 && register_value[8'h00][0];
+    if (control_stop_due == 2'd1) register_value[8'h00][0] = 1'b0;
+    control_stop_due = 2'd0;
+  endfunction
+
   function automatic void check_answer(logic [31:0] record, logic [63:0] answer);
     logic [7:0]  address;
     logic [15:0] data;
@@ -1214,10 +1273,16 @@
       if (record[29]) begin
         register_value[address] = register_store(address, data);
         if (address == 8'h00 && data[0]) consumer_armed = 1;
+        if (address == 8'h00) control_write_stop();
       end
-      if (value[15:0] !== register_value[address])
+      if (address == 8'h00 && control_run_unsure) begin
+        if (value[15:1] !== register_value[address][15:1])
+          fail($sformatf("CONTROL answered %04h, expected %04h with run either way (record %08h)",
+                         value[15:0], register_value[address], record));
+      end else if (value[15:0] !== register_value[address]) begin
         fail($sformatf("register %02h answered %04h, expected %04h (record %08h)", address,
                        value[15:0], register_value[address], record));
+      end
     end else if (is_flag_address(address)) begin
       check_flags(address, value[15:0]);
     end else if (address == 8'h07) begin
@@ -1304,6 +1369,7 @@
         if (stream_classes[slot][3] || stream_classes[slot][4]) begin
           if ((stream_classes[slot] & 5'b00111) == 0) mismatch_must++;
           else mismatch_may++;
+          control_mismatch(consume_head);
         end
       end
       stream_state[slot] = CONSUMED;
@@ -1391,6 +1457,8 @@
     end
     for (int index = 0; index < pending_record.size(); index++) begin
       if (pending_applied[index] && pending_done[index] <= cycle) begin
+        if (invert_updates && is_update_op(record_op(pending_record[index])))
+          pending_record[index][24] = 1'b1;
         obs_queue.push_back(pending_record[index]);
         obs_queue_issue.push_back(pending_issue_time[index]);
         pending_record.delete(index);
@@ -1532,6 +1600,7 @@
     fabric_step();
     generator_step();
     if (monitors_on) stim_monitor(valid, ready, data);
+    if (monitors_on && valid) last_stim_cycle = cycle;
 
     held = 0;
     if (!core_reset_pin_low && cycle - 1 >= model_live_from) held = model_step(cycle - 1);
@@ -3938,6 +4007,449 @@
     expect_flags(flags, "flags after a second core reset");
   endtask
 
+  // release 1.4: CONTROL bit 1 stops the generator on a mismatch
+
+  // a tag update's completion reported as faulting, a certain mismatch that needs no bank
+  function automatic logic [31:0] stop_record();
+    return crafted(2'd2 + 2'(test_random(2)), 1'b1, 4'(test_random(16)), 13'(test_random(8192)));
+  endfunction
+
+  function automatic logic [127:0] stop_group();
+    logic [127:0] data;
+    for (int slot = 0; slot < 4; slot++) data[32 * slot +: 32] = stop_record();
+    return data;
+  endfunction
+
+  // four loads on one bank are granted one a cycle
+  function automatic logic [127:0] one_bank_beat(int bank);
+    logic [127:0] data;
+    for (int slot = 0; slot < 4; slot++)
+      data[32 * slot +: 32] = crafted(2'(test_random(2)), 1'b0, 4'd0, quiet_granule(bank));
+    return data;
+  endfunction
+
+  function automatic bit record_logged(logic [31:0] record);
+    for (int index = stream_tail - 1; index >= epoch_first && index > stream_tail - RING; index--)
+      if (stream_record[ring(index)] == record) return stream_matched[ring(index)];
+    return 0;
+  endfunction
+
+  task automatic wait_dispatch_empty();
+    int waited;
+    waited = 0;
+    while (waited < 2000 && (obs_valid || special_queue.size() > 0 || beat_head < beat_tail ||
+                             lane_count > 0)) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (waited >= 2000) fail("the FIFO and the lanes did not empty");
+    wait_cycles(8);
+  endtask
+
+  task automatic wait_stim(int limit, string what);
+    int beats;
+    int waited;
+    beats = stim_beats;
+    waited = 0;
+    while (stim_beats == beats && waited < limit) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (stim_beats == beats) fail($sformatf("no stimulus beat within %0d cycles %s", limit, what));
+  endtask
+
+  // with the fabric holding its completions, one that came home from a tag update is taken out
+  // of the queue with its outcome inverted
+  task automatic take_update_completion(output logic [31:0] record, output bit found);
+    int waited;
+    found = 0;
+    waited = 0;
+    while (!found && waited < 500) begin
+      foreach (obs_queue[index]) begin
+        if (!found && is_update_op(record_op(obs_queue[index]))) begin
+          record = obs_queue[index];
+          record[24] = ~record[24];
+          obs_queue.delete(index);
+          obs_queue_issue.delete(index);
+          found = 1;
+        end
+      end
+      if (!found) begin
+        @(posedge clk_core);
+        waited++;
+      end
+    end
+    if (!found) fail("no tag update came home to carry a wrong outcome");
+  endtask
+
+  // the last sample with stim_valid high against the first with the mismatch on log_data, while
+  // agent 1 alone issues in every cycle until the beat given stops it
+  task automatic stop_distance(logic [127:0] data, logic [31:0] mismatch, output int distance);
+    int waited;
+    fabric_limit = RING;
+    wait_cycles(60);
+    obs_hold = 1;
+    wait_dispatch_empty();
+    if (last_stim_cycle < cycle - 2) fail("agent 1 did not issue in every cycle ahead of the stop");
+    marked_record = mismatch;
+    marked_out_cycle = -1;
+    send_beat(data);
+    waited = 0;
+    while (marked_out_cycle < 0 && waited < 200) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    wait_cycles(40);
+    obs_hold = 0;
+    fabric_limit = 48;
+    distance = last_stim_cycle - marked_out_cycle;
+    if (marked_out_cycle < 0) begin
+      fail($sformatf("mismatch %08h did not come out", mismatch));
+      distance = -1000;
+    end
+    wait_answers();
+  endtask
+
+  // four mismatches in the group right ahead of a write of CONTROL are counted at the edge at
+  // which the write acts. two beats on one bank hold dispatch, so that both groups are in the
+  // FIFO when the first is taken
+  task automatic same_edge(logic [15:0] previous, logic [15:0] written);
+    int bank;
+    write_register(8'h00, previous);
+    wait_answers();
+    wait_home();
+    settle(16);
+    bank = test_random(8);
+    send_beat(one_bank_beat(bank));
+    send_beat(one_bank_beat(bank));
+    send_beat(stop_group());
+    send_beat({96'd0, beat_config(1'b1, 8'h00, written)});
+    wait_answers();
+  endtask
+
+  task automatic stop_readback();
+    logic [15:0] values [5];
+    logic [31:0] mismatch;
+
+    // no agent enabled, so run shows only in the register
+    configure(16, 16, 16'h0080, 16'h00ff, 16'h0000, 16'(seed + 11));
+    values = '{16'h0002, 16'h0003, 16'hfffd, 16'hfffe, 16'h0000};
+    foreach (values[i]) write_register(8'h00, values[i]);
+    wait_answers();
+
+    // a read ahead of a mismatch, which is counted at the edge after the read samples
+    write_register(8'h00, 16'h0003);
+    wait_answers();
+    settle(16);
+    mismatch = stop_record();
+    send_settled({64'd0, mismatch, beat_config(1'b0, 8'h00, 16'd0)});
+    if (last_answer[8'h00] !== 16'h0003)
+      fail($sformatf("CONTROL read ahead of a mismatch answered %04h, expected 0003",
+                     last_answer[8'h00]));
+    expect_register(8'h00, 16'h0002, "CONTROL read after the mismatch");
+
+    // a read behind a mismatch of its own group
+    write_register(8'h00, 16'h0003);
+    wait_answers();
+    settle(16);
+    mismatch = stop_record();
+    send_settled({64'd0, beat_config(1'b0, 8'h00, 16'd0), mismatch});
+    if (last_answer[8'h00] !== 16'h0002)
+      fail($sformatf("CONTROL read behind a mismatch of its group answered %04h, expected 0002",
+                     last_answer[8'h00]));
+    write_register(8'h00, 16'h0000);
+    wait_answers();
+  endtask
+
+  task automatic stop_same_edge();
+    int          written_distance;
+    int          distance;
+    logic [31:0] mismatch;
+
+    stim_ready_percent = 100;
+    configure(16, 16, 16'h0080, 16'h00ff, 16'h03ff, 16'(seed + 13));
+
+    // the write wins over stops at its edge, from bit 1 set or clear before it
+    same_edge(16'h0002, 16'h0003);
+    wait_stim(100, "after a write of 0003 at the edge of stopping mismatches");
+    expect_register(8'h00, 16'h0003, "CONTROL after a write of 0003 at the edge of stopping mismatches");
+    same_edge(16'h0000, 16'h0003);
+    wait_stim(100, "after a write of 0003 at the edge of mismatches with bit 1 clear");
+    expect_register(8'h00, 16'h0003, "CONTROL after a write of 0003 at the edge of mismatches, bit 1 clear");
+    drain();
+
+    // agent 1 alone, one request a beat and no tag updates, issues in every cycle
+    write_register(8'h05, 16'h0002);
+    wait_answers();
+
+    // a write of run = 0 in the group of a mismatch, which bit 1 clear lets pass
+    write_register(8'h00, 16'h0001);
+    wait_answers();
+    mismatch = stop_record();
+    stop_distance({64'd0, beat_config(1'b1, 8'h00, 16'h0000), mismatch}, mismatch, written_distance);
+
+    // a mismatch alone stops one cycle later than a write of run = 0 beside it, and the generator
+    // is idle 8 cycles after the count
+    write_register(8'h00, 16'h0003);
+    wait_answers();
+    mismatch = stop_record();
+    stop_distance({96'd0, mismatch}, mismatch, distance);
+    $display("stop: last stimulus beat %0d cycles after a stopping mismatch is on log_data, %0d after one beside a write of 0",
+             distance, written_distance);
+    if (distance != written_distance + 1)
+      fail($sformatf("stim_valid last high %0d cycles after a stopping mismatch, %0d after one beside a write of 0",
+                     distance, written_distance));
+    if (distance >= 8)
+      fail($sformatf("stim_valid high %0d cycles after the stopping mismatch was counted", distance + 1));
+    expect_register(8'h00, 16'h0002, "CONTROL after a mismatch stopped agent 1");
+
+    // a mismatch of the write's own group is judged against the written bit 1
+    write_register(8'h00, 16'h0001);
+    wait_answers();
+    mismatch = stop_record();
+    stop_distance({64'd0, beat_config(1'b1, 8'h00, 16'h0003), mismatch}, mismatch, distance);
+    if (distance != written_distance + 1)
+      fail($sformatf("stim_valid last high %0d cycles after a mismatch beside a write of 0003, expected %0d",
+                     distance, written_distance + 1));
+    expect_register(8'h00, 16'h0002, "CONTROL after a mismatch of the group of a write of 0003");
+
+    write_register(8'h00, 16'h0003);
+    wait_answers();
+    mismatch = stop_record();
+    stop_distance({64'd0, beat_config(1'b1, 8'h00, 16'h0001), mismatch}, mismatch, distance);
+    if (last_stim_cycle < cycle - 2)
+      fail("agent 1 stopped on a mismatch of the group of a write of 0001");
+    expect_register(8'h00, 16'h0001, "CONTROL after a mismatch of the group of a write of 0001");
+    drain();
+    write_register(8'h05, 16'h03ff);
+    wait_answers();
+  endtask
+
+  // a logged mismatch stops the generator, and the completions still out are judged and logged
+  task automatic stop_logged();
+    logic [31:0] record;
+    bit          found;
+    int          waited;
+    int          out_cycle;
+    int          mismatches_out;
+    int          beats;
+
+    configure(32, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'(seed + 17));
+    reset_log_counters();
+    stim_ready_percent = 100;
+    clean_phase = 1;
+    write_register(8'h00, 16'h0003);
+    wait_answers();
+    wait_cycles(300);
+
+    // the fabric holds its completions, and one tag update's goes alone with a fault
+    fabric_limit = RING;
+    obs_hold = 1;
+    wait_dispatch_empty();
+    take_update_completion(record, found);
+    if (!found) begin
+      obs_hold = 0;
+      clean_phase = 0;
+      fabric_limit = 48;
+      drain();
+      return;
+    end
+    marked_record = record;
+    marked_out_cycle = -1;
+    send_beat({96'd0, record}, 1'b1);
+    waited = 0;
+    while (marked_out_cycle < 0 && waited < 200) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    out_cycle = marked_out_cycle;
+    mismatches_out = mismatches_received;
+    if (out_cycle < 0) fail($sformatf("mismatch %08h did not come out", record));
+    else if (last_stim_cycle < out_cycle - 16)
+      fail("the generator was not issuing when the mismatch came");
+    wait_cycles(40);
+    if (out_cycle >= 0 && last_stim_cycle >= out_cycle + 8)
+      fail($sformatf("stim_valid high %0d cycles after a logged mismatch was counted",
+                     last_stim_cycle - out_cycle + 1));
+
+    // completions of the beats already issued come home, every tag update's with a fault
+    foreach (obs_queue[index])
+      if (is_update_op(record_op(obs_queue[index]))) obs_queue[index][24] = 1'b1;
+    invert_updates = 1;
+    obs_hold = 0;
+    beats = stim_beats;
+    wait_home();
+    invert_updates = 0;
+    fabric_limit = 48;
+    if (stim_beats != beats) fail($sformatf("%0d stimulus beats after the stop", stim_beats - beats));
+    if (mismatches_received == mismatches_out)
+      fail("no mismatch logged after the one that stopped the generator");
+    $display("stop: %0d mismatches of beats issued before the stop logged after it",
+             mismatches_received - mismatches_out);
+    expect_generator_idle = 1;
+    read_register(8'h07);
+    wait_answers();
+    expect_generator_idle = 0;
+    expect_register(8'h00, 16'h0002, "CONTROL after a logged mismatch");
+    read_all_counters();
+    check_log_counters();
+
+    // the host restarts the generator
+    write_register(8'h00, 16'h0003);
+    wait_answers();
+    wait_stim(100, "after the restart");
+    drain();
+    clean_phase = 0;
+  endtask
+
+  // a mismatch dropped with the queue full stops the generator as well
+  task automatic stop_dropped();
+    logic [31:0] record;
+    bit          found;
+    int          waited;
+    int          idle_cycle;
+    real         idle_time;
+
+    configure(32, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'(seed + 19));
+    reset_log_counters();
+    stim_ready_percent = 100;
+
+    // the ring and the queue fill with log_ready low and bit 1 clear
+    log_hold = 1;
+    obs_gap_percent = 50;
+    for (int beat = 0; beat < 140; beat++) send_beat(mismatch_beat());
+    while (special_queue.size() > 0) @(posedge clk_core);
+    obs_gap_percent = 0;
+    wait_dispatch_empty();
+
+    // the answer to the write waits behind the log
+    write_register(8'h00, 16'h0003);
+    wait_stim(300, "after a write of 0003 with the log full");
+    wait_cycles(100);
+    fabric_limit = RING;
+    obs_hold = 1;
+    wait_dispatch_empty();
+    take_update_completion(record, found);
+    if (found) begin
+      marked_record = record;
+      marked_accept_time = -1.0;
+      send_beat({96'd0, record});
+      waited = 0;
+      while (marked_accept_time < 0.0 && waited < 200) begin
+        @(posedge clk_core);
+        waited++;
+      end
+      if (last_stim_cycle < cycle - 16) fail("the generator was not issuing when the mismatch came");
+
+      // counted by the latency bound of a first mismatch, then idle 8 cycles later
+      idle_time = marked_accept_time + 2.0 * trace_period + 17.0 * core_period + 0.01;
+      while ($realtime < idle_time) @(posedge clk_core);
+      idle_cycle = cycle + 1;
+      wait_cycles(40);
+      if (last_stim_cycle >= idle_cycle)
+        fail($sformatf("stim_valid high %0d cycles past the idle bound of a dropped mismatch",
+                       last_stim_cycle - idle_cycle + 1));
+    end
+
+    log_hold = 0;
+    obs_hold = 0;
+    wait_answers();
+    wait_home();
+    fabric_limit = 48;
+    if (found && record_logged(record))
+      fail($sformatf("mismatch %08h came out although the queue was full", record));
+    expect_generator_idle = 1;
+    read_register(8'h07);
+    wait_answers();
+    expect_generator_idle = 0;
+    expect_register(8'h00, 16'h0002, "CONTROL after a dropped mismatch");
+    check_log_counters();
+    drain();
+  endtask
+
+  // with bit 1 clear, mismatches leave run as it is, as in release 1.3
+  task automatic stop_clear();
+    int mismatches_start;
+    int waited;
+    int beats;
+
+    beacon_cycles = 16;
+    inject_per_mille = 40;
+    apply_delay_max = 8;
+    return_delay_max = 8;
+    fabric_limit = 32;
+    obs_gap_percent = 10;
+    configure(12, 16, 16'h0083, 16'h00ff, 16'h03ff, 16'(seed + 23));
+    reset_log_counters();
+    write_register(8'h00, 16'h0002);
+    wait_answers();
+    expect_register(8'h00, 16'h0002, "CONTROL after a write of 0002");
+    write_register(8'h00, 16'h0001);
+    wait_answers();
+    mismatches_start = mismatches_received;
+    waited = 0;
+    while (mismatches_received < mismatches_start + 8 && waited < 3000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (mismatches_received < mismatches_start + 8) fail("fewer than eight mismatches with 4% inverted");
+    beats = stim_beats;
+    wait_cycles(400);
+    if (stim_beats == beats) fail("the generator stopped on a mismatch with bit 1 clear");
+    expect_register(8'h00, 16'h0001, "CONTROL after mismatches with bit 1 clear");
+    drain();
+    inject_per_mille = 0;
+    beacon_cycles = 0;
+    obs_gap_percent = 0;
+    fabric_limit = 48;
+    read_all_counters();
+    check_log_counters();
+  endtask
+
+  // a core reset clears bit 1 and run
+  task automatic stop_reset();
+    int beats;
+    configure(16, 16, 16'h0084, 16'h00ff, 16'h03ff, 16'(seed + 29));
+    write_register(8'h00, 16'h0003);
+    wait_answers();
+    expect_register(8'h00, 16'h0003, "CONTROL before the core reset");
+    wait_cycles(200);
+    core_reset_pulse(reset_length());
+    host_start();
+    beats = stim_beats;
+    expect_register(8'h00, 16'h0000, "CONTROL after the core reset");
+    wait_cycles(200);
+    if (stim_beats != beats) fail($sformatf("%0d stimulus beats after a core reset", stim_beats - beats));
+  endtask
+
+  task automatic test_stop();
+    string stop_case;
+    stop_case = "all";
+    void'($value$plusargs("stop_case=%s", stop_case));
+    // a share of inverted outcomes would stop the generator at random
+    inject_override = -1;
+    inject_per_mille = 0;
+    beacon_cycles = 0;
+    fabric_limit = 48;
+    stim_ready_percent = 100;
+    obs_gap_percent = 0;
+    apply_delay_max = 8;
+    return_delay_max = 8;
+    settle(16);
+
+    // armed with no agent enabled, for a case run alone
+    write_register(8'h05, 16'h0000);
+    start_run();
+    write_register(8'h00, 16'h0000);
+    wait_answers();
+    if (stop_case == "all" || stop_case == "readback") stop_readback();
+    if (stop_case == "all" || stop_case == "edge") stop_same_edge();
+    if (stop_case == "all" || stop_case == "logged") stop_logged();
+    if (stop_case == "all" || stop_case == "dropped") stop_dropped();
+    if (stop_case == "all" || stop_case == "clear") stop_clear();
+    if (stop_case == "all" || stop_case == "reset") stop_reset();
+  endtask
+
   // run
 
   real watchdog_us = 400.0;
@@ -3989,14 +4501,19 @@
       "reset_core": test_reset_core(0);
       "reset_both": test_reset_core(1);
       "wrap": test_wrap();
-      "pause": test_pause();
       // the sign-off takes twelve runs at most, so the saturating counters
-      // run ahead of the stall, from the core reset that ends them
+      // run ahead of the stall, from the core reset that ends them, and the
+      // stop cases follow the pauses
+      "pause": begin
+        test_pause();
+        test_stop();
+      end
       "stall": begin
         test_saturate();
         test_stall();
       end
       "saturate": test_saturate();
+      "stop": test_stop();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
--- a/tb/mtx_tb_pkg.sv
+++ b/tb/mtx_tb_pkg.sv
@@ -133,7 +133,7 @@
   // register write as stored
   function automatic logic [15:0] register_store(logic [7:0] address, logic [15:0] data);
     case (address)
-      8'h00: return {15'd0, data[0]};
+      8'h00: return {14'd0, data[1:0]};
       8'h01: begin
         if (data[6:0] == 7'd0) return 16'd1;
         if (data[6:0] > 7'd48) return 16'd48;
