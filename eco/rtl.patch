diff --git a/rtl/config_decoder.sv b/rtl/config_decoder.sv
index ce0eff2..7802c55 100644
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -43,6 +43,7 @@ module config_decoder
     value.b0 = RESET_B0;
     value.level_init = RESET_LEVEL_INIT;
     value.iterations = RESET_ITERATIONS;
+    value.level_max = RESET_LEVEL_MAX;
     return value;
   endfunction
 
@@ -254,6 +255,7 @@ module config_decoder
         ADDR_B1: shadow_d.b1 = slot_value[slot][11:0];
         ADDR_A1: shadow_d.a1 = slot_value[slot][11:0];
         ADDR_LEVEL_INIT: shadow_d.level_init = slot_value[slot][9:0];
+        ADDR_LEVEL_MAX: shadow_d.level_max = slot_value[slot][9:0];
         ADDR_ITERATIONS: begin
           if (slot_value[slot][3:0] == 4'd0) begin
             shadow_d.iterations = 4'd1;
diff --git a/rtl/result_assembler.sv b/rtl/result_assembler.sv
index 3ba823b..34a9a15 100644
--- a/rtl/result_assembler.sv
+++ b/rtl/result_assembler.sv
@@ -8,6 +8,7 @@ module result_assembler
   input  logic clk,
   input  logic [1:0] pass,
   input  logic [9:0] level_init,
+  input  logic [9:0] level_max,
 
   // Lane and updater results
   input  logic [LANES-1:0][15:0] error_sum,
@@ -53,6 +54,7 @@ module result_assembler
   logic [1:0][7:0][27:0] slot_next;
   logic [15:0][15:0] joined_level;
   logic [15:0][15:0] joined_history;
+  logic [1:0][7:0][9:0] limited_level;
 
   // Hold the level word of the step's new word, since its macro is read
   // again for the history word.
@@ -144,6 +146,24 @@ module result_assembler
     end
   end
 
+  // Limit the levels to the ceiling on their way to S0 and S1
+  // The minimum is taken here, after slot_q, because the paths into and out of
+  // the updater's new_level_q have no slack for it. The word also carries the
+  // old levels of zones that the pass has not yet updated, and limiting those
+  // is harmless, since an update pass never reads a level word back after its
+  // first write.
+  always_comb begin
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int slot = 0; slot < 8; slot++) begin
+        if (slot_q[bank][slot][9:0] > level_max) begin
+          limited_level[bank][slot] = level_max;
+        end else begin
+          limited_level[bank][slot] = slot_q[bank][slot][9:0];
+        end
+      end
+    end
+  end
+
   // Form the write data of the state and field macros
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
@@ -153,7 +173,7 @@ module result_assembler
         end else if (write_history) begin
           state_write_data[bank][16 * slot +: 16] = {6'd0, slot_q[bank][slot][25:16]};
         end else begin
-          state_write_data[bank][16 * slot +: 16] = slot_q[bank][slot][15:0];
+          state_write_data[bank][16 * slot +: 16] = {slot_q[bank][slot][15:10], limited_level[bank][slot]};
         end
         state_write_data[2 + bank][16 * slot +: 16] = slot_q[bank][slot][15:0];
       end
diff --git a/rtl/zone_optimizer.sv b/rtl/zone_optimizer.sv
index fc9d257..aafd158 100644
--- a/rtl/zone_optimizer.sv
+++ b/rtl/zone_optimizer.sv
@@ -568,6 +568,7 @@ module zone_optimizer
     .clk (clk),
     .pass (pass),
     .level_init (active_config.level_init),
+    .level_max (active_config.level_max),
     .error_sum (lane_error_sum),
     .gain (lane_gain),
     .backlight (lane_backlight),
diff --git a/rtl/zone_pkg.sv b/rtl/zone_pkg.sv
index c5c69bf..6f32731 100644
--- a/rtl/zone_pkg.sv
+++ b/rtl/zone_pkg.sv
@@ -34,6 +34,7 @@ package zone_pkg;
   localparam logic [7:0] ADDR_A1 = 8'h5B;
   localparam logic [7:0] ADDR_LEVEL_INIT = 8'h5C;
   localparam logic [7:0] ADDR_ITERATIONS = 8'h5D;
+  localparam logic [7:0] ADDR_LEVEL_MAX = 8'h5E;
   localparam logic [7:0] ADDR_NONE = 8'hFF;
 
   // Passes
@@ -47,8 +48,11 @@ package zone_pkg;
   localparam int UPDATER_LATENCY = 6;
   localparam int LATENCY_LIMIT = 30;
 
-  // Active configuration of one frame
+  // Active configuration of one frame. A field added later goes first, at the
+  // most significant end, so that the bits of the fields before it keep their
+  // register names in the netlist.
   typedef struct packed {
+    logic [9:0] level_max;
     logic [48:0][7:0] weight;
     logic [7:0][7:0] bin_code;
     logic [15:0] target;
@@ -77,5 +81,6 @@ package zone_pkg;
   localparam logic signed [11:0] RESET_B0 = 12'sd1024;
   localparam logic [9:0] RESET_LEVEL_INIT = 10'd512;
   localparam logic [3:0] RESET_ITERATIONS = 4'd12;
+  localparam logic [9:0] RESET_LEVEL_MAX = 10'd1023;
 
 endpackage
