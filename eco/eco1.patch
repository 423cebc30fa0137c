diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -42,8 +42,8 @@
 sb_hyp              out  1      clk_core    hypothesis of the beat
 sb_code             out  4      clk_core    code k (0 to 15)
 sb_sym              out  6      clk_core    symbol (0 to 43)
-sb_soft_i           out  6      clk_core    soft value of the first bit
-sb_soft_q           out  6      clk_core    soft value of the second bit
+sb_soft_i           out  6      clk_core    soft value of the first bit, -31 to 31
+sb_soft_q           out  6      clk_core    soft value of the second bit, -31 to 31
 sb_last             out  1      clk_core    last beat of the hypothesis
 vd_valid            in   1      clk_core    verdict valid, one cycle per verdict
 vd_hyp              in   1      clk_core    hypothesis of the verdict
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -224,10 +224,16 @@
 the half-plane Re x + Im x > 0 and the second on Im x - Re x > 0, so the
 soft values are rotated by 45 degrees against the axes::
 
-    u = Re x + Im x
-    w = Im x - Re x
-    soft_i = clamp(u >>> 2, -32, 31)       soft value of the first bit
-    soft_q = clamp(w >>> 2, -32, 31)       soft value of the second bit
+    u      = Re x + Im x
+    w      = Im x - Re x
+    q(v)   = clamp((v + 2 - n) >>> 2, -31, 31)    n = 1 for v < 0, else 0
+    soft_i = q(u)                                  soft value of the first bit
+    soft_q = q(w)                                  soft value of the second bit
+
+The quantizer divides by 4 and rounds to the nearest step, with ties away
+from zero, so q(v) = sign(v) floor((abs(v) + 2) / 4) up to the clamp. It
+reaches 31 at abs(v) = 122, and the clamp acts from abs(v) = 126 on. The
+range is symmetric, q(-v) = -q(v), and -32 never appears on the port.
 
 A positive soft value favours bit 0. A code in the code mask that the
 hypothesis does not have gives soft_i = soft_q = 0.
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/jd_model.py b/model/jd_model.py
--- a/model/jd_model.py
+++ b/model/jd_model.py
@@ -335,11 +335,17 @@
 
 # SOFT BITS
 
+def quantize(value):
+    """Divide by 4, round ties away from zero, saturate at +-31."""
+    biased = value + 2 - (value < 0)
+    return np.clip(biased >> 2, -31, 31)
+
+
 def soft_bits(x):
     x = np.asarray(x, dtype=np.int64)
     u = x[..., 0] + x[..., 1]
     w = x[..., 1] - x[..., 0]
-    return np.clip(u >> 2, -32, 31), np.clip(w >> 2, -32, 31)
+    return quantize(u), quantize(w)
 
 
 # CONFIGURATION
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/test_cases.py b/model/test_cases.py
--- a/model/test_cases.py
+++ b/model/test_cases.py
@@ -117,3 +117,22 @@
         for n in range(jd.BLOCKS):
             if n not in (jd.HALF_BLOCKS - 1, jd.BLOCKS - 1):
                 assert changed[n] >= jd.CODES // 2, f"block {n}: {changed[n]} codes change without the next-symbol term"
+
+
+def test_cases_reach_soft_bit_ties_and_saturation():
+    counts = dict(positive_tie=0, negative_tie=0, positive_saturated=0, negative_saturated=0)
+    for name in NAMES:
+        config, _, result = case_result(name)
+        for hyp in result.hypotheses:
+            sent = jd.bits_of(config.code_mask & hyp.allocation.codes)
+            x = hyp.x[:, sent, :]
+            for value in np.concatenate([(x[..., 0] + x[..., 1]).ravel(),
+                                         (x[..., 1] - x[..., 0]).ravel()]).tolist():
+                counts["positive_tie"] += value > 0 and value % 4 == 2
+                counts["negative_tie"] += value < 0 and -value % 4 == 2
+
+                # 126 is the first magnitude that rounds to 32
+                counts["positive_saturated"] += value >= 126
+                counts["negative_saturated"] += value <= -126
+    print(counts)
+    assert all(count > 0 for count in counts.values()), counts
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/test_units.py b/model/test_units.py
--- a/model/test_units.py
+++ b/model/test_units.py
@@ -77,11 +77,63 @@
     assert soft_bit_mismatches(swapped) == [(0, 1)]
 
 
-def test_soft_bit_clamps():
-    cases = {(383, 383): (31, 0), (-383, -383): (-32, 0), (383, -383): (0, -32),
-             (-1, 0): (-1, 0), (128, 0): (31, -32), (0, 0): (0, 0)}
-    for x, expected in cases.items():
-        assert tuple(int(v) for v in jd.soft_bits(np.array(x))) == expected, x
+# point, (soft_i, soft_q), worked by hand from u = Re x + Im x and w = Im x - Re x
+SOFT_BIT_VALUES = [
+    ((0, 0), (0, 0)),
+    ((0, 1), (0, 0)),          # u = 1, w = 1
+    ((-1, 0), (0, 0)),         # u = -1, w = 1
+    ((1, 1), (1, 0)),          # u = 2, a tie
+    ((-1, -1), (-1, 0)),       # u = -2, a tie
+    ((-1, 1), (0, 1)),         # w = 2, a tie
+    ((1, -1), (0, -1)),        # w = -2, a tie
+    ((3, 3), (2, 0)),          # u = 6, a tie
+    ((-3, -3), (-2, 0)),       # u = -6, a tie
+    ((2, 3), (1, 0)),          # u = 5, w = 1
+    ((-2, -3), (-1, 0)),       # u = -5, w = -1
+    ((4, 3), (2, 0)),          # u = 7, w = -1
+    ((-4, -3), (-2, 0)),       # u = -7, w = 1
+    ((60, 61), (30, 0)),       # u = 121
+    ((-60, -61), (-30, 0)),    # u = -121
+    ((61, 61), (31, 0)),       # u = 122, a tie that reaches 31
+    ((-61, -61), (-31, 0)),    # u = -122
+    ((62, 62), (31, 0)),       # u = 124
+    ((-62, -62), (-31, 0)),    # u = -124
+    ((63, 63), (31, 0)),       # u = 126, 32 before saturation
+    ((-63, -63), (-31, 0)),    # u = -126, -32 before saturation
+    ((128, 0), (31, -31)),     # u = 128, w = -128
+    ((383, 383), (31, 0)),     # u = 766
+    ((-383, -383), (-31, 0)),  # u = -766
+    ((383, -383), (0, -31)),   # w = -766
+    ((-383, 383), (0, 31)),    # w = 766
+]
+
+
+def soft_value_mismatches(table):
+    return [x for x, expected in table
+            if tuple(int(v) for v in jd.soft_bits(np.array(x))) != expected]
+
+
+def test_soft_bit_rounding_and_saturation():
+    assert soft_value_mismatches(SOFT_BIT_VALUES) == []
+
+    # a truncated result and a result of -32 show as mismatches
+    assert soft_value_mismatches([((1, 1), (0, 0)), ((-63, -63), (-32, 0))]) == [(1, 1), (-63, -63)]
+
+
+def test_soft_bits_are_symmetric_over_the_estimate_range():
+    parts = np.arange(-383, 384)
+    x = np.stack(np.meshgrid(parts, parts, indexing="ij"), axis=-1).reshape(-1, 2)
+    soft_i, soft_q = jd.soft_bits(x)
+    minus_i, minus_q = jd.soft_bits(-x)
+    assert np.array_equal(minus_i, -soft_i) and np.array_equal(minus_q, -soft_q)
+    assert soft_i.min() == soft_q.min() == -31 and soft_i.max() == soft_q.max() == 31
+
+    # sign(u) floor((|u| + 2) / 4), saturated, in plain integers
+    for value in range(-766, 767):
+        magnitude = min(31, (abs(value) + 2) // 4)
+        expected = magnitude if value >= 0 else -magnitude
+        point = np.array([value - value // 2, value // 2])
+        assert int(jd.soft_bits(point)[0]) == expected, value
 
 
 # RECIPROCALS
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/rtl/sb_out.sv b/rtl/sb_out.sv
--- a/rtl/sb_out.sv
+++ b/rtl/sb_out.sv
@@ -85,13 +85,17 @@
   assign rotated_w = 11'(stage_im) - 11'(stage_re);
 
   // QUANTIZER
+  // Quarters are rounded to the nearest step with ties away from zero, which is
+  // value + 2 before the shift, or value + 1 for a negative value.
   function automatic logic [5:0] quantize(input logic signed [10:0] value);
-    logic signed [8:0] scaled;
-    scaled = value[10:2];
-    if (scaled > 9'sd31) begin
+    logic signed [11:0] biased;
+    logic signed [9:0]  scaled;
+    biased = 12'(value) + (value[10] ? 12'sd1 : 12'sd2);
+    scaled = biased[11:2];
+    if (scaled > 10'sd31) begin
       quantize = 6'sd31;
-    end else if (scaled < -9'sd32) begin
-      quantize = -6'sd32;
+    end else if (scaled < -10'sd31) begin
+      quantize = -6'sd31;
     end else begin
       quantize = scaled[5:0];
     end
