diff -ru -x __pycache__ a/model/constants.py b/model/constants.py
--- a/model/constants.py	2026-12-26 12:07:20.295294045 +0000
+++ b/model/constants.py	2026-12-26 12:08:19.995538455 +0000
@@ -11,7 +11,7 @@
 RESTART_SKIP = 4
 G_MAX = 1016
 PASSES = 3
-REVISION = 1
+REVISION = 2
 
 # Clocks and queues
 FRAME_RATIO = 10
diff -ru -x __pycache__ a/model/pbs_model.py b/model/pbs_model.py
--- a/model/pbs_model.py	2026-12-26 12:07:20.295397289 +0000
+++ b/model/pbs_model.py	2026-12-26 12:08:19.996254378 +0000
@@ -178,6 +178,7 @@
     applies = []
     framed = []
     clip_reads = []
+    clear_requests = []
 
     # Reset terms of the gate enable, asynchronous or from the first edge in reset
     reset_terms = {"dfe": True, "frm": True}
@@ -358,6 +359,9 @@
                     else:
                         body = [RESPONSE_HEADER, address] + list(captures.pop(t).to_bytes(4, "big"))
                         waiting.append(body + [crc8(body)])
+                        for path in range(2):
+                            if address & 0x7F == PATH_BASE[path] + OFFSET_CLIPS:
+                                clear_requests.append((t, path))
                 elif address in SHADOW_MASKS:
                     shadow[address] = value & SHADOW_MASKS[address]
                 elif address == ADDR_FORCE_ON:
@@ -458,6 +462,7 @@
         "applies": applies,
         "framed": framed,
         "clip_reads": clip_reads,
+        "clear_requests": clear_requests,
     }
 
 
@@ -638,23 +643,44 @@
 
         main = np.where(live, ((main_q & 0xFFFF) << 16) | (main_i & 0xFFFF), 0)
         peak = np.where(live, ((peak_q & 0xFFFF) << 16) | (peak_i & 0xFFFF), 0)
-        outputs[path] = (live, main, peak, gate, limited, clip_counts(limited > 0, control["edge_reset"]))
+        outputs[path] = (live, main, peak, gate, limited)
     return outputs
 
 
-def clip_counts(clipped, edge_reset):
-    # Count a clipped slot at the datapath edge after the one that loaded it, and clear at every edge in reset
+def clip_counts(clipped, edge_reset, clears):
+    # Count a clipped slot at the datapath edge after the one that loaded it, and clear at every edge in reset.
+    # An edge that applies a clear loads its slot flag in place of adding it.
     counts = np.zeros(len(clipped), dtype=np.int64)
     count = 0
     for edge in range(1, len(clipped)):
+        flag = bool(clipped[edge - 1])
         if edge_reset[edge]:
             count = 0
-        elif clipped[edge - 1]:
+        elif clears[edge]:
+            count = int(flag)
+        elif flag:
             count = min(count + 1, COUNTER_MAX)
         counts[edge] = count
     return counts
 
 
+def clear_edges(control):
+    # A clear requested at an ungated edge applies at the first datapath edge at or after it, and is
+    # pending in the cycles between
+    cycles = control["cycles"]
+    edge_clock = control["edge_clock"]
+    clears = np.zeros((2, edge_clock.size), dtype=bool)
+    pending = np.zeros((2, cycles), dtype=bool)
+    for cycle, path in control["clear_requests"]:
+        edge = int(np.searchsorted(edge_clock, cycle, side="left"))
+        if edge < edge_clock.size:
+            clears[path, edge] = True
+            pending[path, cycle:edge_clock[edge]] = True
+        else:
+            pending[path, cycle:] = True
+    return clears, pending
+
+
 def hold_at_clock(control, per_edge):
     cycles = control["cycles"]
     edge_clock = control["edge_clock"]
@@ -666,20 +692,26 @@
 def run(stim, weights="flat", **options):
     control = run_control(stim, **options)
     outputs = run_datapath(stim, control, weights)
-    clips = [hold_at_clock(control, outputs[path][5]) for path in range(2)]
-
-    # Run the control again to take the counts into CLIPS reads. Nothing that it
-    # hands to the datapath depends on them, so the datapath result stands.
+    clears, pending = clear_edges(control)
+    clips = [hold_at_clock(control, clip_counts(outputs[path][4] > 0, control["edge_reset"], clears[path]))
+             for path in range(2)]
+
+    # Run the control again to take the counts into CLIPS reads. Nothing that it hands to the datapath
+    # depends on them, nor do the accepted reads that clear them, so the datapath result and the clears
+    # stand. A read taken while its path's clear is pending returns zero.
     if control["clip_reads"]:
-        control = run_control(stim, clip_count=lambda path, cycle: int(clips[path][cycle]), **options)
+        def clip_count(path, cycle):
+            return 0 if pending[path][cycle] else int(clips[path][cycle])
+        control = run_control(stim, clip_count=clip_count, **options)
     result = {"control": control}
     for path in range(2):
-        live, main, peak, gate, limited, _ = outputs[path]
+        live, main, peak, gate, limited = outputs[path]
         result["valid%d" % path] = hold_at_clock(control, live.astype(np.int64))
         result["main%d" % path] = hold_at_clock(control, main)
         result["peak%d" % path] = hold_at_clock(control, peak)
         result["gate%d" % path] = gate
         result["limited%d" % path] = limited
         result["clips%d" % path] = clips[path]
+        result["clear_pending%d" % path] = pending[path]
     result["tuser"] = hold_at_clock(control, control["edge_tuser"])
     return result
diff -ru -x __pycache__ a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py	2026-12-26 12:07:20.295470366 +0000
+++ b/model/scenarios.py	2026-12-26 12:15:11.787279737 +0000
@@ -1534,9 +1534,10 @@
     return first - 120, action
 
 
-def read_clips(stim, reads, cycle, path, view=0, force_valid=True):
-    crc = stim.read(cycle, view | CLIPS[path], None, force_valid)
-    reads.append((len(stim.expected_reads) - 1, crc, path))
+def read_clips(stim, reads, cycle, path, view=0, force_valid=True, dropped=False, lost=False):
+    # A dropped read is refused by the full queue; a lost one is taken, but a reset empties the queue first
+    crc = stim.read(cycle, view | CLIPS[path], None, force_valid, dropped or lost)
+    reads.append((len(stim.expected_reads) - 1, crc, path, not dropped))
     return crc
 
 
@@ -1562,15 +1563,25 @@
     return (release + FRAME_RATIO - 1) // FRAME_RATIO * FRAME_RATIO + 2 * FRAME_RATIO
 
 
-def clips_due(result, path, limited, cycle):
-    # Slots built to clip and counted by the last datapath edge at or before cycle, since the last reset.
+def last_edge(result, cycle):
+    return int(np.searchsorted(result["control"]["edge_clock"], cycle, side="right")) - 1
+
+
+def epoch_start(result, cycle):
+    # First datapath edge after the last edge in reset at or before cycle
+    resets = np.nonzero(result["control"]["edge_reset"][:last_edge(result, cycle) + 1])[0]
+    return int(resets[-1]) + 1 if resets.size else 0
+
+
+def clips_due(result, path, limited, cycle, since=0):
+    # Slots built to clip and counted at datapath edges from cycle since to cycle, after the last reset.
     # A slot taken at datapath edge k leaves at k + LATENCY and is counted at the edge after.
     control = result["control"]
     edge_clock = control["edge_clock"]
-    last = int(np.searchsorted(edge_clock, cycle, side="right")) - 1
-    resets = np.nonzero(control["edge_reset"][:last + 1])[0]
-    first = int(resets[-1]) + 1 if resets.size else 0
+    last = last_edge(result, cycle)
+    first = epoch_start(result, cycle)
     taken = first + np.nonzero(control["slot_valid"][path][first:max(first, last - LATENCY)])[0]
+    taken = taken[edge_clock[taken + LATENCY + 1] >= since]
     return min(int((limited[path][edge_clock[taken]] > 0).sum()), COUNTER_MAX)
 
 
@@ -1586,17 +1597,62 @@
             stim.name, path, edge_clock[x[wrong[0]]], result["limited%d" % path][x[wrong[0]]], want[wrong[0]])
 
 
+def check_once(stim, result, limited, reads, lost):
+    # The model's responses and the count left at the end of each reset's span add up to the slots
+    # built to clip in that span, so each one is in exactly one read. A lost response counts with the
+    # value that its read took.
+    control = result["control"]
+    answered = [number for number, entry in enumerate(stim.expected_reads) if not entry[2]]
+    values = {number: int.from_bytes(bytes(body[2:6]), "big")
+              for number, (_, body) in zip(answered, control["responses"])}
+    values.update(lost)
+    edge_reset = control["edge_reset"]
+    starts = np.nonzero(edge_reset[1:] & ~edge_reset[:-1])[0] + 1
+    ends = [control["edge_clock"][edge] - 1 for edge in starts] + [stim.cycles - 1]
+    for path in range(2):
+        for end in ends:
+            if last_edge(result, end) < 0:
+                continue
+            first = epoch_start(result, end)
+            reported = sum(values[number] for number, crc, read_path, _ in reads
+                           if read_path == path and number in values and last_edge(result, crc + 1) >= first
+                           and crc + 1 <= end)
+            left = 0 if result["clear_pending%d" % path][end] else int(result["clips%d" % path][end])
+            total = clips_due(result, path, limited, end)
+            assert total < COUNTER_MAX, "%s: path %d saturates" % (stim.name, path)
+            assert reported + left == total, "%s: path %d reports %d and keeps %d of %d clipped slots by %d" % (
+                stim.name, path, reported, left, total, end)
+
+
 def finish_clips(stim, limited, reads):
-    # Expect every CLIPS read to count the slots built to clip, and hold the model to the same count
+    # Expect every accepted CLIPS read to report the slots counted since the previous accepted read of
+    # its path cleared the count, and hold the model to the same count
     stim, result = finish(stim)
     check_limited(stim, result, limited)
-    for number, crc, path in reads:
-        address = stim.expected_reads[number][0]
-        stim.expected_reads[number] = (address, clips_due(result, path, limited, crc + 1), False)
+    since = [0, 0]
+    clears = [[], []]
+    lost = {}
+    for number, crc, path, accepted in sorted(reads, key=lambda read: read[1]):
+        if not accepted:
+            continue
+        address, _, dropped = stim.expected_reads[number]
+        value = clips_due(result, path, limited, crc + 1, since[path])
+        if dropped:
+            lost[number] = value
+        else:
+            stim.expected_reads[number] = (address, value, False)
+        since[path] = crc + 2
+        clears[path].append(crc + 2)
+
+    # The counter restarts at the first datapath edge at or after each clear
+    edge_clock = result["control"]["edge_clock"]
     for path in range(2):
         for cycle in range(0, stim.cycles, 37):
-            due = clips_due(result, path, limited, cycle)
+            applied = [clear for clear in clears[path] if last_edge(result, cycle) >= 0
+                       and edge_clock[last_edge(result, cycle)] >= clear]
+            due = clips_due(result, path, limited, cycle, max(applied, default=0))
             assert result["clips%d" % path][cycle] == due, (stim.name, path, cycle, due)
+    check_once(stim, result, limited, reads, lost)
     return stim, result
 
 
@@ -1716,11 +1772,13 @@
     assert place(events) + 100 < stim.cycles
     stim, result = finish_clips(stim, limited, reads)
 
-    # Each path counts while the other holds, and nothing moves while the clock is stopped for the
+    # Each path clips while the other is quiet, and nothing moves while the clock is stopped for the
     # reads at 3900 and 4200
-    clips = [result["clips0"], result["clips1"]]
-    assert clips[1][1000 + LATENCY] == 0 and clips[0][1000 + LATENCY] > 100
-    assert clips[0][1000 + LATENCY + 1] == clips[0][1800 + LATENCY] and clips[1][1800 + LATENCY] > 100
+    def clipped(path, start, stop):
+        return clips_due(result, path, limited, stop, start)
+
+    assert clipped(1, 0, 1000 + LATENCY) == 0 and clipped(0, 0, 1000 + LATENCY) > 100
+    assert clipped(0, 1001 + LATENCY, 1800 + LATENCY) == 0 and clipped(1, 0, 1800 + LATENCY) > 100
     gate = result["control"]["gate_pass"]
     assert not gate[3900:4400].any() and gate[:3700].all()
     return stim, result
@@ -1735,23 +1793,35 @@
     reads = []
     quiet(stim, rng, q, stim.cycles)
     loud(stim, rng, limited, 0, 300, 1300, "i", MAIN_I, share=0.3)
+    loud(stim, rng, limited, 1, 300, 1300, "q", MAIN_Q, share=0.2)
 
-    # Revision 1 with the three passes that the derivative builds
-    assert ID_VALUE == 0x5042_5313
+    # Revision 2 with the three passes that the derivative builds
+    assert ID_VALUE == 0x5042_5323
     cycle = stim.read(q + 1, ADDR_ID, ID_VALUE)
     cycle = stim.read(cycle + 2, ACTIVE_VIEW | ADDR_ID, ID_VALUE)
     cycle = read_clips(stim, reads, cycle + 2, 0)
-    cycle = stim.configure(cycle + 2, 0, clip_gains("main", 0))
+    cycle = read_clips(stim, reads, cycle + 2, 1)
+    for path in range(2):
+        cycle = stim.configure(cycle + 2, path, clip_gains("main", path))
     stim.apply(cycle + 2)
 
-    # Path offsets beside CLIPS stay unmapped
+    # Path offsets beside CLIPS stay unmapped, and neither they nor offset 0xC outside the paths clear a count
     cycle = 1200
     for base in PATH_BASE:
         for offset in list(range(OFFSET_PASS + PASSES, OFFSET_CLIPS)) + list(range(OFFSET_CLIPS + 1, 0x10)):
             cycle = stim.read(cycle + 8, base + offset, 0)
             cycle = stim.read(cycle + 8, ACTIVE_VIEW | (base + offset), 0)
+    for address in (0x0C, 0x2C, 0x4C, 0x5C, 0x7C, 0xAC, 0xDC):
+        cycle = stim.read(cycle + 2, address, 0)
 
-    # Writes to CLIPS are ignored
+    # A CLIPS read with a bad CRC is dropped and clears nothing
+    body = [READ_HEADER, CLIPS[0], 0x5A, 0xA1, 0xA2, 0x00]
+    cycle = stim.send(cycle + 2, body + [pbs_model.crc8(body) ^ 0x01])
+    body[1] = ACTIVE_VIEW | CLIPS[1]
+    cycle = stim.send(cycle + 2, body + [pbs_model.crc8(body) ^ 0x80])
+    cycle = stim.read(cycle + 2, ADDR_CRC_ERRORS, 2)
+
+    # Writes to CLIPS are ignored and clear nothing
     cycle = read_clips(stim, reads, max(cycle + 8, 2000), 0)
     cycle = stim.write(cycle + 2, CLIPS[0], 0)
     cycle = stim.write(cycle + 2, ACTIVE_VIEW | CLIPS[0], 0)
@@ -1762,7 +1832,11 @@
     cycle = read_clips(stim, reads, cycle + 8, 1, ACTIVE_VIEW)
     stim.read(cycle + 8, ADDR_ID, ID_VALUE)
     stim, result = finish_clips(stim, limited, reads)
-    assert 0 < result["clips0"][2000] < result["clips0"][-1] and result["clips1"].max() == 0
+
+    # Both paths clip across the unmapped reads and the writes
+    for path in range(2):
+        assert clips_due(result, path, limited, 1900, 1400) > 20
+        assert clips_due(result, path, limited, 2300, 2000) > 20
     return stim, result
 
 
@@ -1827,9 +1901,12 @@
     assert place(events) + 100 < stim.cycles
     stim, result = finish_clips(stim, limited, reads)
 
-    # The count held through the clk_frm resets and the restart, cleared at the clk_dfe reset
+    # Slots clip across the clk_frm resets and the restart, and the count clears at the clk_dfe reset
+    def clipped(cycle):
+        return clips_due(result, 0, limited, cycle)
+
+    assert clipped(1602) < clipped(1700) and clipped(1990) < clipped(2400) and clipped(reset - 1) > 100
     clips = result["clips0"]
-    assert clips[1602] < clips[1700] and clips[1990] < clips[2400] and clips[reset - 1] > 100
     assert result["limited0"][reset - 1] and clips[reset + RESET_DFE_MIN:reset + RESET_DFE_MIN + LATENCY].max() == 0
     slot_valid = result["control"]["slot_valid"][0]
     assert result["control"]["gate_pass"][:5500].all() and not result["control"]["gate_pass"][6800]
@@ -1907,8 +1984,9 @@
     for path in range(2):
         clips = result["clips%d" % path]
         first = 2000 + RESET_DFE_MIN + 2
-        assert clips[2000 - 1] > 100 and clips[first + LATENCY] == 0 and clips[first + LATENCY + 1] == 1
-        assert clips[3502] < clips[frm_leaves(3503 + RESET_FRM_MIN * FRAME_RATIO)]
+        assert clips_due(result, path, limited, 2000 - 1) > 100
+        assert clips[first + LATENCY] == 0 and clips[first + LATENCY + 1] == 1
+        assert clips_due(result, path, limited, frm_leaves(3503 + RESET_FRM_MIN * FRAME_RATIO), 3502) > 0
     assert result["control"]["restart"][0][apply_crc + 2 + 12]
     return stim, result
 
@@ -1927,10 +2005,12 @@
     cycle = stim.configure(cycle + 2, 1, dict(FULL_GATE, **clip_gains("peak", 1)))
     stim.apply(cycle + 2)
 
-    # Clipped slots counted at c, c + 1 or c + 2 around a read whose CRC byte is sampled at c, for each value
+    # Clipped slots counted at c to c + 3 around a read whose CRC byte is sampled at c, for each value
     cases = [(0, "i", MAIN_I, (0,)), (1, "q", PEAK_I, (0,)), (0, "q", MAIN_Q, (1,)), (1, "i", PEAK_Q, (1,)),
              (0, "i", MAIN_I, (-1, 1)), (1, "q", PEAK_I, (-1, 1)), (0, "q", MAIN_Q, (0,)), (1, "i", PEAK_Q, (0,)),
-             (0, "i", MAIN_I, (-1, 0, 1)), (1, "i", PEAK_Q, (-1, 0, 1))]
+             (0, "i", MAIN_I, (-1, 0, 1)), (1, "i", PEAK_Q, (-1, 0, 1)), (0, "q", MAIN_Q, (2,)),
+             (1, "q", PEAK_I, (2,)), (0, "i", MAIN_I, (1, 2)), (1, "i", PEAK_Q, (1, 2)), (0, "q", MAIN_Q, (0, 2)),
+             (1, "q", PEAK_I, (0, 2)), (0, "i", MAIN_I, (-1, 0, 1, 2)), (1, "i", PEAK_Q, (-1, 0, 1, 2))]
     meets = []
     cycle = 1500
     for path, part, bit, offsets in cases:
@@ -1955,11 +2035,213 @@
         read_clips(stim, reads, 3300, path)
     stim, result = finish_clips(stim, limited, reads)
 
-    # A count at c + 1 is in the read, a count at c + 2 is not
+    # A count at c + 1 is in the read, and the counter restarts at c + 2 from that edge's slot flag
     for path, crc, offsets in meets:
         clips = result["clips%d" % path]
         assert clips[crc + 1] - clips[crc] == (1 if 0 in offsets else 0), (path, crc)
-        assert clips[crc + 2] - clips[crc + 1] == (1 if 1 in offsets else 0), (path, crc)
+        assert clips[crc + 2] == (1 if 1 in offsets else 0), (path, crc)
+        assert clips[crc + 3] == (1 if 1 in offsets else 0) + (1 if 2 in offsets else 0), (path, crc)
+    return stim, result
+
+
+def clip_setup(stim, rng, limited, start, stop):
+    # Clipping gains on both paths, and DRAIN 0 so that an uplink strobe starts discarding at once
+    quiet(stim, rng, start, stim.cycles)
+    loud_both(stim, rng, limited, 200, stop)
+    cycle = stim.configure(start, 0, clip_gains("main", 0))
+    cycle = stim.configure(cycle + 2, 1, clip_gains("main", 1))
+    cycle = stim.apply(cycle + 2)
+    cycle = stim.write(cycle + 2, ADDR_DRAIN, 0)
+    assert cycle < 200
+    return cycle
+
+
+def loud_both(stim, rng, limited, start, stop):
+    loud(stim, rng, limited, 0, start, stop, "i", MAIN_I, share=0.3)
+    loud(stim, rng, limited, 1, start, stop, "q", MAIN_Q, share=0.2)
+
+
+def next_frame(cycle):
+    return (cycle + FRAME_RATIO - 1) // FRAME_RATIO * FRAME_RATIO
+
+
+def uplink_close(stim, strobe):
+    # With DRAIN 0 the last sample taken is the strobe's own, and the gate closes at the clk_frm edge after
+    # it has left
+    stim.slot(strobe, 0)
+    close = closed_after(finish(stim)[1], strobe)
+    assert close == strobe + LATENCY + 8, close
+    return close
+
+
+@test
+def clips_gate():
+    rng = np.random.default_rng(1809)
+    stim = Stimulus("clips_gate", 7100)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    clip_setup(stim, rng, limited, q + 2, 1500)
+    cycle = 1250
+    for path, view in ((0, 0), (1, 0), (0, ACTIVE_VIEW), (1, ACTIVE_VIEW)):
+        cycle = read_clips(stim, reads, cycle + 2, path, view)
+
+    # A read whose CRC byte is sampled at the last datapath edge, then two while the gate is closed
+    close = uplink_close(stim, 1500)
+    last_crc = read_clips(stim, reads, close - 1 - 6, 0)
+    assert last_crc == close - 1
+    crc = read_clips(stim, reads, close + 20, 0)
+    path1_crc = read_clips(stim, reads, crc + 2, 1)
+
+    # A read whose value is taken after the opening edge
+    transmit = next_frame(close + 100)
+    stim.slot(transmit, 1)
+    opening = transmit + 1
+    loud_both(stim, rng, limited, transmit + 1, transmit + LATENCY + 400)
+    across_crc = read_clips(stim, reads, opening - 1 - 6, 0)
+    assert across_crc + 1 == opening
+
+    # Reads with the clock running
+    cycle = transmit + LATENCY + 150
+    for path, view in ((0, 0), (1, ACTIVE_VIEW), (0, ACTIVE_VIEW)):
+        cycle = read_clips(stim, reads, cycle + 2, path, view)
+
+    # Five reads while the gate is closed: the fifth is dropped and leaves path 0 counting
+    second_close = uplink_close(stim, next_frame(transmit + LATENCY + 400))
+    crc = read_clips(stim, reads, second_close + 10, 1)
+    crc = read_clips(stim, reads, crc + 2, 1, ACTIVE_VIEW)
+    crc = stim.read(crc + 2, ADDR_ID, ID_VALUE)
+    crc = read_clips(stim, reads, crc + 2, 1)
+    crc = read_clips(stim, reads, crc + 2, 0, dropped=True)
+
+    # A restart with path 1's clear pending opens the gate for the refill, and a read in it is dropped
+    cycle = stim.write_path(crc + 2, 0, OFFSET_LEAD, 12)
+    apply_edge = stim.apply(cycle + 2) + 2
+    read_clips(stim, reads, apply_edge + 40, 0, ACTIVE_VIEW, dropped=True)
+    refill_close = closed_after(finish(stim)[1], apply_edge + 1)
+    assert opened_after(finish(stim)[1], second_close) == apply_edge + 1
+
+    # Next transmit slot: path 0 reports every slot since its last accepted read
+    last_transmit = next_frame(refill_close + 50)
+    stim.slot(last_transmit, 1)
+    loud_both(stim, rng, limited, last_transmit + 1, stim.cycles)
+    cycle = last_transmit + LATENCY + 150
+    for path, view in ((0, 0), (1, 0), (1, ACTIVE_VIEW), (0, ACTIVE_VIEW)):
+        cycle = read_clips(stim, reads, cycle + 2, path, view)
+    cycle = stim.read(cycle + 2, ADDR_READ_DROPS, 2)
+    assert cycle + 100 < stim.cycles
+    stim, result = finish_clips(stim, limited, reads)
+
+    # The gate stops and starts where the reads were placed, and the counts being cleared were not zero
+    gate = result["control"]["gate_pass"]
+    assert gate[last_crc] and not gate[close:opening].any() and gate[opening]
+    assert not gate[second_close:apply_edge + 1].any() and gate[apply_edge + 1:refill_close].all()
+    assert not gate[refill_close:last_transmit + 1].any()
+    for path, crc in ((0, last_crc), (1, path1_crc)):
+        pending = result["clear_pending%d" % path]
+        assert not pending[crc + 1] and pending[crc + 2:opening].all() and not pending[opening:opening + 20].any()
+    values = {crc: stim.expected_reads[number][1] for number, crc, _, _ in reads}
+    assert values[last_crc] > 20 and values[across_crc] == 0, values
+    return stim, result
+
+
+@test
+def clips_pending():
+    rng = np.random.default_rng(1810)
+    stim = Stimulus("clips_pending", 8400)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    clip_setup(stim, rng, limited, q + 2, 1500)
+    cycle = read_clips(stim, reads, 1350, 0, ACTIVE_VIEW)
+    read_clips(stim, reads, cycle + 2, 1, ACTIVE_VIEW)
+
+    # clk_frm reset with path 0's clear pending. The reset opens the gate at once, at the edge that
+    # takes path 1's request from a read whose value is taken just before it.
+    close = uplink_close(stim, 1500)
+    first_crc = read_clips(stim, reads, close + 10, 0)
+    reset = next_frame(close + 60) + 3
+    loud_both(stim, rng, limited, reset, reset + RESET_FRM_MIN * FRAME_RATIO + 40)
+    crc = read_clips(stim, reads, reset - 2 - 6, 1)
+    assert crc + 2 == reset
+    stim.reset_frm(reset)
+    frm_close = closed_after(finish(stim)[1], reset)
+    read_clips(stim, reads, frm_close + 10, 0, ACTIVE_VIEW)
+    read_clips(stim, reads, frm_close + 30, 1)
+
+    # Transmit slot that sends the responses
+    transmit = next_frame(frm_close + 60)
+    stim.slot(transmit, 1)
+    loud_both(stim, rng, limited, transmit + 1, transmit + LATENCY + 300)
+
+    # clk_dfe reset with path 1's clear pending. It empties the queue, so these responses never leave.
+    second_close = uplink_close(stim, next_frame(transmit + LATENCY + 300))
+    lost_crc = read_clips(stim, reads, second_close + 10, 1, lost=True)
+    crc = read_clips(stim, reads, lost_crc + 2, 0, ACTIVE_VIEW, lost=True)
+    dfe_reset = crc + 30
+    stim.reset_dfe(dfe_reset)
+
+    # Gains again after the reset, and reads that find nothing counted
+    first = dfe_reset + RESET_DFE_MIN + 2
+    cycle = stim.configure(first + 2, 0, clip_gains("main", 0))
+    cycle = stim.configure(cycle + 2, 1, clip_gains("main", 1))
+    cycle = stim.apply(cycle + 2)
+    cycle = read_clips(stim, reads, cycle + 2, 1)
+    read_clips(stim, reads, cycle + 2, 0)
+    refill_close = closed_after(finish(stim)[1], first)
+    last_transmit = next_frame(refill_close + 50)
+    stim.slot(last_transmit, 1)
+    loud_both(stim, rng, limited, last_transmit + 1, stim.cycles)
+    cycle = last_transmit + LATENCY + 150
+    for path, view in ((0, 0), (1, ACTIVE_VIEW), (1, 0), (0, 0)):
+        cycle = read_clips(stim, reads, cycle + 2, path, view)
+    assert cycle + 100 < stim.cycles
+    stim, result = finish_clips(stim, limited, reads)
+
+    # The clk_frm reset opened the gate at its first edge, and samples taken in it were counted
+    gate = result["control"]["gate_pass"]
+    assert not gate[close:reset].any() and gate[reset:frm_close].all()
+    assert result["clear_pending0"][first_crc + 2:reset].all() and not result["clear_pending0"][reset]
+    assert clips_due(result, 0, limited, frm_close, reset) > 5
+    assert not gate[second_close:dfe_reset].any() and result["clear_pending1"][lost_crc + 2:dfe_reset].all()
+    return stim, result
+
+
+@test
+def clips_drop():
+    rng = np.random.default_rng(1811)
+    stim = Stimulus("clips_drop", 3200)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    clip_setup(stim, rng, limited, q + 2, stim.cycles)
+
+    # Four reads wait while no path 0 sample leaves. The fifth is dropped, although the edge that
+    # takes its request starts the first response, and the sixth is queued.
+    start = 1500
+    cycle = read_clips(stim, reads, start, 1)
+    cycle = read_clips(stim, reads, cycle + 2, 0)
+    cycle = read_clips(stim, reads, cycle + 2, 1, ACTIVE_VIEW)
+    cycle = read_clips(stim, reads, cycle + 2, 0, ACTIVE_VIEW)
+    dropped_crc = read_clips(stim, reads, cycle + 2, 1, dropped=True)
+    cycle = read_clips(stim, reads, dropped_crc + 2, 1)
+    stim.silence(0, start - 20 - LATENCY, dropped_crc + 2 - LATENCY)
+    stim.samples(0, dropped_crc + 2 - LATENCY, np.array([30000]), np.array([0]))
+    limited[0, dropped_crc + 2 - LATENCY] = MAIN_I
+
+    # Later reads with the queue free again
+    cycle = stim.read(cycle + 100, ADDR_READ_DROPS, 1)
+    for cycle in range(cycle + 200, stim.cycles - 200, 250):
+        cycle = read_clips(stim, reads, cycle, 0)
+        read_clips(stim, reads, cycle + 2, 1)
+    stim, result = finish_clips(stim, limited, reads)
+
+    # No response started before the edge of the dropped read, and path 1 clipped between the fifth
+    # and the sixth read
+    valid = result["valid0"]
+    assert not valid[reads[0][1]:dropped_crc + 2].any() and valid[dropped_crc + 2]
+    assert result["control"]["responses"][0][0] == dropped_crc + 2
+    assert clips_due(result, 1, limited, dropped_crc + 15, dropped_crc + 2) > 0
     return stim, result
 
 
@@ -2327,8 +2609,8 @@
     (["merges", "sawtooth", "lead_sweep"], None),
     (["reset_dfe", "clips_resets"], None),
     (["reset_frm", "reset_frm_drain", "clips_first_read"], None),
-    (["reset_min"], None),
-    (["toggle", "drive_width", "clips_meet"], None),
-    (["restart", "clips_paths"], None),
+    (["reset_min", "clips_gate"], None),
+    (["toggle", "drive_width", "clips_meet", "clips_pending"], None),
+    (["restart", "clips_paths", "clips_drop"], None),
 ]
 TESTS = {name: TESTS[name] for tests, _ in RUNS for name in tests}
