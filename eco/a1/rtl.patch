diff --git a/rtl/kf_ring_node.sv b/rtl/kf_ring_node.sv
index 85cf63a..9e37579 100644
--- a/rtl/kf_ring_node.sv
+++ b/rtl/kf_ring_node.sv
@@ -20,6 +20,8 @@ module kf_ring_node #(
   localparam logic [15:0] IDENTITY = 16'h4B46;
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h02;
+  localparam logic [15:0] REVISION = 16'h0001;  // base layers A (0), metal revision 1
   localparam logic [7:0] SHADOW_BASE = 8'h10;
   localparam logic [7:0] COUNTER_BASE = 8'h30;
   localparam int SHADOW_WORDS = 24;
@@ -30,7 +32,8 @@ module kf_ring_node #(
   localparam int SELECT_CONTROL = 1;
   localparam int SELECT_SHADOW = 2;
   localparam int SELECT_COUNTER = SELECT_SHADOW + SHADOW_WORDS;
-  localparam int SELECTS = SELECT_COUNTER + COUNTER_WORDS;
+  localparam int SELECT_REVISION = SELECT_COUNTER + COUNTER_WORDS;
+  localparam int SELECTS = SELECT_REVISION + 1;
 
   // Stored bits of each shadow word, the rest read as zero
   function automatic int shadow_width(input int word);
@@ -142,6 +145,7 @@ module kf_ring_node #(
     for (int word = 0; word < COUNTER_WORDS; word++) begin
       address_select[SELECT_COUNTER + word] = header_address == COUNTER_BASE + 8'(word);
     end
+    address_select[SELECT_REVISION] = header_address == ADDRESS_REVISION;
   end
 
   assign shadow_address = |address_select[SELECT_SHADOW +: SHADOW_WORDS];
@@ -248,6 +252,7 @@ module kf_ring_node #(
 
   assign register_value[SELECT_ID] = IDENTITY;
   assign register_value[SELECT_CONTROL] = {14'b0, acknowledge_seen, commit_flag};
+  assign register_value[SELECT_REVISION] = REVISION;
 
   for (genvar word = 0; word < SHADOW_WORDS; word++) begin : shadow_read
     assign register_value[SELECT_SHADOW + word] = shadow[16*word +: 16];
diff --git a/rtl/kf_update.sv b/rtl/kf_update.sv
index 040bcc9..0d553ae 100644
--- a/rtl/kf_update.sv
+++ b/rtl/kf_update.sv
@@ -254,9 +254,20 @@ module kf_update #(
     gate_pass[4] <= (30'(innovation_square) << 4) <= 30'(threshold);
   end
 
+  // GATE OFF
+  // A zero gate passes every measurement. The zero test joins the pass bit at stage 6, where the delay line
+  // has time to spare, and reads the local copy of the gate, which is static within a frame.
+  logic gate_off;
+
+  assign gate_off = gate_local == 16'd0;
+
   for (genvar stage = 5; stage < LATENCY; stage++) begin : g_gate_delay
     always_ff @(posedge stage_clock[stage]) begin
-      gate_pass[stage] <= gate_pass[stage-1];
+      if (stage == 6) begin
+        gate_pass[stage] <= gate_pass[stage-1] | gate_off;
+      end else begin
+        gate_pass[stage] <= gate_pass[stage-1];
+      end
     end
   end
 
