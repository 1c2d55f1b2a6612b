diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6cb4299..9287cfa 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,7 +18,7 @@ from . import packets
 from .convergence import STEP_SHIFTS, THRESHOLD, TRACK_SHIFT, TRIM_SHIFT, WINDOW
 from .ical_model import (COMPUTE_RESET, FABRIC_RESET, HOST_COMMIT, LATENCY, SNAPSHOT_READ, Event,
                          IcalBlock, package_engines)
-from .loop import LANES
+from .loop import LANE_SHIFT, LANES, TRIM_HELD
 from .stimulus import TRIM_LATENCY, Converter, Mismatch, Tone, carrier_word
 
 MAX_CYCLES = 16384
@@ -430,6 +430,204 @@ def case_reset_fabric(engines):
     return case
 
 
+# ----------------------------------------------------------------------------
+# Range holds
+# ----------------------------------------------------------------------------
+
+class ScheduledConverter:
+    """Converter whose mismatch is replaced from given cycles on."""
+
+    def __init__(self, tones, segments, seed):
+        self.tones = list(tones)
+        self.segments = [(first, Converter(tones, mismatch, seed=seed)) for first, mismatch in segments]
+
+    def samples(self, lane, cycles, codes, noise_key=0):
+        cycles = np.asarray(cycles)
+        values = None
+        for first, converter in self.segments:
+            part = converter.samples(lane, cycles, codes, noise_key)
+            values = part if values is None else np.where(cycles >= first, part, values)
+        return values
+
+
+MISMATCH_FIELDS = ("offset", "gain", "hd2", "hd3")
+
+
+def mismatch_for(j, value):
+    """Converter error that coefficient j cancels at value."""
+    return (-value / 1024, 131072 / (131072 + value) - 1, -value / 2 ** 29, -value / 2 ** 40)[j]
+
+
+def hold_word(coefficients, lanes, trim=False):
+    word = sum(1 << j for j in coefficients) | sum(1 << (LANE_SHIFT + p) for p in lanes)
+    return word | (TRIM_HELD if trim else 0)
+
+
+def saturation_write(value):
+    return packets.write_packet(0x0007, [value])
+
+
+def saturation_read():
+    return packets.read_packet(0x0007, 1)
+
+
+# Lane p carries the mismatch that c_j (j = p mod 4) cancels at RANGE_REST[p],
+# and RANGE_START is the loop settled on it, taken from a 60-update run with
+# RANGE_SHIFTS. A capture listed in RANGE_PLAN gets the mismatch for
+# RANGE_DRIVE instead, which pushes that lane's candidate out of range.
+RANGE_SHIFTS = [5, 18, 16, 14]
+RANGE_AMPLITUDE = 1200
+RANGE_REST = [-123000, 125000, 111000, 116000, 123000, 125000, -111000, 116000]
+RANGE_DRIVE = [300000, 600000, 250000, 350000]
+RANGE_PLAN = [[0], [1], [2], [3], [4, 5], [6, 7]]
+RANGE_START = [
+    [-121642, -42, 3686, -25964],
+    [-8, 119133, 9, -14883],
+    [3398, 4831, 118115, 32042],
+    [-17, 1073, -25, 124762],
+    [121650, -29, -3682, -25941],
+    [1, 119147, 11, -14891],
+    [-3365, 4836, -118099, 32150],
+    [-17, 1051, -15, 124725],
+]
+
+
+def range_mismatch(driven):
+    mismatch = Mismatch()
+    for p in range(LANES):
+        j = p % 4
+        value = RANGE_REST[p]
+        if p in driven:
+            value = RANGE_DRIVE[j] if value > 0 else -RANGE_DRIVE[j]
+        getattr(mismatch, MISMATCH_FIELDS[j])[p] = mismatch_for(j, value)
+    return mismatch
+
+
+def case_range_coef(engines):
+    update = IcalBlock(engines).update_cycles
+    segments = [(0, range_mismatch(()))]
+    for k, lanes in enumerate(RANGE_PLAN):
+        segments.append((k * update, range_mismatch(lanes)))
+        segments.append(((k + 1) * update, range_mismatch(())))
+    converter = ScheduledConverter([Tone(RANGE_AMPLITUDE, GENERAL_CARRIER, 0.3)], segments, 111)
+    config = staged_writes(RANGE_START, [0] * LANES) + packets.write_packet(0x0001, [4])
+    config += settings_writes(carrier_word(GENERAL_CARRIER), 1, RANGE_SHIFTS)
+    post = saturation_read() + saturation_write(0) + saturation_read()
+    post += saturation_write(0xF00C) + saturation_read() + saturation_write(0xFFFFFFFF)
+    end = commit_cycle(engines, len(RANGE_PLAN)) + 200
+    case = Case("range_coef", end + 16, config, converter, always_valid_until(end - 1),
+                post=post + standard_post(), commit_spacing=update)
+
+    def check(result):
+        commits = result.block.commits
+        assert len(commits) == len(RANGE_PLAN)
+        total = 0
+        for commit, lanes in zip(commits, RANGE_PLAN):
+            expected = hold_word({p % 4 for p in lanes}, lanes)
+            assert not commit.report.host and commit.report.holds == expected, (hex(commit.report.holds), lanes)
+            total |= expected
+        assert total == 0xFF0F
+        words = [word for _, word in result.post_responses]
+        registers = words[7:19]
+        assert words[1] == words[3] == total and words[5] == total & ~0xF00C
+        assert registers[2] & 8 and registers[7] == 0
+    case.check = check
+    return case
+
+
+# Lane 3 has the second-order error that c2 = RANGE_DRIVE[2] would cancel,
+# with c2 staged at its upper limit, and lane 5 samples early with its trim
+# accumulator at the upper limit, so both candidates leave the range at every
+# update.
+def edge_converter():
+    mismatch = Mismatch()
+    mismatch.hd2[3] = mismatch_for(2, RANGE_DRIVE[2])
+    mismatch.skew_ps[5] = -30.0
+    return Converter([Tone(RANGE_AMPLITUDE, GENERAL_CARRIER, 0.3)], mismatch, seed=112)
+
+
+def edge_start():
+    coefs = [[0] * 4 for _ in range(LANES)]
+    coefs[3][2] = 131071
+    trims = [0] * LANES
+    trims[5] = 2047
+    return coefs, trims
+
+
+def case_range_mixed(engines):
+    update = IcalBlock(engines).update_cycles
+    coefs, trims = edge_start()
+    config = staged_writes(coefs, trims) + packets.write_packet(0x0001, [4])
+    config += settings_writes(carrier_word(GENERAL_CARRIER), 1 | 8, RANGE_SHIFTS)
+    post = standard_post([saturation_read(), saturation_write(0x0010), saturation_read(),
+                          saturation_write(0xFFFFFFFF), saturation_read()])
+    end = commit_cycle(engines, 2) + 200
+    case = Case("range_mixed", end + 16, config, edge_converter(), always_valid_until(end - 1),
+                post=post, commit_spacing=update)
+
+    def check(result):
+        commits = result.block.commits
+        assert len(commits) == 2
+        for commit in commits:
+            report = commit.report
+            assert report.proposed[2][3] > 131071 and not any(report.applied)
+            assert report.trim_proposed[5] > 2047 and not report.trim_applied
+            assert report.holds == hold_word((), [5], trim=True) == 0x2010
+        words = [word for _, word in result.post_responses]
+        registers = words[1:13]
+        assert registers[2] & 8 and registers[7] == 0x2010
+        assert words[-5] == 0x2010 and words[-3] == 0x2000 and words[-1] == 0
+    case.check = check
+    return case
+
+
+def case_range_host(engines):
+    update = IcalBlock(engines).update_cycles
+    coefs, trims = edge_start()
+    config = staged_writes(coefs, trims) + packets.write_packet(0x0001, [4])
+    config += settings_writes(carrier_word(GENERAL_CARRIER), 1, RANGE_SHIFTS)
+    stage = staged_writes([[0] * 4 for _ in range(LANES)], [0] * LANES)
+    events = [Event(600, HOST_COMMIT, 0, stage)]
+    end = commit_cycle(engines, 2) + 200
+    case = Case("range_host", end + 16, config, edge_converter(), always_valid_until(end - 1),
+                events=events, stage=stage, post=standard_post(), commit_spacing=update)
+
+    def check(result):
+        first, second = result.block.commits
+        assert first.report.host and first.report.holds == hold_word([2], [3, 5], trim=True)
+        assert not second.report.host and second.report.holds == 0
+        registers = [word for _, word in result.post_responses][1:13]
+        assert registers[2] & 8 == 0 and registers[7] == 0
+    case.check = check
+    return case
+
+
+# Lane 5's trim candidate leaves the range at both updates, as in range_mixed,
+# but CONTROL holds the trim step, so only c2's hold by lane 3 is recorded.
+def case_range_trim_hold(engines):
+    update = IcalBlock(engines).update_cycles
+    coefs, trims = edge_start()
+    config = staged_writes(coefs, trims) + packets.write_packet(0x0001, [4])
+    config += settings_writes(carrier_word(GENERAL_CARRIER), 1 | 16, RANGE_SHIFTS)
+    end = commit_cycle(engines, 2) + 200
+    case = Case("range_trim_hold", end + 16, config, edge_converter(), always_valid_until(end - 1),
+                post=standard_post(), commit_spacing=update)
+
+    def check(result):
+        commits = result.block.commits
+        assert len(commits) == 2
+        for commit in commits:
+            report = commit.report
+            assert report.trim_proposed[5] > 2047 and not report.trim_applied
+            assert report.proposed[2][3] > 131071 and report.applied == [True, True, False, True]
+            assert not report.host and report.holds == hold_word([2], [3]) == 0x0804
+        assert result.block.loop.trims == trims
+        registers = [word for _, word in result.post_responses][1:13]
+        assert registers[2] & 8 and registers[7] == 0x0804
+    case.check = check
+    return case
+
+
 BUILDERS = {
     "workload": case_workload,
     "corners": case_corners,
@@ -441,6 +639,10 @@ BUILDERS = {
     "host_commit": case_host_commit,
     "reset_compute": case_reset_compute,
     "reset_fabric": case_reset_fabric,
+    "range_coef": case_range_coef,
+    "range_mixed": case_range_mixed,
+    "range_host": case_range_host,
+    "range_trim_hold": case_range_trim_hold,
 }
 
 
diff --git a/model/ical_model.py b/model/ical_model.py
index 97280e5..8a7a248 100644
--- a/model/ical_model.py
+++ b/model/ical_model.py
@@ -9,12 +9,13 @@ from pathlib import Path
 from . import packets
 from .corrector import correct, snapshot_word
 from .fixed import signed
-from .loop import LANES, Loop
+from .loop import LANES, SATURATION_MASK, Loop
 
 SNAP_WORDS = 256
 LATENCY = 12
 TRIM_STROBE_DELAY = 3
 ID_CODE = 0x1CA1
+REVISION = 1
 
 # Sequencer states in STATUS bits 15:8, modelled only where a case can end
 STATE_CODES = {"stopped": 0, "capture": 3}
@@ -125,6 +126,8 @@ class IcalBlock:
             loop.tracker.shift = self.track_shift
         elif address == 0x0006:
             s.threshold = value & 0x3FFFF
+        elif address == 0x0007:
+            loop.range_holds &= ~value & SATURATION_MASK
         elif address == 0x0008:
             loop.tracker.programmed = value
             loop.tracker.load()
@@ -140,7 +143,7 @@ class IcalBlock:
         loop = self.loop
         s = loop.settings
         if address == 0x0000:
-            return (ID_CODE << 16) | self.engines
+            return (ID_CODE << 16) | (REVISION << 4) | self.engines
         if address == 0x0001:
             return self.control_word()
         if address == 0x0002:
@@ -159,6 +162,8 @@ class IcalBlock:
             return self.track_shift
         if address == 0x0006:
             return s.threshold
+        if address == 0x0007:
+            return loop.range_holds
         if address == 0x0008:
             return loop.tracker.programmed
         if address == 0x0009:
diff --git a/model/loop.py b/model/loop.py
index 7961ed6..ae6271d 100644
--- a/model/loop.py
+++ b/model/loop.py
@@ -5,10 +5,16 @@
 from dataclasses import dataclass, field
 
 from . import binset, combiner, stepper, tile
+from .fixed import in_range
 from .tracker import Tracker
 
 LANES = 8
 
+# SATURATION fields
+TRIM_HELD = 1 << 4
+LANE_SHIFT = 8
+SATURATION_MASK = 0xFF1F
+
 
 @dataclass
 class Settings:
@@ -31,6 +37,13 @@ class UpdateReport:
     applied: list
     trim_applied: bool
     host: bool
+    holds: int
+    proposed: list
+    trim_proposed: list
+
+
+def outside_lanes(proposed, bits):
+    return sum(1 << (LANE_SHIFT + p) for p, value in enumerate(proposed) if not in_range(value, bits))
 
 
 class Loop:
@@ -47,6 +60,7 @@ class Loop:
         self.ready = False
         self.host_pending = False
         self.saturation = False
+        self.range_holds = 0
         self.active = self.bin_set(0)
         self.pending = self.active
 
@@ -84,40 +98,47 @@ class Loop:
         magnitude = combiner.magnitude(mean)
         strong = magnitude >= settings.threshold
         rotation = self.update_count % LANES
+        holds = 0
 
         # Coefficient steps
         steps = [tile.steps(errors[p], lane_results[p][1], settings.step_shift) for p in range(LANES)]
         applied = [False] * 4
         new_coefs = [list(row) for row in self.coefs]
+        coef_proposed = []
         for j in range(4):
             changes = stepper.distribute([steps[p][j] for p in range(LANES)], rotation)
             proposed, inside = stepper.candidates([self.coefs[p][j] for p in range(LANES)], changes, 18)
+            coef_proposed.append(proposed)
             if strong and not settings.coefficient_hold:
                 if inside:
                     applied[j] = True
                     for p in range(LANES):
                         new_coefs[p][j] = proposed[p]
-                elif not self.host_pending:
-                    self.saturation = True
+                else:
+                    holds |= (1 << j) | outside_lanes(proposed, 18)
 
         # Trim steps
         trim_steps = combiner.trim_steps(deviations, mean, settings.trim_shift, settings.polarity)
         changes = stepper.distribute(trim_steps, rotation)
         proposed, inside = stepper.candidates(self.trims, changes, 12)
+        trim_proposed = proposed
         trim_applied = False
         new_trims = list(self.trims)
         if strong and not settings.trim_hold:
             if inside:
                 trim_applied = True
                 new_trims = proposed
-            elif not self.host_pending:
-                self.saturation = True
+            else:
+                holds |= TRIM_HELD | outside_lanes(proposed, 12)
 
         # Commit
         host = self.host_pending
         if host:
             self.host_commit()
         else:
+            if holds:
+                self.saturation = True
+                self.range_holds |= holds
             self.coefs = new_coefs
             self.trims = new_trims
             self.update_count = (self.update_count + 1) & 0xFFFF
@@ -127,4 +148,5 @@ class Loop:
         self.tracker.update(mean, capture_distance, strong and not settings.track_hold)
         self.pending = self.bin_set(self.tracker.estimate)
         self.lock = strong and not self.tracker.clamped
-        return UpdateReport(magnitude, mean, steps, trim_steps, applied, trim_applied, host)
+        return UpdateReport(magnitude, mean, steps, trim_steps, applied, trim_applied, host, holds,
+                            coef_proposed, trim_proposed)
