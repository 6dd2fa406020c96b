diff -ruN a/model/constants.py b/model/constants.py
--- a/model/constants.py
+++ b/model/constants.py
@@ -11,7 +11,7 @@
 RESTART_SKIP = 4
 G_MAX = 1016
 PASSES = 3
-REVISION = 1
+REVISION = 2
 
 # Clocks and queues
 FRAME_RATIO = 10
diff -ruN a/model/pbs_model.py b/model/pbs_model.py
--- a/model/pbs_model.py
+++ b/model/pbs_model.py
@@ -178,6 +178,7 @@
     applies = []
     framed = []
     clip_reads = []
+    clear_requests = []
 
     # Root gate enable
     # rst_dfe_n raises the enable as soon as it falls, so the edge after it may pass only in part.
@@ -360,6 +361,9 @@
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
 
 
@@ -638,23 +643,50 @@
 
         main = np.where(live, ((main_q & 0xFFFF) << 16) | (main_i & 0xFFFF), 0)
         peak = np.where(live, ((peak_q & 0xFFFF) << 16) | (peak_i & 0xFFFF), 0)
-        outputs[path] = (live, main, peak, gate, limited, clip_counts(limited > 0, control["edge_reset"]))
+        outputs[path] = (live, main, peak, gate, limited)
     return outputs
 
 
-def clip_counts(clipped, edge_reset):
-    # Count a clipped slot at the datapath edge after the one that loaded it, and clear at every edge in reset
+def clip_counts(clipped, edge_reset, restarts):
+    # Count a clipped slot at the datapath edge after the one that loaded it, and clear at every edge in reset.
+    # A restarting edge loads its own slot flag in place of adding it, and also the flag of the edge
+    # before it when that edge took the clear request.
     counts = np.zeros(len(clipped), dtype=np.int64)
     count = 0
     for edge in range(1, len(clipped)):
+        flag = int(bool(clipped[edge - 1]))
         if edge_reset[edge]:
             count = 0
-        elif clipped[edge - 1]:
+        elif restarts[edge]:
+            count = flag + (int(bool(clipped[edge - 2])) if restarts[edge] == 2 else 0)
+        elif flag:
             count = min(count + 1, COUNTER_MAX)
         counts[edge] = count
     return counts
 
 
+def clear_edges(control):
+    # A clear requested at edge c + 2 passes a register stage and restarts the counter at the first datapath
+    # edge after c + 2. It is pending from edge c + 2 until that edge. A read whose CRC byte was sampled at an
+    # edge after which its path's clear was pending starts none, so the request looks two edges back. The
+    # restarting edge is marked 2 where edge c + 2 was itself a datapath edge, so that it loads that edge's
+    # flag as well.
+    cycles = control["cycles"]
+    edge_clock = control["edge_clock"]
+    restarts = np.zeros((2, edge_clock.size), dtype=np.int64)
+    pending = np.zeros((2, cycles), dtype=bool)
+    for cycle, path in control["clear_requests"]:
+        if pending[path, cycle - 2]:
+            continue
+        edge = int(np.searchsorted(edge_clock, cycle, side="right"))
+        if edge == edge_clock.size:
+            pending[path, cycle:] = True
+            continue
+        pending[path, cycle:edge_clock[edge]] = True
+        restarts[path, edge] = 2 if edge > 0 and edge_clock[edge - 1] == cycle else 1
+    return restarts, pending
+
+
 def hold_at_clock(control, per_edge):
     cycles = control["cycles"]
     edge_clock = control["edge_clock"]
@@ -666,20 +698,27 @@
 def run(stim, weights="flat", **options):
     control = run_control(stim, **options)
     outputs = run_datapath(stim, control, weights)
-    clips = [hold_at_clock(control, outputs[path][5]) for path in range(2)]
-
-    # Run the control again to take the counts into CLIPS reads. Nothing that it
-    # hands to the datapath depends on them, so the datapath result stands.
+    restarts, pending = clear_edges(control)
+    clips = [hold_at_clock(control, clip_counts(outputs[path][4] > 0, control["edge_reset"], restarts[path]))
+             for path in range(2)]
+
+    # Run the control again to take the counts into CLIPS reads. Nothing that it hands to the datapath
+    # depends on them, nor do the accepted reads that clear them, so the datapath result and the clears
+    # stand. The value is taken after edge c + 1, but the read returns zero if its path's clear was
+    # pending after edge c, where its CRC byte was sampled.
     if control["clip_reads"]:
-        control = run_control(stim, clip_count=lambda path, cycle: int(clips[path][cycle]), **options)
+        def clip_count(path, cycle):
+            return 0 if pending[path][cycle - 1] else int(clips[path][cycle])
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
diff -ruN a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -1537,9 +1537,10 @@
     return first - 120, action
 
 
-def read_clips(stim, reads, cycle, path, view=0, force_valid=True):
-    crc = stim.read(cycle, view | CLIPS[path], None, force_valid)
-    reads.append((len(stim.expected_reads) - 1, crc, path))
+def read_clips(stim, reads, cycle, path, view=0, force_valid=True, dropped=False, lost=False):
+    # A dropped read is refused by the full queue; a lost one is taken, but a reset empties the queue first
+    crc = stim.read(cycle, view | CLIPS[path], None, force_valid, dropped or lost)
+    reads.append((len(stim.expected_reads) - 1, crc, path, not dropped))
     return crc
 
 
@@ -1565,15 +1566,25 @@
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
 
 
@@ -1589,17 +1600,80 @@
             stim.name, path, edge_clock[x[wrong[0]]], result["limited%d" % path][x[wrong[0]]], want[wrong[0]])
 
 
+def first_edge_after(result, cycle):
+    # Clock cycle of the first datapath edge after cycle, or the end of the run if there is none
+    control = result["control"]
+    edge = int(np.searchsorted(control["edge_clock"], cycle, side="right"))
+    return int(control["edge_clock"][edge]) if edge < control["edge_clock"].size else control["cycles"]
+
+
+def check_once(stim, result, limited, reads, lost, clears):
+    # The model's responses and the count left at the end of each reset's span add up to the slots
+    # built to clip in that span, so each one is in exactly one read. A lost response counts with the
+    # value that its read took. While a clear is pending the count still holds that clear's read.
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
+            left = int(result["clips%d" % path][end])
+            held = [number for since, restart, number in clears[path] if since <= end < restart]
+            if held:
+                left -= values[held[0]]
+            total = clips_due(result, path, limited, end)
+            assert total < COUNTER_MAX, "%s: path %d saturates" % (stim.name, path)
+            assert reported + left == total, "%s: path %d reports %d and keeps %d of %d clipped slots by %d" % (
+                stim.name, path, reported, left, total, end)
+
+
 def finish_clips(stim, limited, reads):
-    # Expect every CLIPS read to count the slots built to clip, and hold the model to the same count
+    # Expect every accepted CLIPS read to report the slots counted from edge c + 2 of the last read of its
+    # path that cleared, or zero if that read's clear was pending after the edge that sampled this read's
+    # CRC byte, and hold the model to the same count
     stim, result = finish(stim)
     check_limited(stim, result, limited)
-    for number, crc, path in reads:
-        address = stim.expected_reads[number][0]
-        stim.expected_reads[number] = (address, clips_due(result, path, limited, crc + 1), False)
+    clears = [[], []]
+    lost = {}
+    for number, crc, path, accepted in sorted(reads, key=lambda read: read[1]):
+        if not accepted:
+            continue
+        address, _, dropped = stim.expected_reads[number]
+        since, restart, _ = clears[path][-1] if clears[path] else (0, 0, None)
+        if restart > crc:
+            value = 0
+        else:
+            value = clips_due(result, path, limited, crc + 1, since)
+            clears[path].append((crc + 2, first_edge_after(result, crc + 2), number))
+        if dropped:
+            lost[number] = value
+        else:
+            stim.expected_reads[number] = (address, value, False)
+
+    # Each clear is pending from edge c + 2 and restarts the counter at the first datapath edge after it
     for path in range(2):
+        pending = np.zeros(stim.cycles, dtype=bool)
+        for since, restart, _ in clears[path]:
+            pending[since:restart] = True
+        wrong = np.nonzero(result["clear_pending%d" % path] != pending)[0]
+        assert wrong.size == 0, "%s: path %d clear pending %s at %d" % (
+            stim.name, path, not pending[wrong[0]], wrong[0])
         for cycle in range(0, stim.cycles, 37):
-            due = clips_due(result, path, limited, cycle)
+            applied = [since for since, restart, _ in clears[path] if restart <= cycle]
+            due = clips_due(result, path, limited, cycle, max(applied, default=0))
             assert result["clips%d" % path][cycle] == due, (stim.name, path, cycle, due)
+    check_once(stim, result, limited, reads, lost, clears)
+    result["clip_clears"] = clears
     return stim, result
 
 
@@ -1719,11 +1793,13 @@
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
@@ -1738,23 +1814,35 @@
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
+
+    # A CLIPS read with a bad CRC is dropped and clears nothing
+    body = [READ_HEADER, CLIPS[0], 0x5A, 0xA1, 0xA2, 0x00]
+    cycle = stim.send(cycle + 2, body + [pbs_model.crc8(body) ^ 0x01])
+    body[1] = ACTIVE_VIEW | CLIPS[1]
+    cycle = stim.send(cycle + 2, body + [pbs_model.crc8(body) ^ 0x80])
+    cycle = stim.read(cycle + 2, ADDR_CRC_ERRORS, 2)
 
-    # Writes to CLIPS are ignored
+    # Writes to CLIPS are ignored and clear nothing
     cycle = read_clips(stim, reads, max(cycle + 8, 2000), 0)
     cycle = stim.write(cycle + 2, CLIPS[0], 0)
     cycle = stim.write(cycle + 2, ACTIVE_VIEW | CLIPS[0], 0)
@@ -1765,7 +1853,11 @@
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
 
 
@@ -1830,9 +1922,12 @@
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
@@ -1910,8 +2005,9 @@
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
 
@@ -1930,10 +2026,12 @@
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
@@ -1958,11 +2056,327 @@
         read_clips(stim, reads, 3300, path)
     stim, result = finish_clips(stim, limited, reads)
 
-    # A count at c + 1 is in the read, a count at c + 2 is not
-    for path, crc, offsets in meets:
+    # A count at c + 1 is in the read. The counter adds a count at c + 2 as usual, and restarts at c + 3
+    # from the flags of c + 2 and c + 3, which the next read of the path returns.
+    values = {crc: stim.expected_reads[number][1] for number, crc, _, _ in reads}
+    for number, (path, crc, offsets) in enumerate(meets):
         clips = result["clips%d" % path]
+        later = [offset for offset in offsets if offset > 0]
         assert clips[crc + 1] - clips[crc] == (1 if 0 in offsets else 0), (path, crc)
         assert clips[crc + 2] - clips[crc + 1] == (1 if 1 in offsets else 0), (path, crc)
+        assert clips[crc + 3] == len(later), (path, crc)
+        following = [meet for meet in meets[number + 1:] if meet[0] == path][:1]
+        for _, next_crc, next_offsets in following:
+            assert values[next_crc] == len(later) + len([offset for offset in next_offsets if offset <= 0])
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
+def close_on_slot(stim, limited, strobe):
+    # End the transmit slot four edges before an uplink strobe, with a clipped sample on each path, so
+    # that the gate closes at the datapath edge that counts these two slots. Return that edge.
+    last = strobe - 4
+    stim.slot(strobe, 0)
+    for path, (i_part, q_part, bit) in enumerate(((30000, 0, MAIN_I), (0, 30000, MAIN_Q))):
+        stim.silence(path, last, strobe + 1)
+        limited[path, last:strobe + 1] = 0
+        stim.samples(path, last, np.array([i_part]), np.array([q_part]))
+        limited[path, last] = bit
+    final = closed_after(finish(stim)[1], strobe) - 1
+    assert final == last + LATENCY + 1, final
+    return final
+
+
+@test
+def clips_gate():
+    rng = np.random.default_rng(1809)
+    stim = Stimulus("clips_gate", 7700)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    clip_setup(stim, rng, limited, q + 2, 1500)
+    cycle = 1250
+    for path, view in ((0, 0), (1, 0), (0, ACTIVE_VIEW), (1, ACTIVE_VIEW)):
+        cycle = read_clips(stim, reads, cycle + 2, path, view)
+
+    # First stop: edge c + 1 of a path 0 read is the last datapath edge and counts a clipped slot
+    final = close_on_slot(stim, limited, 1500)
+    last_crc = read_clips(stim, reads, final - 1 - 6, 0)
+    assert last_crc + 1 == final
+
+    # Reads while the gate is closed: path 1 clears, and path 0's pending clear returns zero
+    closed_crc = read_clips(stim, reads, final + 20, 1)
+    read_clips(stim, reads, closed_crc + 2, 0, ACTIVE_VIEW)
+
+    # A path 1 read whose CRC byte is sampled at the edge before the opening edge, the fourth in the queue
+    transmit = next_frame(final + 100)
+    stim.slot(transmit, 1)
+    opening = transmit + 1
+    before_crc = read_clips(stim, reads, opening - 1 - 6, 1)
+    assert before_crc + 1 == opening
+    second_strobe = next_frame(opening + 400)
+    loud_both(stim, rng, limited, transmit + 1, second_strobe)
+
+    # Reads with the clock running, once the queue has emptied
+    cycle = transmit + LATENCY + 100
+    for path, view in ((0, 0), (1, ACTIVE_VIEW), (0, ACTIVE_VIEW)):
+        cycle = read_clips(stim, reads, cycle + 2, path, view)
+
+    # Second stop: edge c + 2 of a path 1 read is the last datapath edge and counts a clipped slot, which
+    # the counter adds and the opening edge loads again
+    second_final = close_on_slot(stim, limited, second_strobe)
+    meet_crc = read_clips(stim, reads, second_final - 2 - 6, 1)
+    assert meet_crc + 2 == second_final
+    stopped_crc = read_clips(stim, reads, second_final + 20, 0)
+    read_clips(stim, reads, stopped_crc + 2, 1)
+
+    # A path 1 read whose CRC byte is sampled at the opening edge returns that slot alone
+    second_transmit = next_frame(second_final + 100)
+    stim.slot(second_transmit, 1)
+    second_opening = second_transmit + 1
+    after_crc = read_clips(stim, reads, second_opening - 6, 1)
+    assert after_crc == second_opening
+    third_strobe = next_frame(second_opening + 400)
+    loud_both(stim, rng, limited, second_transmit + 1, third_strobe)
+
+    # Third stop: a path 1 read whose CRC byte is sampled at the last datapath edge, then four reads while
+    # the gate is closed. The fourth is the fifth in the queue, so it is dropped and leaves path 0 counting.
+    third_close = uplink_close(stim, third_strobe)
+    edge_crc = read_clips(stim, reads, third_close - 1 - 6, 1)
+    assert edge_crc + 1 == third_close
+    crc = read_clips(stim, reads, third_close + 10, 1, ACTIVE_VIEW)
+    crc = stim.read(crc + 2, ADDR_ID, ID_VALUE)
+    crc = read_clips(stim, reads, crc + 2, 1)
+    crc = read_clips(stim, reads, crc + 2, 0, dropped=True)
+
+    # A restart with path 1's clear pending opens the gate for the refill, and a read in it is dropped
+    cycle = stim.write_path(crc + 2, 0, OFFSET_LEAD, 12)
+    apply_edge = stim.apply(cycle + 2) + 2
+    read_clips(stim, reads, apply_edge + 40, 0, ACTIVE_VIEW, dropped=True)
+    refill_close = closed_after(finish(stim)[1], apply_edge + 1)
+    assert opened_after(finish(stim)[1], third_close) == apply_edge + 1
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
+    # The gate stops and starts where the reads were placed
+    gate = result["control"]["gate_pass"]
+    assert gate[final] and not gate[final + 1:opening].any() and gate[opening]
+    assert gate[second_final] and not gate[second_final + 1:second_opening].any() and gate[second_opening]
+    assert gate[edge_crc] and not gate[third_close:apply_edge + 1].any() and gate[apply_edge + 1:refill_close].all()
+    assert not gate[refill_close:last_transmit + 1].any()
+
+    # The last datapath edge of each stop counts a clipped slot, and each clear is pending until the
+    # first datapath edge after its edge c + 2
+    clips = [result["clips0"], result["clips1"]]
+    assert clips[0][final] == clips[0][final - 1] + 1 and clips[1][second_final] == clips[1][second_final - 1] + 1
+    for path, crc, restart in ((0, last_crc, opening), (1, closed_crc, opening), (1, meet_crc, second_opening),
+                               (0, stopped_crc, second_opening), (1, edge_crc, apply_edge + 1)):
+        pending = result["clear_pending%d" % path]
+        assert not pending[crc + 1] and pending[crc + 2:restart].all() and not pending[restart], (path, crc)
+    assert clips[1][second_opening] == 1
+
+    # Read values: the count at a stop, zero while a clear is pending, and the restart's load
+    values = {crc: stim.expected_reads[number][1] for number, crc, _, _ in reads}
+    assert min(values[last_crc], values[closed_crc], values[meet_crc], values[stopped_crc]) > 20, values
+    assert values[before_crc] == 0 and values[after_crc] == 1, values
+    return stim, result
+
+
+@test
+def clips_opening():
+    rng = np.random.default_rng(1812)
+    stim = Stimulus("clips_opening", 7000)
+    q = stim.power_up(tx=1)
+    limited = np.zeros((2, stim.cycles), dtype=np.int64)
+    reads = []
+    strobe = next_frame(600)
+    clip_setup(stim, rng, limited, q + 2, strobe)
+    cycle = read_clips(stim, reads, 400, 0)
+    read_clips(stim, reads, cycle + 2, 1, ACTIVE_VIEW)
+
+    # Each path has a read whose CRC byte is sampled at the edge before the opening edge, then one at it
+    stops = []
+    for path, offset in ((0, -1), (1, -1), (0, 0), (1, 0)):
+        other = 1 - path
+
+        # Edge c + 2 of the path's read is the last datapath edge and counts a clipped slot, which the
+        # restart at the opening edge loads again
+        final = close_on_slot(stim, limited, strobe)
+        meet_crc = read_clips(stim, reads, final - 2 - 6, path)
+        assert meet_crc + 2 == final
+        read_clips(stim, reads, final + 20, other, ACTIVE_VIEW)
+
+        # Open the gate so that the boundary read's CRC byte falls where the offset puts it
+        transmit = next_frame(final + 60)
+        stim.slot(transmit, 1)
+        opening = transmit + 1
+        boundary_crc = read_clips(stim, reads, opening + offset - 6, path)
+        assert boundary_crc == opening + offset
+
+        # The path stays quiet, so its next read returns what the restart left, and the other clips
+        strobe = next_frame(opening + 200)
+        loud(stim, rng, limited, other, opening, strobe, "i" if other == 0 else "q",
+             MAIN_I if other == 0 else MAIN_Q, share=0.3)
+        later_crc = read_clips(stim, reads, opening + LATENCY + 40, path, ACTIVE_VIEW)
+        stops.append((path, offset, meet_crc, final, opening, boundary_crc, later_crc))
+
+    # Both paths once more with the clock running
+    cycle = read_clips(stim, reads, later_crc + 20, 0)
+    cycle = read_clips(stim, reads, cycle + 2, 1)
+    assert cycle + 150 < stim.cycles, cycle
+    stim, result = finish_clips(stim, limited, reads)
+
+    # A read at the edge before the opening returns zero and clears nothing, so the next read returns the
+    # restart's load. One at the opening edge returns the load and clears it.
+    gate = result["control"]["gate_pass"]
+    values = {crc: stim.expected_reads[number][1] for number, crc, _, _ in reads}
+    for path, offset, meet_crc, final, opening, boundary_crc, later_crc in stops:
+        assert gate[final] and not gate[final + 1:opening].any() and gate[opening], (path, offset)
+        pending = result["clear_pending%d" % path]
+        assert pending[meet_crc + 2:opening].all() and not pending[opening], (path, offset)
+        assert pending[boundary_crc + 2] == (offset == 0), (path, offset)
+        assert result["clips%d" % path][opening] == 1, (path, offset)
+        expected = (0, 1) if offset < 0 else (1, 0)
+        assert (values[boundary_crc], values[later_crc]) == expected, (path, offset, values)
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
+    # clk_frm reset with path 0's clear pending. The reset opens the gate at the edge after its first
+    # clk_frm edge, which takes path 1's request from a read whose value is taken just before it.
+    close = uplink_close(stim, 1500)
+    first_crc = read_clips(stim, reads, close + 10, 0)
+    reset = next_frame(close + 60) + 3
+    opening = next_frame(reset) + 1
+    loud_both(stim, rng, limited, reset, reset + RESET_FRM_MIN * FRAME_RATIO + 40)
+    crc = read_clips(stim, reads, opening - 2 - 6, 1)
+    assert crc + 2 == opening
+    stim.reset_frm(reset)
+    frm_close = closed_after(finish(stim)[1], opening)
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
+    # The clk_frm reset opened the gate after its first clk_frm edge, and samples taken in it were counted
+    gate = result["control"]["gate_pass"]
+    assert not gate[close:opening].any() and gate[opening:frm_close].all()
+    assert result["clear_pending0"][first_crc + 2:opening].all() and not result["clear_pending0"][opening]
+    assert clips_due(result, 0, limited, frm_close, opening) > 5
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
 
 
@@ -2328,10 +2742,10 @@
     (["latency", "clips_none"], "clip_saturation"),
     (["flags", "clips_values", "threshold_bits"], None),
     (["merges", "sawtooth", "lead_sweep"], None),
-    (["reset_dfe", "clips_resets"], None),
+    (["reset_dfe", "clips_resets", "clips_opening"], None),
     (["reset_frm", "reset_frm_drain", "clips_first_read"], "reset_frm_gate"),
-    (["reset_min"], None),
-    (["toggle", "drive_width", "clips_meet"], None),
-    (["restart", "clips_paths"], None),
+    (["reset_min", "clips_gate"], None),
+    (["toggle", "drive_width", "clips_meet", "clips_pending"], None),
+    (["restart", "clips_paths", "clips_drop"], None),
 ]
 TESTS = {name: TESTS[name] for tests, _ in RUNS for name in tests}
