diff --git a/model/hdc_model.py b/model/hdc_model.py
index 8583a7e..9ed85bb 100644
--- a/model/hdc_model.py
+++ b/model/hdc_model.py
@@ -11,6 +11,7 @@ WORDS_PER_LAYER = TAPS * CHANNELS
 MAX_WIDTH = 128
 MAX_HEIGHT = 65535
 MAX_SHIFT = 63
+OUT_RELU_BIT = 24
 BLOCK_CYCLES = TAPS * CHANNELS
 
 
@@ -62,7 +63,7 @@ def convolve(image, width, height, weights, dilation, multiplier, shift,
     return output
 
 
-def run_strip(image, width, height, weights, quants, requant=requantize):
+def run_strip(image, width, height, weights, quants, requant=requantize, relu=False):
     """Return the three layer outputs and the output stream, each [y][x][channel]."""
     if not 1 <= width <= MAX_WIDTH or not 1 <= height <= MAX_HEIGHT:
         raise ValueError("strip %d x %d out of range" % (width, height))
@@ -78,10 +79,11 @@ def run_strip(image, width, height, weights, quants, requant=requantize):
                           multiplier, shift, requant)
         stages.append(source)
 
-    # Add the input back
+    # Add the input back, then clamp at zero when OUT_RELU is set
+    floor = 0 if relu else -128
     output = []
     for y in range(height):
-        output.append([[saturate8(a + b) for a, b in zip(source[y][x], image[y][x])]
+        output.append([[max(floor, saturate8(a + b)) for a, b in zip(source[y][x], image[y][x])]
                        for x in range(width)])
     stages.append(output)
     return stages
@@ -168,6 +170,7 @@ def read_case(folder):
     if not 1 <= width <= MAX_WIDTH or not 1 <= height <= MAX_HEIGHT:
         raise ValueError("%s: strip %d x %d out of range" % (folder, width, height))
     quants = [unpack_quant(word) for word in config[2:]]
+    relu = bool(config[4] >> OUT_RELU_BIT & 1)
     words = read_hex(os.path.join(folder, "weights.hex"), 32, LAYERS * WORDS_PER_LAYER)
     pixels = read_hex(os.path.join(folder, "input.hex"), 32, width * height)
     expect = read_hex(os.path.join(folder, "expect.hex"), 32, width * height)
@@ -177,6 +180,7 @@ def read_case(folder):
         "width": width,
         "height": height,
         "quants": quants,
+        "relu": relu,
         "weights": weights_from_words(words),
         "image": image,
         "expect": expect,
@@ -188,9 +192,11 @@ def check_case(folder):
     name = os.path.basename(os.path.normpath(folder))
     case = read_case(folder)
     width, height = case["width"], case["height"]
-    print("%s: %d x %d, quant %s, computing" % (name, width, height, case["quants"]))
+    print("%s: %d x %d, quant %s, OUT_RELU %d, computing"
+          % (name, width, height, case["quants"], case["relu"]))
 
-    output = run_strip(case["image"], width, height, case["weights"], case["quants"])[-1]
+    output = run_strip(case["image"], width, height, case["weights"], case["quants"],
+                       relu=case["relu"])[-1]
 
     # Compare pixel by pixel, listing the first few misses
     mismatches = 0
diff --git a/model/test_model.py b/model/test_model.py
index 00eef47..7cf060c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -109,6 +109,24 @@ def check_residual_saturation(run):
     return failures
 
 
+def check_output_relu(run):
+    # Negative sums clamp to zero with OUT_RELU and pass unchanged without it
+    weights = centre_weights()
+    image = flat_image([100, 64, 63, -128, -1, -40])
+    plain = run(image, 6, 1, weights, [IDENTITY_QUANT] * 3)
+    clamped = run(image, 6, 1, weights, [IDENTITY_QUANT] * 3, relu=True)
+    failures = expect_equal("OUT_RELU clear", [p[0] for p in plain[3][0]],
+                            [127, 127, 126, -128, -1, -40])
+    failures += expect_equal("OUT_RELU set", [p[0] for p in clamped[3][0]],
+                             [127, 127, 126, 0, 0, 0])
+    failures += expect_equal("layer 3 with OUT_RELU", clamped[2], plain[2])
+
+    # The field sits above S, so M and S read the same with it set
+    word = hdc_model.pack_quant(40123, 21) | 1 << hdc_model.OUT_RELU_BIT
+    failures += expect_equal("quant with OUT_RELU", hdc_model.unpack_quant(word), (40123, 21))
+    return failures
+
+
 def check_rounding(requant):
     cases = [
         ((7, 3, 0), 21),
@@ -157,12 +175,17 @@ def truncating_requantize(acc, multiplier, shift):
     return min(127, max(0, (acc * multiplier) >> shift))
 
 
+def relu_ignoring_run(image, width, height, weights, quants, relu=False):
+    return hdc_model.run_strip(image, width, height, weights, quants)
+
+
 def main():
     checks = [
         ("centre tap identity", check_centre_identity, hdc_model.run_strip),
         ("weight channel mapping", check_channel_mapping, hdc_model.run_strip),
         ("taps outside the strip", check_outside_taps, hdc_model.run_strip),
         ("residual saturation", check_residual_saturation, hdc_model.run_strip),
+        ("output ReLU", check_output_relu, hdc_model.run_strip),
         ("requantize rounding", check_rounding, hdc_model.requantize),
         ("cycle estimate", check_cycle_estimate, hdc_model.cycles_per_pixel),
         ("word packing", check_packing, None),
@@ -189,6 +212,15 @@ def main():
         failed += 1
         print("FAIL rounding check accepted a truncating model")
 
+    # Run the ReLU check on a model that drops the field, which it must reject
+    failures = check_output_relu(relu_ignoring_run)
+    if failures:
+        passed += 1
+        print("pass ReLU check rejects a model without OUT_RELU (%d misses)" % len(failures))
+    else:
+        failed += 1
+        print("FAIL ReLU check accepted a model without OUT_RELU")
+
     print("%d passed, %d failed" % (passed, failed))
     return 1 if failed else 0
 
