--- a/tb/mtx_tb_pkg.sv
+++ b/tb/mtx_tb_pkg.sv
@@ -154,8 +154,33 @@
     return 0;
   endfunction
 
+  function automatic bit is_flag_address(logic [7:0] address);
+    return address >= 8'h0d && address <= 8'h0f;
+  endfunction
+
   function automatic bit is_mapped_address(logic [7:0] address);
-    return address <= 8'h0c || is_counter_address(address);
+    return address <= 8'h0f || is_counter_address(address);
+  endfunction
+
+  // counter whose flag is the given bit of SATURATED_0 to SATURATED_2, 0 where there is none
+  function automatic logic [7:0] flag_counter(logic [7:0] address, int bit_index);
+    if (address == 8'h0f) begin
+      if (bit_index < 8) return 8'h40 + 8'(8 * bit_index + 4);
+      if (bit_index < 13) return 8'h08 + 8'(bit_index - 8);
+      return 8'h00;
+    end
+    return 8'h40 + 8'(8 * (bit_index % 8) + 2 * (address - 8'h0d) + bit_index / 8);
+  endfunction
+
+  // place of a counter's flag, as the flag register's offset from SATURATED_0 and the bit
+  function automatic int flag_register(logic [7:0] counter);
+    if (counter < 8'h40 || counter[2:0] == 3'd4) return 2;
+    return counter[2:0] / 2;
+  endfunction
+
+  function automatic int flag_bit(logic [7:0] counter);
+    if (counter < 8'h40) return 8 + (counter - 8'h08);
+    return counter[5:3] + ((counter[2:0] < 3'd4) ? 8 * (counter[2:0] % 2) : 0);
   endfunction
 
 endpackage
--- a/tb/hondara_mtx_tb.sv
+++ b/tb/hondara_mtx_tb.sv
@@ -17,6 +17,7 @@
   localparam int SCRUB_DONE_AGE = 100;
   localparam int MAX_PRINTED_ERRORS = 30;
   localparam int RETIRE_DISTANCE = 8;
+  localparam longint COUNT_MAX = 65535;
 
   // pins
   logic         clk_core = 1'b0;
@@ -280,6 +281,7 @@
   logic [15:0] register_value [256];
   longint      count_low [256];
   longint      count_high [256];
+  bit          pair_flag_may [2];
   bit          consumer_armed = 0;
   bit          forbid_updates = 0;
   bit          expect_idle_status = 0;
@@ -1136,6 +1138,7 @@
       count_low[address] = 0;
       count_high[address] = 0;
     end
+    pair_flag_may = '{1'b0, 1'b0};
     register_value[8'h01] = 16'h0010;
     register_value[8'h02] = 16'h0010;
     register_value[8'h03] = 16'h0082;
@@ -1146,11 +1149,53 @@
     dispatch_window = 7'd16;
   endfunction
 
+  // counters stop at 0xffff, and a flag tells that one went past
+  function automatic longint saturated(longint count);
+    return (count > COUNT_MAX) ? COUNT_MAX : count;
+  endfunction
+
   function automatic bit in_count_range(logic [15:0] value, longint low, longint high);
-    longint offset;
-    offset = (longint'(value) - low) % 65536;
-    if (offset < 0) offset += 65536;
-    return offset <= high - low;
+    return longint'(value) >= saturated(low) && longint'(value) <= saturated(high);
+  endfunction
+
+  // PEAK_CHECKS and PEAK_CYCLES stop together, and DROPPED and LOGGED take their ranges from the
+  // mismatches ahead
+  function automatic bit flag_must(logic [7:0] counter);
+    if (counter == 8'h08 || counter == 8'h09) return 0;
+    if (counter == 8'h0b || counter == 8'h0c) return count_low[8'h0b] > COUNT_MAX || count_low[8'h0c] > COUNT_MAX;
+    return count_low[counter] > COUNT_MAX;
+  endfunction
+
+  function automatic bit flag_may(logic [7:0] counter);
+    if (counter == 8'h08 || counter == 8'h09)
+      return count_high[counter] + mismatch_may + mismatch_must > COUNT_MAX;
+    if (counter == 8'h0b || counter == 8'h0c) return pair_flag_may[counter == 8'h0c];
+    return count_high[counter] > COUNT_MAX;
+  endfunction
+
+  // a flag of the pair stays set after the other counter is written
+  function automatic void pair_step(int count);
+    count_high[8'h0b] += count;
+    count_high[8'h0c] += count;
+    if (count_high[8'h0b] > COUNT_MAX || count_high[8'h0c] > COUNT_MAX) pair_flag_may = '{1'b1, 1'b1};
+  endfunction
+
+  function automatic void check_flags(logic [7:0] address, logic [15:0] value);
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      logic [7:0] counter;
+      counter = flag_counter(address, bit_index);
+      if (counter == 8'h00) begin
+        if (value[bit_index] !== 1'b0)
+          fail($sformatf("SATURATED_%0d answered %04h with bit %0d set, which holds no flag",
+                         address - 8'h0d, value, bit_index));
+      end else if (value[bit_index] !== 1'b1 && flag_must(counter)) begin
+        fail($sformatf("SATURATED_%0d answered %04h, but counter %02h went past 0xffff (%0d to %0d)",
+                       address - 8'h0d, value, counter, count_low[counter], count_high[counter]));
+      end else if (value[bit_index] !== 1'b0 && !flag_may(counter)) begin
+        fail($sformatf("SATURATED_%0d answered %04h, but counter %02h stayed within 0xffff (%0d to %0d)",
+                       address - 8'h0d, value, counter, count_low[counter], count_high[counter]));
+      end
+    end
   endfunction
 
   function automatic void check_answer(logic [31:0] record, logic [63:0] answer);
@@ -1173,6 +1218,8 @@
       if (value[15:0] !== register_value[address])
         fail($sformatf("register %02h answered %04h, expected %04h (record %08h)", address,
                        value[15:0], register_value[address], record));
+    end else if (is_flag_address(address)) begin
+      check_flags(address, value[15:0]);
     end else if (address == 8'h07) begin
       if (value[0] !== 1'b1 || value[3] !== consumer_armed || value[15:4] !== 12'd0)
         fail($sformatf("STATUS answered %04h, armed %0d", value[15:0], consumer_armed));
@@ -1186,6 +1233,7 @@
       if (record[29]) begin
         count_low[address] = data;
         count_high[address] = data;
+        if (address == 8'h0b || address == 8'h0c) pair_flag_may[address == 8'h0c] = 1'b0;
         if (value[15:0] !== data)
           fail($sformatf("counter %02h answered %04h after a write of %04h", address, value[15:0],
                          data));
@@ -1196,7 +1244,7 @@
                          value[15:0]));
       end else if (address == 8'h0b) begin
         if (!in_count_range(value[15:0], count_low[address], count_high[address]) ||
-            ((value[15:0] - count_low[address][15:0]) % 4) != 0)
+            (value[15:0] != 16'hffff && ((longint'(value[15:0]) - count_low[address]) % 4) != 0))
           fail($sformatf("PEAK_CHECKS answered %04h (base %0d, at most %0d more records)",
                          value[15:0], count_low[address], count_high[address] - count_low[address]));
       end else if (address == 8'h0c) begin
@@ -1208,10 +1256,10 @@
                  completions_by_agent[address[5:3]]);
         if (!in_count_range(value[15:0], count_low[address], count_high[address]))
           fail($sformatf("counter %02h answered %04h, expected %0d to %0d", address, value[15:0],
-                         count_low[address] % 65536, count_high[address] % 65536));
+                         saturated(count_low[address]), saturated(count_high[address])));
       end else if (!in_count_range(value[15:0], count_low[address], count_high[address])) begin
         fail($sformatf("counter %02h answered %04h, expected %0d to %0d", address, value[15:0],
-                       count_low[address] % 65536, count_high[address] % 65536));
+                       saturated(count_low[address]), saturated(count_high[address])));
       end
     end else begin
       if (value !== 32'd0)
@@ -1232,6 +1280,8 @@
           $display("answer %08h: model load %0d grant %0d, on log_data at %0d", record,
                    stream_grant[slot] - 1, stream_grant[slot], answer_cycle[0]);
         void'(answer_cycle.pop_front());
+        // a configuration record can fill a group as well
+        pair_step(1);
         check_answer(record, answer_queue.pop_front());
       end else if (stream_discard[slot]) begin
         if (stream_state[slot] < EVALUATED) break;
@@ -1250,8 +1300,7 @@
             end
           end
         completions_judged++;
-        count_high[8'h0b]++;
-        count_high[8'h0c]++;
+        pair_step(1);
         if (stream_classes[slot][3] || stream_classes[slot][4]) begin
           if ((stream_classes[slot] & 5'b00111) == 0) mismatch_must++;
           else mismatch_may++;
@@ -1938,6 +1987,7 @@
     read_register(8'h0c);
     read_register(8'h08);
     read_register(8'h09);
+    for (int address = 8'h0d; address <= 8'h0f; address++) read_register(8'(address));
     wait_answers();
   endtask
 
@@ -1945,6 +1995,9 @@
   task automatic check_log_counters();
     longint must_missing;
     longint may_missing;
+    longint logged;
+    longint dropped_low;
+    longint dropped_high;
     must_missing = 0;
     may_missing = 0;
     for (int index = log_count_first; index < stream_tail; index++) begin
@@ -1964,14 +2017,18 @@
     end
     read_register(8'h08);
     read_register(8'h09);
+    read_register(8'h0f);
     wait_answers();
-    if (longint'(last_answer[8'h09]) != (logged_base + mismatches_received_epoch()) % 65536)
-      fail($sformatf("LOGGED is %0d, %0d mismatches came out", last_answer[8'h09],
-                     mismatches_received_epoch()));
-    if (!in_count_range(last_answer[8'h08], dropped_base + must_missing,
-                        dropped_base + must_missing + may_missing))
-      fail($sformatf("DROPPED is %0d, %0d mismatches surely missing and %0d perhaps",
-                     last_answer[8'h08], must_missing, may_missing));
+    logged = logged_base + mismatches_received_epoch();
+    if (longint'(last_answer[8'h09]) != saturated(logged) || last_answer[8'h0f][9] != (logged > COUNT_MAX))
+      fail($sformatf("LOGGED is %0d with flag %0d, %0d mismatches came out after a write of %0d",
+                     last_answer[8'h09], last_answer[8'h0f][9], mismatches_received_epoch(), logged_base));
+    dropped_low = dropped_base + must_missing;
+    dropped_high = dropped_low + may_missing;
+    if (!in_count_range(last_answer[8'h08], dropped_low, dropped_high) ||
+        (last_answer[8'h0f][8] && dropped_high <= COUNT_MAX) || (!last_answer[8'h0f][8] && dropped_low > COUNT_MAX))
+      fail($sformatf("DROPPED is %0d with flag %0d, %0d mismatches surely missing and %0d perhaps after a write of %0d",
+                     last_answer[8'h08], last_answer[8'h0f][8], must_missing, may_missing, dropped_base));
     $display("log: %0d mismatches out, %0d dropped, %0d surely missing, %0d perhaps",
              mismatches_received_epoch(), last_answer[8'h08], must_missing, may_missing);
   endtask
@@ -1981,11 +2038,15 @@
   endfunction
 
   task automatic reset_log_counters();
-    write_register(8'h08, 16'd0);
-    write_register(8'h09, 16'd0);
+    preset_log_counters(16'd0, 16'd0);
+  endtask
+
+  task automatic preset_log_counters(logic [15:0] dropped, logic [15:0] logged);
+    write_register(8'h08, dropped);
+    write_register(8'h09, logged);
     wait_answers();
-    logged_base = 0;
-    dropped_base = 0;
+    logged_base = logged;
+    dropped_base = dropped;
     mismatches_epoch_start = mismatches_received;
     log_count_first = stream_tail;
   endtask
@@ -2454,9 +2515,9 @@
     check_vectors();
 
     // reset values
-    for (int address = 0; address <= 8'h0c; address++) read_register(8'(address));
+    for (int address = 0; address <= 8'h0f; address++) read_register(8'(address));
     for (int address = 8'h40; address <= 8'h7f; address++) read_register(8'(address));
-    unmapped = '{8'h0d, 8'h0e, 8'h1f, 8'h3f, 8'h45, 8'h47, 8'h7d, 8'h80, 8'hc0, 8'hff};
+    unmapped = '{8'h10, 8'h20, 8'h1f, 8'h3f, 8'h45, 8'h47, 8'h7d, 8'h80, 8'hc0, 8'hff};
     foreach (unmapped[i]) begin
       write_register(unmapped[i], 16'(test_random(65536)));
       read_register(unmapped[i]);
@@ -2474,10 +2535,11 @@
     write_register(8'h06, 16'hffff);
     write_register(8'h00, 16'hfffe);
     write_register(8'h07, 16'hffff);
-    for (int address = 0; address <= 8'h07; address++) read_register(8'(address));
+    for (int address = 8'h0d; address <= 8'h0f; address++) write_register(8'(address), 16'hffff);
+    for (int address = 0; address <= 8'h0f; address++) read_register(8'(address));
     wait_answers();
 
-    // counter presets near the wrap
+    // counter presets just below saturation
     for (int agent = 0; agent < 8; agent++)
       for (int class_index = 0; class_index < 5; class_index++)
         write_register(8'h40 + 8 * agent + class_index, 16'hfff0 + 16'(test_random(16)));
@@ -2510,12 +2572,23 @@
     read_all_counters();
     check_log_counters();
     print_window_rule(8, 16);
+    saturated_count();
 
     seed_reload();
     read_all_counters();
     check_log_counters();
   endtask
 
+  // counters that surely went past 0xffff after the presets, whose flags the reads have checked
+  function automatic void saturated_count();
+    int counters;
+    counters = 0;
+    for (int address = 8'h08; address <= 8'h7f; address++)
+      if (is_counter_address(8'(address)) && flag_must(8'(address))) counters++;
+    $display("saturation: %0d counters surely stopped at 0xffff with their flags set", counters);
+    if (counters == 0) fail("no counter went surely past 0xffff after the presets");
+  endfunction
+
   // the first 32 stimulus beats after SEED is written and run is set
   task automatic seed_stream(logic [15:0] seed_value);
     int waited;
@@ -3456,6 +3529,415 @@
     check_log_counters();
   endtask
 
+  // release 1.2: counters stop at 0xffff and set their flags
+
+  // a record of the agent that is judged in the class. classes 0 and 4 are tag updates'
+  // completions, which need no bank, and classes 1 and 3 read a quiet granule
+  function automatic logic [31:0] counted_record(int agent, int class_index);
+    logic [1:0]  op;
+    logic        fault;
+    logic [3:0]  tag;
+    logic [12:0] granule;
+    crafted_seq++;
+    if (class_index == 1 || class_index == 3) begin
+      op = 2'(test_random(2));
+      fault = class_index == 1;
+      tag = 4'd1 + 4'(test_random(15));
+      granule = quiet_granule(test_random(8));
+    end else begin
+      op = 2'd2 + 2'(test_random(2));
+      fault = class_index == 4;
+      tag = 4'(test_random(16));
+      granule = 13'(test_random(8192));
+    end
+    return make_completion(3'(agent), op, fault, tag, granule, 7'(crafted_seq));
+  endfunction
+
+  // a configuration record that goes into a beat of the test's own
+  function automatic logic [31:0] beat_config(logic write, logic [7:0] address, logic [15:0] data);
+    configs_sent++;
+    if (!write) data = 16'(test_random(65536));
+    return make_config(write, 5'(test_random(32)), address, data);
+  endfunction
+
+  function automatic logic [127:0] group_of(int agent, int class_index);
+    logic [127:0] data;
+    for (int slot = 0; slot < 4; slot++) data[32 * slot +: 32] = counted_record(agent, class_index);
+    return data;
+  endfunction
+
+  task automatic send_settled(logic [127:0] data);
+    send_beat(data);
+    settle(8);
+  endtask
+
+  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string what);
+    read_register(address);
+    wait_answers();
+    if (last_answer[address] !== expected)
+      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, last_answer[address],
+                     expected));
+  endtask
+
+  task automatic expect_flags(logic [15:0] flags [3], string what);
+    for (int index = 0; index < 3; index++) expect_register(8'h0d + 8'(index), flags[index], what);
+  endtask
+
+  task automatic expect_peak(logic [15:0] checks, logic [15:0] cycles, logic [15:0] flags [3], string what);
+    expect_register(8'h0b, checks, what);
+    expect_register(8'h0c, cycles, what);
+    expect_register(8'h0f, flags[2], what);
+  endtask
+
+  task automatic write_counter(logic [7:0] address, logic [15:0] value, inout logic [15:0] flags [3]);
+    write_register(address, value);
+    wait_answers();
+    flags[flag_register(address)][flag_bit(address)] = 1'b0;
+  endtask
+
+  task automatic test_saturate();
+    logic [15:0]  flags [3];
+    logic [127:0] data;
+    logic [12:0]  open_granules [$];
+    logic [31:0]  racers [$];
+    logic [7:0]   counter;
+
+    // armed with no agent enabled, so that the crafted records are counted
+    beacon_cycles = 0;
+    apply_delay_max = 4;
+    return_delay_max = 4;
+    write_register(8'h05, 16'h0000);
+    start_run();
+    write_register(8'h00, 16'h0000);
+    reset_log_counters();
+    flags = '{16'h0000, 16'h0000, 16'h0000};
+
+    // 0xfffd plus a step of 3 in one cycle stops at 0xffff
+    counter = 8'h40 + 8 * 7;
+    write_counter(counter, 16'hfffd, flags);
+    data = group_of(7, 0);
+    data[127:96] = counted_record(6, 0);
+    send_settled(data);
+    flags[0][7] = 1'b1;
+    expect_register(counter, 16'hffff, "COUNT at 0xfffd after a step of 3");
+    expect_flags(flags, "COUNT at 0xfffd after a step of 3");
+
+    // a step of 4 past 0xffff from 0xfffc
+    counter = 8'h40 + 8 * 3 + 4;
+    write_counter(counter, 16'hfffc, flags);
+    send_settled(group_of(3, 4));
+    flags[2][3] = 1'b1;
+    expect_register(counter, 16'hffff, "COUNT at 0xfffc after a step of 4");
+    expect_flags(flags, "COUNT at 0xfffc after a step of 4");
+
+    // a step that ends on 0xffff keeps the flag clear, the next one sets it, and the count stays
+    counter = 8'h40 + 8 * 2;
+    write_counter(counter, 16'hfffb, flags);
+    send_settled(group_of(2, 0));
+    expect_register(counter, 16'hffff, "COUNT at 0xfffb after a step of 4");
+    expect_flags(flags, "COUNT at 0xfffb after a step of 4");
+    data = '0;
+    data[63:32] = counted_record(2, 0);
+    send_settled(data);
+    flags[0][2] = 1'b1;
+    send_settled(group_of(2, 0));
+    expect_register(counter, 16'hffff, "COUNT at 0xffff after two more steps");
+    expect_flags(flags, "COUNT at 0xffff after two more steps");
+
+    // records ahead of a write count in the cycle of the write, which replaces the result. a
+    // write of 0xffff leaves the flag clear
+    counter = 8'h40 + 8 * 6;
+    write_counter(counter, 16'hfffe, flags);
+    data = group_of(6, 0);
+    data[127:96] = beat_config(1'b1, counter, 16'hffff);
+    send_settled(data);
+    expect_register(counter, 16'hffff, "COUNT written with 0xffff behind a step of 3");
+    expect_flags(flags, "COUNT written with 0xffff behind a step of 3");
+
+    // the same with the flag set before, and a record behind the write that counts after it
+    data = '0;
+    data[31:0] = counted_record(6, 0);
+    send_settled(data);
+    flags[0][6] = 1'b1;
+    expect_flags(flags, "COUNT at 0xffff after one more record");
+    data = group_of(6, 0);
+    data[95:64] = beat_config(1'b1, counter, 16'h1234);
+    send_settled(data);
+    flags[0][6] = 1'b0;
+    expect_register(counter, 16'h1235, "COUNT written with 0x1234 between records");
+    expect_flags(flags, "COUNT written with 0x1234 between records");
+
+    // records behind a write count on the written value
+    counter = 8'h40 + 8 * 1 + 4;
+    data = group_of(1, 4);
+    data[31:0] = beat_config(1'b1, counter, 16'hfffd);
+    send_settled(data);
+    flags[2][1] = 1'b1;
+    expect_register(counter, 16'hffff, "COUNT written with 0xfffd ahead of a step of 3");
+    expect_flags(flags, "COUNT written with 0xfffd ahead of a step of 3");
+
+    // a read samples in the cycle in which the step of the group behind it stops the counter,
+    // and answers the old value, and the old flag
+    counter = 8'h40 + 8 * 5;
+    write_counter(counter, 16'hfffe, flags);
+    data = group_of(5, 0);
+    data[31:0] = beat_config(1'b0, counter, 16'd0);
+    send_settled(data);
+    if (last_answer[counter] !== 16'hfffe)
+      fail($sformatf("COUNT read right ahead of the step that stops it answered %04h, expected fffe",
+                     last_answer[counter]));
+    flags[0][5] = 1'b1;
+    expect_register(counter, 16'hffff, "COUNT after the step behind the read");
+    counter = 8'h40 + 8 * 4;
+    write_counter(counter, 16'hfffe, flags);
+    data = group_of(4, 0);
+    data[31:0] = beat_config(1'b0, 8'h0d, 16'd0);
+    send_settled(data);
+    if (last_answer[8'h0d] !== flags[0])
+      fail($sformatf("SATURATED_0 read right ahead of the step that stops COUNT %02h answered %04h, expected %04h",
+                     counter, last_answer[8'h0d], flags[0]));
+    flags[0][4] = 1'b1;
+    expect_flags(flags, "flags after the step behind the read");
+    $display("saturate: steps of 3 and 4, a write and a read in the cycle of a step, flags %04h %04h %04h",
+             flags[0], flags[1], flags[2]);
+
+    // windows opened by tag updates on 16 granules stay open for 48 ticks of 64 cycles
+    beacon_cycles = 16;
+    configure(48, 64, 16'h000f, 16'h000f, 16'h0001, 16'(seed * 29 + 3));
+    start_run();
+    wait_cycles(300);
+    drain();
+    beacon_cycles = 0;
+    for (int granule = 0; granule < 16; granule++) begin
+      if (shadow_count[granule] != 1) continue;
+      if (entry_open(entry_of(shadow_state[granule][0]), 7'(tick_at(cycle)), 7'd48))
+        open_granules.push_back(13'(granule));
+    end
+    if (open_granules.size() == 0) begin
+      fail("no window open after the tag updates");
+      finish_test();
+    end
+
+    // every COUNT register at 0xffff and one record of each agent and class behind it
+    for (int agent = 0; agent < 8; agent++)
+      for (int class_index = 0; class_index < 5; class_index++)
+        write_register(8'h40 + 8'(8 * agent + class_index), 16'hffff);
+    wait_answers();
+    flags[0] = '0;
+    flags[1] = '0;
+    flags[2][7:0] = '0;
+    expect_flags(flags, "every COUNT written with 0xffff");
+    for (int agent = 0; agent < 8; agent++) begin
+      for (int class_index = 0; class_index < 5; class_index++) begin
+        logic [31:0] record;
+        if (class_index == 2) begin
+          logic [12:0] granule;
+          granule = open_granules[agent % open_granules.size()];
+          crafted_seq++;
+          record = make_completion(3'(agent), 2'(test_random(2)), 1'(test_random(2)),
+                                   entry_current(entry_of(shadow_state[granule][0])), granule,
+                                   7'(crafted_seq));
+          racers.push_back(record);
+        end else begin
+          record = counted_record(agent, class_index);
+        end
+        obs_queue.push_back(record);
+        obs_queue_issue.push_back(0.0);
+      end
+    end
+    settle(16);
+    foreach (racers[i])
+      if (classes_of_record(racers[i]) != 5'b00100)
+        fail($sformatf("%08h is not a certain race in the bench (%05b)", racers[i], classes_of_record(racers[i])));
+    flags[0] = 16'hffff;
+    flags[1] = 16'hffff;
+    flags[2][7:0] = 8'hff;
+    read_all_counters();
+    expect_flags(flags, "one record of each agent and class past 0xffff");
+
+    // writes to the flag registers are ignored and answered with the flags
+    for (int index = 0; index < 3; index++) begin
+      write_register(8'h0d + 8'(index), 16'h0000);
+      wait_answers();
+      if (last_answer[8'h0d + index] !== flags[index])
+        fail($sformatf("a write of 0 to SATURATED_%0d answered %04h, expected %04h", index,
+                       last_answer[8'h0d + index], flags[index]));
+    end
+    expect_flags(flags, "flag registers written with 0");
+
+    // a trace reset keeps every flag
+    trace_reset_pulse(reset_length());
+    settle(16);
+    expect_flags(flags, "flags after a trace reset");
+
+    // a write to a COUNT register clears its own flag alone
+    for (int agent = 0; agent < 8; agent++) begin
+      for (int class_index = 0; class_index < 5; class_index++) begin
+        counter = 8'h40 + 8'(8 * agent + class_index);
+        write_counter(counter, 16'(test_random(65536)), flags);
+        expect_register(8'h0d + 8'(flag_register(counter)), flags[flag_register(counter)],
+                        $sformatf("flags after a write of COUNT %02h", counter));
+      end
+    end
+    for (int index = 0; index < 3; index++) begin
+      write_register(8'h0d + 8'(index), 16'hffff);
+      wait_answers();
+      if (last_answer[8'h0d + index] !== flags[index])
+        fail($sformatf("a write of 0xffff to SATURATED_%0d answered %04h, expected %04h", index,
+                       last_answer[8'h0d + index], flags[index]));
+    end
+    expect_flags(flags, "flag registers written with 0xffff");
+    $display("saturate: %0d races on %0d open granules, all 40 COUNT flags set, cleared one by one",
+             racers.size(), open_granules.size());
+
+    // PEAK_CHECKS stops the pair one group past 0xfff8, and PEAK_CYCLES takes its own step
+    write_counter(8'h0b, 16'hfff8, flags);
+    write_counter(8'h0c, 16'h3ffe, flags);
+    for (int group = 0; group < 3; group++) send_settled(group_of(7, 0));
+    flags[2][12:11] = 2'b11;
+    expect_peak(16'hffff, 16'h4000, flags, "pair stopped by PEAK_CHECKS");
+    begin
+      real ratio;
+      ratio = real'(last_answer[8'h0b]) / real'(last_answer[8'h0c]);
+      $display("saturate: PEAK_CHECKS %0d over PEAK_CYCLES %0d, ratio %0.6f", last_answer[8'h0b],
+               last_answer[8'h0c], ratio);
+      if (4 * longint'(last_answer[8'h0c]) - longint'(last_answer[8'h0b]) > 3 || ratio < 4.0 * (1.0 - 1.0e-4))
+        fail($sformatf("ratio of the stopped pair %0.6f, more than 3 records short of 4", ratio));
+    end
+
+    // the pair holds until both are written, and counts again after the second write
+    write_counter(8'h0b, 16'h0000, flags);
+    send_settled(group_of(7, 0));
+    expect_peak(16'h0000, 16'h4000, flags, "pair with PEAK_CYCLES still flagged");
+    send_beat({96'd0, beat_config(1'b1, 8'h0c, 16'h0000)});
+    send_settled(group_of(7, 0));
+    flags[2][12:11] = 2'b00;
+    expect_peak(16'h0004, 16'h0001, flags, "pair counting again");
+
+    // PEAK_CYCLES stops the pair, and PEAK_CHECKS takes its own step
+    write_counter(8'h0c, 16'hffff, flags);
+    write_counter(8'h0b, 16'h0100, flags);
+    send_settled(group_of(7, 0));
+    flags[2][12:11] = 2'b11;
+    expect_peak(16'h0104, 16'hffff, flags, "pair stopped by PEAK_CYCLES");
+
+    // both stop in one cycle
+    write_counter(8'h0b, 16'hfffe, flags);
+    write_counter(8'h0c, 16'hffff, flags);
+    send_settled(group_of(7, 0));
+    flags[2][12:11] = 2'b11;
+    expect_peak(16'hffff, 16'hffff, flags, "pair stopped by both");
+
+    // PEAK_CHECKS ends on 0xffff, and the next group stops the pair
+    write_counter(8'h0b, 16'hfffb, flags);
+    write_counter(8'h0c, 16'h0010, flags);
+    send_settled(group_of(7, 0));
+    expect_peak(16'hffff, 16'h0011, flags, "PEAK_CHECKS ending on 0xffff");
+    send_settled(group_of(7, 0));
+    flags[2][12:11] = 2'b11;
+    expect_peak(16'hffff, 16'h0012, flags, "pair stopped after PEAK_CHECKS ended on 0xffff");
+
+    // a group that stops the pair right ahead of a write of PEAK_CHECKS leaves PEAK_CYCLES
+    // flagged, so the pair holds until PEAK_CYCLES is written too
+    write_counter(8'h0b, 16'hfffd, flags);
+    write_counter(8'h0c, 16'h0020, flags);
+    send_beat(group_of(7, 0));
+    send_settled({96'd0, beat_config(1'b1, 8'h0b, 16'h0005)});
+    flags[2][12] = 1'b1;
+    expect_peak(16'h0005, 16'h0021, flags, "pair stopped right ahead of a write");
+    send_settled(group_of(7, 0));
+    expect_peak(16'h0005, 16'h0021, flags, "pair held after the write");
+    write_counter(8'h0c, 16'h0030, flags);
+    send_settled(group_of(7, 0));
+    expect_peak(16'h0009, 16'h0031, flags, "pair counting after both writes");
+
+    // LOGGED from 0xfffd by one group of four mismatches
+    preset_log_counters(16'h0000, 16'hfffd);
+    flags[2][9:8] = 2'b00;
+    send_settled(mismatch_beat());
+    check_log_counters();
+    flags[2][9] = 1'b1;
+    expect_register(8'h09, 16'hffff, "LOGGED after four mismatches");
+    expect_flags(flags, "LOGGED after four mismatches");
+
+    // DROPPED from 0xfffb and LOGGED from 0xfe00, with log_ready low until the ring and the
+    // queue overflow
+    preset_log_counters(16'hfffb, 16'hfe00);
+    flags[2][9:8] = 2'b00;
+    log_hold = 1;
+    obs_gap_percent = 50;
+    for (int beat = 0; beat < 140; beat++) send_beat(mismatch_beat());
+    while (special_queue.size() > 0) @(posedge clk_core);
+    obs_gap_percent = 0;
+    wait_cycles(400);
+    log_hold = 0;
+    while (log_quiet_cycles < 64 || consume_head < stream_tail) @(posedge clk_core);
+    check_log_counters();
+    flags[2][9:8] = 2'b11;
+    expect_register(8'h08, 16'hffff, "DROPPED after the queue overflowed");
+    expect_register(8'h09, 16'hffff, "LOGGED after the queue overflowed");
+    expect_flags(flags, "DROPPED and LOGGED after the queue overflowed");
+    $display("saturate: %0d mismatches out of 560 with DROPPED from 0xfffb", mismatches_received_epoch());
+
+    // a core reset with flags set clears every counter and flag. every COUNT register outside
+    // class 2 goes past 0xffff first, and then the pair
+    for (int agent = 0; agent < 8; agent++)
+      for (int class_index = 0; class_index < 5; class_index++)
+        if (class_index != 2) write_counter(8'h40 + 8'(8 * agent + class_index), 16'hffff, flags);
+    for (int agent = 0; agent < 8; agent++) begin
+      for (int class_index = 0; class_index < 5; class_index++) begin
+        if (class_index == 2) continue;
+        obs_queue.push_back(counted_record(agent, class_index));
+        obs_queue_issue.push_back(0.0);
+      end
+    end
+    settle(16);
+    flags[0] = 16'hffff;
+    flags[1][15:8] = 8'hff;
+    flags[2][7:0] = 8'hff;
+    write_counter(8'h0b, 16'hfffe, flags);
+    write_counter(8'h0c, 16'h0100, flags);
+    send_settled(group_of(7, 0));
+    flags[2][12:11] = 2'b11;
+    expect_flags(flags, "flags ahead of the core reset");
+    core_reset_pulse(reset_length());
+    host_start();
+    flags = '{16'h0000, 16'h0000, 16'h0000};
+    read_all_counters();
+    for (int address = 8'h08; address <= 8'h7f; address++)
+      if ((is_counter_address(8'(address)) || is_flag_address(8'(address))) && last_answer[address] !== 16'h0000)
+        fail($sformatf("register %02h reads %04h after a core reset", address, last_answer[address]));
+
+    // DISCARDED while not armed: two beats end on 0xffff, one more record sets the flag, and
+    // two beats of four go past it
+    write_counter(8'h0a, 16'hfff7, flags);
+    send_beat(group_of(0, 0));
+    send_settled(group_of(1, 3));
+    expect_register(8'h0a, 16'hffff, "DISCARDED after eight discarded completions");
+    expect_flags(flags, "DISCARDED after eight discarded completions");
+    data = '0;
+    data[95:64] = counted_record(2, 1);
+    send_settled(data);
+    flags[2][10] = 1'b1;
+    expect_register(8'h0a, 16'hffff, "DISCARDED after one more");
+    expect_flags(flags, "DISCARDED after one more");
+    write_counter(8'h0a, 16'hfffa, flags);
+    expect_flags(flags, "DISCARDED written");
+    send_beat(group_of(3, 4));
+    send_settled(group_of(4, 1));
+    flags[2][10] = 1'b1;
+    expect_register(8'h0a, 16'hffff, "DISCARDED past 0xffff");
+    expect_flags(flags, "DISCARDED past 0xffff");
+    discarded_total += 17;
+
+    // a second core reset clears the flag of DISCARDED
+    core_reset_pulse(reset_length());
+    host_start();
+    flags[2][10] = 1'b0;
+    expect_register(8'h0a, 16'h0000, "DISCARDED after a second core reset");
+    expect_flags(flags, "flags after a second core reset");
+  endtask
+
   // run
 
   real watchdog_us = 400.0;
@@ -3508,7 +3990,13 @@
       "reset_both": test_reset_core(1);
       "wrap": test_wrap();
       "pause": test_pause();
-      "stall": test_stall();
+      // the sign-off takes twelve runs at most, so the saturating counters
+      // run ahead of the stall, from the core reset that ends them
+      "stall": begin
+        test_saturate();
+        test_stall();
+      end
+      "saturate": test_saturate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
