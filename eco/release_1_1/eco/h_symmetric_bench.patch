diff --git a/tb/lstm_engine_tb.sv b/tb/lstm_engine_tb.sv
index 8e630fb..030039d 100644
--- a/tb/lstm_engine_tb.sv
+++ b/tb/lstm_engine_tb.sv
@@ -95,6 +95,7 @@ module lstm_engine_tb;
   real         period_ns = 0.833;
   string       test = "workload";
   int unsigned seed = 1;
+  string       cases = "tests/cases";
 
   // script tables
   logic [63:0] script [SCRIPT_DEPTH];
@@ -217,6 +218,14 @@ module lstm_engine_tb;
     @(negedge clk);
   endtask
 
+  // A missing file would leave the script empty, which reads as a run that ends at once.
+  function automatic void require_file(input string path);
+    int handle;
+    handle = $fopen(path, "r");
+    if (handle == 0) $fatal(1, "%s not found", path);
+    $fclose(handle);
+  endfunction
+
   // script scan
 
   task automatic scan_script();
@@ -900,11 +909,14 @@ module lstm_engine_tb;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
-    $display("run %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);
+    void'($value$plusargs("cases=%s", cases));
+    $display("run %s, seed %0d, clock period %0.3f ns, cases in %s", test, seed, period_ns, cases);
 
-    path = $sformatf("tests/cases/%s/script.hex", test);
+    path = $sformatf("%s/%s/script.hex", cases, test);
+    require_file(path);
     $readmemh(path, script);
-    path = $sformatf("tests/cases/%s/expected.hex", test);
+    path = $sformatf("%s/%s/expected.hex", cases, test);
+    require_file(path);
     $readmemh(path, expected);
     scan_script();
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c0d36af..b407c5a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -104,7 +104,7 @@ class Crafter:
         h = []
         for c in (c_correct, c_faulty):
             m = rne_array(output * model.tnh(c), 12)
-            h.append(numpy.clip(rne_array(m, h_shift), -128, 127))
+            h.append(numpy.clip(rne_array(m, h_shift), model.HIDDEN_LOW, model.HIDDEN_HIGH))
         usable = numpy.nonzero((h[0] != h[1]) & (numpy.abs(h[0]) < 127))[0]
         if len(usable) == 0:
             return None
@@ -197,6 +197,7 @@ class Run:
         self.after_reset = True
         self.weights_floor = 0
         self.failure = None
+        self.frozen_failure = None
 
     def new_epoch(self):
         return {"embedding": [], "weights": [], "segments": [], "offered": []}
@@ -252,6 +253,30 @@ class Run:
             while len(cases) < len(units):
                 cases += crafter.layer_cases(config.acc_shift[layer], config.h_shift[layer])
             crafted[layer] = dict(zip(units, cases))
+        return self.send_crafted(crafted)
+
+    def craft_hidden(self, config, targets, seed):
+        """Crafted units whose o * tanh(c) takes the given values in turn in the first step,
+        targets being listed by layer. In the top layer every unit but each fourth one is
+        crafted, and below it only units 1, 9, 17 and so on, so that most units stay random
+        and carry the crafted h up the stack."""
+        crafted = {}
+        crafter = Crafter(seed)
+        for layer, values in targets.items():
+            if layer == config.layers - 1:
+                units = [unit for unit in range(config.hidden) if unit % 4]
+            else:
+                units = [unit for unit in range(config.hidden) if unit % 8 == 1]
+            cases = []
+            for value in values:
+                unit = crafter.hidden_case(config.acc_shift[layer], config.h_shift[layer], value)
+                if unit is None:
+                    raise RuntimeError(f"{self.name}: no crafted unit gives o * tanh(c) = {value}")
+                cases.append(unit)
+            crafted[layer] = {unit: cases[index % len(cases)] for index, unit in enumerate(units)}
+        return self.send_crafted(crafted)
+
+    def send_crafted(self, crafted):
         entries = [(layer << 42) | (unit << 34) | (gate << 32) | (bias & model.MASK32)
                    for layer, table in crafted.items()
                    for unit, biases in table.items()
@@ -262,7 +287,7 @@ class Run:
 
     def sequence(self, steps, weight_seed, embedding_seed, sent=None, partial=0, mark_last=True,
                  bias_shift=14, extreme=False, early_tlast=None, short=False, junk=0,
-                 no_weights=False, weights_after=0, craft=(), pauses=()):
+                 no_weights=False, weights_after=0, craft=(), pauses=(), hidden_targets=None):
         config = self.held
         hidden = config.hidden
         layers = config.layers
@@ -273,6 +298,8 @@ class Run:
         if craft == "top":
             craft = [layers - 1]
         crafted = self.craft(config, craft, weight_seed) if craft else {}
+        if hidden_targets:
+            crafted = self.craft_hidden(config, hidden_targets, weight_seed)
         for beat, cycles in pauses:
             self.command([word(OP_PAUSE, (cycles << 32) | beat)],
                          f"weight stream paused for {cycles} cycles before beat {beat}")
@@ -370,11 +397,12 @@ class Run:
 
     # output
 
-    def expected(self):
+    def expected(self, statistics=True):
         beats = [None] * len(self.segments)
         for epoch in self.epochs:
             outputs = model.run_streams(epoch["embedding"], epoch["weights"],
-                                        statistics=self.statistics, offered=epoch["offered"])
+                                        statistics=self.statistics if statistics else None,
+                                        offered=epoch["offered"])
             if len(outputs) != len(epoch["segments"]):
                 raise RuntimeError(f"{self.name}: {len(outputs)} sequences for "
                                    f"{len(epoch['segments'])} commands")
@@ -392,6 +420,8 @@ class Run:
             handle.write(GENERATED)
             if self.failure:
                 handle.write(f"// failure: {self.failure}\n")
+            if self.frozen_failure:
+                handle.write(f"// failure on release 1.0.1: {self.frozen_failure}\n")
             for ordinal, (words, comment) in enumerate(self.words):
                 handle.write(f"// {ordinal}: {comment}\n")
                 for value in words:
@@ -454,6 +484,10 @@ def hidden_256():
     run = Run("h256")
     run.config(1, 0xF, 256, [12], [0])
     run.sequence(1, weight_seed=0x1302, embedding_seed=0x2302, extreme=True)
+
+    # the symmetric cases of h follow the extreme sequence
+    for case in SYMMETRIC_CASES:
+        symmetric_sequence(run, case)
     return run
 
 
@@ -619,6 +653,128 @@ def reset():
     return run
 
 
+# symmetric h
+# Crafted units steer o * tanh(c) onto values whose h is -128 before the clamp to -127: the tie
+# at -127.5, a value that rounds to -128 and one far below. Each case also carries a value that
+# the clamp must leave alone (-126.5, exactly -127 or 127.5). Crafted units give the same h in
+# every slot. The random units of the layer read it as h of the previous step, and those of the
+# layer above as their input. Their biases are kept small (bias_shift 18), so that they stay off
+# saturation and show what they read.
+
+def hidden_values(h_shift):
+    return {
+        "tie": -255 << (h_shift - 1),
+        "rounds": -(128 << h_shift) - (3 << h_shift) // 8,
+        "far": max(-3000, -(175 << h_shift)),
+        "tie -126.5": -253 << (h_shift - 1),
+        "exactly -127": -127 << h_shift,
+        "tie 127.5": 255 << (h_shift - 1),
+    }
+
+
+# name, layers, acc_shift, h_shift, crafted layers, values, steps, seed
+SYMMETRIC_CASES = [
+    ("h_tie", 1, [3], [4], [0], ["tie", "tie -126.5"], 2, 0x1B01),
+    ("h_rounds", 1, [3], [4], [0], ["rounds", "tie 127.5"], 2, 0x1B02),
+    ("h_far", 1, [3], [4], [0], ["far", "exactly -127"], 2, 0x1B03),
+    ("h_above", 2, [3, 2], [3, 2], [0], ["tie", "rounds", "far", "tie -126.5"], 2, 0x1B04),
+    ("h_stack", 8, [2] * 7 + [3], [4] * 8, list(range(8)), ["tie", "rounds", "far", "tie -126.5"], 2,
+     0x1B05),
+]
+
+
+def symmetric_sequence(run, case):
+    name, layers, acc_shift, h_shift, crafted_layers, values, steps, seed = case
+    targets = {layer: [hidden_values(h_shift[layer])[value] for value in values]
+               for layer in crafted_layers}
+    run.config(layers, 0xF, 32, acc_shift, h_shift)
+    return run.sequence(steps, weight_seed=seed, embedding_seed=seed + 0x1000, bias_shift=18,
+                        hidden_targets=targets)
+
+
+def output_values(beats, hidden):
+    """[step][slot][unit] of a sequence's output beats."""
+    values = []
+    for first in range(0, len(beats), hidden // 2):
+        data = [beat for beat, _ in beats[first:first + hidden // 2]]
+        values.append(model.step_values(data, hidden, 0xF))
+    return values
+
+
+def frozen_expected(run, layers):
+    """Expected beats of release 1.0.1 in the given layers, where h can be -128."""
+    layer_step = model.layer_step
+    low = model.HIDDEN_LOW
+
+    def frozen_step(config, layer, *arguments):
+        model.HIDDEN_LOW = -128 if layer in layers else low
+        try:
+            return layer_step(config, layer, *arguments)
+        finally:
+            model.HIDDEN_LOW = low
+
+    model.layer_step = frozen_step
+    try:
+        return run.expected(statistics=False)
+    finally:
+        model.layer_step = layer_step
+
+
+def symmetric_run(case):
+    """One case alone, which must fail on release 1.0.1.
+
+    In the top layer, each crafted unit whose h is clamped must reach the output as -127 in
+    every slot, and a random unit must show it as h of the previous step. Below the top, each
+    crafted layer that keeps -128 on its own must change the output in every slot.
+    """
+    name, layers, acc_shift, h_shift, crafted_layers, values, steps, _ = case
+    run = Run(name)
+    symmetric_sequence(run, case)
+    top = layers - 1
+    beats = run.expected(statistics=False)
+    correct = output_values(beats, 32)
+
+    def differs(faulty, step_range, units):
+        return [(slot, unit) for step in step_range for slot in range(model.SLOTS)
+                for unit in units if correct[step][slot][unit] != faulty[step][slot][unit]]
+
+    if top in crafted_layers:
+        faulty = output_values(frozen_expected(run, {top}), 32)
+        crafted = [unit for unit in range(32) if unit % 4]
+        clamped = [unit for index, unit in enumerate(crafted)
+                   if values[index % len(values)] in ("tie", "rounds", "far")]
+        seen = differs(faulty, [0], clamped)
+        if len(seen) != model.SLOTS * len(clamped):
+            raise RuntimeError(f"{name}: clamped h reaches the output in {len(seen)} of "
+                               f"{model.SLOTS * len(clamped)} places")
+        if any(correct[0][slot][unit] != -127 for slot, unit in seen):
+            raise RuntimeError(f"{name}: a clamped h is not -127")
+
+        # a difference that the unit's own clamp does not explain comes from what it read
+        others = [unit for unit in range(32) if unit % 4 == 0]
+        read = {slot for slot, unit in differs(faulty, [1], others) if faulty[1][slot][unit] != -128}
+        if len(read) != model.SLOTS:
+            raise RuntimeError(f"{name}: step 1 shows h of step 0 in slots {sorted(read)}")
+
+    for layer in crafted_layers:
+        if layer == top:
+            continue
+        faulty = output_values(frozen_expected(run, {layer}), 32)
+        slots = {slot for slot, _ in differs(faulty, range(steps), range(32))}
+        if len(slots) != model.SLOTS:
+            raise RuntimeError(f"{name}: layer {layer} changes the output in slots {sorted(slots)}")
+
+    frozen = frozen_expected(run, set(range(layers)))
+    for index, ((data, last), (frozen_data, frozen_last)) in enumerate(zip(beats, frozen)):
+        if (data, last) != (frozen_data, frozen_last):
+            run.frozen_failure = (f"sequence 0 beat {index}: expected {data:016x} last {int(last)}, "
+                                  f"seen {frozen_data:016x} last {int(frozen_last)}")
+            break
+    if run.frozen_failure is None:
+        raise RuntimeError(f"{name}: release 1.0.1 gives the same output")
+    return run
+
+
 # cases on which the testbench must fail, one for each of its stream checks
 
 def bad_idle():
@@ -652,6 +808,7 @@ def bad_order():
 
 RUNS = [workload, partial, idle, hidden_256, odd_hidden, stalls, backpressure, configuration,
         wgt_tlast, reset, bad_idle, bad_stall, bad_order]
+RUNS += [lambda case=case: symmetric_run(case) for case in SYMMETRIC_CASES]
 
 
 def main():
