diff --git a/model/make_cases.py b/model/make_cases.py
index f13e795..146d55d 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -70,7 +70,12 @@ def register_slots(config, names=None, rng=None):
     """
     values = config.values()
     slots = []
-    for name in names or values:
+
+    # Leave level_max out unless it is named, which keeps the stimulus of the
+    # cases that were written before the register existed
+    if not names:
+        names = [name for name in values if name != "level_max"]
+    for name in names:
         if name.startswith("weight["):
             address, width = int(name[7:-1]), 8
         elif name.startswith("bin_code["):
@@ -233,6 +238,46 @@ def require_config_visible(optimizer, index, config, label):
             f"{label}: the outputs do not depend on it")
 
 
+def run_frame_limited(levels, history, histograms, config, gain_ceiling=None, update_ceiling=None):
+    """Levels, backlight and gain of a frame whose first gain pass or first update reads its stored
+    levels limited to a ceiling, which is what a block that limited levels when it read them would do."""
+    first_levels = levels if gain_ceiling is None else np.minimum(levels, gain_ceiling)
+    errors = model.gain_pass(first_levels, histograms, config)[2]
+    update_levels = levels if update_ceiling is None else np.minimum(levels, update_ceiling)
+    levels, history = model.update_pass(update_levels, history, errors, config)
+    levels, history, backlight, gain, _ = model.run_frame(levels, history, histograms,
+                                                          iterations_less_one(config))
+    return levels, backlight, gain
+
+
+def iterations_less_one(config):
+    """The configuration with one iteration less, and a closing pass alone where none is left."""
+    rest = config.copy()
+    rest.iterations = config.iterations - 1
+    return rest
+
+
+def differs(frame, levels, backlight, gain):
+    return (levels != frame.levels).any() or (backlight != frame.backlight).any() or (gain != frame.gain).any()
+
+
+def require_ceiling_acts(frame, label):
+    """Some zone's filter result lies above the frame's ceiling and some below it."""
+    updates = passes_of(frame, "update")
+    ceiling = frame.config.level_max
+    require(any((update["y"] > ceiling).any() for update in updates), f"{label}: no level reaches the ceiling")
+    require(any((update["y"] < ceiling).any() for update in updates), f"{label}: every level lies above the ceiling")
+    require((frame.levels <= ceiling).all(), f"{label}: a streamed level lies above the ceiling")
+
+
+def level_max_data(optimizer, frame_index):
+    """Data of the last level_max write before a frame."""
+    written = [data for packet in optimizer.packets[:optimizer.frames[frame_index].packet]
+               for address, data in packet.writes if address == model.ADDRESSES["level_max"]]
+    require(written, f"frame {frame_index + 1}: no level_max write before it")
+    return written[-1]
+
+
 def simulate(beats):
     optimizer = ZoneOptimizer(trace=True)
     optimizer.run(beats)
@@ -285,6 +330,7 @@ def check_backpressure(optimizer, beats):
     require_streams_differ(optimizer)
 
 
+CONFIG_CHANGE_CEILINGS = [300, 180]
 CONFIG_CHANGE_FIRST = dict(weight=gaussian_kernel(1.0, 256), target=30000, b0=384, b1=384, a1=-256, iterations=2)
 CONFIG_CHANGE_SECOND = dict(weight=gaussian_kernel(1.2, 288, centre=(0.8, -1.1)), target=45000,
                             b0=512, b1=0, a1=-512, iterations=1)
@@ -314,12 +360,17 @@ def build_config_change(rng):
     partial += register_slots(third, [f"weight[{model.weight_address(-3, dx)}]" for dx in range(-3, 4)])
     beats += config_packet(partial)
     beats += histogram_frame(scene(rng, moon_column=38))
+
+    # A ceiling below the scene's levels, then a lower one sent while that frame runs
+    for ceiling, moon_column in zip(CONFIG_CHANGE_CEILINGS, (36, 34)):
+        beats += config_packet(register_slots(scene_config(level_max=ceiling), ["level_max"], rng=rng))
+        beats += histogram_frame(scene(rng, moon_column=moon_column))
     return beats
 
 
 def check_config_change(optimizer, beats):
-    require_frames(optimizer, [2, 1, 2])
-    first, second, third = (frame.config for frame in optimizer.frames)
+    require_frames(optimizer, [2, 1, 2, 2, 2])
+    first, second, third = (frame.config for frame in optimizer.frames[:3])
     for name in ("target", "b0", "b1", "a1", "iterations"):
         require(getattr(first, name) != getattr(second, name), f"{name} is the same in frames 1 and 2")
     require(first.weight != second.weight, "the kernel is the same in frames 1 and 2")
@@ -333,6 +384,44 @@ def check_config_change(optimizer, beats):
     for index in (1, 2):
         require_config_visible(optimizer, index, optimizer.frames[index - 1].config, f"packet before frame {index + 1}")
         require_last_update_visible(optimizer.frames[index], f"frame {index + 1}")
+    check_config_change_ceilings(optimizer)
+
+
+def check_config_change_ceilings(optimizer):
+    frames = optimizer.frames
+    fourth, fifth = frames[3], frames[4]
+    require([frame.config.level_max for frame in frames] == [1023, 1023, 1023] + CONFIG_CHANGE_CEILINGS,
+            "the frames do not run the expected ceilings")
+
+    # The first ceiling lies below the levels that the scene reaches without it, and
+    # frame 5 starts with levels above the lower one
+    unlimited = fourth.config.copy()
+    unlimited.level_max = model.LEVEL_MAX
+    require(frame_with(optimizer, 3, unlimited)[0].max() > fourth.config.level_max,
+            "the scene stays below the first ceiling")
+    require((fifth.start_levels > fifth.config.level_max).any(), "frame 5 starts with no level above its ceiling")
+    for index in (3, 4):
+        data = level_max_data(optimizer, index)
+        require(data >> 10 != 0, f"frame {index + 1}: the level_max write has no data bits above bit 9")
+        require_ceiling_acts(frames[index], f"frame {index + 1}")
+        require_last_update_visible(frames[index], f"frame {index + 1}")
+    require_config_visible(optimizer, 3, unlimited, "first ceiling")
+
+    # The lower ceiling arrives while frame 4 runs and must wait for frame 5
+    early = fourth.config.copy()
+    early.level_max = fifth.config.level_max
+    require_config_visible(optimizer, 3, early, "lower ceiling applied a frame early")
+    require_config_visible(optimizer, 4, fourth.config, "lower ceiling")
+
+    # Frame 5 starts with levels above its ceiling, which its first gain pass and
+    # each zone's first update must read unlimited
+    ceiling = fifth.config.level_max
+    history = fourth.history
+    for gain_ceiling, update_ceiling, label in ((ceiling, None, "gain pass"), (None, ceiling, "update"),
+                                                (ceiling, ceiling, "gain pass and update")):
+        limited = run_frame_limited(fifth.start_levels, history, fifth.histograms, fifth.config,
+                                    gain_ceiling, update_ceiling)
+        require(differs(fifth, *limited), f"frame 5: a {label} that reads its levels limited streams the same")
 
 
 def build_config_first(rng):
@@ -340,6 +429,7 @@ def build_config_first(rng):
     config = random_config(rng, histograms, np.full((model.ZONE_ROWS, model.ZONE_COLUMNS), 300))
     config.level_init = 300
     beats = config_packet(register_slots(config))
+    beats += config_packet([slot(model.ADDRESSES["level_max"], CONFIG_FIRST_LEVEL_MAX_DATA, 0x3C)])
     beats += histogram_frame(histograms)
     return beats
 
@@ -348,6 +438,18 @@ def check_config_first(optimizer, beats):
     require_frames(optimizer, [1])
     frame = optimizer.frames[0]
     require(frame.initialized and (frame.start_levels == 300).all(), "the frame does not start from level 300")
+
+    # The initialization writes level_init above the ceiling as it is
+    require(CONFIG_FIRST_LEVEL_MAX_DATA >> 10 != 0, "the level_max write has no data bits above bit 9")
+    require(frame.config.level_max == CONFIG_FIRST_LEVEL_MAX_DATA & 0x3FF, "level_max is not the written value")
+    require(frame.config.level_max < frame.config.level_init, "level_init is not above the ceiling")
+    require_ceiling_acts(frame, "frame")
+    limited = run_frame_limited(frame.start_levels, frame.start_levels, frame.histograms, frame.config,
+                                frame.config.level_max, frame.config.level_max)
+    require(differs(frame, *limited), "an initialization limited to the ceiling streams the same")
+    unlimited = frame.config.copy()
+    unlimited.level_max = model.LEVEL_MAX
+    require_config_visible(optimizer, 0, unlimited, "ceiling below level_init")
     require_config_visible(optimizer, 0, Config(), "configuration before the first frame")
     stale = frame.config.copy()
     stale.level_init = 512
@@ -355,11 +457,17 @@ def check_config_first(optimizer, beats):
     require_varied(frame, "frame")
 
 
+CONFIG_FIRST_LEVEL_MAX_DATA = 0xA400 | 280
+
 MALFORMED_OUTCOMES = ["config", "bad sync", "unknown type", "bad count", "bad count", "bad count", "bad sync",
                       "unknown type", "early tlast",
                       "config", "late tlast", "frame", "early tlast", "late tlast", "bad count", "config",
                       "early tlast", "config", "early tlast", "config", "frame"]
 
+# Addresses that the register map leaves free, around and between its ranges.
+# The probe above the last register moved from 0x5E to 0x5F when level_max took 0x5E.
+MALFORMED_UNMAPPED = (0x31, 0x3F, 0x48, 0x4F, 0x5F, 0x80, 0xC0, 0xFE)
+
 # Packets that are whole frames but for a wrong sync word or type
 MALFORMED_FRAMES = ["bad sync frame", "unknown type frame"]
 
@@ -376,7 +484,7 @@ def malformed_parts(rng):
 
     # Good packet with junk bits, unmapped addresses and no-op slots between the writes
     slots = register_slots(base, rng=rng)
-    for address in (0x31, 0x3F, 0x48, 0x4F, 0x5E, 0x80, 0xC0, 0xFE):
+    for address in MALFORMED_UNMAPPED:
         slots.insert(int(rng.integers(0, len(slots))), slot(address, 0xFFFF, 0xFF))
     slots.insert(int(rng.integers(0, len(slots))), slot(model.ADDRESS_NONE, 0x7FFF, 0x5A))
     parts["good config"] = config_packet(slots, filler=random_filler(rng))
@@ -449,6 +557,10 @@ def build_malformed(rng):
 
 def check_malformed(optimizer, beats):
     require(outcomes(optimizer) == MALFORMED_OUTCOMES, f"packet outcomes {outcomes(optimizer)}")
+    mapped = [f"0x{address:02X}" for address in MALFORMED_UNMAPPED if Config().write(address, 0xFFFF)]
+    require(not mapped, f"the unmapped probes {', '.join(mapped)} are in the register map")
+    last_register = max(model.REGISTERS)
+    require(last_register + 1 in MALFORMED_UNMAPPED, f"no probe at 0x{last_register + 1:02X}, above the last register")
     require_frames(optimizer, [1, 1])
     parts, first, second = malformed_parts(np.random.default_rng(CASES["malformed"][2]))
     require(optimizer.frames[0].config == first, "the first frame's configuration is not the expected one")
@@ -480,7 +592,7 @@ def check_malformed(optimizer, beats):
 
 def build_iterations(rng):
     config = scene_config()
-    names = [name for name in config.values() if name != "iterations"]
+    names = [name for name in config.values() if name not in ("iterations", "level_max")]
     beats = config_packet(register_slots(config, names, rng=rng) + [slot(0x5D, 0)])
     beats += histogram_frame(scene(rng))
     beats += config_packet([slot(0x5D, 15)])
@@ -539,16 +651,24 @@ def extremes_histograms(rng, bright_left):
     return histograms
 
 
+# level_max written as 0 with every data bit above bit 9 set
+EXTREMES_LEVEL_MAX_DATA = 0xFC00
+
+
 def build_extremes(rng):
     beats = []
     for number, config in enumerate(extremes_configs()):
         beats += config_packet(register_slots(config))
         beats += histogram_frame(extremes_histograms(rng, bright_left=number < 2))
+
+    # A ceiling of 0 on the last configuration
+    beats += config_packet([slot(model.ADDRESSES["level_max"], EXTREMES_LEVEL_MAX_DATA, 0xFF)])
+    beats += histogram_frame(extremes_histograms(rng, bright_left=True))
     return beats
 
 
 def check_extremes(optimizer, beats):
-    require_frames(optimizer, [1, 1, 2, 1])
+    require_frames(optimizer, [1, 1, 2, 1, 1])
     frames = optimizer.frames
     gains = [detail for frame in frames for detail in passes_of(frame, "gain")]
     updates = [detail for frame in frames for detail in passes_of(frame, "update")]
@@ -587,6 +707,15 @@ def check_extremes(optimizer, beats):
     require(frames[3].config.b1 == -2048 and frames[3].config.a1 == -2048, "no coefficient of -2048")
     require_last_update_visible(frames[3], "frame with coefficients of -2048")
 
+    # A ceiling of 0 streams every level as 0, and so every backlight as 0 and every gain as 4095
+    last = frames[4]
+    require(level_max_data(optimizer, 4) >> 10 != 0, "the last frame's level_max write has no data bits above bit 9")
+    require(last.config.level_max == 0, "the last frame's ceiling is not 0")
+    require(any((update["y"] > 0).any() for update in passes_of(last, "update")), "no level of the last frame is above 0")
+    require((last.start_levels > 0).any(), "the last frame starts with every level at 0")
+    require((last.levels == 0).all() and (last.backlight == 0).all() and (last.gain == model.GAIN_MAX).all(),
+            "a ceiling of 0 does not stream zero levels and backlight")
+
 
 def error_limit_visible(frame, limit, inside):
     """Whether the frame's levels change when its last gain pass gives inside instead of limit."""
diff --git a/model/zone_model.py b/model/zone_model.py
index eab424e..4d802e8 100644
--- a/model/zone_model.py
+++ b/model/zone_model.py
@@ -124,6 +124,7 @@ REGISTERS = {
     0x5B: Register("a1", 12, True),
     0x5C: Register("level_init", 10),
     0x5D: Register("iterations", 4),
+    0x5E: Register("level_max", 10),
 }
 ADDRESSES = {register.name: address for address, register in REGISTERS.items()}
 
@@ -155,6 +156,7 @@ class Config:
         self.a1 = 0
         self.level_init = 512
         self.iterations = ITERATIONS_MAX
+        self.level_max = LEVEL_MAX
         for name, value in values.items():
             if name in ("weight", "bin_code"):
                 value = [int(item) for item in np.asarray(value).reshape(-1)]
@@ -286,8 +288,9 @@ def update_pass_detail(levels, history, errors, config):
     x = np.clip(step_raw, 0, LEVEL_MAX)
     filter_raw = (config.b0 * x + config.b1 * history - config.a1 * levels + 512) >> 10
     y = np.clip(filter_raw, 0, LEVEL_MAX)
+    stored = np.minimum(y, config.level_max)
     return {"level_in": levels, "history_in": history, "gather": gather, "step_raw": step_raw,
-            "x": x, "filter_raw": filter_raw, "y": y}
+            "x": x, "filter_raw": filter_raw, "y": y, "stored": stored}
 
 
 def gain_pass(levels, histograms, config):
@@ -297,9 +300,9 @@ def gain_pass(levels, histograms, config):
 
 
 def update_pass(levels, history, errors, config):
-    """Returns the (32, 64) arrays of the new levels and filter history."""
+    """Returns the (32, 64) arrays of the stored levels and filter history."""
     detail = update_pass_detail(levels, history, errors, config)
-    return detail["y"], detail["x"]
+    return detail["stored"], detail["x"]
 
 
 def closing_pass(levels, config):
@@ -322,7 +325,7 @@ def run_frame(levels, history, histograms, config, trace=False):
         update = update_pass_detail(levels, history, detail["error"], config)
         if trace:
             passes.append((f"update{iteration}", update))
-        levels, history = update["y"], update["x"]
+        levels, history = update["stored"], update["x"]
     closing = closing_pass_detail(levels, config)
     if trace:
         passes.append(("closing", closing))
@@ -547,11 +550,12 @@ def _range(values):
 def _summary(name, detail):
     if "x" in detail:
         step_raw, filter_raw = detail["step_raw"], detail["filter_raw"]
-        changed = int((detail["y"] != detail["level_in"]).sum())
+        changed = int((detail["stored"] != detail["level_in"]).sum())
         return (f"  {name:<9} G {_range(detail['gather'])}  x {_range(detail['x'])}"
                 f" (clamped {int((step_raw < 0).sum())} low, {int((step_raw > LEVEL_MAX).sum())} high)"
                 f"  y {_range(detail['y'])}"
-                f" (clamped {int((filter_raw < 0).sum())} low, {int((filter_raw > LEVEL_MAX).sum())} high)"
+                f" (clamped {int((filter_raw < 0).sum())} low, {int((filter_raw > LEVEL_MAX).sum())} high,"
+                f" {int((detail['y'] > detail['stored']).sum())} over the ceiling)"
                 f"  changed {changed}")
     line = (f"  {name:<9} BL {_range(detail['backlight'])} (zero {int((detail['backlight'] == 0).sum())},"
             f" saturated {int((detail['acc'] >> 2 > BACKLIGHT_MAX).sum())})"
@@ -588,7 +592,7 @@ def _dump(optimizer, frame_index, pass_name, block, row):
             print("  error sums around the zone (dy -3..3 down, dx -3..3 across)")
             neighbourhood = _window(errors, block_row, block_column)
         else:
-            levels = frame.start_levels if position == 0 else frame.passes[position - 1][1]["y"]
+            levels = frame.start_levels if position == 0 else frame.passes[position - 1][1]["stored"]
             print("  levels around the block (dy -3..3 down, dx -3..3 across)")
             neighbourhood = _window(levels, block_row, block_column)
         for line in neighbourhood.tolist():
diff --git a/tests/model/test_zone_model.py b/tests/model/test_zone_model.py
index 11c0434..155a609 100644
--- a/tests/model/test_zone_model.py
+++ b/tests/model/test_zone_model.py
@@ -244,6 +244,43 @@ class FilterTest(unittest.TestCase):
         self.assertEqual(zm.filter_output(2047, 0, 0, 513, 0, 0), 1023)
 
 
+class CeilingTest(unittest.TestCase):
+
+    def setUp(self):
+        rng = np.random.default_rng(11)
+        self.levels = rng.integers(0, 1024, (32, 64))
+        self.history = rng.integers(0, 1024, (32, 64))
+        self.errors = rng.integers(-3000, 3000, (32, 64))
+        self.config = Config(mu=60, step_shift=10, b0=1024, b1=200, a1=-100)
+
+    def test_reset_value_limits_nothing(self):
+        detail = zm.update_pass_detail(self.levels, self.history, self.errors, self.config)
+        self.assertTrue((detail["stored"] == detail["y"]).all())
+        self.assertTrue((detail["y"] == 1023).any())
+
+    def test_stored_level_is_limited(self):
+        self.config.level_max = 400
+        detail = zm.update_pass_detail(self.levels, self.history, self.errors, self.config)
+        self.assertTrue((detail["stored"] == np.minimum(detail["y"], 400)).all())
+        self.assertTrue((detail["y"] > 400).any() and (detail["y"] < 400).any())
+        levels, history = zm.update_pass(self.levels, self.history, self.errors, self.config)
+        self.assertTrue((levels == detail["stored"]).all())
+
+    def test_history_and_inputs_not_limited(self):
+        self.config.level_max = 400
+        limited = zm.update_pass_detail(self.levels, self.history, self.errors, self.config)
+        self.config.level_max = 1023
+        free = zm.update_pass_detail(self.levels, self.history, self.errors, self.config)
+        self.assertTrue((limited["x"] == free["x"]).all())
+        self.assertTrue((limited["y"] == free["y"]).all())
+        self.assertTrue((limited["x"] > 400).any())
+
+    def test_ceiling_of_zero(self):
+        self.config.level_max = 0
+        levels, _ = zm.update_pass(self.levels, self.history, self.errors, self.config)
+        self.assertTrue((levels == 0).all())
+
+
 # Kernel passes
 
 def naive_kernel_sum(values, weight, row, column, transposed=False):
@@ -363,8 +400,8 @@ class RegisterTest(unittest.TestCase):
         self.assertEqual(config.weight[24], 0x80)
         self.assertEqual(sum(config.weight), 0x80)
         self.assertEqual(config.bin_code, [16, 48, 80, 112, 144, 176, 208, 240])
-        self.assertEqual((config.target, config.dark_bin, config.b0, config.level_init, config.iterations),
-                         (16384, 1, 1024, 512, 12))
+        self.assertEqual((config.target, config.dark_bin, config.b0, config.level_init, config.iterations,
+                          config.level_max), (16384, 1, 1024, 512, 12, 1023))
 
     def test_width_and_sign(self):
         config = Config()
@@ -382,6 +419,10 @@ class RegisterTest(unittest.TestCase):
         self.assertEqual(config.level_init, 300)
         config.write(0x54, 0x003F)
         self.assertEqual(config.clip_shift, 31)
+        self.assertTrue(config.write(0x5E, 0x7C00 | 700))
+        self.assertEqual(config.level_max, 700)
+        config.write(0x5E, 0xFC00)
+        self.assertEqual(config.level_max, 0)
 
     def test_iterations_clamp(self):
         for data, stored in ((0, 1), (1, 1), (7, 7), (12, 12), (13, 12), (15, 12)):
@@ -391,7 +432,7 @@ class RegisterTest(unittest.TestCase):
 
     def test_unmapped_addresses(self):
         config = Config()
-        for address in (0x31, 0x3F, 0x48, 0x4F, 0x5E, 0x80, 0xC0, 0xFE):
+        for address in (0x31, 0x3F, 0x48, 0x4F, 0x5F, 0x80, 0xC0, 0xFE):
             self.assertFalse(config.write(address, 0xFFFF))
         self.assertEqual(config, Config())
 
@@ -510,7 +551,7 @@ class StreamTest(unittest.TestCase):
     def test_config_slots(self):
         packet = config_packet([(0xFF, 0x57), (0x57, 1, 0xFF), (0x57, 2), (0x31, 9)],
                                [(0x80, 0x7F), (0x48, 1), (0x50, 0x1234, 0xA5), (0xFF, 0xFFFF)],
-                               [(0x51, 0xFFFA), (0x5E, 3)])
+                               [(0x51, 0xFFFA), (0x5F, 3)])
         optimizer = run(SETUP + packet + histogram_frame(sample_histograms(2)))
         config = optimizer.frames[0].config
         self.assertEqual((config.mu, config.target, config.dark_bin), (2, 0x1234, 2))
@@ -539,6 +580,29 @@ class StreamTest(unittest.TestCase):
         self.assertTrue((second.start_levels == first.levels).all())
         self.assertTrue((second.passes[1][1]["history_in"] == first.history).all())
 
+    def test_initialization_above_ceiling(self):
+        histograms = sample_histograms(5)
+        optimizer = run(SETUP + config_packet([(0x5C, 700), (0x5E, 300)]) + histogram_frame(histograms))
+        frame = optimizer.frames[0]
+        self.assertTrue((frame.start_levels == 700).all())
+        self.assertTrue((frame.passes[0][1]["backlight"] == zm.closing_pass(frame.start_levels, frame.config)[0]).all())
+        self.assertTrue((frame.passes[1][1]["level_in"] == 700).all())
+        self.assertTrue((frame.levels <= 300).all())
+
+    def test_ceiling_applies_from_frame_start(self):
+        histograms = sample_histograms(7)
+        beats = SETUP + config_packet([(0x5C, 900)]) + histogram_frame(histograms)
+        beats += config_packet([(0x5E, 500)]) + histogram_frame(histograms)
+        beats += config_packet([(0x5E, 200)])
+        optimizer = run(beats)
+        first, second = optimizer.frames
+        self.assertEqual((first.config.level_max, second.config.level_max, optimizer.shadow.level_max),
+                         (1023, 500, 200))
+        self.assertTrue((first.levels > 500).any())
+        update = second.passes[1][1]
+        self.assertTrue((update["level_in"] == first.levels).all())
+        self.assertTrue((second.levels == np.minimum(update["y"], 500)).all())
+
     def test_iteration_count(self):
         for data, passes in ((0, 3), (3, 7), (15, 25)):
             with self.subTest(data=data):
