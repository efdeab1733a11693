diff --git a/rtl/psfp_config.sv b/rtl/psfp_config.sv
--- a/rtl/psfp_config.sv
+++ b/rtl/psfp_config.sv
@@ -315,8 +315,8 @@ module psfp_config #(
 
     assign op_done = stream_done || filter_done || meter_done || counter_done || gate_done;
 
-    // Bits 62 and 63 of a meter configuration are stored and captured but read as zero
-    assign meter_result = {meter_rdata[127:64], meter_rdata[63:62] & {2{!hide_reserved}}, meter_rdata[61:0]};
+    // Bit 63 of a meter configuration is stored and captured but reads as zero
+    assign meter_result = {meter_rdata[127:64], meter_rdata[63] & !hide_reserved, meter_rdata[62:0]};
 
     assign op_rdata = ({128{owner_stream}} & {48'd0, stream_rdata})
                     | ({128{owner_filter}} & {80'd0, filter_rdata})
diff --git a/rtl/psfp_meter.sv b/rtl/psfp_meter.sv
--- a/rtl/psfp_meter.sv
+++ b/rtl/psfp_meter.sv
@@ -462,6 +462,8 @@ module psfp_meter (
     logic [20:0] eir_triple;
     logic [23:0] cbs;
     logic [23:0] ebs;
+    logic [16:0] on_wire_length;
+    logic [15:0] charge;
 
     assign config_word = s6_config_bank ? s6_config1 : s6_config0;
     assign cir_mant    = config_word[11:0];
@@ -473,6 +475,22 @@ module psfp_meter (
     assign cbs         = {16'd0, config_word[37:30]} << config_word[41:38];
     assign ebs         = {16'd0, config_word[49:42]} << config_word[53:50];
 
+    // Charge preamble and inter-frame gap when the meter counts on-wire bytes
+    // The sum is formed beside the configuration select and only chosen by it, so the select adds one mux level to
+    // the folded operands. Slots without a descriptor carry a word of another meter and must not be charged. The
+    // charge saturates at 65,535 bytes, which keeps the length operands at 16 bits.
+    assign on_wire_length = {1'b0, s6_length} + 17'd20;
+
+    always_comb begin
+        if (!(s6_desc && config_word[62])) begin
+            charge = s6_length;
+        end else if (on_wire_length[16]) begin
+            charge = 16'hffff;
+        end else begin
+            charge = on_wire_length[15:0];
+        end
+    end
+
     // Stage 7: pick the prior state and the elapsed time
     // A writer in flight is at most five cycles older, so the time since it is below 8 units and three bits of
     // each time give it. Only the memory word needs the full 15-bit difference.
@@ -589,20 +607,20 @@ module psfp_meter (
         s7_drop_yellow <= config_word[60];
         s7_mark_red_en <= s6_desc && config_word[61];
         s7_green_in    <= s6_desc && !(config_word[58] && s6_dei);
-        s7_length      <= s6_length;
+        s7_length      <= charge;
         s7_cbs         <= cbs;
         s7_ebs         <= ebs;
     end
 
     // Fold the constant parts of every loop operand
     always_ff @(posedge clk) begin
-        s7_cbs_less_length   <= cbs - 24'(s6_length);
-        s7_ebs_less_length   <= ebs - 24'(s6_length);
-        s7_minus_length      <= -TERM_WIDTH'(s6_length);
+        s7_cbs_less_length   <= cbs - 24'(charge);
+        s7_ebs_less_length   <= ebs - 24'(charge);
+        s7_minus_length      <= -TERM_WIDTH'(charge);
         s7_minus_cbs_one     <= -TERM_WIDTH'(cbs) - TERM_WIDTH'(1);
         s7_minus_ebs_one     <= -TERM_WIDTH'(ebs) - TERM_WIDTH'(1);
         s7_minus_cbs         <= -TERM_WIDTH'(cbs);
-        s7_minus_cbs_length  <= -TERM_WIDTH'(cbs) - TERM_WIDTH'(s6_length);
+        s7_minus_cbs_length  <= -TERM_WIDTH'(cbs) - TERM_WIDTH'(charge);
         s7_minus_cbs_ebs_one <= -TERM_WIDTH'(cbs) - TERM_WIDTH'(ebs) - TERM_WIDTH'(1);
     end
 
