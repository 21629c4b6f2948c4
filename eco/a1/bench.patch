diff --git a/tb/hollyhock_kf_tb.sv b/tb/hollyhock_kf_tb.sv
index 3942912..fc93f41 100644
--- a/tb/hollyhock_kf_tb.sv
+++ b/tb/hollyhock_kf_tb.sv
@@ -16,8 +16,10 @@ module hollyhock_kf_tb;
   // RING PROTOCOL
   localparam logic [5:0]  NODE_ID       = 6'h15;
   localparam logic [15:0] ID_VALUE      = 16'h4B46;
+  localparam logic [15:0] REVISION_VALUE = 16'h0001;   // base layer A, metal 1
   localparam logic [7:0]  ADDRESS_ID      = 8'h00;
   localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
+  localparam logic [7:0]  ADDRESS_REVISION = 8'h02;
   localparam logic [7:0]  ADDRESS_SHADOW  = 8'h10;
   localparam logic [7:0]  ADDRESS_Q22     = 8'h25;
   localparam logic [7:0]  ADDRESS_ORIGIN  = 8'h20;
@@ -99,6 +101,7 @@ module hollyhock_kf_tb;
   // RUN OPTIONS
   string test_name = "workload";
   string case_name = "workload";
+  string case_root = "tests/cases";
   int    seed = 1;
   real   core_period_ns = 0.889;
   real   nominal_period_ns = 0.889;
@@ -627,7 +630,7 @@ module hollyhock_kf_tb;
   endfunction
 
   function automatic bit address_mapped(input logic [7:0] address);
-    return address == ADDRESS_ID || address == ADDRESS_CONTROL ||
+    return address == ADDRESS_ID || address == ADDRESS_CONTROL || address == ADDRESS_REVISION ||
            (address >= 8'h10 && address <= 8'h27) || (address >= 8'h30 && address <= 8'h3B);
   endfunction
 
@@ -742,6 +745,15 @@ module hollyhock_kf_tb;
       fail($sformatf("ID read %h, expected %h", value, ID_VALUE));
   endtask
 
+  // A refused write first, so the read also shows that it changed nothing
+  task automatic check_revision();
+    logic [15:0] value;
+    ring_write(ADDRESS_REVISION, 16'(draw(STREAM_RING)), 1'b0);
+    ring_read(ADDRESS_REVISION, value);
+    if (value !== REVISION_VALUE)
+      fail($sformatf("REVISION read %h, expected %h", value, REVISION_VALUE));
+  endtask
+
   task automatic read_control(output logic [15:0] value);
     ring_read(ADDRESS_CONTROL, value);
     if (value[15:2] !== 14'h0)
@@ -1050,6 +1062,7 @@ module hollyhock_kf_tb;
       idle_or_noise();
     ring_idle(4);
     check_id();
+    check_revision();
   endtask
 
   // POWER-UP
@@ -1439,7 +1452,7 @@ module hollyhock_kf_tb;
   task automatic load_case();
     string root;
     int kind;
-    root = {"tests/cases/", case_name, "/"};
+    root = {case_root, "/", case_name, "/"};
     for (int index = 0; index < 3; index++)
       meta_memory[index] = 32'h0;
     $readmemh({root, "meta.hex"}, meta_memory);
@@ -1539,6 +1552,7 @@ module hollyhock_kf_tb;
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     if ($value$plusargs("period_ns=%f", nominal_period_ns))
       core_period_ns = nominal_period_ns;
