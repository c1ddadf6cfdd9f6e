--- a/rtl/mtx_config.sv
+++ b/rtl/mtx_config.sv
@@ -80,9 +80,16 @@
 
   assign prescale_clamped = (write_data[7:0] < PRESCALE_MIN) ? PRESCALE_MIN : write_data[7:0];
 
+  // a mismatch that enters the queue, logged or dropped
+  logic stop_on_mismatch;
+  logic mismatch_counted;
+
+  assign mismatch_counted = (|logged_count) | (|dropped_count);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       run <= 1'b0;
+      stop_on_mismatch <= 1'b0;
       armed <= 1'b0;
       window <= 7'h10;
       prescale <= 8'h10;
@@ -94,10 +101,15 @@
       seed_load <= 1'b0;
     end else begin
       seed_load <= 1'b0;
+      // a write of CONTROL in the same cycle wins over the stop
+      if (stop_on_mismatch && mismatch_counted) begin
+        run <= 1'b0;
+      end
       if (write_enable) begin
         case (write_address)
           REG_CONTROL: begin
             run <= write_data[0];
+            stop_on_mismatch <= write_data[1];
             if (write_data[0]) begin
               armed <= 1'b1;
             end
@@ -339,7 +351,7 @@
   always_comb begin
     read_value = '0;
     case (read_address)
-      REG_CONTROL: read_value = {15'd0, run};
+      REG_CONTROL: read_value = {14'd0, stop_on_mismatch, run};
       REG_WINDOW: read_value = {9'd0, window};
       REG_PRESCALE: read_value = {8'd0, prescale};
       REG_MIX: read_value = {8'd0, mix};
