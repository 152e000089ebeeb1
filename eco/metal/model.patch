--- a/model/trc_model.sv
+++ b/model/trc_model.sv
@@ -7,6 +7,14 @@
   localparam int MAX_COMPARATORS = 12;
   localparam int COUNTERS = 4;
   localparam longint unsigned BUFFER_BITS = 64'd131072;
+  localparam int VERSION = 2;
+
+  // Bits of IRQ_STATUS
+  localparam int CAUSE_TRIG = 0;
+  localparam int CAUSE_DONE = 1;
+  localparam int CAUSE_FULL = 2;
+  localparam int CAUSE_HALT = 3;
+  localparam int CAUSE_WRAP = 4;
 
   localparam int STATE_DISABLED = 0;
   localparam int STATE_ARMED = 1;
@@ -34,6 +42,10 @@
     return bundle[159:144];
   endfunction
 
+  function automatic logic [31:0] id_value(int comparators);
+    return {16'h5452, 8'(VERSION), 3'd0, 5'(comparators)};
+  endfunction
+
   function automatic logic [159:0] make_bundle(logic [31:0] pc, logic [7:0] issue, logic [7:0] retire,
                                                logic [95:0] opclass, logic [15:0] stall);
     return {stall, opclass, retire, issue, pc};
@@ -128,6 +140,10 @@
     int done_events;
     int full_events;
     int halt_events;
+    int wrap_events;
+
+    // Interrupt causes, as IRQ_STATUS
+    bit [4:0] irq_status;
 
     // Encoder
     bit have_previous;
@@ -160,16 +176,29 @@
 
     function new();
       num_comparators = 8;
+      wrap_events = 0;
       builder = new();
       for (int a = 0; a < BUFFER_WORDS; a++) begin
         mirror[a] = '0;
         mirror_known[a] = 0;
         mirror_time[a] = 0;
       end
-      clear_settings();
+      config_reset();
       core_reset();
     endfunction
 
+    // A configuration reset clears the settings and the interrupt causes. The buffer, its
+    // flags and the sequencer belong to the core domain and keep their values.
+    function void config_reset();
+      clear_settings();
+      irq_status = 0;
+    endfunction
+
+    // Write ones to IRQ_STATUS
+    function void clear_interrupts(bit [4:0] mask);
+      irq_status &= ~mask;
+    endfunction
+
     function void clear_settings();
       cond_start = 0;
       cond_stop = 0;
@@ -188,7 +217,7 @@
       end
     endfunction
 
-    // A core reset keeps the SRAM contents and the settings.
+    // A core reset keeps the SRAM contents, the settings and the interrupt causes.
     function void core_reset();
       arm();
       state = STATE_DISABLED;
@@ -293,11 +322,13 @@
         halt = 1;
         last_halt_set = 1;
         halt_events++;
+        irq_status[CAUSE_HALT] = 1;
       end
       if (!trig_fired && (events & cond_trig) != 0) begin
         trig_fired = 1;
         last_trig_fire = 1;
         trig_events++;
+        irq_status[CAUSE_TRIG] = 1;
       end
 
       // Start and stop
@@ -400,6 +431,7 @@
         if (dropped < 16'hFFFF) dropped++;
         full = 1;
         full_events++;
+        irq_status[CAUSE_FULL] = 1;
         discarding = 1;
         finish_capture();
         return;
@@ -445,7 +477,16 @@
       mirror_time[address] = now;
       words_written++;
       write_ptr = (address + 1) % BUFFER_WORDS;
-      if (address == BUFFER_WORDS - 1) wrapped = 1;
+
+      // Only the first wrap after arming sets WRAP, and a stop-mode capture never does, even
+      // when its last word is word 1,023.
+      if (address == BUFFER_WORDS - 1) begin
+        if (!wrapped && !stop_when_full) begin
+          wrap_events++;
+          irq_status[CAUSE_WRAP] = 1;
+        end
+        wrapped = 1;
+      end
     endfunction
 
     // Pad and write the partial word
@@ -456,6 +497,7 @@
       if (!disabling) begin
         state = STATE_DONE;
         done_events++;
+        irq_status[CAUSE_DONE] = 1;
       end
     endfunction
   endclass
