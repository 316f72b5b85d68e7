diff -Naru a/rtl/pia.sv b/rtl/pia.sv
--- a/rtl/pia.sv	2026-12-27 03:29:47.299473237 +0000
+++ b/rtl/pia.sv	2026-12-27 03:29:47.275658570 +0000
@@ -593,6 +593,7 @@
         .clk(config_clk),
         .event_clk(clk),
         .rst,
+        .aclk_edge(aclken_q),
         .counter_enable,
         .accepted,
         .inserted,
diff -Naru a/rtl/pia_config.sv b/rtl/pia_config.sv
--- a/rtl/pia_config.sv	2026-12-27 03:29:47.299583371 +0000
+++ b/rtl/pia_config.sv	2026-12-27 03:29:47.274851697 +0000
@@ -6,6 +6,7 @@
     input  logic              clk,                 // gated, counters only
     input  logic              event_clk,           // free-running, event capture
     input  logic              rst,
+    input  logic              aclk_edge,           // high in the core cycle that ends at an aclk edge
     output logic              counter_enable,
 
     input  logic              accepted,
@@ -71,7 +72,10 @@
         end
     end
 
-    assign counter_enable = rst || |event_pulse || |records_pulse;
+    // The core reset or a COUNTER_CONTROL write
+    logic counter_clear;
+
+    assign counter_enable = counter_clear || |event_pulse || |records_pulse;
 
     // COUNTERS
     // In register order from 0x040: accepted, inserted, the five rejects, commands rejected, sweeps, records.
@@ -79,7 +83,7 @@
 
     for (genvar i = 0; i < COUNTERS - 1; i++) begin : g_event_counter
         always_ff @(posedge clk) begin
-            if (rst) begin
+            if (counter_clear) begin
                 counter[i] <= '0;
             end else if (event_pulse[i]) begin
                 counter[i] <= counter[i] + 32'd1;
@@ -88,7 +92,7 @@
     end
 
     always_ff @(posedge clk) begin
-        if (rst) begin
+        if (counter_clear) begin
             counter[COUNTERS-1] <= '0;
         end else if (records_pulse != '0) begin
             counter[COUNTERS-1] <= counter[COUNTERS-1] + 32'(records_pulse);
@@ -192,12 +196,20 @@
     logic        write_tick;
     logic [6:0]  guarantee_new;
     logic        write_refused;
+    logic        write_counter_control;
 
     assign write_guarantee = aw_word == 10'h001;
+    assign write_counter_control = aw_word == 10'h004;
     assign write_class = aw_word[9:4] == 6'h04;
     assign write_tick = aw_word[9:7] == 3'b010;
     assign guarantee_new = w_strobe[0] ? w_data[6:0] : guarantee;
-    assign write_refused = write_guarantee ? guarantee_new > 7'd100 : !(write_class || write_tick);
+    assign write_refused = write_guarantee ? guarantee_new > 7'd100 : !(write_class || write_tick || write_counter_control);
+
+    // COUNTER CLEAR
+    // The write is performed across two core edges, so aclk_edge picks the one that is also the aclk
+    // edge, and the clear takes exactly one. A write that the AXI reset drops clears nothing.
+    assign counter_clear = rst || (write_perform && write_counter_control && w_strobe[0] && w_data[0]
+                                   && !axi_reset && aclk_edge);
 
     // CONFIGURATION REGISTERS
     logic [23:0] class_rule [16];
@@ -281,6 +293,8 @@
             read_value = {6'd0, free_count, sweep_busy, auction_open};
         end else if (ar_word == 10'h003) begin
             read_value = {29'd0, 3'(LANES)};
+        end else if (ar_word == 10'h004) begin
+            read_value = '0;
         end else if (ar_word >= 10'h010 && ar_word < 10'h010 + 10'(COUNTERS)) begin
             read_value = counter[ar_word[3:0]];
         end else if (ar_word[9:4] == 6'h04) begin
