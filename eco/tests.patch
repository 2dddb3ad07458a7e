diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index bb92144..be09983 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -55,17 +55,20 @@ case               frames  iterations  contents
                                        Every one of the 12 update passes changes the levels.
 ``backpressure``   2       2, 2        The same scene, moved between frames. Use it with long
                                        stalls on either output.
-``config_change``  3       2, 1, 2     A different configuration before each frame. The second
-                                       kernel is asymmetric. The packet before the third frame
-                                       writes only the target, the iteration count and one row
-                                       of weights, and writes the target twice in one beat, so
-                                       the later slot must win.
+``config_change``  5       2, 1, 2,    A different configuration before each of the first three
+                           2, 2        frames. The second kernel is asymmetric. The packet before
+                                       the third frame writes only the target, the iteration
+                                       count and one row of weights, and writes the target twice
+                                       in one beat, so the later slot must win. The fourth and
+                                       fifth frames run the level ceiling (see below).
 ``config_first``   1       1           A configuration with ``level_init`` = 300 between reset
-                                       and the first frame, which must start from 300.
+                                       and the first frame, which must start from 300, and a
+                                       second packet that sets ``level_max`` to 280, below it.
 ``malformed``      2       1, 1        Malformed packets around two good frames (see below).
 ``iterations``     2       1, 12       ``iterations`` written as 0 before the first frame and
                                        as 15 before the second.
-``extremes``       4       1, 1, 2, 1  Saturation and clamping at every stage (see below).
+``extremes``       5       1, 1, 2,    Saturation and clamping at every stage, and a level
+                           1, 1        ceiling of 0 (see below).
 ``short``          1       1           A random legal configuration and random histograms, with
                                        random bits in every ignored field. Use it for the reset
                                        runs, the first transfer after reset and the other lane
@@ -86,7 +89,11 @@ checks that each streams as a third frame behind a legal header, so a decoder
 that misses the sync or type check streams one frame too many.
 
 #. A good configuration packet, with slots to unmapped addresses, a no-op slot
-   in the middle and random bits above each register's width.
+   in the middle and random bits above each register's width. The unmapped
+   addresses lie around and between the register ranges, one of them at 0x5F
+   just above the last register. Before ``level_max`` took 0x5E that probe was
+   at 0x5E, and the generator now checks that every probe is outside the
+   register map.
 #. A header with a wrong sync word, followed by a well-formed configuration
    packet that the drop swallows.
 #. A header of unknown type (``8'h03``).
@@ -129,6 +136,22 @@ The ``extremes`` frames are these:
    overshoots both limits of ``sat10``.
 #. All 49 weights at 255 saturate the backlight, a target of 0 gives a gain of
    0, and ``b1`` and ``a1`` are -2,048.
+#. ``level_max`` is written as 0xFC00, which sets every data bit above bit 9
+   and stores 0. The update stores every level as 0, so the frame streams
+   zero levels, zero backlight and a gain of 4,095 everywhere.
+
+The level ceiling runs in three cases. In ``config_change`` the packet before
+the fourth frame sets ``level_max`` to 300, below the levels that the scene
+reaches, and the packet before the fifth frame lowers it to 180. Both writes
+carry random bits above bit 9. The fifth frame's packet arrives while the
+fourth frame runs, and the generator checks that the fourth frame would
+stream differently with the lower ceiling, so a ceiling that applies before
+the next frame start fails the case. The fifth frame starts with levels above
+its ceiling, and the generator checks that a block that limited them when its
+first gain pass or an update read them would stream differently. In
+``config_first`` the initialization writes ``level_init`` = 300 above the
+ceiling of 280, and the generator checks that an initialization limited to
+the ceiling would stream differently.
 
 The ``kernels`` case starts from ``level_init`` = 40, which keeps the
 backlight of full-range kernels below saturation in many blocks, and its
diff --git a/tests/unit/README.rst b/tests/unit/README.rst
index 38a245b..8f42ec7 100644
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -29,7 +29,9 @@ registers.
 
 The cases cover the reset values, a write to every register, slot order
 within a beat and across beats, the no-op address, unknown addresses, data
-bits above a register's width, and the clamp of the iteration count. They
+bits above a register's width, the clamp of the iteration count, and
+``level_max`` written with 0, 1, 512, 700, 1,023 and data bits above bit 9.
+The unknown addresses include 0x5F, the first one above the register map. They
 also cover every malformed-packet case (wrong sync word, unknown type, illegal
 count, a header with ``hist_tlast``, early and late ``hist_tlast``, and the
 packet lost behind a missing ``hist_tlast``), a third frame header while both
@@ -135,7 +137,10 @@ in mid-step, each followed by a step in the first cycle after the reset. The
 updater vectors cover random updates, steps that end exactly at and beside
 both clamps, negative products that the arithmetic shift rounds down, filter
 sums at the rounding edges and at both clamps (negative sums included),
-full-range gathers and resets in mid-update.
+full-range gathers and resets in mid-update. Some configurations set
+``level_max`` below the filter result, and the updater must still give the
+unlimited result, because the ceiling is applied where the result assembler
+writes the level to S0 and S1.
 
 The tools and their options are in ``tools/sim.mk``. With ``LANE_FILES`` set
 to ``rtl/zone_pkg.sv rtl/carry_save_tree.sv rtl/gain_lane.sv
diff --git a/tests/unit/config_decoder_tb.sv b/tests/unit/config_decoder_tb.sv
index 2b23ff5..23a2cb3 100644
--- a/tests/unit/config_decoder_tb.sv
+++ b/tests/unit/config_decoder_tb.sv
@@ -142,6 +142,7 @@ module config_decoder_tb;
     value.b0 = 12'h400;
     value.level_init = 10'd512;
     value.iterations = 4'd12;
+    value.level_max = 10'd1023;
     return value;
   endfunction
 
@@ -168,6 +169,7 @@ module config_decoder_tb;
         8'h5B: value.a1 = data[11:0];
         8'h5C: value.level_init = data[9:0];
         8'h5D: value.iterations = (data[3:0] == 4'd0) ? 4'd1 : (data[3:0] > 4'd12) ? 4'd12 : data[3:0];
+        8'h5E: value.level_max = data[9:0];
         default: begin
         end
       endcase
@@ -204,7 +206,7 @@ module config_decoder_tb;
       return 8'($urandom_range(8'h47, 8'h40));
     end
     else if (pick < 80) begin
-      return 8'($urandom_range(8'h5D, 8'h50));
+      return 8'($urandom_range(8'h5E, 8'h50));
     end
     else if (pick < 90) begin
       return 8'hFF;
@@ -213,7 +215,7 @@ module config_decoder_tb;
       case ($urandom_range(3))
         0: return 8'($urandom_range(8'h3F, 8'h31));
         1: return 8'($urandom_range(8'h4F, 8'h48));
-        2: return 8'($urandom_range(8'hFE, 8'h5E));
+        2: return 8'($urandom_range(8'hFE, 8'h5F));
         default: return 8'hFF;
       endcase
     end
@@ -527,6 +529,7 @@ module config_decoder_tb;
     logic [15:0] data [4];
     logic [127:0] beats [$];
     logic [15:0] iteration_values [8];
+    logic [15:0] ceiling_values [8];
     int held_transfers;
     int count;
 
@@ -573,7 +576,7 @@ module config_decoder_tb;
         else if (index < 57) begin
           address[slot] = 8'(64 + index - 49);
         end
-        else if (index < 71) begin
+        else if (index < 72) begin
           address[slot] = 8'(80 + index - 57);
         end
         else begin
@@ -591,7 +594,7 @@ module config_decoder_tb;
     address = '{8'h50, 8'h50, 8'h50, 8'h50};
     data = '{16'h1111, 16'h2222, 16'h3333, 16'h4444};
     beats.push_back(make_writes(address, data));
-    address = '{8'h52, 8'hFF, 8'h52, 8'h5E};
+    address = '{8'h52, 8'hFF, 8'h52, 8'h5F};
     data = '{16'h0101, 16'h0202, 16'h0303, 16'h0404};
     beats.push_back(make_writes(address, data));
     address = '{8'hFF, 8'h31, 8'h48, 8'h80};
@@ -629,6 +632,30 @@ module config_decoder_tb;
       $display("config_decoder_tb: iterations written as 0x%h read back %0d", iteration_values[value], active_config.iterations);
     end
 
+    begin_case("level ceiling");
+    ceiling_values = '{16'hFC00, 16'hFFFF, 16'h7C00 | 16'd700, 16'h03FF, 16'h0001, 16'h8200, 16'h0000, 16'h5555};
+    for (int value = 0; value < 8; value++) begin
+      beats.delete();
+      address = '{8'h5E, 8'hFF, 8'hFF, 8'hFF};
+      data = '{ceiling_values[value], 16'h0, 16'h0, 16'h0};
+      beats.push_back(make_writes(address, data));
+      queue_config(beats, ERROR_NONE, 0, 0);
+      check_shadow($sformatf("level_max written as 0x%h", ceiling_values[value]));
+      check(active_config.level_max == ceiling_values[value][9:0],
+            $sformatf("level_max written as 0x%h reads %0d", ceiling_values[value], active_config.level_max));
+      $display("config_decoder_tb: level_max written as 0x%h read back %0d", ceiling_values[value],
+               active_config.level_max);
+    end
+
+    // Leave the ceiling below the reset value, so that the reset cases show
+    // that a reset restores it
+    beats.delete();
+    address = '{8'h5E, 8'h5C, 8'hFF, 8'hFF};
+    data = '{16'd300, 16'd900, 16'h0, 16'h0};
+    beats.push_back(make_writes(address, data));
+    queue_config(beats, ERROR_NONE, 0, 0);
+    check_shadow("level_max below level_init");
+
     begin_case("good histogram frame");
     queue_histogram(ERROR_NONE, 0, 0);
     wait_idle();
diff --git a/tests/unit/make_vectors.py b/tests/unit/make_vectors.py
index f4089cf..93becad 100644
--- a/tests/unit/make_vectors.py
+++ b/tests/unit/make_vectors.py
@@ -22,12 +22,14 @@ TITLE = "// Generated by tests/unit/make_vectors.py from the reference model. Do
 
 # Fields of config_t from the most significant end, as (name, width, count)
 CONFIG_FIELDS = [
-    ("weight", 8, 49), ("bin_code", 8, 8), ("target", 16, 1), ("dark_bin", 3, 1),
+    ("level_max", 10, 1), ("weight", 8, 49), ("bin_code", 8, 8), ("target", 16, 1), ("dark_bin", 3, 1),
     ("halo_floor", 16, 1), ("alpha", 8, 1), ("clip_shift", 5, 1), ("beta", 8, 1),
     ("halo_shift", 5, 1), ("mu", 8, 1), ("step_shift", 5, 1), ("b0", 12, 1),
     ("b1", 12, 1), ("a1", 12, 1), ("level_init", 10, 1), ("iterations", 4, 1),
 ]
 
+CONFIG_BITS = sum(width * count for _, width, count in CONFIG_FIELDS)
+
 # Lane step record, from the most significant end
 STEP_FIELDS = [
     ("gap", 8), ("reset_row", 3), ("pass", 2), ("block_active", 1), ("config", 8), ("check_error", 1),
@@ -351,7 +353,7 @@ def updater_vectors(rng):
     configs = []
     records = []
     cases = dict.fromkeys(("negative gather", "x at 0", "x at 1023", "y at 0", "y at 1023",
-                           "negative filter sum"), 0)
+                           "negative filter sum", "y above level_max"), 0)
 
     def add_config(**values):
         configs.append(model.Config(**values))
@@ -366,6 +368,12 @@ def updater_vectors(rng):
             a1=rng.choice([rng.randrange(-2048, 2048), 0, 2047, -2048]),
         )
 
+    def ceiling_config():
+        """A random configuration with a level ceiling, which the updater must pass by."""
+        index = random_config()
+        configs[index].level_max = rng.choice([rng.randrange(1024), 0, 1, 512])
+        return index
+
     def add(config_index, gather, level, history, gap=0, reset=False):
         config = configs[config_index]
         x = model.step(level, config.mu, gather, config.step_shift)
@@ -378,6 +386,7 @@ def updater_vectors(rng):
         cases["y at 0"] += y == 0
         cases["y at 1023"] += y == 1023
         cases["negative filter sum"] += config.b0 * x + config.b1 * history - config.a1 * level < 0
+        cases["y above level_max"] += y > config.level_max
         return x, y
 
     def random_gather():
@@ -458,6 +467,14 @@ def updater_vectors(rng):
     for index, gather in enumerate((-(1 << 30), (1 << 30) - 1, -1, 0, 1, -(1 << 29), (1 << 29) - 1)):
         add(config_index, gather, rng.randrange(1024), rng.randrange(1024), gap=UPDATER_DRAIN_GAP if index == 0 else 0)
 
+    # Ceilings below the filter results. The updater hands on y and x unlimited,
+    # and the result assembler limits the level on its write to S0 and S1.
+    for _ in range(12):
+        config_index = ceiling_config()
+        for index in range(rng.randrange(4, 12)):
+            add(config_index, random_gather(), rng.randrange(1024), rng.randrange(1024),
+                gap=UPDATER_DRAIN_GAP if index == 0 else rng.choice([0, 0, 3]))
+
     # Resets between and in the middle of updates
     for _ in range(6):
         config_index = random_config()
@@ -483,7 +500,7 @@ def main():
     lanes = lane_vectors(rng)
     rows = [sum((window[tap] & 0xFFFF) << (16 * tap) for tap in range(TAPS)) << 56
             | sum(weights[tap] << (8 * tap) for tap in range(TAPS)) for window, weights in lanes.rows]
-    write_hex(out / "lane_configs.hex", [pack_config(config) for config in lanes.configs], 580)
+    write_hex(out / "lane_configs.hex", [pack_config(config) for config in lanes.configs], CONFIG_BITS)
     write_hex(out / "lane_steps.hex", list(lanes.records()), sum(width for _, width in STEP_FIELDS))
     write_hex(out / "lane_rows.hex", rows, 168)
     write_hex(out / "lane_counts.hex", [len(lanes.steps), len(lanes.configs)], 32)
@@ -491,7 +508,7 @@ def main():
     print("make_vectors: lane steps with " + ", ".join(f"{name} {count}" for name, count in lanes.cases.items()))
 
     configs, records, cases = updater_vectors(rng)
-    write_hex(out / "updater_configs.hex", [pack_config(config) for config in configs], 580)
+    write_hex(out / "updater_configs.hex", [pack_config(config) for config in configs], CONFIG_BITS)
     write_hex(out / "updater_steps.hex", [pack(UPDATE_FIELDS, record) for record in records],
               sum(width for _, width in UPDATE_FIELDS))
     write_hex(out / "updater_counts.hex", [len(records), len(configs)], 32)
