--- a/model/embarras_lin_model.py
+++ b/model/embarras_lin_model.py
@@ -15,12 +15,15 @@
 HISTORY_DEPTH  = 32
 SAMPLE_LATENCY = 4
 TX_LATENCY     = 2
+COUNT_LATENCY  = 5
+COUNT_LIMIT    = 65535
 
 CONTROL   = 0x00
 DELAY     = 0x01
 AMPLITUDE = 0x02
 STEP      = 0x03
 SEED      = 0x04
+SATURATED = 0x05
 
 REGISTER_RANGE = {
     CONTROL:   (0, 1),
@@ -28,6 +31,7 @@
     AMPLITUDE: (0, 32767),
     STEP:      (0, 15),
     SEED:      (1, 2**31 - 1),
+    SATURATED: (0, 0),
 }
 
 REGISTER_WRITE = 0x1
@@ -47,7 +51,7 @@
 
 
 def reset_registers():
-    return {CONTROL: 1, DELAY: 8, AMPLITUDE: 0, STEP: 8}
+    return {CONTROL: 1, DELAY: 8, AMPLITUDE: 0, STEP: 8, SATURATED: 0}
 
 
 # -----------------------------------------------------------------------------
@@ -118,8 +122,12 @@
     return (slope * fraction + 128) >> 8
 
 
+def interpolation_sum(offset, slope, fraction, amplitude, dither):
+    return offset + rounded_step(slope, fraction) - amplitude * dither
+
+
 def interpolate(offset, slope, fraction, amplitude, dither):
-    return sat16(offset + rounded_step(slope, fraction) - amplitude * dither)
+    return sat16(interpolation_sum(offset, slope, fraction, amplitude, dither))
 
 
 # -----------------------------------------------------------------------------
@@ -171,6 +179,7 @@
     valid:    bool
     adapts:   bool
     y:        int = 0
+    clipped:  bool = False
 
 
 class Lane:
@@ -246,8 +255,17 @@
         sample = self.in_flight.get(cycle - 2)
         if sample is not None and sample.valid:
             word = self.words[sample.segment]
-            sample.y = interpolate(word.offset, word.slope, sample.fraction,
-                                   self.registers[AMPLITUDE], sample.dither)
+            total = interpolation_sum(word.offset, word.slope, sample.fraction,
+                                      self.registers[AMPLITUDE], sample.dither)
+            sample.y = sat16(total)
+            sample.clipped = sample.y != total
+
+        # count sample t = cycle - 4, seen from t + 5
+        # A clear stamped cycle + 1 executes after this increment and drops it,
+        # which is how the clear wins over the sample of S - 5.
+        sample = self.in_flight.get(cycle + 1 - COUNT_LATENCY)
+        if sample is not None and sample.clipped:
+            self.registers[SATURATED] = min(self.registers[SATURATED] + 1, COUNT_LIMIT)
 
         # adapt sample t = cycle - 7, write register in t + 8
         # The write of sample t - 1 is held in this cycle, so the word read here
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -287,7 +287,7 @@
     assert driver.read(1, model.AMPLITUDE).data == 0
     assert driver.read(1, model.STEP).data == 8
     assert driver.read(1, model.SEED).data == 0x1ACE0001 + 1
-    assert driver.read(1, 0x05).status == model.RANGE
+    assert driver.read(1, 0x06).status == model.RANGE
 
     accepted = [(model.DELAY, 8), (model.DELAY, 31), (model.AMPLITUDE, 32767),
                 (model.STEP, 15), (model.STEP, 0), (model.SEED, 0x7FFFFFFF), (model.CONTROL, 0)]
@@ -598,6 +598,169 @@
 
 
 # -----------------------------------------------------------------------------
+# Saturation count
+# -----------------------------------------------------------------------------
+
+# At fraction 255, segment 1 sums to 32767 + 4079 and clips, segment 2 lands
+# on 32767 and segment 3 on -32768 exactly, and neither of those clips.
+LIMIT_WORDS = {1: Word(offset=32767, slope=4095), 2: Word(offset=32767), 3: Word(offset=-32768)}
+
+
+def saturated(driver, phase):
+    response = driver.read(phase, model.SATURATED)
+    assert (response.status, response.stamp) == (model.OK, driver.block.cycle & 0xFFFF)
+    return response.data
+
+
+def clipping_tables():
+    return [[Word(offset=32767, slope=4095)] * 64 for _ in range(model.PHASES)]
+
+
+def clip_all():
+    return {phase: code(phase, 255) for phase in range(model.PHASES)}
+
+
+def test_saturated_counts_clipped_samples_from_t_plus_5():
+    driver = Driver(table_with(3, LIMIT_WORDS))
+    segments = [1, 2, 1, 0, 3, 1, 1, 2, 0, 1] * 4 + [0] * 6
+    counts = []
+    for segment in segments:
+        counts.append(saturated(driver, 3))
+        assert saturated(driver, 4) == 0
+        driver.tick({3: code(segment, 255)})
+
+    # sample 0 is not valid, so its clip never counts
+    clipped = [t for t, segment in enumerate(segments) if segment == 1 and t >= 1]
+    for cycle, count in enumerate(counts):
+        assert count == sum(1 for t in clipped if t <= cycle - 5)
+    assert counts[-1] == 19
+
+    # limits reached without a clip
+    outputs = driver.outputs
+    assert sample_y(outputs[1 + 4], 3) == 32767
+    assert sample_y(outputs[4 + 4], 3) == -32768
+
+
+@pytest.mark.parametrize("control", [1, 0])
+def test_saturated_clip_is_sum_beyond_limits(control):
+    # With A = 5000, offset 30000 sums to 35000 for d = -1 and offset -30000
+    # to -35000 for d = +1, and the other dither stays inside the limits. The
+    # margin of 2233 keeps the clips where they are while the offsets adapt.
+    tables = table_with(6, {5: Word(offset=30000), 6: Word(offset=-30000)})
+    driver = Driver(tables)
+    driver.tick()
+    driver.write(6, model.CONTROL, control)
+    driver.write(6, model.AMPLITUDE, 5000)
+    segments = {t: 0 if t < 10 or t >= 70 else 5 if t % 3 else 6 for t in range(1, 80)}
+    counts = {}
+    for t, segment in segments.items():
+        counts[t] = saturated(driver, 6)
+        driver.tick({6: code(segment)})
+
+    pins = [pin(out, 6) for out in driver.outputs]
+    clipped = [t for t, segment in segments.items()
+               if (segment == 5 and not pins[t - 8]) or (segment == 6 and pins[t - 8])]
+    assert 15 < len(clipped) < 45
+    for cycle, count in counts.items():
+        assert count == sum(1 for t in clipped if t <= cycle - 5)
+
+    # the adapting run moved its offsets and kept the same count
+    adapted = driver.block.tables()[6][5] != Word(offset=30000)
+    assert adapted == (control == 0)
+
+
+@pytest.mark.parametrize("offset, before, after", [(-6, 1, 0), (-5, 0, 0), (-4, 0, 1), (-3, 0, 1)])
+def test_saturated_clear_wins_over_sample_s_minus_5(offset, before, after):
+    driver = Driver(table_with(0, LIMIT_WORDS))
+    stamp = 40
+    for t in range(stamp + 10):
+        if t == stamp - 1:
+            assert saturated(driver, 0) == before
+        if t == stamp:
+            response = driver.write(0, model.SATURATED, 0)
+            assert (response.stamp, response.data) == (stamp, 0)
+            assert saturated(driver, 0) == 0
+        driver.tick({0: code(1 if t == stamp + offset else 0, 255)})
+    assert saturated(driver, 0) == after
+
+
+def test_saturated_clear_in_mid_traffic():
+    driver = Driver(clipping_tables())
+    counts = []
+    for t in range(60):
+        if t == 40:
+            driver.write(5, model.SATURATED, 0)
+        counts.append([saturated(driver, phase) for phase in range(model.PHASES)])
+        driver.tick(clip_all())
+
+    # every sample from 1 on clips, and samples 36 on count again after the clear
+    assert counts[39] == [34] * 8
+    assert counts[40] == [35] * 5 + [0] + [35] * 2
+    for cycle in range(41, 60):
+        assert counts[cycle][5] == cycle - 40
+        assert counts[cycle][4] == cycle - 5
+
+
+def test_saturated_refuses_other_values_and_addresses():
+    driver = Driver(table_with(1, LIMIT_WORDS))
+    for _ in range(12):
+        driver.tick({1: code(1, 255)})
+    assert saturated(driver, 1) == 7
+
+    for value in (1, 0xFFFF, 0x10000, 0x80000000, 0xFFFFFFFF):
+        response = driver.block.execute(model.register_write_packet(1, model.SATURATED, value, tag=0x5A))
+        assert (response.status, response.stamp, response.data) == (model.RANGE, 0, 0)
+        assert response.status_word() == 0x135A0000
+    assert saturated(driver, 1) == 7
+
+    for address in (0x06, 0x07, 0x3F, 0xFF):
+        write = driver.block.execute(model.register_write_packet(1, address, 0))
+        read = driver.block.execute(model.register_read_packet(1, address))
+        assert (write.status, write.stamp) == (model.RANGE, 0)
+        assert (read.status, read.stamp, read.data) == (model.RANGE, 0, 0)
+
+    driver.tick({1: code(1, 255)})
+    assert saturated(driver, 1) == 8
+
+
+def test_saturated_cleared_by_core_reset():
+    driver = Driver(clipping_tables())
+    for _ in range(30):
+        driver.tick(clip_all())
+    assert [saturated(driver, phase) for phase in range(model.PHASES)] == [25] * 8
+
+    # R = 30: the samples still in flight never count
+    for _ in range(16):
+        driver.tick(clip_all(), reset=True)
+    counts = []
+    for _ in range(12):
+        counts.append(saturated(driver, 2))
+        driver.tick(clip_all())
+    assert counts == [0] * 6 + [1, 2, 3, 4, 5, 6]
+
+
+def test_saturated_holds_at_65535():
+    driver = Driver(clipping_tables())
+    counts = {}
+    while driver.block.cycle < 65546:
+        if driver.block.cycle >= 65538:
+            counts[driver.block.cycle] = [saturated(driver, phase) for phase in range(model.PHASES)]
+        driver.tick(clip_all())
+
+    # sample 65536 is the first that the hold drops
+    assert counts[65538] == [65533] * 8
+    assert counts[65540] == [65535] * 8
+    assert counts[65541] == [65535] * 8
+    assert counts[65545] == [65535] * 8
+
+    driver.write(7, model.SATURATED, 0)
+    assert saturated(driver, 7) == 0
+    driver.tick(clip_all())
+    assert saturated(driver, 7) == 1
+    assert saturated(driver, 6) == 0xFFFF
+
+
+# -----------------------------------------------------------------------------
 # The checks fail on a broken model
 # -----------------------------------------------------------------------------
 
@@ -621,3 +784,13 @@
         patch.setattr(model, "SAMPLE_LATENCY", 5)
         with pytest.raises(AssertionError):
             test_step_visible_after_six_samples()
+
+    with monkeypatch.context() as patch:
+        patch.setattr(model, "COUNT_LATENCY", 4)
+        with pytest.raises(AssertionError):
+            test_saturated_clear_wins_over_sample_s_minus_5(-4, 0, 1)
+
+    with monkeypatch.context() as patch:
+        patch.setattr(model, "COUNT_LATENCY", 6)
+        with pytest.raises(AssertionError):
+            test_saturated_clear_wins_over_sample_s_minus_5(-5, 0, 0)
