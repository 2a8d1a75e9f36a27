diff -ruN a/model/rse_model.py b/model/rse_model.py
--- a/model/rse_model.py
+++ b/model/rse_model.py
@@ -30,6 +30,8 @@
 LANE_MASK = 0x00FF_31FF
 TABLE_MASK = 0xFF
 TAG_MASK = 0xFFFF
+CONTROL_MASK = 0x1
+IN_TIME_WEIGHT = 0x1
 
 # WORD KINDS
 HIT = 0
@@ -208,8 +210,9 @@
 
 
 # PASSES AND DECISION
-def run_passes(hits, seeds, event_time, lane, table):
+def run_passes(hits, seeds, event_time, lane, table, control=0):
     r_min, bin_shift, time_window = lane_fields(lane)
+    timely_weight = 2 if control & IN_TIME_WEIGHT else 1
     seeded = [True] * len(seeds)
     removed = set()
     remover = None
@@ -243,7 +246,7 @@
                 if b is None:
                     continue
                 count, timely_count = counts[lane_index].get(b, (0, 0))
-                count += 1
+                count += timely_weight if timely else 1
                 timely_count += int(timely)
                 counts[lane_index][b] = (count, timely_count)
                 written[lane_index].add(b)
@@ -316,12 +319,12 @@
     passes: list = field(repr=False)
 
 
-def evaluate(event, table, late=False):
-    """TABLE is the one in force at the event's seed load; SEED and LANE come with the event."""
+def evaluate(event, table, late=False, control=0):
+    """TABLE and CONTROL are those in force at the event's seed load; SEED and LANE come with the event."""
     d2_min, d2_max, threshold = seed_fields(event.seed)
     clusters, cluster_overflow = find_clusters(event.hits, threshold)
     seeds = pair_search(clusters, d2_min, d2_max)
-    rings, end_reason, passes = run_passes(event.hits, seeds, event.time, event.lane, table)
+    rings, end_reason, passes = run_passes(event.hits, seeds, event.time, event.lane, table, control)
     issued = [p["issued"] for p in passes]
     record = pack_record(event.number, rings, end_reason, event.hit_overflow, cluster_overflow,
                          event.framing, late)
