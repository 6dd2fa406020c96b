diff -ruN a/model/constants.py b/model/constants.py
--- a/model/constants.py
+++ b/model/constants.py
@@ -11,6 +11,7 @@
 RESTART_SKIP = 4
 G_MAX = 1016
 PASSES = 2
+REVISION = 1
 
 # Clocks and queues
 FRAME_RATIO = 10
@@ -51,6 +52,7 @@
 OFFSET_G_MAIN = 0x6
 OFFSET_GATE_LAT = 0x7
 OFFSET_PASS = 0x8
+OFFSET_CLIPS = 0xC
 
 # STATUS bits
 STATUS_REFUSED = 1 << 0
@@ -60,7 +62,7 @@
 STATUS_CLOCK_ON = 1 << 6
 
 # Register values after reset
-ID_VALUE = 0x50425300 + PASSES
+ID_VALUE = 0x50425300 + 16 * REVISION + PASSES
 NPASS_RESET = PASSES
 DRAIN_RESET = 16
 TH_ON_RESET = 0x0800_0000
diff -ruN a/model/pbs_model.py b/model/pbs_model.py
--- a/model/pbs_model.py
+++ b/model/pbs_model.py
@@ -109,7 +109,8 @@
 
 # Control at every clk_dfe edge
 
-def run_control(stim, inflight_rule="spec", reset_clears_inflight=True, dfe_reset_edge="passed", idle_run=IDLE_RUN):
+def run_control(stim, inflight_rule="spec", reset_clears_inflight=True, dfe_reset_edge="passed", idle_run=IDLE_RUN,
+                clip_count=None):
     cycles = len(stim["rst_dfe_n"])
     rst_dfe_n = stim["rst_dfe_n"].tolist()
     rst_frm_n = stim["rst_frm_n"].tolist()
@@ -176,6 +177,7 @@
     responses = []
     applies = []
     framed = []
+    clip_reads = []
 
     # Root gate enable
     # rst_dfe_n raises the enable as soon as it falls, so the edge after it may pass only in part.
@@ -187,7 +189,7 @@
         dfe_term = dfe_sync[1] == 0 and (dfe_reset_edge == "passed" or dfe_reset_before)
         return bool(idle_enable or dfe_term or restart[0] or restart[1] or force_on)
 
-    def read_value(address):
+    def read_value(address, cycle):
         base_address = address & 0x7F
         view = active if address & ACTIVE_VIEW else shadow
         if base_address in SHADOW_MASKS:
@@ -215,6 +217,9 @@
         for path in range(2):
             if base_address == PATH_BASE[path] + OFFSET_GATE_LAT:
                 return gate_lat[path]
+            if base_address == PATH_BASE[path] + OFFSET_CLIPS:
+                clip_reads.append(cycle)
+                return clip_count(path, cycle) if clip_count else 0
         return 0
 
     for t in range(cycles):
@@ -428,7 +433,7 @@
         # Capture read values as they stand after this edge
         pending = actions.get(t + 1)
         if pending is not None and pending[0] == "read":
-            captures[t + 1] = read_value(pending[1])
+            captures[t + 1] = read_value(pending[1], t)
 
         enable_trace[t] = enable_now()
         idle_trace[t] = bool(idle_enable)
@@ -452,6 +457,7 @@
         "responses": responses,
         "applies": applies,
         "framed": framed,
+        "clip_reads": clip_reads,
     }
 
 
@@ -613,21 +619,42 @@
         w_im = active_series(control, "w_im", path, coef_edge)
         slot_gate = gate[np.clip(x - DRIVE_PIPE, 0, edges - 1)]
 
-        main_i = np.clip((g_main * sample_i + (1 << 13)) >> 14, -SAMPLE_MAX, SAMPLE_MAX)
-        main_q = np.clip((g_main * sample_q + (1 << 13)) >> 14, -SAMPLE_MAX, SAMPLE_MAX)
+        main_i = (g_main * sample_i + (1 << 13)) >> 14
+        main_q = (g_main * sample_q + (1 << 13)) >> 14
         product_re = w_re * sample_i - w_im * sample_q
         product_im = w_re * sample_q + w_im * sample_i
         rounded_re = (product_re + (1 << 13)) >> 14
         rounded_im = (product_im + (1 << 13)) >> 14
-        peak_i = np.clip((slot_gate * rounded_re + (1 << 14)) >> 15, -SAMPLE_MAX, SAMPLE_MAX)
-        peak_q = np.clip((slot_gate * rounded_im + (1 << 14)) >> 15, -SAMPLE_MAX, SAMPLE_MAX)
+        peak_i = (slot_gate * rounded_re + (1 << 14)) >> 15
+        peak_q = (slot_gate * rounded_im + (1 << 14)) >> 15
+
+        # Values that sat() limits, one bit each in the order main I, main Q, peak I, peak Q
+        limited = np.zeros(edges, dtype=np.int64)
+        for bit, value in enumerate((main_i, main_q, peak_i, peak_q)):
+            limited |= (np.abs(value) > SAMPLE_MAX).astype(np.int64) << bit
+        limited = np.where(live, limited, 0)
+        main_i, main_q, peak_i, peak_q = [np.clip(value, -SAMPLE_MAX, SAMPLE_MAX)
+                                          for value in (main_i, main_q, peak_i, peak_q)]
 
         main = np.where(live, ((main_q & 0xFFFF) << 16) | (main_i & 0xFFFF), 0)
         peak = np.where(live, ((peak_q & 0xFFFF) << 16) | (peak_i & 0xFFFF), 0)
-        outputs[path] = (live, main, peak, gate)
+        outputs[path] = (live, main, peak, gate, limited, clip_counts(limited > 0, control["edge_reset"]))
     return outputs
 
 
+def clip_counts(clipped, edge_reset):
+    # Count a clipped slot at the datapath edge after the one that loaded it, and clear at every edge in reset
+    counts = np.zeros(len(clipped), dtype=np.int64)
+    count = 0
+    for edge in range(1, len(clipped)):
+        if edge_reset[edge]:
+            count = 0
+        elif clipped[edge - 1]:
+            count = min(count + 1, COUNTER_MAX)
+        counts[edge] = count
+    return counts
+
+
 def hold_at_clock(control, per_edge):
     cycles = control["cycles"]
     edge_clock = control["edge_clock"]
@@ -639,12 +666,20 @@
 def run(stim, weights="flat", **options):
     control = run_control(stim, **options)
     outputs = run_datapath(stim, control, weights)
+    clips = [hold_at_clock(control, outputs[path][5]) for path in range(2)]
+
+    # Run the control again to take the counts into CLIPS reads. Nothing that it
+    # hands to the datapath depends on them, so the datapath result stands.
+    if control["clip_reads"]:
+        control = run_control(stim, clip_count=lambda path, cycle: int(clips[path][cycle]), **options)
     result = {"control": control}
     for path in range(2):
-        live, main, peak, gate = outputs[path]
+        live, main, peak, gate, limited, _ = outputs[path]
         result["valid%d" % path] = hold_at_clock(control, live.astype(np.int64))
         result["main%d" % path] = hold_at_clock(control, main)
         result["peak%d" % path] = hold_at_clock(control, peak)
         result["gate%d" % path] = gate
+        result["limited%d" % path] = limited
+        result["clips%d" % path] = clips[path]
     result["tuser"] = hold_at_clock(control, control["edge_tuser"])
     return result
diff -ruN a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -1427,19 +1427,547 @@
     return stim, result
 
 
+# 18. Clip counters
+
+CLIPS = tuple(base + OFFSET_CLIPS for base in PATH_BASE)
+MAIN_I, MAIN_Q, PEAK_I, PEAK_Q = 1, 2, 4, 8
+
+# Every slot with a sample is above and floors at 0x7FFF, so the gate of a sampled slot is full scale
+FULL_GATE = {"th_on": 0, "th_off": 0, "t_level": 0x7FFF}
+
+# Parts that put a value exactly on the limit of sat(), with one LSB more limited: the main value at
+# G_MAIN 0x4001, and the peak value at a weight of 0x5001 with a full-scale gate
+EDGE_GAIN = 0x4001
+EDGE_WEIGHT = 0x5001
+MAIN_INSIDE = 32765
+PEAK_INSIDE = 26213
+
+# Every loud setting limits a part of LOUD_PART or more, and none limits one of QUIET_PART or less
+LOUD_PART = 22000
+QUIET_PART = 15000
+
+
+def clip_gains(kind, path):
+    # Path 1 takes a negative gain and its weight on W_IM, so its peak I follows Q and its peak Q follows I
+    gains = {"unity": (0x4000, 0x4000), "main": (0x6000, 0x2000), "main_edge": (EDGE_GAIN, 0x2000),
+             "peak": (0x2000, 0x7FFF), "peak_edge": (0x2000, EDGE_WEIGHT)}
+    gain, weight = gains[kind]
+    if path == 0:
+        return {"g_main": gain, "w_re": weight, "w_im": 0}
+    return {"g_main": -gain & 0xFFFF, "w_re": 0, "w_im": weight}
+
+
+def clip_valid(rng, count):
+    # TVALID low in about a third of the slots, never for more than three in a row
+    valid = rng.random(count) < 0.7
+    valid[::4] = True
+    return valid.astype(np.int64)
+
+
+def quiet(stim, rng, start, stop, paths=(0, 1)):
+    for path in paths:
+        count = stop - start
+        i_part = rng.integers(-8000, 8001, size=count)
+        q_part = rng.integers(-8000, 8001, size=count)
+        stim.samples(path, start, i_part, q_part, clip_valid(rng, count))
+
+
+def loud(stim, rng, limited, path, start, stop, part, bit, share=1.0):
+    # Put one part at LOUD_PART to full scale on a share of the slots, with -32768 among them
+    count = stop - start
+    magnitude = rng.integers(LOUD_PART, SAMPLE_MAX + 1, size=count)
+    big = np.where(rng.random(count) < 0.5, magnitude, -magnitude)
+    big[rng.random(count) < 0.02] = -32768
+    chosen = rng.random(count) < share
+    big = np.where(chosen, big, rng.integers(-QUIET_PART, QUIET_PART + 1, size=count))
+    small = rng.integers(-QUIET_PART, QUIET_PART + 1, size=count)
+    i_part, q_part = (big, small) if part == "i" else (small, big)
+    stim.samples(path, start, i_part, q_part, clip_valid(rng, count))
+    limited[path, start:stop] = np.where(chosen, bit, 0)
+
+
+def limit_edges(stim, rng, limited, path, start, stop, kind, outside=True):
+    # Parts that land on the limit and, unless outside is False, one LSB past it, on I, on Q or on both
+    count = stop - start
+    inside = MAIN_INSIDE if kind == "main_edge" else PEAK_INSIDE
+    values = [inside, -inside, inside - 1, -inside + 1]
+    if outside:
+        values += [inside + 1, -inside - 1]
+        if kind == "main_edge":
+            values += [SAMPLE_MAX, -SAMPLE_MAX, -32768]
+    quiet_part = min(QUIET_PART, inside)
+    parts = []
+    for _ in range(2):
+        edge = np.array(values)[rng.integers(0, len(values), size=count)]
+        parts.append(np.where(rng.random(count) < 0.6, edge, rng.integers(-quiet_part, quiet_part + 1, size=count)))
+    stim.samples(path, start, parts[0], parts[1], clip_valid(rng, count))
+
+    # Limited parts by construction, with -32768 taken in as -32767
+    over = [np.abs(pbs_model.saturate_input(part)) > inside for part in parts]
+    if kind == "main_edge":
+        bits = np.where(over[0], MAIN_I, 0) | np.where(over[1], MAIN_Q, 0)
+    else:
+        peak_from_i, peak_from_q = (PEAK_I, PEAK_Q) if path == 0 else (PEAK_Q, PEAK_I)
+        bits = np.where(over[0], peak_from_i, 0) | np.where(over[1], peak_from_q, 0)
+    limited[path, start:stop] = bits
+
+
+def apply_gains(stim, kinds, after, before):
+    # APPLY gains that the outputs of slots taken before after do not see, and those from before on do
+    first = after + LATENCY - DRIVE_COEF - 1
+    last = before + LATENCY - DRIVE_COEF - 1
+
+    def action(cycle):
+        for path in range(2):
+            cycle = stim.configure(cycle, path, clip_gains(kinds[path], path))
+        crc = stim.apply(max(cycle + 2, first - 8))
+        assert first <= crc + 2 <= last, (crc + 2, first, last)
+        return crc
+    return first - 120, action
+
+
+def read_clips(stim, reads, cycle, path, view=0, force_valid=True):
+    crc = stim.read(cycle, view | CLIPS[path], None, force_valid)
+    reads.append((len(stim.expected_reads) - 1, crc, path))
+    return crc
+
+
+def clips_reads_at(stim, reads, cycle, paths=(0, 1), views=(0,)):
+    def action(start):
+        for view in views:
+            for path in paths:
+                start = read_clips(stim, reads, start, path, view) + 2
+        return start - 2
+    return cycle, action
+
+
+def place(events):
+    # Place packets in time order, each no earlier than asked and after the one before
+    cursor = 0
+    for cycle, action in sorted(events, key=lambda event: event[0]):
+        cursor = action(max(cycle, cursor + 2))
+    return cursor
+
+
+def frm_leaves(release):
+    # The clk_frm domain leaves reset at the third clk_frm edge after rst_frm_n rises
+    return (release + FRAME_RATIO - 1) // FRAME_RATIO * FRAME_RATIO + 2 * FRAME_RATIO
+
+
+def clips_due(result, path, limited, cycle):
+    # Slots built to clip and counted by the last datapath edge at or before cycle, since the last reset.
+    # A slot taken at datapath edge k leaves at k + LATENCY and is counted at the edge after.
+    control = result["control"]
+    edge_clock = control["edge_clock"]
+    last = int(np.searchsorted(edge_clock, cycle, side="right")) - 1
+    resets = np.nonzero(control["edge_reset"][:last + 1])[0]
+    first = int(resets[-1]) + 1 if resets.size else 0
+    taken = first + np.nonzero(control["slot_valid"][path][first:max(first, last - LATENCY)])[0]
+    return min(int((limited[path][edge_clock[taken]] > 0).sum()), COUNTER_MAX)
+
+
+def check_limited(stim, result, limited):
+    # Every slot leaves limited in exactly the values that its sample was built for
+    edge_clock = result["control"]["edge_clock"]
+    for path in range(2):
+        x = np.arange(LATENCY, edge_clock.size)
+        live = result["valid%d" % path][edge_clock[x]] == 1
+        want = np.where(live, limited[path][edge_clock[x - LATENCY]], 0)
+        wrong = np.nonzero(result["limited%d" % path][x] != want)[0]
+        assert wrong.size == 0, "%s: path %d output at cycle %d limited 0x%x, built for 0x%x" % (
+            stim.name, path, edge_clock[x[wrong[0]]], result["limited%d" % path][x[wrong[0]]], want[wrong[0]])
+
+
+def finish_clips(stim, limited, reads):
+    # Expect every CLIPS read to count the slots built to clip, and hold the model to the same count
+    stim, result = finish(stim)
+    check_limited(stim, result, limited)
+    for number, crc, path in reads:
+        address = stim.expected_reads[number][0]
+        stim.expected_reads[number] = (address, clips_due(result, path, limited, crc + 1), False)
+    for path in range(2):
+        for cycle in range(0, stim.cycles, 37):
+            due = clips_due(result, path, limited, cycle)
+            assert result["clips%d" % path][cycle] == due, (stim.name, path, cycle, due)
+    return stim, result
+
+
+@test
+def clips_none():
+    rng = np.random.default_rng(1801)
+    stim = Stimulus("clips_none", 4800)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+
+    # Full-scale samples at unity gain, then parts that put each value on the limit
+    quiet(stim, rng, q, stim.cycles)
+    for path in range(2):
+        count = 1500 - 200
+        parts = rng.integers(-32768, 32768, size=(2, count))
+        parts[rng.random((2, count)) < 0.05] = 32767
+        parts[rng.random((2, count)) < 0.05] = -32768
+        stim.samples(path, 200, parts[0], parts[1], clip_valid(rng, count))
+        limit_edges(stim, rng, limited, path, 1700, 2500, "main_edge", outside=False)
+        limit_edges(stim, rng, limited, path, 2700, 3500, "peak_edge", outside=False)
+
+    cycle = stim.configure(q + 2, 0, dict(FULL_GATE, **clip_gains("unity", 0)))
+    cycle = stim.configure(cycle + 2, 1, dict(FULL_GATE, **clip_gains("unity", 1)))
+    stim.apply(cycle + 2)
+    events = [apply_gains(stim, ("main_edge", "main_edge"), 1500, 1700),
+              apply_gains(stim, ("peak_edge", "peak_edge"), 2500, 2700)]
+    for cycle in (1300, 2000, 2700, 3000, 3300, 3800, 4150, 4500):
+        events.append(clips_reads_at(stim, reads, cycle, views=(0, ACTIVE_VIEW)))
+    assert place(events) + 100 < stim.cycles
+    stim, result = finish_clips(stim, limited, reads)
+
+    # Nothing counted, and every value met the limit without passing it
+    for path in range(2):
+        assert result["clips%d" % path].max() == 0
+        for key, start in (("main%d" % path, 1700), ("peak%d" % path, 2700)):
+            window = result[key][start + LATENCY:start + LATENCY + 800]
+            parts = np.concatenate([window & 0xFFFF, window >> 16])
+            assert (parts == 0x7FFF).sum() > 20 and (parts == 0x8001).sum() > 20, key
+    return stim, result
+
+
+@test
+def clips_values():
+    rng = np.random.default_rng(1802)
+    stim = Stimulus("clips_values", 5200)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+
+    # One block for each value limited alone, and a block at each limit
+    quiet(stim, rng, q, stim.cycles)
+    blocks = [(600, "i", MAIN_I), (1000, "q", MAIN_Q)]
+    for path in range(2):
+        for start, part, bit in blocks:
+            loud(stim, rng, limited, path, start, start + 400, part, bit, share=0.8)
+        limit_edges(stim, rng, limited, path, 1600, 2000, "main_edge")
+        peak_i, peak_q = ("i", "q") if path == 0 else ("q", "i")
+        loud(stim, rng, limited, path, 2200, 2600, peak_i, PEAK_I, share=0.8)
+        loud(stim, rng, limited, path, 2600, 3000, peak_q, PEAK_Q, share=0.8)
+        limit_edges(stim, rng, limited, path, 3200, 3600, "peak_edge")
+
+    cycle = stim.configure(q + 2, 0, dict(FULL_GATE, **clip_gains("main", 0)))
+    cycle = stim.configure(cycle + 2, 1, dict(FULL_GATE, **clip_gains("main", 1)))
+    stim.apply(cycle + 2)
+    events = [apply_gains(stim, ("main_edge", "main_edge"), 1400, 1600),
+              apply_gains(stim, ("peak", "peak"), 2000, 2200),
+              apply_gains(stim, ("peak_edge", "peak_edge"), 3000, 3200)]
+    for start in (600, 1000, 1600, 2200, 2600, 3200):
+        events.append(clips_reads_at(stim, reads, start + 200 + LATENCY))
+        events.append(clips_reads_at(stim, reads, start + 400 + LATENCY + 12))
+    events.append(clips_reads_at(stim, reads, 4900, views=(ACTIVE_VIEW,)))
+    assert place(events) + 100 < stim.cycles
+    stim, result = finish_clips(stim, limited, reads)
+
+    # Each block limits only its own value, and several values in one slot count once
+    for path in range(2):
+        for start, bit in ((600, MAIN_I), (1000, MAIN_Q), (2200, PEAK_I), (2600, PEAK_Q)):
+            block = result["limited%d" % path][start + LATENCY:start + LATENCY + 400]
+            assert set(block.tolist()) == {0, bit}, (path, start, set(block.tolist()))
+        for start, bits in ((1600, MAIN_I | MAIN_Q), (3200, PEAK_I | PEAK_Q)):
+            block = result["limited%d" % path][start + LATENCY:start + LATENCY + 400]
+            assert (block == bits).sum() >= 5, (path, start)
+    return stim, result
+
+
+@test
+def clips_paths():
+    rng = np.random.default_rng(1804)
+    stim = Stimulus("clips_paths", 6800)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+
+    # One path loud at a time, then both at different rates
+    quiet(stim, rng, q, stim.cycles)
+    loud(stim, rng, limited, 0, 200, 1000, "i", MAIN_I, share=0.5)
+    loud(stim, rng, limited, 1, 1000, 1800, "q", MAIN_Q, share=0.3)
+    loud(stim, rng, limited, 0, 1800, 3200, "q", MAIN_Q, share=0.1)
+    loud(stim, rng, limited, 1, 1800, 3200, "i", MAIN_I, share=0.6)
+
+    # Uplink slot: the loud samples after the drain are discarded, and the clock stops
+    stim.slot(2600, 0)
+    stim.slot(4400, 1)
+    loud(stim, rng, limited, 0, 4400, 5200, "i", MAIN_I, share=0.4)
+    loud(stim, rng, limited, 1, 4400, 5200, "q", MAIN_Q, share=0.2)
+
+    # Reads with the clock running, stopped, and running again
+    cycle = stim.configure(q + 2, 0, clip_gains("main", 0))
+    cycle = stim.configure(cycle + 2, 1, clip_gains("main", 1))
+    stim.apply(cycle + 2)
+    events = []
+    for cycle in (1100, 1500, 1900, 2300, 2800, 3300, 3900, 4200):
+        events.append(clips_reads_at(stim, reads, cycle))
+    for cycle in (5500, 5800, 6100, 6400):
+        events.append(clips_reads_at(stim, reads, cycle, views=(0, ACTIVE_VIEW)))
+    assert place(events) + 100 < stim.cycles
+    stim, result = finish_clips(stim, limited, reads)
+
+    # Each path counts while the other holds, and nothing moves while the clock is stopped for the
+    # reads at 3900 and 4200
+    clips = [result["clips0"], result["clips1"]]
+    assert clips[1][1000 + LATENCY] == 0 and clips[0][1000 + LATENCY] > 100
+    assert clips[0][1000 + LATENCY + 1] == clips[0][1800 + LATENCY] and clips[1][1800 + LATENCY] > 100
+    gate = result["control"]["gate_pass"]
+    assert not gate[3900:4400].any() and gate[:3700].all()
+    return stim, result
+
+
+@test
+def clips_id():
+    rng = np.random.default_rng(1805)
+    stim = Stimulus("clips_id", 3000)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    quiet(stim, rng, q, stim.cycles)
+    loud(stim, rng, limited, 0, 300, 1300, "i", MAIN_I, share=0.3)
+
+    # Revision 1 with the two passes that the bench builds
+    assert ID_VALUE == 0x5042_5312
+    cycle = stim.read(q + 1, ADDR_ID, ID_VALUE)
+    cycle = stim.read(cycle + 2, ACTIVE_VIEW | ADDR_ID, ID_VALUE)
+    cycle = read_clips(stim, reads, cycle + 2, 0)
+    cycle = stim.configure(cycle + 2, 0, clip_gains("main", 0))
+    stim.apply(cycle + 2)
+
+    # Path offsets beside CLIPS stay unmapped
+    cycle = 1200
+    for base in PATH_BASE:
+        for offset in list(range(OFFSET_PASS + PASSES, OFFSET_CLIPS)) + list(range(OFFSET_CLIPS + 1, 0x10)):
+            cycle = stim.read(cycle + 8, base + offset, 0)
+            cycle = stim.read(cycle + 8, ACTIVE_VIEW | (base + offset), 0)
+
+    # Writes to CLIPS are ignored
+    cycle = read_clips(stim, reads, max(cycle + 8, 2000), 0)
+    cycle = stim.write(cycle + 2, CLIPS[0], 0)
+    cycle = stim.write(cycle + 2, ACTIVE_VIEW | CLIPS[0], 0)
+    cycle = stim.write(cycle + 2, CLIPS[1], 0xFFFF_FFFF)
+    cycle = read_clips(stim, reads, cycle + 2, 0)
+    cycle = read_clips(stim, reads, cycle + 8, 0, ACTIVE_VIEW)
+    cycle = read_clips(stim, reads, cycle + 8, 1)
+    cycle = read_clips(stim, reads, cycle + 8, 1, ACTIVE_VIEW)
+    stim.read(cycle + 8, ADDR_ID, ID_VALUE)
+    stim, result = finish_clips(stim, limited, reads)
+    assert 0 < result["clips0"][2000] < result["clips0"][-1] and result["clips1"].max() == 0
+    return stim, result
+
+
+@test
+def clips_resets():
+    rng = np.random.default_rng(1806)
+    stim = Stimulus("clips_resets", 8800)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    events = []
+
+    def gains_at(cycle):
+        def action(start):
+            for path in range(2):
+                start = stim.configure(start, path, clip_gains("main", path))
+            return stim.apply(start + 2)
+        return cycle, action
+
+    events.append(gains_at(q + 2))
+    quiet(stim, rng, q, stim.cycles)
+    loud(stim, rng, limited, 0, 200, 6000, "i", MAIN_I, share=0.3)
+    loud(stim, rng, limited, 1, 200, 6000, "q", MAIN_Q, share=0.2)
+    loud(stim, rng, limited, 0, 7000, 7800, "q", MAIN_Q, share=0.3)
+    loud(stim, rng, limited, 1, 7000, 7800, "i", MAIN_I, share=0.5)
+
+    # clk_frm reset alone in a transmit slot
+    stim.reset_frm(1603)
+    for cycle in (1400, 1560, 1610, 1700):
+        events.append(clips_reads_at(stim, reads, cycle))
+
+    # Restart of both paths, with reads during the refill
+    def restart_at(cycle):
+        def action(start):
+            start = stim.write_path(start, 0, OFFSET_LEAD, 5)
+            start = stim.write_path(start + 2, 1, OFFSET_T_LEVEL, 0x5000)
+            return stim.apply(start + 2)
+        return cycle, action
+
+    events.append(restart_at(2000))
+    for cycle in (2060, 2120, 2400):
+        events.append(clips_reads_at(stim, reads, cycle))
+
+    # clk_dfe reset with a clipped slot in the outputs just before it
+    reset = 3000
+    for path in range(2):
+        stim.valid[path, reset - 1 - LATENCY] = 1
+        stim.data_i[path, reset - 1 - LATENCY] = 30000
+        limited[path, reset - 1 - LATENCY] = MAIN_I
+    stim.reset_dfe(reset)
+    events.append(clips_reads_at(stim, reads, 2900))
+    events.append(gains_at(3300))
+    for cycle in (3100, 3500, 4200, 4600):
+        events.append(clips_reads_at(stim, reads, cycle))
+
+    # clk_frm reset while the uplink slot discards: samples taken during it and its drain are counted
+    stim.slot(5000, 0)
+    stim.reset_frm(5403)
+    stim.slot(7000, 1)
+    for cycle in (5300, 5500, 6000, 6500, 6800, 8100, 8300, 8500):
+        events.append(clips_reads_at(stim, reads, cycle))
+    assert place(events) + 100 < stim.cycles
+    stim, result = finish_clips(stim, limited, reads)
+
+    # The count held through the clk_frm resets and the restart, cleared at the clk_dfe reset
+    clips = result["clips0"]
+    assert clips[1602] < clips[1700] and clips[1990] < clips[2400] and clips[reset - 1] > 100
+    assert result["limited0"][reset - 1] and clips[reset + RESET_DFE_MIN:reset + RESET_DFE_MIN + LATENCY].max() == 0
+    slot_valid = result["control"]["slot_valid"][0]
+    assert result["control"]["gate_pass"][:5500].all() and not result["control"]["gate_pass"][6800]
+    assert np.array_equal(slot_valid[5420:5500], stim.valid[0, 5420:5500] == 1) and slot_valid[5420:5500].any()
+    assert not slot_valid[5200:5400].any() and stim.valid[0, 5200:5400].any()
+    return stim, result
+
+
+@test
+def clips_first_read():
+    rng = np.random.default_rng(1807)
+    stim = Stimulus("clips_first_read", 7600)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    quiet(stim, rng, q, stim.cycles)
+    loud(stim, rng, limited, 0, 200, 7000, "i", MAIN_I, share=0.4)
+    loud(stim, rng, limited, 1, 200, 7000, "q", MAIN_Q, share=0.4)
+
+    def set_gains(cycle):
+        for path in range(2):
+            cycle = stim.configure(cycle, path, clip_gains("main", path))
+        return stim.apply(cycle + 2)
+
+    set_gains(q + 2)
+
+    # clk_dfe reset: a read as the first packet, and reads on each side of the first count
+    reset = 2000
+    first = reset + RESET_DFE_MIN + 2
+    stim.reset_dfe(reset)
+    crc = read_clips(stim, reads, first + IDLE_RUN, 0)
+    assert crc + 1 == first + IDLE_RUN + 7
+    crc = read_clips(stim, reads, crc + 2, 1)
+    set_gains(crc + 2)
+    for path in range(2):
+        stim.valid[path, first] = 1
+        stim.data_i[path, first] = 30000
+        limited[path, first] = MAIN_I
+    crc = read_clips(stim, reads, first + LATENCY - 13 - 6, 1)
+    assert crc + 1 == first + LATENCY - 12
+    crc = read_clips(stim, reads, first + LATENCY - 6, 0)
+    assert crc + 1 == first + LATENCY + 1
+
+    # clk_frm reset alone: read as the domain leaves reset
+    stim.reset_frm(3503)
+    frm_first = frm_leaves(3503 + RESET_FRM_MIN * FRAME_RATIO)
+    crc = read_clips(stim, reads, frm_first - 1 - 6, 0)
+    assert crc + 1 == frm_first
+    read_clips(stim, reads, crc + 1 + IDLE_RUN, 1)
+
+    # Restart: the first read that can follow the APPLY
+    cycle = stim.write_path(4500, 0, OFFSET_LEAD, 7)
+    apply_crc = stim.apply(cycle + 2)
+    crc = read_clips(stim, reads, apply_crc + 1 + IDLE_RUN, 0)
+    assert crc + 1 == apply_crc + 2 + 12
+    read_clips(stim, reads, crc + 1 + IDLE_RUN, 1)
+
+    # Both resets together, with the first read after each
+    reset = 5500
+    first = reset + RESET_DFE_MIN + 2
+    stim.reset_dfe(reset)
+    stim.reset_frm(reset)
+    crc = read_clips(stim, reads, first + IDLE_RUN, 1)
+    crc = read_clips(stim, reads, crc + 1 + IDLE_RUN, 0)
+    frm_first = frm_leaves(reset + RESET_FRM_MIN * FRAME_RATIO)
+    crc = read_clips(stim, reads, frm_first - 1 - 6, 1)
+    assert crc + 1 == frm_first
+    set_gains(crc + 2)
+    for cycle in (6700, 6900, 7100, 7300):
+        for path in range(2):
+            cycle = read_clips(stim, reads, cycle + 2, path)
+    stim, result = finish_clips(stim, limited, reads)
+
+    # The first count after the clk_dfe reset comes one edge after the first slot leaves
+    for path in range(2):
+        clips = result["clips%d" % path]
+        first = 2000 + RESET_DFE_MIN + 2
+        assert clips[2000 - 1] > 100 and clips[first + LATENCY] == 0 and clips[first + LATENCY + 1] == 1
+        assert clips[3502] < clips[frm_leaves(3503 + RESET_FRM_MIN * FRAME_RATIO)]
+    assert result["control"]["restart"][0][apply_crc + 2 + 12]
+    return stim, result
+
+
+@test
+def clips_meet():
+    rng = np.random.default_rng(1808)
+    stim = Stimulus("clips_meet", 3600)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    quiet(stim, rng, q, stim.cycles)
+    loud(stim, rng, limited, 0, 150, 400, "i", MAIN_I, share=0.05)
+    loud(stim, rng, limited, 1, 150, 400, "q", PEAK_I, share=0.05)
+    cycle = stim.configure(q + 2, 0, dict(FULL_GATE, **clip_gains("main", 0)))
+    cycle = stim.configure(cycle + 2, 1, dict(FULL_GATE, **clip_gains("peak", 1)))
+    stim.apply(cycle + 2)
+
+    # Clipped slots counted at c, c + 1 or c + 2 around a read whose CRC byte is sampled at c, for each value
+    cases = [(0, "i", MAIN_I, (0,)), (1, "q", PEAK_I, (0,)), (0, "q", MAIN_Q, (1,)), (1, "i", PEAK_Q, (1,)),
+             (0, "i", MAIN_I, (-1, 1)), (1, "q", PEAK_I, (-1, 1)), (0, "q", MAIN_Q, (0,)), (1, "i", PEAK_Q, (0,)),
+             (0, "i", MAIN_I, (-1, 0, 1)), (1, "i", PEAK_Q, (-1, 0, 1))]
+    meets = []
+    cycle = 1500
+    for path, part, bit, offsets in cases:
+        crc = read_clips(stim, reads, cycle, path)
+        slots = [crc - LATENCY + offset for offset in offsets]
+        assert not stim.busy[slots].any() and not limited[path, slots[0] - 3:slots[-1] + 4].any()
+        for slot in slots:
+            stim.valid[path, slot] = 1
+            stim.data_i[path, slot], stim.data_q[path, slot] = (27000, 3000) if part == "i" else (-3000, -27000)
+            limited[path, slot] = bit
+        meets.append((path, crc, offsets))
+        cycle = crc + 40
+
+    # An empty slot with loud data on the edge that would meet the read
+    crc = read_clips(stim, reads, cycle, 0)
+    slot = crc - LATENCY
+    assert not stim.busy[slot]
+    stim.valid[0, slot] = 0
+    stim.data_i[0, slot] = -32768
+    stim.data_q[0, slot] = -32768
+    for path in range(2):
+        read_clips(stim, reads, 3300, path)
+    stim, result = finish_clips(stim, limited, reads)
+
+    # A count at c + 1 is in the read, a count at c + 2 is not
+    for path, crc, offsets in meets:
+        clips = result["clips%d" % path]
+        assert clips[crc + 1] - clips[crc] == (1 if 0 in offsets else 0), (path, crc)
+        assert clips[crc + 2] - clips[crc + 1] == (1 if 1 in offsets else 0), (path, crc)
+    return stim, result
+
+
 # Runs of the bench: each test starts from its own reset, and a segment follows the last test
 RUNS = [
     (["workload"], None),
     (["idle", "idle_packets"], "test_mode"),
     (["packets"], "counters"),
-    (["apply_limits", "framing"], None),
-    (["latency"], None),
-    (["flags"], None),
+    (["apply_limits", "framing", "clips_id"], None),
+    (["latency", "clips_none"], "clip_saturation"),
+    (["flags", "clips_values"], None),
     (["merges", "sawtooth"], None),
-    (["reset_dfe"], None),
-    (["reset_frm", "reset_frm_drain"], "reset_frm_gate"),
+    (["reset_dfe", "clips_resets"], None),
+    (["reset_frm", "reset_frm_drain", "clips_first_read"], "reset_frm_gate"),
     (["reset_min"], None),
-    (["toggle", "drive_width"], None),
-    (["restart"], None),
+    (["toggle", "drive_width", "clips_meet"], None),
+    (["restart", "clips_paths"], None),
 ]
 TESTS = {name: TESTS[name] for tests, _ in RUNS for name in tests}
