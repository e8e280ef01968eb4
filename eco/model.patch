# ECO 1 vectors: first-drop runs
--- a/model/efpga_model/runs.py
+++ b/model/efpga_model/runs.py
@@ -8,7 +8,7 @@
 from .designs import (complement_clamps, observe_sweep, random_design, steady_design, sweep_design, sweep_length,
                       sweep_step, virus_design)
 from .params import REGIONS, USER_BITS
-from .scenario import PRE, Scenario
+from .scenario import PRE, Scenario, ScenarioError
 from .topology import EAST, NORTH, SOUTH, WEST, link
 
 FABRIC_PERIOD = 1.16257
@@ -420,6 +420,86 @@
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
+# Entry 11 of the truth table of LUT 14 (cluster 1, LUT 6) in region 7 is
+# set to 0, and region 7 is drawn again until the final window shows that
+# entry: the records must change when the entry is 1 instead. A shadow bit
+# stuck at 1 there was seen by no other run.
+SHOWN_REGION = 7
+SHOWN_LUT = 14
+SHOWN_ENTRY = 11
+SHOWN_DRAWS = 40
+
+
+def first_drop_scenario(params, designs, user_in, drive, samples=32):
+    scenario = Scenario(params, "first_drop", user_in, samples=samples)
+    for r, design in enumerate(designs):
+        scenario.load(r, design)
+    scenario.swap(0xFF, FIRST_DROP_SPAN, LONG, drive, release_visible=True,
+                  name="all regions after the resend")
+    scenario.end((TAIL, TAIL))
+    return scenario
+
+
+def show_table_entry(params, seed, designs, user_in, drive):
+    rng = random.Random(f"first_drop-shown-{params.W}-{seed}")
+    design = designs[SHOWN_REGION]
+    for _ in range(SHOWN_DRAWS):
+        design.table[SHOWN_LUT] &= ~(1 << SHOWN_ENTRY)
+        flipped = design.copy()
+        flipped.table[SHOWN_LUT] |= 1 << SHOWN_ENTRY
+        changed = designs[:SHOWN_REGION] + [flipped] + designs[SHOWN_REGION + 1:]
+        # Try a few samples first, which is quicker, then all of them
+        for samples in (2, 32):
+            shown = first_drop_scenario(params, designs, user_in, drive, samples).records()[0]
+            if first_drop_scenario(params, changed, user_in, drive, samples).records()[0] == shown:
+                break
+        else:
+            return design
+        design = random_design(rng, params, design.region_id)
+        designs[SHOWN_REGION] = design
+    raise ScenarioError(f"first_drop: no design of region {SHOWN_REGION} in {SHOWN_DRAWS} shows "
+                        f"entry {SHOWN_ENTRY} of LUT {SHOWN_LUT}")
+
+
+def build_first_drop(params, seed):
+    run = Run("first_drop", params, seed)
+    designs = [random_design(run.rng, params, run.ident(r)) for r in range(REGIONS)]
+    user_in = run.user_word()
+    drive = run.drive()
+    show_table_entry(params, seed, designs, user_in, drive)
+    for r, design in enumerate(designs):
+        run.config(design, r)
+    return run, first_drop_scenario(params, designs, user_in, drive)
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
@@ -430,4 +510,7 @@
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
