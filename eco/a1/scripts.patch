diff --git a/flow/check_fanout.tcl b/flow/check_fanout.tcl
index eaa183e..00581f6 100644
--- a/flow/check_fanout.tcl
+++ b/flow/check_fanout.tcl
@@ -1,3 +1,4 @@
+source [file dirname [info script]]/spare_use.tcl
 read_db $::env(FANOUT_DB)
 set block [ord::get_db_block]
 set limit 24
@@ -33,7 +34,7 @@ set worst 0
 foreach inst [$block getInsts] {
   set master [$inst getMaster]
   if {![$master isSequential] || [string match ICG* [$master getName]]} continue
-  if {[string match spare_* [$inst getName]]} continue
+  if {[string match spare_* [$inst getName]] && [spare_idle $inst]} continue
   incr registers
   foreach iterm [$inst getITerms] {
     if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
diff --git a/flow/check_floorplan.tcl b/flow/check_floorplan.tcl
index f624713..eec7464 100644
--- a/flow/check_floorplan.tcl
+++ b/flow/check_floorplan.tcl
@@ -1,3 +1,4 @@
+source [file dirname [info script]]/spare_use.tcl
 set flow_dir [file dirname [info script]]
 set passed 0
 set failed 0
@@ -542,7 +543,7 @@ set missing {}
 set spares_on_chain {}
 foreach inst [$block getInsts] {
   if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
-  if {[string match spare_* [$inst getName]]} {
+  if {[string match spare_* [$inst getName]] && [spare_idle $inst]} {
     incr spare_flops
     if {[dict exists $on_chain [$inst getName]]} {
       lappend spares_on_chain [$inst getName]
diff --git a/flow/spare_use.tcl b/flow/spare_use.tcl
new file mode 100644
index 0000000..2fd4805
--- /dev/null
+++ b/flow/spare_use.tcl
@@ -0,0 +1,13 @@
+# A spare flop that a metal fix put to use has its clock pin on a clock net, no longer on its cluster's tie cell.
+proc spare_idle {inst} {
+  set net [[$inst findITerm CLK] getNet]
+  if {$net eq "NULL"} {
+    return 1
+  }
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
+      return 1
+    }
+  }
+  return 0
+}
diff --git a/flow/views.tcl b/flow/views.tcl
index 976e15f..0594100 100644
--- a/flow/views.tcl
+++ b/flow/views.tcl
@@ -1,3 +1,4 @@
+source [file dirname [info script]]/spare_use.tcl
 source [file dirname [info script]]/stage.tcl
 set_thread_count $::env(NUM_CORES)
 set view_dir $::env(VIEW_DIR)
@@ -122,7 +123,7 @@ if {$view_kind eq "layout"} {
   set spare_flops 0
   foreach inst [$block getInsts] {
     if {![string match SDFH* [[$inst getMaster] getName]]} continue
-    if {[string match spare_* [$inst getName]]} {
+    if {[string match spare_* [$inst getName]] && [spare_idle $inst]} {
       incr spare_flops
     } else {
       incr flops
diff --git a/scripts/scan_netlist.tcl b/scripts/scan_netlist.tcl
index 26ffe9f..a45ce8c 100644
--- a/scripts/scan_netlist.tcl
+++ b/scripts/scan_netlist.tcl
@@ -1,4 +1,5 @@
 read_db $::env(SCAN_DB)
+source [file dirname [info script]]/../flow/spare_use.tcl
 set block [ord::get_db_block]
 set out_dir $::env(SCAN_SIM_DIR)
 
@@ -44,7 +45,7 @@ set flop_count 0
 set spare_count 0
 foreach inst [$block getInsts] {
   if {[string match SDFH* [[$inst getMaster] getName]]} {
-    if {[string match spare_* [$inst getName]]} {
+    if {[string match spare_* [$inst getName]] && [spare_idle $inst]} {
       incr spare_count
     } else {
       incr flop_count
