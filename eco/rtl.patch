diff -ru a/rtl/mtx_config.sv b/rtl/mtx_config.sv
--- a/rtl/mtx_config.sv
+++ b/rtl/mtx_config.sv
@@ -187,20 +187,77 @@
   logic [15:0] peak_checks_counter;
   logic [15:0] peak_cycles_counter;
 
+  // Saturation is kept in a flag per counter, set by a carry out of bit 15
+  // and cleared by a write. A counter whose flag is set reads as 0xffff,
+  // whatever its register holds, so the count itself runs on unchanged.
+  logic [AGENTS-1:0][CLASSES-1:0] verdict_saturated;
+  logic dropped_saturated;
+  logic logged_saturated;
+  logic discarded_saturated;
+  logic peak_checks_saturated;
+  logic peak_cycles_saturated;
+
+  logic [AGENTS-1:0][CLASSES-1:0] verdict_write;
+  logic [AGENTS-1:0][CLASSES-1:0] verdict_carry;
+
+  always_comb begin
+    for (int agent = 0; agent < AGENTS; agent++) begin
+      for (int class_index = 0; class_index < CLASSES; class_index++) begin
+        verdict_write[agent][class_index] = count_bank_hit && count_address[5:3] == agent[2:0] && count_address[2:0] == class_index[2:0];
+        verdict_carry[agent][class_index] = 17'(verdict_counter[agent][class_index]) + 17'(verdict_step[agent][class_index]) > 17'hffff;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int agent = 0; agent < AGENTS; agent++) begin
       for (int class_index = 0; class_index < CLASSES; class_index++) begin
         if (reset) begin
           verdict_counter[agent][class_index] <= '0;
-        end else if (count_bank_hit && count_address[5:3] == agent[2:0] && count_address[2:0] == class_index[2:0]) begin
+          verdict_saturated[agent][class_index] <= 1'b0;
+        end else if (verdict_write[agent][class_index]) begin
           verdict_counter[agent][class_index] <= count_data;
+          verdict_saturated[agent][class_index] <= 1'b0;
         end else begin
           verdict_counter[agent][class_index] <= verdict_counter[agent][class_index] + 16'(verdict_step[agent][class_index]);
+          verdict_saturated[agent][class_index] <= verdict_saturated[agent][class_index] | verdict_carry[agent][class_index];
         end
       end
     end
   end
 
+  // The peak pair stops as one, so that its ratio covers the same cycles.
+  // Records ahead of a write count first, so they can stop the pair even in
+  // the cycle in which one of the two is written. Both flags mark the stop;
+  // a second flag of each records which one carried and reads as 0xffff.
+  logic [2:0] peak_checks_step;
+  logic       peak_cycles_step;
+  logic       peak_running;
+  logic       peak_checks_carry;
+  logic       peak_cycles_carry;
+  logic       peak_stop;
+  logic       peak_checks_carried;
+  logic       peak_cycles_carried;
+
+  assign peak_running = ~peak_checks_saturated & ~peak_cycles_saturated;
+  assign peak_checks_step = peak_running ? peak_records_delay[DISPATCH_DELAY-1] : 3'd0;
+  assign peak_cycles_step = peak_running & peak_cycle_delay[DISPATCH_DELAY-1];
+  assign peak_checks_carry = 17'(peak_checks_counter) + 17'(peak_checks_step) > 17'hffff;
+  assign peak_cycles_carry = 17'(peak_cycles_counter) + 17'(peak_cycles_step) > 17'hffff;
+  assign peak_stop = peak_checks_carry | peak_cycles_carry;
+
+  logic dropped_write;
+  logic logged_write;
+  logic discarded_write;
+  logic peak_checks_write;
+  logic peak_cycles_write;
+
+  assign dropped_write = count_write && count_address == REG_DROPPED;
+  assign logged_write = count_write && count_address == REG_LOGGED;
+  assign discarded_write = count_write && count_address == REG_DISCARDED;
+  assign peak_checks_write = count_write && count_address == REG_PEAK_CHECKS;
+  assign peak_cycles_write = count_write && count_address == REG_PEAK_CYCLES;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       dropped_counter <= '0;
@@ -208,19 +265,50 @@
       discarded_counter <= '0;
       peak_checks_counter <= '0;
       peak_cycles_counter <= '0;
+      dropped_saturated <= 1'b0;
+      logged_saturated <= 1'b0;
+      discarded_saturated <= 1'b0;
+      peak_checks_saturated <= 1'b0;
+      peak_cycles_saturated <= 1'b0;
+      peak_checks_carried <= 1'b0;
+      peak_cycles_carried <= 1'b0;
     end else begin
       dropped_counter <= dropped_counter + 16'(dropped_count);
       logged_counter <= logged_counter + 16'(logged_count);
       discarded_counter <= discarded_counter + 16'(discarded_delay[DISPATCH_DELAY-1]);
-      peak_checks_counter <= peak_checks_counter + 16'(peak_records_delay[DISPATCH_DELAY-1]);
-      peak_cycles_counter <= peak_cycles_counter + 16'(peak_cycle_delay[DISPATCH_DELAY-1]);
+      peak_checks_counter <= peak_checks_counter + 16'(peak_checks_step);
+      peak_cycles_counter <= peak_cycles_counter + 16'(peak_cycles_step);
+      dropped_saturated <= dropped_saturated | (17'(dropped_counter) + 17'(dropped_count) > 17'hffff);
+      logged_saturated <= logged_saturated | (17'(logged_counter) + 17'(logged_count) > 17'hffff);
+      discarded_saturated <= discarded_saturated | (17'(discarded_counter) + 17'(discarded_delay[DISPATCH_DELAY-1]) > 17'hffff);
+      peak_checks_saturated <= peak_checks_saturated | peak_stop;
+      peak_cycles_saturated <= peak_cycles_saturated | peak_stop;
+      peak_checks_carried <= peak_checks_carried | peak_checks_carry;
+      peak_cycles_carried <= peak_cycles_carried | peak_cycles_carry;
       if (count_write) begin
         case (count_address)
-          REG_DROPPED: dropped_counter <= count_data;
-          REG_LOGGED: logged_counter <= count_data;
-          REG_DISCARDED: discarded_counter <= count_data;
-          REG_PEAK_CHECKS: peak_checks_counter <= count_data;
-          REG_PEAK_CYCLES: peak_cycles_counter <= count_data;
+          REG_DROPPED: begin
+            dropped_counter <= count_data;
+            dropped_saturated <= 1'b0;
+          end
+          REG_LOGGED: begin
+            logged_counter <= count_data;
+            logged_saturated <= 1'b0;
+          end
+          REG_DISCARDED: begin
+            discarded_counter <= count_data;
+            discarded_saturated <= 1'b0;
+          end
+          REG_PEAK_CHECKS: begin
+            peak_checks_counter <= count_data;
+            peak_checks_saturated <= 1'b0;
+            peak_checks_carried <= 1'b0;
+          end
+          REG_PEAK_CYCLES: begin
+            peak_cycles_counter <= count_data;
+            peak_cycles_saturated <= 1'b0;
+            peak_cycles_carried <= 1'b0;
+          end
           default: ;
         endcase
       end
@@ -259,16 +347,34 @@
       REG_AGENTS: read_value = {6'd0, beat_size, agent_enable};
       REG_SEED: read_value = seed;
       REG_STATUS: read_value = {12'd0, status};
-      REG_DROPPED: read_value = dropped_counter;
-      REG_LOGGED: read_value = logged_counter;
-      REG_DISCARDED: read_value = discarded_counter;
-      REG_PEAK_CHECKS: read_value = peak_checks_counter;
-      REG_PEAK_CYCLES: read_value = peak_cycles_counter;
+      REG_DROPPED: read_value = dropped_saturated ? 16'hffff : dropped_counter;
+      REG_LOGGED: read_value = logged_saturated ? 16'hffff : logged_counter;
+      REG_DISCARDED: read_value = discarded_saturated ? 16'hffff : discarded_counter;
+      REG_PEAK_CHECKS: read_value = peak_checks_carried ? 16'hffff : peak_checks_counter;
+      REG_PEAK_CYCLES: read_value = peak_cycles_carried ? 16'hffff : peak_cycles_counter;
+      REG_SATURATED_0: begin
+        for (int agent = 0; agent < AGENTS; agent++) begin
+          read_value[agent] = verdict_saturated[agent][0];
+          read_value[8 + agent] = verdict_saturated[agent][1];
+        end
+      end
+      REG_SATURATED_1: begin
+        for (int agent = 0; agent < AGENTS; agent++) begin
+          read_value[agent] = verdict_saturated[agent][2];
+          read_value[8 + agent] = verdict_saturated[agent][3];
+        end
+      end
+      REG_SATURATED_2: begin
+        for (int agent = 0; agent < AGENTS; agent++) begin
+          read_value[agent] = verdict_saturated[agent][4];
+        end
+        read_value[12:8] = {peak_cycles_saturated, peak_checks_saturated, discarded_saturated, logged_saturated, dropped_saturated};
+      end
       default: begin
         for (int agent = 0; agent < AGENTS; agent++) begin
           for (int class_index = 0; class_index < CLASSES; class_index++) begin
             if (read_address == REG_COUNT_BASE + 8'(agent * 8 + class_index)) begin
-              read_value = verdict_counter[agent][class_index];
+              read_value = verdict_saturated[agent][class_index] ? 16'hffff : verdict_counter[agent][class_index];
             end
           end
         end
diff -ru a/rtl/mtx_pkg.sv b/rtl/mtx_pkg.sv
--- a/rtl/mtx_pkg.sv
+++ b/rtl/mtx_pkg.sv
@@ -74,6 +74,9 @@
   localparam logic [7:0] REG_DISCARDED = 8'h0a;
   localparam logic [7:0] REG_PEAK_CHECKS = 8'h0b;
   localparam logic [7:0] REG_PEAK_CYCLES = 8'h0c;
+  localparam logic [7:0] REG_SATURATED_0 = 8'h0d;
+  localparam logic [7:0] REG_SATURATED_1 = 8'h0e;
+  localparam logic [7:0] REG_SATURATED_2 = 8'h0f;
   localparam logic [7:0] REG_COUNT_BASE = 8'h40;
 
   localparam logic [6:0] WINDOW_MAX = 7'd48;
