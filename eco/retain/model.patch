--- a/model/bnr_model.py
+++ b/model/bnr_model.py
@@ -46,6 +46,7 @@
     breakpoint: list = None
     base: list = None
     slope: list = None
+    retain: list = field(default_factory=lambda: [0] * PLANES)
 
     def __post_init__(self):
         if self.breakpoint is None:
@@ -147,12 +148,16 @@
     return np.clip(value, 0, 4095)
 
 
-def core(g0, e1, gain, breakpoint, base, slope):
+def core(g0, e1, gain, breakpoint, base, slope, retain=0):
     sigma = noise_sigma(e1, breakpoint, base, slope)
     threshold = (gain * sigma + 8) >> 4
     d = g0.astype(np.int64) - e1
-    shrunk = np.sign(d) * np.maximum(np.abs(d) - threshold, 0)
-    return e1 + shrunk
+    magnitude = np.abs(d)
+
+    # retained share of the cored part, against the threshold saturated to 12 bits
+    removed = np.minimum(magnitude, np.minimum(threshold, 4095))
+    kept = (removed * retain + 8) >> 4
+    return e1 + np.sign(d) * (np.maximum(magnitude - threshold, 0) + kept)
 
 
 def process_plane(samples, plane, settings, levels=None):
@@ -166,7 +171,7 @@
     r1 = np.clip(e2 + b1, 0, 4095)
     e1 = expand_level1(r1, height, width)
     out = core(g0, e1, settings.gain[plane], settings.breakpoint[plane],
-               settings.base[plane], settings.slope[plane])
+               settings.base[plane], settings.slope[plane], settings.retain[plane])
     if levels is not None:
         levels.update(g0=g0, g1=g1, g2=g2, e2=e2, d1=d1, b1=b1, r1=r1, e1=e1)
     return out
@@ -210,6 +215,8 @@
             fields.append(("breakpoint", plane, index, 12))
             fields.append(("base", plane, index, 12))
             fields.append(("slope", plane, index, 8))
+    for plane in range(PLANES):
+        fields.append(("retain", plane, 0, 4))
     return fields
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Writes the testbench's stimulus and expected output into tests/cases/."""
+"""Writes the testbench's stimulus and expected output, by default into tests/cases/."""
 
 import argparse
 import math
@@ -20,6 +20,7 @@
 # Header of params.hex and the sentinel word at the end of each data file, as tb/bnr_tb.sv reads them
 MAGIC = 0xB7A50001
 FRAME_MAGIC = 0xB7A50002
+HAND_MAGIC = 0xB7A50003
 SENTINEL_QUAD = 0xE0F0E0F0E0F0
 SENTINEL_WORD = 0xE0F0E0F0
 SENTINEL_BIT = 0xE
@@ -142,8 +143,107 @@
     return settings
 
 
-def compose(sets, black, bilateral, coring):
-    """Settings with each unit's fields taken from its own set."""
+def strong_settings(rng, gain_rng):
+    """Strong coring at high gain, the profile raised so that thresholds pass 4095, and retain 15."""
+    settings = realistic_settings(rng)
+    settings.gain = [int(value) for value in gain_rng.integers(192, 256, size=model.PLANES)]
+    settings.gain[0] = 255
+    for plane in range(model.PLANES):
+        settings.base[plane] = [min(4095, int(1.6 * value)) for value in settings.base[plane]]
+        settings.slope[plane] = [int(np.clip(round(1.6 * value), -128, 127)) for value in settings.slope[plane]]
+    settings.retain = [15] * model.PLANES
+    return settings
+
+
+# Image and settings of the samples that the bench checks by hand. Each row holds level + a and
+# level - a in even and odd columns, which the binomial taps (1 -4 6 -4 1) cancel, so G1, G2, R1
+# and E1 all equal the level. With every breakpoint at 0, every base at sigma and slope 0, the
+# threshold is (gain x sigma + 8) >> 4.
+HAND_LEVEL = (2000, 1000, 3000, 100)
+HAND_GAIN = (16, 255, 32, 8)
+HAND_SIGMA = (40, 300, 100, 13)
+HAND_THRESHOLD = (40, 4781, 200, 7)
+HAND_RETAIN = 8
+HAND_AMPLITUDE = (
+    (30, 40, 41, 100, 1, 7, 15, 39, 45, 60, 80, 120, 200, 300, 500, 1000),
+    (0, 1, 2, 3, 999, 900, 700, 686, 685, 500, 333, 100, 50, 25, 10, 5),
+    (1000, 200, 201, 199, 1095, 1, 2, 3, 50, 400, 800, 150, 250, 600, 0, 9),
+    (7, 5, 3, 1, 100, 8, 6, 2, 4, 9, 50, 12, 11, 10, 0, 99),
+)
+
+
+def hand_image_of(height, width):
+    image = np.zeros((height, width, model.PLANES), dtype=np.int64)
+    sign = np.where(np.arange(width) % 2 == 0, 1, -1)
+    for plane in range(model.PLANES):
+        for row in range(height):
+            amplitude = HAND_AMPLITUDE[plane][row % len(HAND_AMPLITUDE[plane])]
+            image[row, :, plane] = HAND_LEVEL[plane] + sign * amplitude
+    return image
+
+
+def hand_settings(rng):
+    settings = realistic_settings(rng)
+    settings.black = [0] * model.PLANES
+    settings.gain = list(HAND_GAIN)
+    settings.breakpoint = [[0] * SEGMENTS for _ in range(model.PLANES)]
+    settings.base = [[HAND_SIGMA[plane]] * SEGMENTS for plane in range(model.PLANES)]
+    settings.slope = [[0] * SEGMENTS for _ in range(model.PLANES)]
+    settings.retain = [HAND_RETAIN] * model.PLANES
+    return settings
+
+
+def check_hand(case, image, hand):
+    """E1 is the level everywhere, and the model gives the retain formula's value."""
+    stripe = case.images[image]
+    out = case.outcome(image, hand, hand, hand)
+    for plane in range(model.PLANES):
+        levels = {}
+        model.process_plane(stripe[:, :, plane], plane, case.sets[hand], levels)
+        if not np.all(levels["e1"] == HAND_LEVEL[plane]):
+            raise SystemExit(f"{case.name}: E1 of the hand image is not flat in plane {plane}")
+        threshold = (HAND_GAIN[plane] * HAND_SIGMA[plane] + 8) >> 4
+        if threshold != HAND_THRESHOLD[plane]:
+            raise SystemExit(f"{case.name}: hand threshold of plane {plane} is {threshold}")
+        d = stripe[:, :, plane] - HAND_LEVEL[plane]
+        removed = np.minimum(np.abs(d), min(threshold, 4095))
+        kept = (removed * HAND_RETAIN + 8) >> 4
+        formula = HAND_LEVEL[plane] + np.sign(d) * (np.maximum(np.abs(d) - threshold, 0) + kept)
+        if not np.array_equal(out[:, :, plane], formula):
+            raise SystemExit(f"{case.name}: the model disagrees with the retain formula in plane {plane}")
+
+
+def thresholds(settings, plane, e1):
+    sigma = model.noise_sigma(e1, settings.breakpoint[plane], settings.base[plane], settings.slope[plane])
+    return (settings.gain[plane] * sigma + 8) >> 4
+
+
+def check_strong(case, active):
+    """Most detail is cored, and some thresholds pass 4095 where a 12-bit threshold would change m."""
+    settings = case.sets[active]
+    samples = 0
+    cored = 0
+    saturated = 0
+    truncation_shows = 0
+    for image in range(len(case.images)):
+        for plane in range(model.PLANES):
+            levels = {}
+            model.process_plane(case.images[image][:, :, plane], plane, settings, levels)
+            threshold = thresholds(settings, plane, levels["e1"])
+            magnitude = np.abs(levels["g0"] - levels["e1"])
+            samples += magnitude.size
+            cored += int(np.sum(magnitude <= threshold))
+            saturated += int(np.sum(threshold > 4095))
+            truncation_shows += int(np.sum((threshold > 4095) & (magnitude > (threshold & 4095))))
+    print(f"{case.name}: {cored} of {samples} samples cored, {saturated} thresholds above 4095, "
+          f"{truncation_shows} where a 12-bit threshold would change m")
+    if cored * 2 < samples or truncation_shows == 0:
+        raise SystemExit(f"{case.name}: coring is not strong enough, or no threshold passes 4095 where it matters")
+
+
+def compose(sets, black, bilateral, coring, retain=None):
+    """Settings with each unit's fields taken from its own set, retain with the coring's
+    unless another set is named for it."""
     settings = model.Settings(segments=SEGMENTS)
     settings.black = list(sets[black].black)
     settings.range_shift = list(sets[bilateral].range_shift)
@@ -152,6 +252,7 @@
     settings.breakpoint = [list(row) for row in sets[coring].breakpoint]
     settings.base = [list(row) for row in sets[coring].base]
     settings.slope = [list(row) for row in sets[coring].slope]
+    settings.retain = list(sets[coring if retain is None else retain].retain)
     return settings
 
 
@@ -167,6 +268,36 @@
     return counts
 
 
+# Retain values come from their own generator, so that every image and every other field of a
+# run stays as the released cases have it
+def draw_retain(seed, low=1):
+    rng = np.random.default_rng(seed)
+    return [int(value) for value in rng.integers(low, 16, size=model.PLANES)]
+
+
+def with_retain(settings, retain):
+    copy = compose([settings], 0, 0, 0)
+    copy.retain = list(retain)
+    return copy
+
+
+def retain_shows(case, image, coring, retain, quads):
+    """Quads among those given where retain of another set changes the output."""
+    key = (image, coring, coring, coring)
+    settings = compose(case.sets, coring, coring, coring, retain)
+    mixed = model.process_stripe(case.images[image], settings).reshape(-1, model.PLANES)
+    pure = case.outcome(*key).reshape(-1, model.PLANES)
+    return [index for index in quads if not np.array_equal(mixed[index], pure[index])]
+
+
+def require_retain_shows(case, image, coring, retain, quads, what):
+    shown = retain_shows(case, image, coring, retain, quads)
+    if shown != list(quads):
+        missing = sorted(set(quads) - set(shown))
+        raise SystemExit(f"{case.name}: retain of set {retain} with the rest of set {coring} leaves "
+                         f"quads {missing} of image {image} unchanged ({what})")
+
+
 # Runs
 
 class Case:
@@ -180,6 +311,7 @@
         self.combos = []
         self.expected = {}
         self.extra = {}
+        self.twins = {}
 
     def add_image(self, borders=False):
         self.images.append(make_image(self.rng, self.height, self.width, borders))
@@ -227,7 +359,9 @@
     case = Case("workload", 244, 32, 101)
     first = case.add_image()
     second = case.add_image()
-    active = case.add_set(realistic_settings(case.rng))
+    settings = realistic_settings(case.rng)
+    settings.retain = draw_retain(201)
+    active = case.add_set(settings)
     for image in (first, second):
         case.need(image, *same_state(active))
     return case
@@ -237,8 +371,9 @@
     case = Case("stripe_ends", 256, 16, 102)
     for _ in range(3):
         case.add_image()
-    active = case.add_set(realistic_settings(case.rng))
+    active = case.add_set(strong_settings(case.rng, np.random.default_rng(202)))
     case.need_all_states([same_state(active)])
+    check_strong(case, active)
     return case
 
 
@@ -255,8 +390,12 @@
     case = Case("core_reset", 128, 16, 104)
     for _ in range(2):
         case.add_image()
-    old = case.add_set(realistic_settings(case.rng))
-    new = case.add_set(realistic_settings(case.rng))
+    old = realistic_settings(case.rng)
+    new = realistic_settings(case.rng)
+    old.retain = draw_retain(204)
+    new.retain = draw_retain(214)
+    old = case.add_set(old)
+    new = case.add_set(new)
     states = [same_state(0), same_state(old), same_state(new)]
     case.need_all_states(states)
     for image in range(2):
@@ -268,8 +407,11 @@
     case = Case("ring_reset", 128, 16, 105)
     for _ in range(2):
         case.add_image()
-    old = case.add_set(realistic_settings(case.rng))
+    old = realistic_settings(case.rng)
+    old.retain = draw_retain(205)
+    old = case.add_set(old)
     new = realistic_settings(case.rng)
+    new.retain = draw_retain(215)
     # the first two ring bits differ, so a lost first shift shows at ring_out
     new.black[0] = (new.black[0] & ~3) | 1
     new = case.add_set(new)
@@ -277,6 +419,13 @@
     case.need_all_states(states)
     for image in range(2):
         check_distinct(case, [(image,) + state for state in states], case.width)
+
+    # The boundary sweep runs stripe s of image 0 and s + 1 of image 1, either way round. A
+    # retain copied one edge early or late gives the last quad of s or the first of s + 1
+    # the threshold of one set and the retain of the other.
+    for coring, retain in ((old, new), (new, old)):
+        require_retain_shows(case, 0, coring, retain, [case.width * case.height - 1], "last quad of s")
+        require_retain_shows(case, 1, coring, retain, [0], "first quad of s + 1")
     return case
 
 
@@ -284,23 +433,45 @@
     case = Case("ring_commit", 176, 16, 106)
     for _ in range(2):
         case.add_image()
-    old = case.add_set(realistic_settings(case.rng))
-    new = case.add_set(realistic_settings(case.rng))
-    states = [same_state(old), same_state(new)]
+    old = realistic_settings(case.rng)
+    new = realistic_settings(case.rng)
+    old.retain = [0, 15, 5, 10]
+    new.retain = draw_retain(206)
+    old = case.add_set(old)
+    new = case.add_set(new)
+
+    # Set 3 is set 1 with other retain values in every plane, for the gap-free boundary at
+    # which only retain changes
+    other = case.add_set(with_retain(case.sets[old], [15, 0, 10, 5]))
+    states = [same_state(old), same_state(new), same_state(other)]
     case.need_all_states(states)
     for image in range(2):
         partial = [(image, new, old, old), (image, old, new, old), (image, old, old, new)]
         for key in partial:
             case.outcome(*key)
         check_distinct(case, [(image,) + state for state in states] + partial, case.width)
+
+    # Up to ten quads of each side of the boundary may be in the coring at once, so retain
+    # must change each of them
+    quads = case.width * case.height
+    for image in range(2):
+        for coring, retain in ((old, other), (other, old)):
+            require_retain_shows(case, image, coring, retain, list(range(quads - 10, quads)),
+                                 "last quads of the stripe before the boundary")
+            require_retain_shows(case, image, coring, retain, list(range(10)),
+                                 "first quads of the stripe after the boundary")
     return case
 
 
 def case_ring_reset_sweep():
     case = Case("ring_reset_sweep", 128, 16, 107)
     case.add_image()
-    first = case.add_set(realistic_settings(case.rng))
-    second = case.add_set(realistic_settings(case.rng))
+    first = realistic_settings(case.rng)
+    second = realistic_settings(case.rng)
+    first.retain = draw_retain(207)
+    second.retain = draw_retain(217)
+    first = case.add_set(first)
+    second = case.add_set(second)
     keys = []
     for black in (first, second):
         for bilateral in (first, second):
@@ -317,15 +488,24 @@
         case.add_image()
     settings = realistic_settings(case.rng)
     settings.gain = [0] * model.PLANES
+    # with k0 = 0 nothing is cored, so retain must not change the output
+    settings.retain = [15, 8, 3, 1]
     active = case.add_set(settings)
-    case.need_all_states([same_state(0), same_state(active)])
-    for image in range(2):
+
+    # A third image whose E1 is flat, for the samples the bench checks by hand at retain 8
+    hand_image = len(case.images)
+    case.images.append(hand_image_of(case.height, case.width))
+    hand = case.add_set(hand_settings(case.rng))
+    case.need_all_states([same_state(0), same_state(active), same_state(hand)])
+    for image in range(len(case.images)):
         stripe = case.images[image]
         if not np.array_equal(case.expected[(image, 0, 0, 0)], stripe):
             raise SystemExit("identity: default settings do not give the input")
         g0 = np.maximum(stripe - np.array(settings.black)[None, None, :], 0)
         if not np.array_equal(case.expected[(image, active, active, active)], g0):
             raise SystemExit("identity: k0 = 0 does not give G0")
+    check_hand(case, hand_image, hand)
+    case.extra["hand.hex"] = [HAND_MAGIC, hand_image, hand]
     return case
 
 
@@ -336,8 +516,12 @@
     case = Case(f"random_config_{seed}", width, height, 100 * seed + 10)
     for _ in range(2):
         case.add_image(borders=bool(rng.integers(0, 2)))
-    first = case.add_set(realistic_settings(case.rng) if seed % 2 else random_settings(case.rng))
-    second = case.add_set(random_settings(case.rng))
+    first = realistic_settings(case.rng) if seed % 2 else random_settings(case.rng)
+    second = random_settings(case.rng)
+    first.retain = draw_retain(100 * seed + 11, low=0)
+    second.retain = draw_retain(100 * seed + 12, low=0)
+    first = case.add_set(first)
+    second = case.add_set(second)
     case.need(0, *same_state(first))
     case.need(1, *same_state(first))
     case.need(0, *same_state(second))
@@ -373,7 +557,7 @@
         above += int(np.sum(raw > 4095))
         wrapped = model.expand_level1(raw & 0xFFF, height, width)
         wrapped_out = model.core(levels["g0"], wrapped, settings.gain[plane], settings.breakpoint[plane],
-                                 settings.base[plane], settings.slope[plane])
+                                 settings.base[plane], settings.slope[plane], settings.retain[plane])
         wrap_differs |= not np.array_equal(out, wrapped_out)
     return below, above, wrap_differs
 
@@ -401,6 +585,7 @@
     case.images.append(frame[:, 0:case.width].copy())
     case.images.append(frame[:, offset:offset + case.width].copy())
     settings = realistic_settings(case.rng)
+    settings.retain = draw_retain(212)
     active = case.add_set(settings)
     case.need_all_states([same_state(active)])
     if overlap_mismatches(frame, offset, case.width, settings):
@@ -427,6 +612,7 @@
     for _ in range(4):
         case.add_image()
     settings = clamp_settings(case.rng)
+    settings.retain = draw_retain(213)
     active = case.add_set(settings)
     case.need_all_states([same_state(active)])
     below = 0
@@ -447,6 +633,20 @@
          lambda: case_random_config(1), lambda: case_random_config(2), case_stall, case_overlap)
 
 
+# Each coring set with retain has a twin without it, whose outcomes the bench holds so that it
+# can tell a quad that lost its retention
+def add_twins(case):
+    for image, black, bilateral, coring in list(case.combos):
+        if not any(case.sets[coring].retain):
+            continue
+        if coring not in case.twins:
+            twin = with_retain(case.sets[coring], [0] * model.PLANES)
+            bits = model.ring_bits(twin)
+            matches = [index for index, settings in enumerate(case.sets) if model.ring_bits(settings) == bits]
+            case.twins[coring] = matches[0] if matches else case.add_set(twin)
+        case.need(image, black, bilateral, case.twins[coring])
+
+
 # Files
 
 def write_lines(path, values, digits):
@@ -474,6 +674,10 @@
     ring = []
     for settings in case.sets:
         ring.extend(model.ring_bits(settings))
+    retain = []
+    for index, settings in enumerate(case.sets):
+        packed = sum(value << (4 * plane) for plane, value in enumerate(settings.retain))
+        retain.append((case.twins.get(index, 0xFF) << 16) | packed)
 
     params = [MAGIC, SEGMENTS, ring_length, case.width, case.height, len(case.images),
               len(case.sets), len(case.combos), bits["black"], bits["bilateral"], bits["coring"],
@@ -483,6 +687,7 @@
     write_lines(folder / "expected.hex", outputs + [SENTINEL_QUAD], 12)
     write_lines(folder / "combos.hex", combos + [SENTINEL_WORD], 8)
     write_lines(folder / "ring.hex", ring + [SENTINEL_BIT], 1)
+    write_lines(folder / "retain.hex", retain + [SENTINEL_WORD], 8)
     for name, words in case.extra.items():
         write_lines(folder / name, words + [SENTINEL_WORD], 8)
 
@@ -495,6 +700,7 @@
 
     for make in CASES:
         case = make()
+        add_twins(case)
         folder = arguments.out / case.name
         if folder.exists():
             shutil.rmtree(folder)
