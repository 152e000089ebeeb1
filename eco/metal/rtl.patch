--- a/rtl/trc_regs.v
+++ b/rtl/trc_regs.v
@@ -58,7 +58,7 @@
     // Wide registers: four conditions, four limits, four words a comparator
     localparam WIDE_COUNT = 8 + 4 * NUM_COMPARATORS;
 
-    localparam [31:0] ID_VALUE = {16'h5452, 8'd1, 3'd0, NUM_COMPARATORS[4:0]};
+    localparam [31:0] ID_VALUE = {16'h5452, 8'd2, 3'd0, NUM_COMPARATORS[4:0]};
 
     wire [13:0] address = reg_address;
 
@@ -186,17 +186,27 @@
         end
     end
 
+    // Detect the ring starting to overwrite. The copy of WRAPPED has no clear, so that a reset of
+    // this domain alone does not see a wrap that came before it as new.
+    reg wrapped_q;
+
+    always @(posedge clk) begin
+        wrapped_q <= status_wrapped;
+    end
+
+    wire ev_wrap = status_wrapped & ~wrapped_q & ~cfg_stop_when_full;
+
     // Set interrupt causes from the core events, clear them by writing ones
-    reg  [3:0] irq_status_q;
-    reg  [3:0] irq_enable_q;
-    wire [3:0] irq_clear = (write_ok & is_irq_status) ? reg_write_data[3:0] : 4'd0;
-    wire [3:0] irq_status_next = (irq_status_q & ~irq_clear) | {ev_halt, ev_full, ev_done, ev_trig};
-    wire [3:0] irq_enable_next = (write_ok & is_irq_enable) ? reg_write_data[3:0] : irq_enable_q;
+    reg  [4:0] irq_status_q;
+    reg  [4:0] irq_enable_q;
+    wire [4:0] irq_clear = (write_ok & is_irq_status) ? reg_write_data[4:0] : 5'd0;
+    wire [4:0] irq_status_next = (irq_status_q & ~irq_clear) | {ev_wrap, ev_halt, ev_full, ev_done, ev_trig};
+    wire [4:0] irq_enable_next = (write_ok & is_irq_enable) ? reg_write_data[4:0] : irq_enable_q;
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            irq_status_q <= 4'd0;
-            irq_enable_q <= 4'd0;
+            irq_status_q <= 5'd0;
+            irq_enable_q <= 5'd0;
             irq <= 1'b0;
         end else begin
             irq_status_q <= irq_status_next;
@@ -273,8 +283,8 @@
     wire [31:0] register_read = ({32{is_id}} & ID_VALUE)
                               | ({32{is_ctrl}} & {30'd0, cfg_stop_when_full, cfg_enable})
                               | ({32{is_status}} & {26'd0, core_in_reset, status_wrapped, status_full, status_halt, status_state})
-                              | ({32{is_irq_status}} & {28'd0, irq_status_q})
-                              | ({32{is_irq_enable}} & {28'd0, irq_enable_q})
+                              | ({32{is_irq_status}} & {27'd0, irq_status_q})
+                              | ({32{is_irq_enable}} & {27'd0, irq_enable_q})
                               | ({32{is_write_pointer}} & {22'd0, status_write_pointer})
                               | ({32{is_dropped}} & {16'd0, status_dropped})
                               | ({32{is_cond | is_counter_limit | is_compare_word}} & wide_read)
