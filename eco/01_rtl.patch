diff --git a/rtl/beam_engine.sv b/rtl/beam_engine.sv
index cdb3527..227e46e 100644
--- a/rtl/beam_engine.sv
+++ b/rtl/beam_engine.sv
@@ -93,6 +93,7 @@ module beam_engine
   logic [5:0]  read_frame;
   logic [23:0] read_sample;
   logic        delay_write;
+  logic        delay_clear;
   logic        delay_current;
   logic [3:0]  delay_index;
   logic [5:0]  delay_value;
@@ -110,6 +111,7 @@ module beam_engine
     .strobe_accept       (strobe_accept),
     .write_delayed_frame (write_delayed_frame),
     .delay_write         (delay_write),
+    .delay_clear         (delay_clear),
     .delay_current       (delay_current),
     .delay_index         (delay_index),
     .delay_value         (delay_value),
@@ -208,6 +210,7 @@ module beam_engine
     .swap_push      (swap_push),
     .status_clear   (status_clear),
     .delay_write    (delay_write),
+    .delay_clear    (delay_clear),
     .delay_current  (delay_current),
     .delay_index    (delay_index),
     .delay_value    (delay_value),
diff --git a/rtl/coarse_delay.sv b/rtl/coarse_delay.sv
index 0c3b91d..9e3213f 100644
--- a/rtl/coarse_delay.sv
+++ b/rtl/coarse_delay.sv
@@ -14,6 +14,7 @@ module coarse_delay (
   output logic [5:0]  write_delayed_frame,
 
   input  logic        delay_write,
+  input  logic        delay_clear,       // a control header sets every pending delay to 0
   input  logic        delay_current,     // the open frame's strobe came after the packet header
   input  logic [3:0]  delay_index,
   input  logic [5:0]  delay_value,
@@ -39,7 +40,10 @@ module coarse_delay (
 
   // PENDING DELAYS
   // A delay write lands here and reaches the active table at the next accepted
-  // strobe.
+  // strobe. A delay clear sets every pending delay to 0 in the cycle in which
+  // its header is decoded, so a strobe that enters after the header copies the
+  // zeros into the active table, and the open frame keeps its delays. A clear
+  // header never meets a delay word in one cycle, since both are chain words.
   logic [5:0] pending_delay [16];
   logic [5:0] active_delay [16];
 
@@ -49,7 +53,7 @@ module coarse_delay (
 
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (delay_write & (delay_index == 4'(j))),
+      .enable      (delay_clear | (delay_write & (delay_index == 4'(j)))),
       .scan_enable (scan_enable),
       .gated_clk   (pending_clk)
     );
@@ -58,7 +62,7 @@ module coarse_delay (
       if (!reset_n) begin
         pending_value <= 6'd0;
       end else begin
-        pending_value <= delay_value;
+        pending_value <= delay_clear ? 6'd0 : delay_value;
       end
     end
 
diff --git a/rtl/config_decoder.sv b/rtl/config_decoder.sv
index c3eec31..d6a7a74 100644
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -24,6 +24,7 @@ module config_decoder
   output logic        swap_push,
   output logic        status_clear,
   output logic        delay_write,
+  output logic        delay_clear,       // control operation bit 2: all delays to 0
   output logic        delay_current,
   output logic [3:0]  delay_index,
   output logic [5:0]  delay_value,
@@ -206,6 +207,7 @@ module config_decoder
   assign delay_value = link_word[5:0];
   assign swap_push = header_control & for_this_chip & word_address[0];
   assign status_clear = header_control & for_this_chip & word_address[1];
+  assign delay_clear = header_control & for_this_chip & word_address[2];
 
   // PASS-THROUGH STAGE
   // At the head an upstream frame block has nowhere to go and is dropped.
