diff --git a/model/hollyhock_kf.py b/model/hollyhock_kf.py
index d461e2a..ab8e273 100644
--- a/model/hollyhock_kf.py
+++ b/model/hollyhock_kf.py
@@ -257,7 +257,9 @@ def update(coeff, entry, meas):
     # gate
     y = meas.z - entry.d
     S = entry.p11 + R[meas.confidence]
-    if 16 * y * y > coeff.gate * S:
+
+    # A gate of 0 turns the gate off instead of passing only y = 0.
+    if coeff.gate and 16 * y * y > coeff.gate * S:
         return restart(coeff, meas), "gate_fail"
 
     # gain
diff --git a/model/make_cases.py b/model/make_cases.py
index a07bd92..3818688 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -506,7 +506,7 @@ def update_case():
     case.scenario_stripe(scenarios[:len(scenarios) // 2], filler)
     case.scenario_stripe(scenarios[len(scenarios) // 2:], filler)
 
-    # gate of zero, so only y = 0 passes
+    # gate of zero, which turns the gate off
     case.frame(coefficients(gate=0, q11=0, q22=0, height=4, epoch_current=0, epoch_previous=1,
                             **layout))
     scenarios = []
@@ -515,6 +515,17 @@ def update_case():
                             p12=rng.randint(-100, 100), p22=200)
         for y in (0, 1, -1):
             scenarios.append((state, offset(y, confidence)))
+
+    # innovations beyond the widest gate
+    for confidence in range(1, 16):
+        p11 = confidence % 4
+        y = isqrt(65535 * (p11 + R[confidence]) // 16) + 1
+        state = entry_state(case.coeff, 4096, p11=p11, p12=8 * (confidence % 3 - 1), p22=200)
+        scenarios += [(state, offset(y, confidence)), (state, offset(-y, confidence))]
+    for confidence in (1, 8, 15):
+        for d, z in ((0, 8191), (8191, 0)):
+            state = entry_state(case.coeff, d, p11=30, p12=20, p22=200)
+            scenarios.append((state, fixed(z, confidence)))
     case.scenario_stripe(scenarios + common_scenarios(rng, case.coeff), filler)
 
     # widest gate
diff --git a/model/test_model.py b/model/test_model.py
index 3d6ac25..d7e104b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -149,6 +149,41 @@ def test_update_outcomes():
                                                           "gate_fail")
 
 
+def test_gate_of_zero_passes_every_match():
+    entry = Entry(1000, 8, 96, 20, 40, 1, 1)
+    gate_off = identity()._replace(gate=0)
+
+    # Same gains as the hand-worked update, with y = 7191 beyond the widest gate.
+    # d 1000 + 4314.53, v 8 + 898.875
+    far = Measurement(8191, 4, 0)
+    assert update(gate_off, entry, far) == (State(5315, 907, 38, 8, 37, 2, 1), "update")
+    for gate in (1, 65535):
+        assert update(identity()._replace(gate=gate), entry, far) == (
+            State(8191, 0, 64, 0, 300, 0, 1), "gate_fail")
+
+    # no match and empty entries
+    assert update(gate_off, entry, Measurement(0, 0, 0)) == (State(1000, 8, 96, 20, 40, 0, 1),
+                                                              "no_match")
+    assert update(gate_off, entry._replace(age=0), Measurement(0, 0, 0)) == (
+        State(0, 0, 0, 0, 0, 0, 0), "no_match")
+    empty = Entry(0, 0, 0, 0, 0, 0, 0)
+    assert update(gate_off, empty, Measurement(77, 2, 0)) == (State(77, 0, 256, 0, 300, 0, 1),
+                                                               "restart")
+    assert update(gate_off, empty, Measurement(77, 0, 0)) == (State(0, 0, 0, 0, 0, 0, 0),
+                                                               "no_match")
+
+
+def test_gate_of_zero_counts_no_gate_failure():
+    states = [Beat(pack_state(State(500, 0, 20, 0, 20, 1, 0)), int(j == 127), 3 if j == 0 else 0)
+              for j in range(COLUMNS)]
+    meas = [Beat(pack_measurement(Measurement(8000, 15, j)), int(j == 127), 3 if j == 0 else 0)
+            for j in range(COLUMNS)]
+    for gate, failures in ((0, 0), (1, 128)):
+        coeff = identity(height=1)._replace(gate=gate)
+        _, counters = run_case([coeff, coeff], states + states, meas + meas)
+        assert counters[1] == [0, 0, 0, 0, 0, failures, 0, 0, 0, 0, 0, 1]
+
+
 # CASE
 
 def test_counters_and_framing_of_a_small_case():
