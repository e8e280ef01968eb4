# ECO 1 vectors: first-drop runs
--- a/model/efpga_model/runs.py
+++ b/model/efpga_model/runs.py
@@ -420,6 +420,49 @@
     return run, scenario
 
 
+# The first-drop runs stream their own good and dropped frames, built in
+# the bench from the configurations here. The first resends all eight
+# regions after a corrupted frame and swaps them once, late in the run.
+# The second only resets and the third only streams, so user_out stays 0
+# in both.
+FIRST_DROP_SPAN = (PRE + 1, 6000)
+FIRST_DROP_RESETS_END = 2000
+FIRST_DROP_COUNT_END = 2000
+
+
+def build_first_drop(params, seed):
+    run = Run("first_drop", params, seed)
+    designs = [random_design(run.rng, params, run.ident(r)) for r in range(REGIONS)]
+    for r, design in enumerate(designs):
+        run.config(design, r)
+
+    scenario = Scenario(params, "first_drop", run.user_word())
+    for r, design in enumerate(designs):
+        scenario.load(r, design)
+    scenario.swap(0xFF, FIRST_DROP_SPAN, LONG, run.drive(), release_visible=True,
+                  name="all regions after the resend")
+    scenario.end((TAIL, TAIL))
+    return run, scenario
+
+
+def build_first_drop_resets(params, seed):
+    run = Run("first_drop_resets", params, seed)
+    run.config(random_design(run.rng, params, run.ident(0)), 0)
+
+    scenario = Scenario(params, "first_drop_resets", run.user_word(), samples=2)
+    scenario.end((FIRST_DROP_RESETS_END - 8, FIRST_DROP_RESETS_END))
+    return run, scenario
+
+
+def build_first_drop_count(params, seed):
+    run = Run("first_drop_count", params, seed)
+    run.config(random_design(run.rng, params, run.ident(0)), 0)
+
+    scenario = Scenario(params, "first_drop_count", run.user_word(), samples=2)
+    scenario.end((FIRST_DROP_COUNT_END - 8, FIRST_DROP_COUNT_END))
+    return run, scenario
+
+
 BUILDERS = {
     "load": build_load,
     "traffic": build_traffic,
@@ -430,4 +473,7 @@
     "workload": build_workload,
     "sweep": build_sweep,
     "counters": build_counters,
+    "first_drop": build_first_drop,
+    "first_drop_resets": build_first_drop_resets,
+    "first_drop_count": build_first_drop_count,
 }
--- a/model/test_runs.py
+++ b/model/test_runs.py
@@ -34,7 +34,8 @@
         with open(os.path.join(ROOT, "tb", "efpga_tb.sv")) as handle:
             source = handle.read()
         names = ["TRAFFIC_WAIT_REGION1", "TRAFFIC_WAIT_REGION5_RELOADED", "TRAFFIC_DROP_SLOT_REGION1",
-                 "CFG_RESET_WAIT_PAIR", "COUNTERS_DROPS", "COUNTERS_END"]
+                 "CFG_RESET_WAIT_PAIR", "COUNTERS_DROPS", "COUNTERS_END", "FIRST_DROP_RESETS_END",
+                 "FIRST_DROP_COUNT_END"]
         for name in names:
             found = re.search(rf"localparam int {name} = (\d+);", source)
             self.assertIsNotNone(found, f"the bench has no {name}")
