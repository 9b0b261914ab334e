--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -44,7 +44,9 @@
     end
   end
 
-  assign head_mode = chip_number == 3'd0;
+  logic head_override;   // control operation bit 3 until reset
+
+  assign head_mode = (chip_number == 3'd0) | head_override;
 
   // INPUT REGISTER
   logic        link_valid;
@@ -209,6 +211,17 @@
   assign status_clear = header_control & for_this_chip & word_address[1];
   assign delay_clear = header_control & for_this_chip & word_address[2];
 
+  // HEAD OVERRIDE
+  // Only a header that names this chip by its own number sets it, so that
+  // one all-chip header cannot make every engine a head.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      head_override <= 1'b0;
+    end else if (header_control & ~for_other_chips & (word_chip != CHIP_ALL) & word_address[3]) begin
+      head_override <= 1'b1;
+    end
+  end
+
   // PASS-THROUGH STAGE
   // At the head an upstream frame block has nowhere to go and is dropped.
   logic pass_next;
