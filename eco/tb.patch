diff -ruN a/tb/rse_tb.sv b/tb/rse_tb.sv
--- a/tb/rse_tb.sv
+++ b/tb/rse_tb.sv
@@ -246,6 +246,7 @@
   // configuration
   logic [31:0] seed_shadow = SEED_RESET;
   logic [31:0] lane_shadow = LANE_RESET;
+  logic [31:0] control_shadow = '0;
   logic [7:0] table_shadow[TABLE_ENTRIES];
   bit clear_unapplied = 1'b0;
 
@@ -431,6 +432,7 @@
   function automatic void configuration_reset();
     seed_shadow = SEED_RESET;
     lane_shadow = LANE_RESET;
+    control_shadow = '0;
     for (int i = 0; i < TABLE_ENTRIES; i++)
       table_shadow[i] = TABLE_RESET[7:0];
   endfunction
@@ -974,8 +976,8 @@
           error($sformatf("ID reads 0x%08h, expected 0x%08h", value, {ID_NAME, ID_LANES, ID_REVISION}));
       end
       REG_CONTROL:
-        if (value != 0)
-          error($sformatf("CONTROL reads 0x%08h", value));
+        if (value !== control_shadow)
+          error($sformatf("CONTROL reads 0x%08h, written 0x%08h", value, control_shadow));
       REG_STATUS:
         if (!near_reset)
           check_status(result);
@@ -1008,6 +1010,7 @@
     case (register)
       REG_SEED: seed_shadow = result.data & SEED_MASK;
       REG_LANE: lane_shadow = result.data & LANE_MASK;
+      REG_CONTROL: control_shadow = {31'd0, result.data[0]};
       REG_TABLE: table_shadow[table_index(result.address)] = result.data[7:0];
       REG_STATUS:
         for (int k = 0; k < 4; k++)
@@ -1202,6 +1205,8 @@
     logic [63:0] operation;
     logic [63:0] data;
     transfer_t result;
+    // The ECO revision's case files are generated into its own copy of tests/.
+    path = {"build/eco/src/", path};
     fd = $fopen(path, "r");
     if (fd == 0)
       fatal($sformatf("case file %s is missing", path));
@@ -1965,7 +1970,7 @@
         end
         run_case($sformatf("tests/cases/random%0d.hex", run_seed));
       end
-      "framing", "config", "rings", "tag_wrap", "admission": begin
+      "framing", "config", "rings", "tag_wrap", "admission", "weight": begin
         start_resets();
         run_case($sformatf("tests/cases/%s.hex", test_name));
       end
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -45,6 +45,7 @@
         self.lane = m.DEFAULT_LANE
         self.table = [m.DEFAULT_TABLE] * 65
         self.tag = 0
+        self.control = 0
         self.sticky = 0
         self.results = []
         self.settled = True
@@ -65,7 +66,7 @@
         if event is None:
             return None
         self.tag = (self.tag + 1) & 0xFFFF
-        result = m.evaluate(event, self.table)
+        result = m.evaluate(event, self.table, control=self.control)
         assert result.cycles <= m.LATENCY, (self.name, result.cycles)
         for op, beat in zip((OP_BEAT0, OP_BEAT1), result.beats):
             self.emit(op)
@@ -135,14 +136,18 @@
             self.sticky &= ~data & 0xF
         elif m.ADDR_TABLE <= address <= m.ADDR_TABLE + 4 * 64:
             self.table[(address - m.ADDR_TABLE) >> 2] = data & m.TABLE_MASK
-        elif address not in (m.ADDR_CONTROL, m.ADDR_LATE_COUNT):
+        elif address == m.ADDR_CONTROL:
+            self.control = data & m.CONTROL_MASK
+        elif address != m.ADDR_LATE_COUNT:
             raise ValueError(f"no register at {address:#x}")
 
     def expected(self, address):
         address &= 0xFFC
         if address == m.ADDR_ID:
             return m.ID_VALUE
-        if address in (m.ADDR_CONTROL, m.ADDR_LATE_COUNT):
+        if address == m.ADDR_CONTROL:
+            return self.control
+        if address == m.ADDR_LATE_COUNT:
             return 0
         if address == m.ADDR_STATUS:
             # The sticky bits are only certain once every result has left and no
@@ -337,9 +342,9 @@
     return [m.hit_word(x, y, time & 0xFF) for x, y in points]
 
 
-def trial(words, time, seed, lane, table):
+def trial(words, time, seed, lane, table, control=0):
     event = m.Event(0, time, words[:m.MAX_HITS], len(words) > m.MAX_HITS, False, seed, lane)
-    return m.evaluate(event, table)
+    return m.evaluate(event, table, control=control)
 
 
 def centres_found(result):
@@ -356,7 +361,7 @@
 SUSTAINED_TABLE = [3 + index // 16 for index in range(65)]
 
 
-def sustained_event(rng):
+def sustained_event(rng, control=0, table=SUSTAINED_TABLE):
     quadrants = [(16, 16), (46, 16), (16, 46), (46, 46)]
     for _ in range(2000):
         sketch = Sketch(rng)
@@ -377,7 +382,7 @@
             words += stamp(rng, points, event_time, 16, late=0.1)
         words += stamp(rng, noise, event_time, 16, late=0.5)
         rng.shuffle(words)
-        result = trial(words, event_time, SUSTAINED_SEED, SUSTAINED_LANE, SUSTAINED_TABLE)
+        result = trial(words, event_time, SUSTAINED_SEED, SUSTAINED_LANE, table, control)
         if result.end_reason == 2 and sorted(centres_found(result)) == sorted(s for s, _ in rings):
             return words, event_time, result
     raise RuntimeError("no sustained event found")
@@ -659,6 +664,8 @@
     case.read(m.ADDR_TABLE + 4 * 64)
     case.write(m.ADDR_CONTROL, 0xFFFF_FFFF)
     case.read(m.ADDR_CONTROL)
+    case.write(m.ADDR_CONTROL, 0xFFFF_FFFE)
+    case.read(m.ADDR_CONTROL)
     case.write(m.ADDR_TAG, 0xABCD_1234)
     case.read(m.ADDR_TAG)
     case.write(m.ADDR_LATE_COUNT, 0xFFFF_FFFF)
@@ -1601,9 +1608,111 @@
     return case.save()
 
 
+# IN-TIME WEIGHT
+WEIGHT_TIME = 40
+WEIGHT_TABLE = [3 * value for value in SUSTAINED_TABLE]
+
+
+def weight_event(rng, hits=35):
+    """Case S2: lane 0's best bin holds 5 in-time hits, lane 1's 2 in-time and 4 late ones. Lane 0's
+    hits come last, in one bin back to back and one apart, so a weight changed part-way through
+    pass 0 would move the choice. Lane 1's clusters are 0 and 1, lane 0's are 2 and 4: pair (2, 4)
+    comes before pair (0, 1), and a lone cluster 3 sits between them."""
+    lane = RING_LANE
+    late = WEIGHT_TIME + 100
+    d2_min, d2_max, _ = m.seed_fields(RING_SEED)
+
+    def build():
+        sketch = Sketch(rng)
+        sums = [(rng.randrange(14, 50, 2), rng.randrange(14, 50, 2)) for _ in range(2)]
+        offsets = rng.sample(PYTHAGOREAN, 2)
+        timely = sketch.ring(lane, sums[0], 8, 5, [offsets[0]], 2)
+        mixed = sketch.ring(lane, sums[1], 8, 6, [offsets[1]], 2)
+        paired = [c for s, o in zip(sums, offsets) for c in pair_cells(s, o)]
+        lone_cell = (rng.randrange(32), rng.randrange(32))
+        if any(d2_min <= (lone_cell[0] - x) ** 2 + (lone_cell[1] - y) ** 2 <= d2_max for x, y in paired):
+            raise Retry
+        lone = at(sketch.cluster(lone_cell, 2), WEIGHT_TIME)
+        noise = at(sketch.noise(hits - 13), WEIGHT_TIME)
+        rng.shuffle(mixed)
+        head = noise + at(mixed[:2], WEIGHT_TIME) + at(mixed[2:], late) + lone[:1]
+        rng.shuffle(head)
+        tail = at(timely, WEIGHT_TIME)
+        return sums, head + tail[:2] + lone[1:] + tail[2:]
+
+    def check(candidate):
+        sums, words = candidate
+        clear = trial(words, WEIGHT_TIME, RING_SEED, lane, flat(4))
+        heavy = trial(words, WEIGHT_TIME, RING_SEED, lane, flat(4), m.IN_TIME_WEIGHT)
+        return (clear.seeds == sums and clear.passes[0]["peaks"] == [(5, 5, 8), (6, 2, 8)]
+                and clear.passes[0]["lane"] == 1 and heavy.passes[0]["peaks"] == [(10, 5, 8), (8, 2, 8)]
+                and heavy.passes[0]["lane"] == 0 and len(clear.rings) == len(heavy.rings) == 2)
+
+    sums, words = search(rng, build, check)
+    return words, sums
+
+
+def weight():
+    rng = random.Random(91)
+    case = Case("weight")
+    case.number = 0x5000
+    case.read(m.ADDR_CONTROL)
+    case.configure(RING_SEED, RING_LANE)
+
+    # case S2 with the bit clear and set
+    words, sums = weight_event(rng)
+    result = case.event(words, WEIGHT_TIME)
+    assert centres_found(result) == [sums[1], sums[0]]
+    case.wait()
+    case.write(m.ADDR_CONTROL, 1)
+    case.read(m.ADDR_CONTROL)
+    result = case.event(words, WEIGHT_TIME)
+    assert centres_found(result) == [sums[0], sums[1]]
+
+    # writes posted during an event's passes, first used by the next event
+    case.wait()
+    case.write(m.ADDR_CONTROL, 0)
+    case.event(words, WEIGHT_TIME)
+    for value in (1, 0, 1, 0):
+        case.header(WEIGHT_TIME)
+        case.post(m.ADDR_CONTROL, value)
+        case.apply(m.ADDR_CONTROL, value)
+        for word in words:
+            case.word(word)
+        result = case.word(m.TRAILER_WORD)
+        assert centres_found(result) == ([sums[0], sums[1]] if value else [sums[1], sums[0]])
+    case.wait()
+    case.read(m.ADDR_CONTROL)
+
+    # sustained workload with the bit set, and a table that most rings pass only with the weight
+    case.configure(SUSTAINED_SEED, SUSTAINED_LANE, dict(enumerate(WEIGHT_TABLE)))
+    case.write(m.ADDR_CONTROL, 1)
+    moved = 0
+    for _ in range(12):
+        words, event_time, expected = sustained_event(rng, m.IN_TIME_WEIGHT, WEIGHT_TABLE)
+        result = case.event(words, event_time)
+        assert result.rings == expected.rings and len(result.rings) == 4
+        moved += trial(words, event_time, SUSTAINED_SEED, SUSTAINED_LANE, WEIGHT_TABLE).rings != result.rings
+    assert moved >= 9, moved
+
+    # random events with the bit set
+    table = [2 + (index * 5) // 64 for index in range(65)]
+    case.configure(m.seed_value(36, 900, 2), m.lane_value(16, 1, 20), dict(enumerate(table)))
+    moved = 0
+    for _ in range(40):
+        words, event_time = random_event(rng, case, 0.3, 0.6)
+        gap = 0 if rng.random() < 0.8 else rng.randint(1, 200)
+        result = case.event(words, event_time, gap=gap, idle=lambda: 0 if rng.random() < 0.8 else rng.randint(1, 3))
+        event = case.results[-1][0]
+        moved += m.evaluate(event, case.table).record != result.record
+    assert moved >= 10, moved
+    case.read_counters()
+    return case.save()
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
-    summaries = [sustained(), random1(), random2(), framing(), config(), tag_wrap(), admission(), rings()]
+    summaries = [sustained(), random1(), random2(), framing(), config(), tag_wrap(), admission(), rings(), weight()]
     print(f"{'case':<10} {'results':>7} {'lines':>6} {'cycles':>7}")
     for name, results, lines, cycles in summaries:
         print(f"{name:<10} {results:>7} {lines:>6} {cycles:>7}")
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -142,6 +142,16 @@
     assert rings == [(2, 2, 5, 1)] and reason == 0
 
 
+def test_in_time_weight():
+    words = hits(NEAR) + hits(FAR[:1]) + hits(FAR[1:] + [(220, 226)], LATE)
+    rings, reason, passes = m.run_passes(words, FAR_SEEDS, ON_TIME, LANE, table(1))
+    assert passes[0]["peaks"] == [(3, 3, 3), (4, 1, 3)]
+    assert rings == [(60, 60, 3, 1), (2, 2, 3, 3)] and reason == 0
+    rings, reason, passes = m.run_passes(words, FAR_SEEDS, ON_TIME, LANE, table(1), m.IN_TIME_WEIGHT)
+    assert passes[0]["peaks"] == [(6, 3, 3), (5, 1, 3)]
+    assert rings == [(2, 2, 3, 3), (60, 60, 3, 1)] and reason == 0
+
+
 def test_late_peak_rejected():
     words = hits(NEAR, LATE) + hits(FAR[:2])
     rings, reason, passes = m.run_passes(words, FAR_SEEDS, ON_TIME, LANE, table(1))
