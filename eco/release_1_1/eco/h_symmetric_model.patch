diff --git a/model/lstm_model.py b/model/lstm_model.py
index a199a1d..f0f9b2a 100644
--- a/model/lstm_model.py
+++ b/model/lstm_model.py
@@ -13,6 +13,10 @@ GATES = 4
 BIAS_LIMIT = 1 << 24
 ACCUMULATOR_BITS = 26
 
+# h is held to [-127, 127] so that every reader of it can negate it
+HIDDEN_LOW = -127
+HIDDEN_HIGH = 127
+
 MASK32 = 0xFFFFFFFF
 GOLDEN = 0x9E3779B9
 EMBEDDING_LANE = 8
@@ -313,7 +317,13 @@ def unit_update(z, c_previous, acc_shift, h_shift):
 def gate_update(a, c_previous, h_shift):
     """h and c of one unit from its scaled gate inputs."""
     m, c = cell_output(a, c_previous)
-    return sat(rne(m, h_shift), 8), c
+    return requantize_hidden(m, h_shift), c
+
+
+def requantize_hidden(m, h_shift):
+    """h from o * tanh(c), rounded first and then clamped, so that a tie at -127.5
+    goes to -128 and on to -127."""
+    return max(HIDDEN_LOW, min(HIDDEN_HIGH, rne(m, h_shift)))
 
 
 def cell_output(a, c_previous):
@@ -343,7 +353,7 @@ class Statistics:
                 self.saturated += 1
             self.peak = max(self.peak, abs(int(value)))
         self.h_values += 1
-        if h in (-128, 127):
+        if h in (HIDDEN_LOW, HIDDEN_HIGH):
             self.h_saturated += 1
 
 
@@ -468,6 +478,12 @@ def selftest():
         (unit_update([0, 0, 0, 0], 0, 0, 0), (0, 0)),
         (unit_update([1 << 14] * 4, 4096, 0, 5), (121, 8041)),
         (unit_update([1 << 14] * 4, 4096, 0, 4), (127, 8041)),
+        (requantize_hidden(-2040, 4), -127), (requantize_hidden(-2054, 4), -127),
+        (requantize_hidden(-4095, 4), -127), (requantize_hidden(-128, 0), -127),
+        (requantize_hidden(-2032, 4), -127), (requantize_hidden(-2024, 4), -126),
+        (requantize_hidden(-2023, 4), -126), (requantize_hidden(2040, 4), 127),
+        (requantize_hidden(4095, 0), 127), (requantize_hidden(-255, 1), -127),
+        (unit_update([1 << 14, 1 << 14, -(1 << 14), 1 << 14], -4096, 0, 4), (-127, -8041)),
         (fmix32(1), 0x514E28B7), (xorshift_step(1), 0x42021),
     ]
     checks += framing_checks()
@@ -556,9 +572,13 @@ def main():
     parser.add_argument("--selftest", action="store_true")
     parser.add_argument("--fault", action="store_true",
                         help="round half up instead of half to even, to show that the self-test fails")
+    parser.add_argument("--fault-hidden", action="store_true",
+                        help="let h reach -128 as in release 1.0.1, to show that the self-test fails")
     args = parser.parse_args()
     if args.fault:
         globals()["rne"] = rne_half_up
+    if args.fault_hidden:
+        globals()["HIDDEN_LOW"] = -128
     if args.selftest:
         sys.exit(0 if selftest() else 1)
     parser.print_help()
