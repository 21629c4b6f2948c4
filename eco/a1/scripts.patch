diff --git a/flow/check_fanout.tcl b/flow/check_fanout.tcl
--- a/flow/check_fanout.tcl
+++ b/flow/check_fanout.tcl
@@ -1,3 +1,4 @@
+source [file dirname [info script]]/spare_use.tcl
 read_db $::env(FANOUT_DB)
 set block [ord::get_db_block]
 set limit 24
@@ -33,7 +34,7 @@
 foreach inst [$block getInsts] {
   set master [$inst getMaster]
   if {![$master isSequential] || [string match ICG* [$master getName]]} continue
-  if {[string match spare_* [$inst getName]]} continue
+  if {[string match spare_* [$inst getName]] && [spare_idle $inst]} continue
   incr registers
   foreach iterm [$inst getITerms] {
     if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
diff --git a/flow/check_floorplan.tcl b/flow/check_floorplan.tcl
--- a/flow/check_floorplan.tcl
+++ b/flow/check_floorplan.tcl
@@ -1,3 +1,4 @@
+source [file dirname [info script]]/spare_use.tcl
 set flow_dir [file dirname [info script]]
 set passed 0
 set failed 0
@@ -542,7 +543,7 @@
 set spares_on_chain {}
 foreach inst [$block getInsts] {
   if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
-  if {[string match spare_* [$inst getName]]} {
+  if {[string match spare_* [$inst getName]] && [spare_idle $inst]} {
     incr spare_flops
     if {[dict exists $on_chain [$inst getName]]} {
       lappend spares_on_chain [$inst getName]
diff --git a/flow/spare_use.tcl b/flow/spare_use.tcl
--- /dev/null
+++ b/flow/spare_use.tcl
@@ -0,0 +1,46 @@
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
+
+# A spare XOR2 or XNOR2 with one input left on a tie cell passes the other input, the XNOR2 inverted. Returns
+# the other input's pin name and whether the gate inverts, or an empty list for any other gate.
+proc tied_gate {inst} {
+  set master [[$inst getMaster] getName]
+  if {![string match XOR2* $master] && ![string match XNOR2* $master]} {
+    return {}
+  }
+  set free {}
+  set high 0
+  set tied 0
+  foreach pin {A B} {
+    set net [[$inst findITerm $pin] getNet]
+    set tie ""
+    if {$net ne "NULL"} {
+      foreach iterm [$net getITerms] {
+        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
+          set tie [[[$iterm getInst] getMaster] getName]
+        }
+      }
+    }
+    if {$tie eq ""} {
+      lappend free $pin
+    } else {
+      incr tied
+      set high [expr {$high ^ [string match TIEHI* $tie]}]
+    }
+  }
+  if {[llength $free] != 1 || $tied != 1} {
+    return {}
+  }
+  return [list [lindex $free 0] [expr {[string match XNOR2* $master] ^ $high}]]
+}
diff --git a/flow/views.tcl b/flow/views.tcl
--- a/flow/views.tcl
+++ b/flow/views.tcl
@@ -1,3 +1,4 @@
+source [file dirname [info script]]/spare_use.tcl
 source [file dirname [info script]]/stage.tcl
 set_thread_count $::env(NUM_CORES)
 set view_dir $::env(VIEW_DIR)
@@ -112,6 +113,12 @@
         INV* {
           lappend found {*}[next_stage [[$inst findITerm Y] getNet] [expr {!$inverted}] seen]
         }
+        XOR2* - XNOR2* {
+          set tied [tied_gate $inst]
+          if {$tied ne "" && [lindex $tied 0] eq $pin} {
+            lappend found {*}[next_stage [[$inst findITerm Y] getNet] [expr {$inverted ^ [lindex $tied 1]}] seen]
+          }
+        }
       }
     }
     return $found
@@ -122,7 +129,7 @@
   set spare_flops 0
   foreach inst [$block getInsts] {
     if {![string match SDFH* [[$inst getMaster] getName]]} continue
-    if {[string match spare_* [$inst getName]]} {
+    if {[string match spare_* [$inst getName]] && [spare_idle $inst]} {
       incr spare_flops
     } else {
       incr flops
diff --git a/scripts/scan_netlist.tcl b/scripts/scan_netlist.tcl
--- a/scripts/scan_netlist.tcl
+++ b/scripts/scan_netlist.tcl
@@ -1,4 +1,5 @@
 read_db $::env(SCAN_DB)
+source [file dirname [info script]]/../flow/spare_use.tcl
 set block [ord::get_db_block]
 set out_dir $::env(SCAN_SIM_DIR)
 
@@ -44,7 +45,7 @@
 set spare_count 0
 foreach inst [$block getInsts] {
   if {[string match SDFH* [[$inst getMaster] getName]]} {
-    if {[string match spare_* [$inst getName]]} {
+    if {[string match spare_* [$inst getName]] && [spare_idle $inst]} {
       incr spare_count
     } else {
       incr flop_count
@@ -112,6 +113,13 @@
         incr inversions
         set net [[$inst findITerm A] getNet]
       }
+      XOR2* - XNOR2* {
+        set tied [tied_gate $inst]
+        if {$tied eq ""} break
+        lassign $tied pin inverts
+        incr inversions $inverts
+        set net [[$inst findITerm $pin] getNet]
+      }
       default break
     }
   }
