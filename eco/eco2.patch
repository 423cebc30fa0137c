diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,7 +146,8 @@
                                 4 H0_SENT, 5 H1_SENT
 0x0008   FLAGS          W1C     0 SLOT_DONE, 1 SOF_DROPPED, 2 VERDICT_DROPPED
 0x000C   CODE_MASK      RW*     15:0 codes sent to the decoder (0xFFFF)
-0x0010   SHIFT_TEST     RW*     7:0 SCALE, threshold factor in sixteenths (0x08)
+0x0010   SHIFT_TEST     RW*     7:0 SCALE, threshold factor in sixteenths (0x08),
+                                10:8 PEAK_RANGE, shift of E_max in the peak compare (7)
 0x0014   SCRAMBLE       RW*     15:0 scrambling code, bit q set gives v(q) = -1 (0)
 0x0018   MIDAMBLE0      RW*     31:0 basic midamble bits 31 to 0 (0)
 0x001C   MIDAMBLE1      RW*     31:0 basic midamble bits 63 to 32 (0)
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -82,14 +82,22 @@
     N       = E_total >> 4                                        27 bits
 
 N, the mean window energy, is the noise estimate. The second pass
-recomputes each E[s] and marks shift s active when::
+recomputes each E[s] and marks shift s active when both compares hold::
 
-    E[s] > (N * SCALE) >> 4
+    E[s] >  (N * SCALE) >> 4
+    E[s] >= E_max >> PEAK_RANGE
 
-SCALE is the 8-bit field of register SHIFT_TEST (reset value 8, so the
-threshold is half the mean window energy). E_max and N are kept for
-status. The second pass exists so that a later compare against E_max
-needs no stored energies.
+SCALE (8 bits, reset value 8) and PEAK_RANGE (3 bits, reset value 7) are
+fields of register SHIFT_TEST. At SCALE 8 the threshold is half the mean
+window energy. The second compare keeps the strongest window and drops
+windows that are weak against it, even when they stand above the noise.
+The shift rounds E_max down, and a window exactly on E_max >> PEAK_RANGE
+stays active. Because N is never below E_max >> 4, the second compare at
+PEAK_RANGE 7 can drop a shift only while SCALE is below 2.
+
+E_max is known only at the end of the first pass, which is why the
+second pass recomputes the energies instead of storing them. E_max and
+N are kept for status.
 
 Allocation
 ~~~~~~~~~~
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/case_files.py b/model/case_files.py
--- a/model/case_files.py
+++ b/model/case_files.py
@@ -71,10 +71,12 @@
         midamble |= registers.get(address, 0) << (32 * i)
     with open(os.path.join(directory, "info.txt")) as handle:
         lanes = int(re.search(r"NUM_LANES = (\d+)", handle.read()).group(1))
+    shift_word = registers.get(jd.REG_SHIFT_TEST, 0x708)
     config = jd.SlotConfig(midamble=midamble,
                            scramble=registers.get(jd.REG_SCRAMBLE, 0) & 0xFFFF,
                            maps=(tuple(maps[0]), tuple(maps[1])),
-                           scale=registers.get(jd.REG_SHIFT_TEST, 8) & 0xFF,
+                           scale=shift_word & 0xFF,
+                           peak_range=(shift_word >> 8) & 0x7,
                            code_mask=registers.get(jd.REG_CODE_MASK, 0xFFFF) & 0xFFFF,
                            lanes=lanes)
 
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/jd_model.py b/model/jd_model.py
--- a/model/jd_model.py
+++ b/model/jd_model.py
@@ -142,22 +142,25 @@
     energy_max: int
     noise: int
     threshold: int
+    peak_level: int
     active: int
 
 
-def shift_test(estimate, scale):
+def shift_test(estimate, scale, peak_range=7):
     tap = (estimate[:, 0] >> 4) ** 2 + (estimate[:, 1] >> 4) ** 2
     energy = tap.reshape(SHIFTS, WINDOW).sum(axis=1)
     energy_total = int(energy.sum())
+    energy_max = int(energy.max())
     noise = energy_total >> 4
     threshold = (noise * (scale & 0xFF)) >> 4
+    peak_level = energy_max >> (peak_range & 0x7)
     active = 0
     for s in range(SHIFTS):
-        if int(energy[s]) > threshold:
+        if int(energy[s]) > threshold and int(energy[s]) >= peak_level:
             active |= 1 << s
     return ShiftTest(energy=energy, energy_total=energy_total,
-                     energy_max=int(energy.max()), noise=noise,
-                     threshold=threshold, active=active)
+                     energy_max=energy_max, noise=noise,
+                     threshold=threshold, peak_level=peak_level, active=active)
 
 
 # ALLOCATION
@@ -356,16 +359,20 @@
     scramble: int
     maps: tuple
     scale: int = 8
+    peak_range: int = 7
     code_mask: int = 0xFFFF
     lanes: int = 4
 
     def midamble_words(self):
         return [(self.midamble >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
 
+    def shift_test_word(self):
+        return (self.scale & 0xFF) | ((self.peak_range & 0x7) << 8)
+
     def register_writes(self):
         """AHB writes that set the block up, in order."""
         writes = [(REG_CODE_MASK, self.code_mask & 0xFFFF),
-                  (REG_SHIFT_TEST, self.scale & 0xFF),
+                  (REG_SHIFT_TEST, self.shift_test_word()),
                   (REG_SCRAMBLE, self.scramble & 0xFFFF)]
         for address, word in zip(REG_MIDAMBLE, self.midamble_words()):
             writes.append((address, word))
@@ -435,7 +442,7 @@
 def run_slot(samples, config):
     samples = np.asarray(samples, dtype=np.int64)
     estimate = channel_estimate(samples, config.midamble)
-    shifts = shift_test(estimate, config.scale)
+    shifts = shift_test(estimate, config.scale, config.peak_range)
     result = SlotResult(config=config, samples=samples, estimate=estimate, shifts=shifts)
     for h in range(2):
         allocation = allocate(config.maps[h], shifts.active)
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -49,8 +49,11 @@
     active: int              # expected active shifts
     codes: tuple             # expected code sets of hypotheses 0 and 1
     scale: int = 8           # SHIFT_TEST.SCALE
+    peak_range: int = 7      # SHIFT_TEST.PEAK_RANGE
     paths: tuple = None      # delays of two equal paths, else a random channel
     tie: int = None          # window whose energy must equal the threshold
+    dropped: int = None      # window over the threshold that the peak compare must drop
+    peak_tie: int = None     # window whose energy must equal E_max >> PEAK_RANGE
 
 
 UE_FULL_A = ue_map({0: (0, 1, 2, 3), 1: (4, 5), 2: (6, 7), 3: (8,), 4: (9,), 5: (10,),
@@ -75,19 +78,21 @@
     CaseSpec("full16b", "16 codes in both hypotheses, full code mask, second slot", 102,
              list(gen.DEFAULT_MAP), (gen.DEFAULT_MAP, UE_FULL_B), 0xFFFF, 128.0, 12.0,
              0xFFFF, (0xFFFF, 0xFFFF)),
-    CaseSpec("codes1", "one code in each hypothesis", 103,
+    CaseSpec("codes1", "one code in each hypothesis, PEAK_RANGE 0", 103,
              on_shifts((9,)), (gen.DEFAULT_MAP, ue_map({9: (2,), 3: (8,)})), 0xFFFF, 256.0, 20.0,
-             1 << 9, (1 << 9, 1 << 2)),
-    CaseSpec("codes2", "two codes in each hypothesis, different per hypothesis", 104,
+             1 << 9, (1 << 9, 1 << 2), peak_range=0, peak_tie=9),
+    CaseSpec("codes2", "two codes in each hypothesis, different per hypothesis, PEAK_RANGE 2", 104,
              ue_map({2: (7,), 13: (1,)}), (gen.DEFAULT_MAP, UE_TWO), 0xFFFF, 256.0, 20.0,
-             (1 << 2) | (1 << 13), ((1 << 2) | (1 << 13), (1 << 7) | (1 << 1))),
-    CaseSpec("nocode", "no code in hypothesis 1, code mask 0x00FF", 105,
+             (1 << 2) | (1 << 13), ((1 << 2) | (1 << 13), (1 << 7) | (1 << 1)), peak_range=2),
+    CaseSpec("nocode", "no code in hypothesis 1, code mask 0x00FF, PEAK_RANGE 1 drops window 12", 105,
              on_shifts((0, 2, 3, 5, 8, 10, 12, 15)),
              (gen.DEFAULT_MAP, ue_map({1: (0, 1), 6: (4, 5, 6, 7), 9: (8,), 14: (12, 13, 14, 15)})),
-             0x00FF, 181.0, 15.0, 0x952D, (0x952D, 0x0000)),
-    CaseSpec("emptymask", "two codes in each hypothesis, empty code mask", 106,
+             0x00FF, 181.0, 15.0, 0x852D, (0x852D, 0x0000), peak_range=1, dropped=12),
+    CaseSpec("emptymask", "two codes in each hypothesis, empty code mask, SCALE 2 and PEAK_RANGE 4 "
+             "drop the noise windows", 106,
              ue_map({2: (7,), 13: (1,)}), (gen.DEFAULT_MAP, UE_TWO), 0x0000, 256.0, 20.0,
-             (1 << 2) | (1 << 13), ((1 << 2) | (1 << 13), (1 << 7) | (1 << 1))),
+             (1 << 2) | (1 << 13), ((1 << 2) | (1 << 13), (1 << 7) | (1 << 1)),
+             scale=2, peak_range=4, dropped=15),
     CaseSpec("codes8", "8 codes in each hypothesis, code mask 0x0F0F, spare map bits set", 107,
              on_shifts(EIGHT_SHIFTS),
              (with_spare_bits(gen.DEFAULT_MAP, 0), with_spare_bits(UE_EIGHT, 1)),
@@ -125,15 +130,29 @@
 
     config = jd.SlotConfig(midamble=midamble, scramble=scramble,
                            maps=(tuple(spec.maps[0]), tuple(spec.maps[1])),
-                           scale=spec.scale, code_mask=spec.code_mask, lanes=lanes)
+                           scale=spec.scale, peak_range=spec.peak_range,
+                           code_mask=spec.code_mask, lanes=lanes)
     result = jd.run_slot(sent.samples, config)
     codes = tuple(hyp.allocation.codes for hyp in result.hypotheses)
     if result.shifts.active != spec.active or codes != spec.codes:
         raise RuntimeError(f"{spec.name}: active shifts {result.shifts.active:#06x}, "
                            f"codes {codes[0]:#06x} {codes[1]:#06x} are not the intended ones")
-    if spec.tie is not None and result.shifts.energy[spec.tie] != result.shifts.threshold:
-        raise RuntimeError(f"{spec.name}: energy {result.shifts.energy[spec.tie]} of window {spec.tie} "
-                           f"is not the threshold {result.shifts.threshold}")
+    shifts = result.shifts
+    if spec.tie is not None and shifts.energy[spec.tie] != shifts.threshold:
+        raise RuntimeError(f"{spec.name}: energy {shifts.energy[spec.tie]} of window {spec.tie} "
+                           f"is not the threshold {shifts.threshold}")
+    if spec.dropped is not None:
+        energy = shifts.energy[spec.dropped]
+        if not shifts.threshold < energy < shifts.peak_level or shifts.active == 0:
+            raise RuntimeError(f"{spec.name}: energy {energy} of window {spec.dropped} is not between "
+                               f"the threshold {shifts.threshold} and E_max >> PEAK_RANGE "
+                               f"{shifts.peak_level}, or no window is active")
+    if spec.peak_tie is not None:
+        energy = shifts.energy[spec.peak_tie]
+        if energy != shifts.peak_level or energy <= shifts.threshold:
+            raise RuntimeError(f"{spec.name}: energy {energy} of window {spec.peak_tie} is not "
+                               f"E_max >> PEAK_RANGE {shifts.peak_level} above the threshold "
+                               f"{shifts.threshold}")
 
     info = [f"{spec.name}: {spec.title}",
             f"Generated by model/make_cases.py with seed {spec.seed} for NUM_LANES = {lanes}.",
@@ -142,11 +161,16 @@
             f"Channel (delay: tap): {describe_channel(channel)}",
             f"Noise: {spec.snr_db:g} dB symbol SNR per code, sigma {sigma:.1f} per part.",
             f"MIDAMBLE {midamble:032X}, SCRAMBLE {scramble:04X}, "
-            f"CODE_MASK {spec.code_mask:04X}, SHIFT_TEST {spec.scale:02X}.",
-            f"Active shifts {result.shifts.active:04X}, E_max {result.shifts.energy_max}, "
-            f"N {result.shifts.noise}."]
+            f"CODE_MASK {spec.code_mask:04X}, SHIFT_TEST {config.shift_test_word():04X}.",
+            f"Active shifts {shifts.active:04X}, E_max {shifts.energy_max}, N {shifts.noise}, "
+            f"threshold {shifts.threshold}, E_max >> PEAK_RANGE {shifts.peak_level}."]
     if spec.tie is not None:
-        info.append(f"Energy of window {spec.tie} equal to the threshold, {result.shifts.threshold}.")
+        info.append(f"Energy of window {spec.tie} equal to the threshold, {shifts.threshold}.")
+    if spec.dropped is not None:
+        info.append(f"Energy of window {spec.dropped} over the threshold but under E_max >> PEAK_RANGE, "
+                    f"{shifts.energy[spec.dropped]}.")
+    if spec.peak_tie is not None:
+        info.append(f"Energy of window {spec.peak_tie} equal to E_max >> PEAK_RANGE, {shifts.peak_level}.")
     summary = []
     for h, hyp in enumerate(result.hypotheses):
         first, final, total = gen.symbol_errors(hyp, sent)
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/test_cases.py b/model/test_cases.py
--- a/model/test_cases.py
+++ b/model/test_cases.py
@@ -1,3 +1,4 @@
+import dataclasses
 import os
 
 import numpy as np
@@ -82,6 +83,60 @@
         assert wider.codes != hyp.allocation.codes
 
 
+@pytest.mark.parametrize("name", [spec.name for spec in make_cases.CASES if spec.dropped is not None])
+def test_peak_case_drops_a_window_over_the_threshold(name):
+    spec = next(spec for spec in make_cases.CASES if spec.name == name)
+    config, samples, result = case_result(name)
+    shifts = result.shifts
+    assert config.peak_range == spec.peak_range != 7
+    assert shifts.peak_level == shifts.energy_max >> config.peak_range
+    assert shifts.threshold < shifts.energy[spec.dropped] < shifts.peak_level
+    assert not (shifts.active >> spec.dropped) & 1 and shifts.active != 0
+    assert any(hyp.allocation.codes for hyp in result.hypotheses)
+
+    # at the reset value the window is active and the results change
+    wide = jd.run_slot(samples, dataclasses.replace(config, peak_range=7))
+    assert (wide.shifts.active >> spec.dropped) & 1
+    assert wide.status() != result.status()
+    if config.code_mask:
+        assert wide.beats() != result.beats()
+
+
+def test_nocode_case_drops_window_12_alone():
+    _, _, result = case_result("nocode")
+    shifts = result.shifts
+    dropped = [s for s in range(jd.SHIFTS) if shifts.threshold < shifts.energy[s] < shifts.peak_level]
+    assert dropped == [12]
+    assert result.hypotheses[0].allocation.codes == 0x852D
+
+
+def test_cases_show_every_stuck_peak_range_bit():
+    # each PEAK_RANGE bit held at 0 or at 1 must change the active shifts of some case
+    missed = {(bit, value) for bit in range(3) for value in (0, 1)}
+    for name in NAMES:
+        config, samples, result = case_result(name)
+        for bit, value in sorted(missed):
+            forced = config.peak_range & ~(1 << bit) | (value << bit)
+            if forced == config.peak_range:
+                continue
+            if jd.shift_test(result.estimate, config.scale, forced).active != result.shifts.active:
+                missed.discard((bit, value))
+    assert missed == set()
+
+
+def test_peak_tie_case_keeps_the_window_on_the_level():
+    config, _, result = case_result("codes1")
+    shifts = result.shifts
+    assert config.peak_range == 0
+    ties = [s for s in range(jd.SHIFTS) if shifts.energy[s] == shifts.peak_level]
+    assert ties == [9] and shifts.energy[9] > shifts.threshold and shifts.active == 1 << 9
+
+    # a strict compare would leave no active shift and no code
+    strict = [s for s in range(jd.SHIFTS)
+              if shifts.threshold < shifts.energy[s] and shifts.energy[s] > shifts.peak_level]
+    assert strict == [] and result.hypotheses[0].allocation.codes != 0
+
+
 def test_weak_case_lowest_bit_of_the_matched_filter_reaches_the_estimates():
     config, samples, result = case_result("weak16")
     for hyp in result.hypotheses:
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/test_reference.py b/model/test_reference.py
--- a/model/test_reference.py
+++ b/model/test_reference.py
@@ -41,7 +41,8 @@
     a = [(v[0] >> 4) ** 2 + (v[1] >> 4) ** 2 for v in h]
     energy = [sum(a[8 * s + w] for w in range(8)) for s in range(16)]
     noise = sum(energy) >> 4
-    active = [s for s in range(16) if energy[s] > (noise * config.scale) >> 4]
+    active = [s for s in range(16)
+              if energy[s] > (noise * config.scale) >> 4 and energy[s] >= max(energy) >> config.peak_range]
     status = [sum(1 << s for s in active), max(energy), noise]
 
     outputs = []
@@ -121,7 +122,7 @@
     return h, status, outputs
 
 
-@pytest.mark.parametrize("name, lanes", [("full16a", 4), ("codes8", 3), ("codes2", 6)])
+@pytest.mark.parametrize("name, lanes", [("full16a", 4), ("codes8", 3), ("codes2", 6), ("nocode", 3)])
 def test_model_matches_scalar_arithmetic(name, lanes):
     spec = next(spec for spec in make_cases.CASES if spec.name == name)
     rng = np.random.RandomState(spec.seed)
@@ -129,10 +130,12 @@
     scramble = int(rng.randint(1 << 16))
     sent = gen.transmit(rng, spec.sent, spec.amplitude, gen.random_channel(rng),
                         gen.sigma_for(spec.snr_db, spec.amplitude), midamble, scramble)
-    config = jd.SlotConfig(midamble=midamble, scramble=scramble, maps=spec.maps,
-                           code_mask=spec.code_mask, lanes=lanes)
+    config = jd.SlotConfig(midamble=midamble, scramble=scramble, maps=spec.maps, scale=spec.scale,
+                           peak_range=spec.peak_range, code_mask=spec.code_mask, lanes=lanes)
     model = jd.run_slot(sent.samples, config)
     h, status, outputs = scalar_slot(sent.samples, config)
+    if spec.dropped is not None:
+        assert not (status[0] >> spec.dropped) & 1 and status[0] == spec.active
 
     assert [tuple(v) for v in model.estimate.tolist()] == h
     assert model.status()[:3] == status
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/test_units.py b/model/test_units.py
--- a/model/test_units.py
+++ b/model/test_units.py
@@ -211,9 +211,84 @@
     assert result.energy[3] == 800 and result.energy[7] == 32
     assert result.noise == 52 and result.energy_max == 800 and result.threshold == 26
     assert result.active == (1 << 3) | (1 << 7)
+    assert result.peak_level == 6
     assert jd.shift_test(estimate, 20).active == 1 << 3
 
 
+# window energies 800, 400, 399, 200, 100, 6 and 5, all others 0
+PEAK_TAPS = {0: [(160, 0)] * 8,
+             1: [(112, 16)] * 8,
+             2: [(112, 16)] * 7 + [(112, 0)],
+             3: [(80, 0)] * 8,
+             4: [(80, 0)] * 4,
+             5: [(16, 0)] * 6,
+             6: [(16, 0)] * 5}
+
+# SCALE, PEAK_RANGE, E_max >> PEAK_RANGE, active shifts
+PEAK_COMPARES = [(0, 0, 800, 0x01), (0, 1, 400, 0x03), (0, 2, 200, 0x0F), (0, 3, 100, 0x1F),
+                 (0, 4, 50, 0x1F), (0, 6, 12, 0x1F), (0, 7, 6, 0x3F),
+                 (8, 7, 6, 0x1F), (14, 3, 100, 0x0F), (14, 1, 400, 0x03)]
+
+
+def peak_estimate():
+    estimate = np.zeros((128, 2), dtype=np.int64)
+    for s, taps in PEAK_TAPS.items():
+        estimate[8 * s:8 * s + len(taps)] = taps
+    return estimate
+
+
+def peak_mismatches(table):
+    estimate = peak_estimate()
+    wrong = []
+    for scale, peak_range, level, active in table:
+        result = jd.shift_test(estimate, scale, peak_range)
+        if (result.peak_level, result.active) != (level, active):
+            wrong.append((scale, peak_range))
+    return wrong
+
+
+def test_peak_compare_by_hand():
+    result = jd.shift_test(peak_estimate(), 0, 0)
+    assert list(result.energy[:8]) == [800, 400, 399, 200, 100, 6, 5, 0]
+    assert result.energy_max == 800 and result.noise == 119
+    assert jd.shift_test(peak_estimate(), 14, 3).threshold == 104
+    assert peak_mismatches(PEAK_COMPARES) == []
+
+    # a strict compare would drop window 1 on E_max >> 1
+    assert peak_mismatches([(0, 1, 400, 0x01)]) == [(0, 1)]
+
+
+def test_peak_compare_at_reset_value_needs_a_small_scale():
+    rng = np.random.RandomState(11)
+    for trial in range(300):
+        estimate = np.zeros((128, 2), dtype=np.int64)
+        strong = rng.randint(jd.SHIFTS)
+        estimate[:, 0] = rng.randint(-64, 64, size=128)
+        estimate[8 * strong:8 * strong + 8, 0] = rng.randint(1000, 32767, size=8)
+        for scale in (2, 3, 8, 255):
+            result = jd.shift_test(estimate, scale, 7)
+            above = sum(1 << s for s in range(jd.SHIFTS) if result.energy[s] > result.threshold)
+            assert result.active == above, (trial, scale)
+
+    # at SCALE 1 a window can stand over the threshold and under E_max >> 7
+    estimate = np.zeros((128, 2), dtype=np.int64)
+    estimate[0:8] = [(640, 0)] * 8
+    estimate[8:14] = [(80, 0)] * 3 + [(64, 0)] + [(32, 0)] * 2
+    result = jd.shift_test(estimate, 1, 7)
+    assert (result.energy_max, result.energy[1], result.threshold, result.peak_level) == (12800, 99, 50, 100)
+    assert result.active == 1
+
+
+def test_shift_test_register_word():
+    config = jd.SlotConfig(midamble=0, scramble=0, maps=((0,) * 16, (0,) * 16))
+    assert config.shift_test_word() == 0x708
+    assert (jd.REG_SHIFT_TEST, 0x708) in config.register_writes()
+    config.scale, config.peak_range = 17, 0
+    assert (jd.REG_SHIFT_TEST, 0x011) in config.register_writes()
+    config.scale, config.peak_range = 0xFF, 5
+    assert config.shift_test_word() == 0x5FF
+
+
 def test_allocation_by_hand():
     code_map = [0] * 16
     code_map[0] = 1 << 1
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/rtl/bauchi_jd.sv b/rtl/bauchi_jd.sv
--- a/rtl/bauchi_jd.sv
+++ b/rtl/bauchi_jd.sv
@@ -65,6 +65,7 @@
   logic         cfg_enable;
   logic [15:0]  cfg_code_mask;
   logic [7:0]   cfg_scale;
+  logic [2:0]   cfg_peak_range;
   logic [15:0]  cfg_scramble;
   logic [127:0] cfg_midamble;
 
@@ -239,6 +240,7 @@
     .cfg_enable      (cfg_enable),
     .cfg_code_mask   (cfg_code_mask),
     .cfg_scale       (cfg_scale),
+    .cfg_peak_range  (cfg_peak_range),
     .cfg_scramble    (cfg_scramble),
     .cfg_midamble    (cfg_midamble),
     .slot_start      (slot_start),
@@ -317,6 +319,7 @@
     .rst_n         (core_rst_n),
     .start         (est_done),
     .cfg_scale     (cfg_scale),
+    .cfg_peak_range(cfg_peak_range),
     .busy          (test_busy),
     .done          (test_done),
     .rsp0_p1       (test_rsp0_p1),
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -18,6 +18,7 @@
   output logic             cfg_enable,
   output logic [15:0]      cfg_code_mask,
   output logic [7:0]       cfg_scale,
+  output logic [2:0]       cfg_peak_range,
   output logic [15:0]      cfg_scramble,
   output logic [127:0]     cfg_midamble,
   input  logic             slot_start,
@@ -81,6 +82,7 @@
       ctrl_irq_en   <= 1'b0;
       cfg_code_mask <= 16'hFFFF;
       cfg_scale     <= 8'h08;
+      cfg_peak_range <= 3'd7;
       cfg_scramble  <= 16'h0000;
       cfg_midamble  <= 128'd0;
     end else if (reg_write) begin
@@ -93,7 +95,8 @@
           cfg_code_mask <= req_wdata[15:0];
         end
         SHIFT_TEST: begin
-          cfg_scale <= req_wdata[7:0];
+          cfg_scale      <= req_wdata[7:0];
+          cfg_peak_range <= req_wdata[10:8];
         end
         SCRAMBLE: begin
           cfg_scramble <= req_wdata[15:0];
@@ -159,7 +162,7 @@
       STATUS:        read_value = {26'd0, sent, kept_hyp, kept_valid, sym_valid, slot_busy};
       FLAGS:         read_value = {29'd0, flags};
       CODE_MASK:     read_value = {16'd0, cfg_code_mask};
-      SHIFT_TEST:    read_value = {24'd0, cfg_scale};
+      SHIFT_TEST:    read_value = {21'd0, cfg_peak_range, cfg_scale};
       SCRAMBLE:      read_value = {16'd0, cfg_scramble};
       MIDAMBLE0:     read_value = cfg_midamble[31:0];
       MIDAMBLE1:     read_value = cfg_midamble[63:32];
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/rtl/shift_test.sv b/rtl/shift_test.sv
--- a/rtl/shift_test.sv
+++ b/rtl/shift_test.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
   input  logic        start,
   input  logic [7:0]  cfg_scale,
+  input  logic [2:0]  cfg_peak_range,
   output logic        busy,
   output logic        done,
   output mem_req_t    rsp0_p1,
@@ -232,15 +233,20 @@
 
   // SECOND PASS: ACTIVE SHIFTS
   // Window s is shifted in from the top, so after 16 windows it is bit s.
-  logic above_threshold;
+  // E_max is settled from the end of the first pass, so the peak floor is too.
+  logic        above_threshold;
+  logic [26:0] peak_floor;
+  (* keep *)   logic near_peak;  // its own net, for the patch of the routed database
 
   assign above_threshold = 31'(window_energy) > threshold;
+  assign peak_floor      = energy_max >> cfg_peak_range;
+  assign near_peak       = window_energy >= peak_floor;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       active_shifts <= '0;
     end else if (window_done && second_pass) begin
-      active_shifts <= {above_threshold, active_shifts[15:1]};
+      active_shifts <= {above_threshold & near_peak, active_shifts[15:1]};
     end
   end
 
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/tb/bauchi_jd_tb.sv b/tb/bauchi_jd_tb.sv
--- a/tb/bauchi_jd_tb.sv
+++ b/tb/bauchi_jd_tb.sv
@@ -274,14 +274,14 @@
   function automatic void shadow_reset();
     for (int i = 0; i < 16; i++) shadow[i] = '0;
     shadow[A_CODE_MASK[5:2]]  = 32'h0000_FFFF;
-    shadow[A_SHIFT_TEST[5:2]] = 32'h0000_0008;
+    shadow[A_SHIFT_TEST[5:2]] = 32'h0000_0708;
   endfunction
 
   function automatic logic [31:0] writable_bits(input logic [15:0] addr);
     case (addr)
       A_CTRL:       return 32'h0000_0003;
       A_CODE_MASK:  return 32'h0000_FFFF;
-      A_SHIFT_TEST: return 32'h0000_00FF;
+      A_SHIFT_TEST: return 32'h0000_07FF;
       A_SCRAMBLE:   return 32'h0000_FFFF;
       A_MIDAMBLE0, A_MIDAMBLE0 + 16'h4, A_MIDAMBLE0 + 16'h8, A_MIDAMBLE0 + 16'hC: return 32'hFFFF_FFFF;
       default:      return 32'h0;
@@ -1550,6 +1550,8 @@
     rd_check(A_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL");
     wr(A_CTRL, 32'h0);
     wr(A_CODE_MASK, 32'hFFFF_5A5A);
+    wr(A_SHIFT_TEST, 32'hFFFF_FAC3);
+    rd_check(A_SHIFT_TEST, 32'h0000_02C3, 32'hFFFF_FFFF, "SHIFT_TEST, SCALE and PEAK_RANGE");
     wr(A_SHIFT_TEST, 32'hFFFF_FF3C);
     wr(A_SCRAMBLE, 32'hABCD_1234);
     for (int m = 0; m < 4; m++) wr(A_MIDAMBLE0 + 16'(4 * m), rnd());
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/tb/unit/control_tb.sv b/tb/unit/control_tb.sv
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -58,6 +58,7 @@
   logic        cfg_enable;
   logic [15:0] cfg_code_mask;
   logic [7:0]  cfg_scale;
+  logic [2:0]  cfg_peak_range;
   logic [15:0] cfg_scramble;
   logic [127:0] cfg_midamble;
   logic        verdict_dropped;
@@ -173,6 +174,7 @@
     .cfg_enable      (cfg_enable),
     .cfg_code_mask   (cfg_code_mask),
     .cfg_scale       (cfg_scale),
+    .cfg_peak_range  (cfg_peak_range),
     .cfg_scramble    (cfg_scramble),
     .cfg_midamble    (cfg_midamble),
     .slot_start      (slot_start),
@@ -510,7 +512,7 @@
     read_expect(A_STATUS, 32'h0);
     read_expect(A_FLAGS, 32'h0);
     read_expect(A_CODE_MASK, 32'h0000FFFF);
-    read_expect(A_SHIFT_TEST, 32'h00000008);
+    read_expect(A_SHIFT_TEST, 32'h00000708);
     read_expect(A_SCRAMBLE, 32'h0);
     for (int i = 0; i < 4; i++) begin
       read_expect(16'(A_MIDAMBLE0 + 4 * i), 32'h0);
@@ -521,7 +523,7 @@
     read_expect(A_ACTIVE_CODES, 32'hCAFEBEEF);
     read_expect(A_VERDICT, 32'h0);
     read_expect(16'h003C, 32'h0);
-    check(cfg_enable == 1'b0 && cfg_code_mask == 16'hFFFF && cfg_scale == 8'h08 && cfg_scramble == 16'h0 && cfg_midamble == 128'd0,
+    check(cfg_enable == 1'b0 && cfg_code_mask == 16'hFFFF && cfg_scale == 8'h08 && cfg_peak_range == 3'd7 && cfg_scramble == 16'h0 && cfg_midamble == 128'd0,
           "configuration outputs at reset values");
   endtask
 
@@ -532,8 +534,8 @@
     write_ok(A_CTRL, 32'h0);
     write_ok(A_CODE_MASK, 32'hFFFF1234);
     read_expect(A_CODE_MASK, 32'h00001234);
-    write_ok(A_SHIFT_TEST, 32'hFFFFFF5A);
-    read_expect(A_SHIFT_TEST, 32'h0000005A);
+    write_ok(A_SHIFT_TEST, 32'hFFFFFA5A);
+    read_expect(A_SHIFT_TEST, 32'h0000025A);
     write_ok(A_SCRAMBLE, 32'h1234A5C3);
     read_expect(A_SCRAMBLE, 32'h0000A5C3);
     write_ok(16'h0018, 32'h11111111);
@@ -545,7 +547,7 @@
     read_expect(16'h0020, 32'h33333333);
     read_expect(16'h0024, 32'h44444444);
     check(cfg_midamble == 128'h44444444_33333333_22222222_11111111 && cfg_code_mask == 16'h1234 && cfg_scale == 8'h5A
-          && cfg_scramble == 16'hA5C3, "configuration outputs follow the registers");
+          && cfg_peak_range == 3'd2 && cfg_scramble == 16'hA5C3, "configuration outputs follow the registers");
 
     // Read-only registers ignore writes with OKAY.
     write_ok(A_STATUS, 32'hFFFFFFFF);
@@ -576,7 +578,7 @@
 
     // Restore reset values for the later tests.
     write_ok(A_CODE_MASK, 32'h0000FFFF);
-    write_ok(A_SHIFT_TEST, 32'h8);
+    write_ok(A_SHIFT_TEST, 32'h708);
     write_ok(A_SCRAMBLE, 32'h0);
   endtask
 
@@ -1064,10 +1066,10 @@
       read_value(A_SHIFT_TEST, status, rdata);
     end
     $display("INFO after a core reset, %0d refused reads before the first OKAY", errors);
-    check(status == ST_OKAY && rdata == 32'h8, "register back at its reset value after a core reset");
+    check(status == ST_OKAY && rdata == 32'h708, "register back at its reset value after a core reset");
     write_ok(A_SHIFT_TEST, 32'h44);
     read_expect(A_SHIFT_TEST, 32'h44);
-    write_ok(A_SHIFT_TEST, 32'h8);
+    write_ok(A_SHIFT_TEST, 32'h708);
     wait_core_ready(polls);
   endtask
 
@@ -1156,7 +1158,7 @@
     end
     check(bad == 0, "no stale acknowledge completes the first read after a fabric reset");
     write_ok(A_SCRAMBLE, 32'h0);
-    write_ok(A_SHIFT_TEST, 32'h8);
+    write_ok(A_SHIFT_TEST, 32'h708);
   endtask
 
   // Both resets together, and the core held in reset while the fabric runs.
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/tb/unit/front_tb.sv b/tb/unit/front_tb.sv
--- a/tb/unit/front_tb.sv
+++ b/tb/unit/front_tb.sv
@@ -16,6 +16,7 @@
   // CONFIGURATION
   logic         cfg_enable = 1'b0;
   logic [7:0]   cfg_scale = 8'h08;
+  logic [2:0]   cfg_peak_range = 3'd7;
   logic [15:0]  cfg_scramble = '0;
   logic [127:0] cfg_midamble = '0;
 
@@ -143,6 +144,7 @@
     .rst_n         (rst_n),
     .start         (est_done),
     .cfg_scale     (cfg_scale),
+    .cfg_peak_range(cfg_peak_range),
     .busy          (test_busy),
     .done          (test_done),
     .rsp0_p1       (test_rsp0_p1),
@@ -540,7 +542,10 @@
         prefill[memory][word] = data;
       end else begin
         case (address)
-          16'h0010: cfg_scale = data[7:0];
+          16'h0010: begin
+            cfg_scale = data[7:0];
+            cfg_peak_range = data[10:8];
+          end
           16'h0014: cfg_scramble = data[15:0];
           16'h0018: cfg_midamble[31:0] = data;
           16'h001C: cfg_midamble[63:32] = data;
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -44,10 +44,17 @@
 =========  ==================================================================
 full16a    16 codes in both hypotheses, full code mask, 15 dB
 full16b    a second such slot at 12 dB, run right after full16a
-codes1     one code in each hypothesis
-codes2     two codes in each hypothesis, different codes per hypothesis
-nocode     no code in hypothesis 1, code mask 0x00FF
-emptymask  as codes2 with an empty code mask, so no beat is sent
+codes1     one code in each hypothesis, PEAK_RANGE 0. The active window is
+           the strongest, so its energy equals E_max >> PEAK_RANGE and the
+           peak compare must keep it.
+codes2     two codes in each hypothesis, different codes per hypothesis,
+           PEAK_RANGE 2
+nocode     no code in hypothesis 1, code mask 0x00FF, PEAK_RANGE 1. Window
+           12 is over the noise threshold but under E_max >> 1, so shift 12
+           is dropped and code 12 leaves hypothesis 0.
+emptymask  as codes2 with an empty code mask, so no beat is sent. SCALE 2
+           puts most noise windows over the threshold, and PEAK_RANGE 4
+           drops them again.
 codes8     8 codes in each hypothesis, code mask 0x0F0F, so each hypothesis
            has masked codes that it lacks. Bits 31:16 of the map words are
            set and must be ignored.
@@ -61,3 +68,7 @@
            the threshold exactly, so shift 14 stays inactive and neither
            hypothesis has the code that it carries.
 =========  ==================================================================
+
+Cases that name no PEAK_RANGE leave it at its reset value 7. The values in
+codes2, nocode and emptymask are chosen so that each bit of the field, held
+at 0 or at 1, changes the active shifts of at least one case.
