Late change: vertical offset of the disparity search from CONFIG bits [38:36], added to the
disparity read row and clamped to rows 0 to 31, with the reference model, the testbench cases
and the new RTL file. make eco-src applies it to a copy in build/eco/src.

--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "rtl/tme_block_ram.sv",
     "rtl/tme_window_ram.sv",
     "rtl/tme_bank_row.sv",
+    "rtl/tme_row_offset.sv",
     "rtl/tme_passthru.sv",
     "rtl/tme_result.sv",
     "rtl/tme_code_length.sv",
--- a/model/tme_model_pkg.sv
+++ b/model/tme_model_pkg.sv
@@ -5,6 +5,11 @@
   localparam int TYPE_TWIN = 3;
   localparam int TYPE_DWIN = 4;
 
+  localparam int OFFSET_APPLIED = 0;
+  localparam int OFFSET_IGNORED = 1;
+  localparam int OFFSET_INVERTED = 2;
+  localparam int OFFSET_WRAPPED = 3;
+
   typedef struct {
     logic [63:0] data;
     logic        last;
@@ -119,6 +124,7 @@
     int lambda_d;
     int width;
     int height;
+    int voffset;
 
     byte unsigned temporal_window[64][128];
     byte unsigned disparity_window[32][256];
@@ -133,6 +139,7 @@
     bit have_previous_block;
     bit other_row_processed;
     bit stale_upper_seeds;
+    int offset_fault;
     int previous_bx;
     int previous_by;
     int previous_vx[2];
@@ -152,6 +159,7 @@
     int block_colocated_vx[2];
     int block_colocated_vy[2];
     int block_lambda[2];
+    int block_voffset;
     int block_width;
     int block_height;
     byte unsigned current_block[16][16];
@@ -164,6 +172,7 @@
 
     function new();
       stale_upper_seeds = 0;
+      offset_fault = OFFSET_APPLIED;
       reset();
       blocks_done = 0;
     endfunction
@@ -171,11 +180,14 @@
     // core reset
     // with stale_upper_seeds set, the model stands for a design that keeps reading the neighbor store after a
     // reset, which gives a bench the results that such a design would return
+    // offset_fault does the same for a design that ignores the vertical offset, inverts its sign or wraps the
+    // offset row instead of clamping it
     function void reset();
       lambda_t = 0;
       lambda_d = 0;
       width = 0;
       height = 0;
+      voffset = 0;
       temporal_loaded = 0;
       disparity_loaded = 0;
       if (!stale_upper_seeds) begin
@@ -222,6 +234,7 @@
           lambda_d = int'(data[19:12]);
           width = int'(data[27:20]);
           height = int'(data[35:28]);
+          voffset = int'($signed(data[38:36]));
         end
         TYPE_BLOCK: begin
           if (next_known != TYPE_BLOCK) complain("BLOCK out of order");
@@ -234,6 +247,7 @@
           block_colocated_vy[1] = int'($signed(data[51:44]));
           block_lambda[0] = lambda_t;
           block_lambda[1] = lambda_d;
+          block_voffset = voffset;
           block_width = width;
           block_height = height;
           if (!config_since_reset) complain("BLOCK after a reset without a CONFIG");
@@ -344,6 +358,16 @@
       return have_previous_block && previous_by != block_by;
     endfunction
 
+    // disparity window row returned for a read of row w
+    function int offset_row(int w);
+      case (offset_fault)
+        OFFSET_IGNORED: return w;
+        OFFSET_INVERTED: return clamp(w - block_voffset, 0, 31);
+        OFFSET_WRAPPED: return (w + block_voffset) & 31;
+        default: return clamp(w + block_voffset, 0, 31);
+      endcase
+    endfunction
+
     function int block_sad(int search, int vx, int vy);
       int total;
       int row;
@@ -352,6 +376,7 @@
       total = 0;
       for (int r = 0; r < 16; r++) begin
         row = window_origin_y(search) + vy + r;
+        if (search == 1) row = offset_row(row);
         for (int i = 0; i < 16; i++) begin
           column = 16 * block_bx + vx + i;
           if (search == 0) begin
--- a/rtl/tme_loader.sv
+++ b/rtl/tme_loader.sv
@@ -10,6 +10,7 @@
   output logic [7:0]        lambda_d,
   output logic [7:0]        width,
   output logic [7:0]        height,
+  output logic [2:0]        voffset,
   input  logic [2:0]        slot_index,
   output logic [6:0]        slot_bx,
   output logic [7:0]        slot_by,
@@ -235,11 +236,13 @@
       lambda_d <= 8'd0;
       width    <= 8'd0;
       height   <= 8'd0;
+      voffset  <= 3'd0;
     end else begin
       lambda_t <= header[11:4];
       lambda_d <= header[19:12];
       width    <= header[27:20];
       height   <= header[35:28];
+      voffset  <= header[38:36];
     end
   end
 
--- a/rtl/tme_row_offset.sv
+++ b/rtl/tme_row_offset.sv
@@ -0,0 +1,22 @@
+module tme_row_offset (
+  input  logic [4:0] row,
+  input  logic [2:0] offset,
+  output logic [4:0] shifted
+);
+
+  logic signed [6:0] sum;
+
+  assign sum = $signed({2'b00, row}) + 7'($signed(offset));
+
+  // rows beyond the stored window take its edge row
+  always_comb begin
+    if (sum < 7'sd0) begin
+      shifted = 5'd0;
+    end else if (sum > 7'sd31) begin
+      shifted = 5'd31;
+    end else begin
+      shifted = sum[4:0];
+    end
+  end
+
+endmodule
--- a/rtl/triangle_me.sv
+++ b/rtl/triangle_me.sv
@@ -34,6 +34,7 @@
   logic [7:0]          lambda_d;
   logic [7:0]          width;
   logic [7:0]          height;
+  logic [2:0]          voffset;
   logic [2:0]          slot_index;
   logic [6:0]          slot_bx;
   logic [7:0]          slot_by;
@@ -145,6 +146,7 @@
     .lambda_d       (lambda_d),
     .width          (width),
     .height         (height),
+    .voffset        (voffset),
     .slot_index     (slot_index),
     .slot_bx        (slot_bx),
     .slot_by        (slot_by),
@@ -326,10 +328,17 @@
   );
 
   // bank address registers
-  // the disparity read row stays a plain wire into its register, because the vertical offset of the
-  // disparity search will be added and clamped on it
+  // the vertical offset of the disparity search is added to the read row and clamped on the way into
+  // the register, which the base revision left a plain wire for this
   logic [5:0] tw_row;
   logic [4:0] dw_row;
+  logic [4:0] dw_offset_row;
+
+  tme_row_offset u_row_offset (
+    .row     (dw_read_row),
+    .offset  (voffset),
+    .shifted (dw_offset_row)
+  );
 
   tme_bank_row #(
     .ROW_BITS (6)
@@ -347,7 +356,7 @@
   ) u_dbank (
     .clk    (core_clk),
     .rd_en  (dw_read),
-    .rd_row (dw_read_row),
+    .rd_row (dw_offset_row),
     .wr_en  (dw_write_any),
     .wr_row (dw_write_row),
     .row    (dw_row)
--- a/tb/tb_triangle_me.sv
+++ b/tb/tb_triangle_me.sv
@@ -54,6 +54,7 @@
 
   tme_model model;
   tme_model stale_model;
+  tme_model offset_models[$];
   tme_scene scene;
   tme_scene timing_random;
   tme_scene fabric_random;
@@ -121,6 +122,9 @@
   int motion_x = 0;
   int motion_y = 0;
 
+  // vertical offset of the last CONFIG queued, which the co-located disparity vectors leave out
+  int host_voffset = 0;
+
   function void fail(string message);
     $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
     $error("%s", message);
@@ -166,7 +170,11 @@
         run_restart_partial_row();
       end
       "fabric_reset": run_fabric_reset();
-      "config_hold": run_config_hold();
+      "config_hold": begin
+        run_config_hold();
+        wait_done();
+        run_voffset();
+      end
       "edge_clamp": run_edge_clamp();
       "picture_edges": run_picture_edges();
       "packets": begin
@@ -215,6 +223,7 @@
       model.put_beat(pixel_current.data, pixel_current.last);
       if (model.errors.size() > 0) fail({"bench stimulus breaks the packet rules: ", model.errors[0]});
       if (stale_model != null) stale_model.put_beat(pixel_current.data, pixel_current.last);
+      foreach (offset_models[index]) offset_models[index].put_beat(pixel_current.data, pixel_current.last);
       beats_accepted++;
       last_accept_cycle = core_cycle;
       last_accepted = pixel_current;
@@ -397,6 +406,8 @@
     result_stalled = 1'b0;
     model.reset();
     if (stale_model != null) stale_model.reset();
+    foreach (offset_models[index]) offset_models[index].reset();
+    host_voffset = int'($signed(config_beat.data[38:36]));
     progress_cycle = core_cycle;
     if (offer_during_reset) begin
       replace_beat = config_beat;
@@ -450,9 +461,9 @@
     fabric_in_reset = 1'b0;
   endtask
 
-  task automatic startup(int lambda_t, int lambda_d, int width, int height);
+  task automatic startup(int lambda_t, int lambda_d, int width, int height, int voffset = 0);
     tme_beat_t beats[$];
-    scene.config_packet(lambda_t, lambda_d, width, height, beats);
+    scene.config_packet(lambda_t, lambda_d, width, height, beats, voffset);
     fork
       core_reset(6, beats[0], 1'b0);
       fabric_reset(5);
@@ -460,8 +471,9 @@
   endtask
 
   // stimulus
-  function void send_config(int lambda_t, int lambda_d, int width, int height);
-    scene.config_packet(lambda_t, lambda_d, width, height, pixel_queue);
+  function void send_config(int lambda_t, int lambda_d, int width, int height, int voffset = 0);
+    scene.config_packet(lambda_t, lambda_d, width, height, pixel_queue, voffset);
+    host_voffset = voffset;
   endfunction
 
   function void send_block(int bx, int by, bit full, tme_block_t block, int colocated_t_vx, int colocated_t_vy,
@@ -495,7 +507,7 @@
     end else if (kind < 85) begin
       colocated_d_vx = scene.range(-100, 100);
       colocated_d_vy = scene.range(-6, 6);
-      scene.copy_block(1, bx, by, colocated_d_vx, colocated_d_vy, 2, block);
+      scene.copy_block(1, bx, by, colocated_d_vx, colocated_d_vy, 2, block, host_voffset);
     end else if (kind < 95) begin
       scene.random_block(block);
     end else begin
@@ -505,7 +517,7 @@
       colocated_t_vx = motion_x + scene.range(-3, 3);
       colocated_t_vy = motion_y + scene.range(-2, 2);
       colocated_d_vx = motion_x + BASE_SHIFT_X + scene.range(-9, 9);
-      colocated_d_vy = motion_y + BASE_SHIFT_Y + scene.range(-2, 2);
+      colocated_d_vy = motion_y + BASE_SHIFT_Y - host_voffset + scene.range(-2, 2);
     end else begin
       colocated_t_vx = scene.range(-128, 127);
       colocated_t_vy = scene.range(-128, 127);
@@ -989,11 +1001,13 @@
   task automatic run_random();
     int width;
     int height;
+    int voffset;
     draw_vectors(1, 5, 1, 3);
     width = drawn[0];
     height = drawn[1];
     draw_vectors(0, 255, 0, 255);
-    startup(drawn[0], drawn[1], width, height);
+    voffset = scene.range(-4, 3);
+    startup(drawn[0], drawn[1], width, height, voffset);
     gap_percent = scene.range(0, 40);
     gap_longest = scene.range(1, 20);
     long_gap_percent = scene.range(0, 2);
@@ -1006,7 +1020,8 @@
         width = drawn[0];
         height = drawn[1];
         draw_vectors(0, 255, 0, 255);
-        send_config(drawn[0], drawn[1], width, height);
+        voffset = scene.range(-4, 3);
+        send_config(drawn[0], drawn[1], width, height, voffset);
       end
       scene.new_picture(scene.chance(70) ? TEXTURE_NATURAL : scene.range(0, 3));
       for (int by = 0; by < height; by++) begin
@@ -1017,7 +1032,8 @@
           end
           if (scene.chance(15)) begin
             draw_vectors(0, 255, 0, 255);
-            send_config(drawn[0], drawn[1], width, height);
+            voffset = scene.range(-4, 3);
+            send_config(drawn[0], drawn[1], width, height, voffset);
           end
           send_natural_block(bx, by, bx == 0 || scene.chance(10), 1'b0);
         end
@@ -1212,4 +1228,108 @@
     send_picture(3, 1);
   endtask
 
+  // the current block is the base view read through the offset at the match vector, and a noisy copy read
+  // through the same offset at the co-located seed makes that seed the best one
+  function void send_offset_block(int bx, int by, int voffset, int seed_vx, int seed_vy, int match_vx, int match_vy);
+    tme_block_t block;
+    scene.new_picture(TEXTURE_NOISE);
+    scene.copy_block(1, bx, by, match_vx, match_vy, 0, block, voffset);
+    scene.plant_block(1, bx, by, seed_vx, seed_vy, 2, block, voffset);
+    draw_vectors(-20, 20, -5, 5);
+    send_block(bx, by, 1'b1, block, drawn[0], drawn[1], seed_vx, seed_vy, 1'b0);
+  endfunction
+
+  // disparity matches that need the vertical offset, with offset rows clamped at the top and bottom of the
+  // window, a CONFIG before most blocks, and a core reset in the middle of a search with the offset at 3
+  task automatic run_voffset();
+    int offsets[12] = '{-3, -1, 0, 1, 3, 3, -4, -3, -4, 3, 3, 0};
+    bit configs[12] = '{1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0, 1};
+    bit clamped[12] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 0};
+    int columns[12] = '{0, 2, 4, 6, 1, 3, 5, 7, 0, 2, 4, 0};
+    int rows[12] = '{1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1};
+    int seed_vectors[12][2] = '{'{30, 1}, '{-40, -1}, '{10, 0}, '{0, 2}, '{50, -1}, '{-20, 1}, '{-20, 0},
+                                '{20, -8}, '{40, -8}, '{-30, 8}, '{50, 7}, '{-10, -2}};
+    int match_vectors[12][2] = '{'{-10, 2}, '{5, 0}, '{60, -2}, '{-50, 3}, '{90, 1}, '{30, -1}, '{-70, 1},
+                                 '{-30, -8}, '{100, -8}, '{-80, 8}, '{10, 7}, '{45, -1}};
+    string fault_names[3] = '{"ignored", "inverted", "wrapped"};
+    int lambda_d = 2;
+    tme_beat_t beats[$];
+    tme_model faulty_model;
+    tme_model kept_offset;
+    tme_search_trace_t trace;
+    tme_search_trace_t faulty;
+    longint results_before;
+    int position;
+    int rate;
+    offset_models.delete();
+    for (int fault = 0; fault < 3; fault++) begin
+      faulty_model = new();
+      faulty_model.offset_fault = OFFSET_IGNORED + fault;
+      offset_models.push_back(faulty_model);
+    end
+    model.traces.delete();
+    startup(1, lambda_d, 8, 2, offsets[0]);
+    results_before = results_taken;
+    for (int index = 0; index < 11; index++) begin
+      if (index > 0 && configs[index]) send_config(1, lambda_d, 8, 2, offsets[index]);
+      send_offset_block(columns[index], rows[index], offsets[index], seed_vectors[index][0], seed_vectors[index][1],
+                        match_vectors[index][0], match_vectors[index][1]);
+    end
+
+    // core reset while a block searched with offset 3 is in its disparity search
+    scene.new_picture(TEXTURE_NATURAL);
+    send_natural_block(0, 0, 1'b1, 1'b0);
+    while (results_taken < results_before + 2 * 11 + 1) @(posedge core_clk);
+    wait_cycles(300);
+    if (results_taken != results_before + 2 * 11 + 1 || model.traces.size() != 12) begin
+      fail("bench: the last block before the reset is not in its disparity search");
+    end
+    scene.config_packet(1, lambda_d, 8, 2, beats, offsets[11]);
+    core_reset(3, beats[0], 1'b0);
+    send_offset_block(columns[11], rows[11], offsets[11], seed_vectors[11][0], seed_vectors[11][1],
+                      match_vectors[11][0], match_vectors[11][1]);
+
+    // the same block with the offset of before the reset must give another result
+    kept_offset = new();
+    beats.delete();
+    scene.config_packet(1, lambda_d, 8, 2, beats, 3);
+    foreach (pixel_queue[index]) beats.push_back(pixel_queue[index]);
+    feed_model(kept_offset, beats);
+    wait_done();
+
+    // every match must be found, and each fault of the offset must change a result
+    if (model.traces.size() != 13 || kept_offset.traces.size() != 1) fail("bench: offset blocks incomplete");
+    for (int index = 0; index < 12; index++) begin
+      position = (index < 11) ? index : 12;
+      trace = model.traces[position].search[1];
+      if (trace.best_seed != 2 || trace.center_vx != clamp(seed_vectors[index][0], -56, 57) ||
+          trace.center_vy != clamp(seed_vectors[index][1], -6, 6)) begin
+        fail($sformatf("bench: offset case %0d has best seed %0d and center (%0d, %0d)", index, trace.best_seed,
+                       trace.center_vx, trace.center_vy));
+      end
+      rate = code_length(trace.winner_vx - trace.predictor_vx) + code_length(trace.winner_vy - trace.predictor_vy);
+      if (trace.winner_vx != match_vectors[index][0] || trace.winner_vy != match_vectors[index][1] ||
+          trace.winner_cost != lambda_d * rate) begin
+        fail($sformatf("bench: offset case %0d has winner (%0d, %0d) cost %0d", index, trace.winner_vx, trace.winner_vy,
+                       trace.winner_cost));
+      end
+      for (int fault = 0; fault < 3; fault++) begin
+        if (index == 11 || offsets[index] == 0 || (OFFSET_IGNORED + fault == OFFSET_WRAPPED && !clamped[index])) continue;
+        faulty = offset_models[fault].traces[position].search[1];
+        if (faulty.winner_vx == trace.winner_vx && faulty.winner_vy == trace.winner_vy &&
+            faulty.winner_cost == trace.winner_cost) begin
+          fail($sformatf("bench: offset case %0d gives the same result with the offset %s", index, fault_names[fault]));
+        end
+      end
+    end
+    faulty = kept_offset.traces[0].search[1];
+    trace = model.traces[12].search[1];
+    if (faulty.winner_vx == trace.winner_vx && faulty.winner_vy == trace.winner_vy &&
+        faulty.winner_cost == trace.winner_cost) begin
+      fail("bench: the block after the reset gives the same result with offset 3");
+    end
+    $display("voffset: 12 blocks matched through offsets -4 to 3, 4 of them on clamped rows");
+    offset_models.delete();
+  endtask
+
 endmodule
--- a/tb/tme_scene_pkg.sv
+++ b/tb/tme_scene_pkg.sv
@@ -119,26 +119,39 @@
       return origin + (((x - origin) % columns) + columns) % columns;
     endfunction
 
+    // picture row that row r of the reference block at vy is read from, through the disparity offset
+    static function int window_row(int search, int by, int vy, int r, int voffset);
+      int row;
+      if (search == 0) return 16 * by + vy + r;
+      row = 8 + vy + r + voffset;
+      row = (row < 0) ? 0 : (row > 31 ? 31 : row);
+      return 16 * by - 8 + row;
+    endfunction
+
     // current blocks
-    function void copy_block(int search, int bx, int by, int vx, int vy, int noise, output tme_block_t block);
+    function void copy_block(int search, int bx, int by, int vx, int vy, int noise, output tme_block_t block,
+                             input int voffset = 0);
       int value;
       for (int r = 0; r < 16; r++) begin
         for (int i = 0; i < 16; i++) begin
-          value = reference_pixel(search, window_column(search, bx, 16 * bx + vx + i), 16 * by + vy + r);
+          value = reference_pixel(search, window_column(search, bx, 16 * bx + vx + i),
+                                  window_row(search, by, vy, r, voffset));
           if (noise > 0) value += range(-noise, noise);
           block[r][i] = byte'(value < 0 ? 0 : (value > 255 ? 255 : value));
         end
       end
     endfunction
 
-    function void plant_block(int search, int bx, int by, int vx, int vy, int noise, tme_block_t block);
+    // rows that the offset clamps onto one window row take the last of them
+    function void plant_block(int search, int bx, int by, int vx, int vy, int noise, tme_block_t block,
+                              int voffset = 0);
       int value;
       for (int r = 0; r < 16; r++) begin
         for (int i = 0; i < 16; i++) begin
           value = int'(block[r][i]);
           if (noise > 0) value += range(-noise, noise);
           value = value < 0 ? 0 : (value > 255 ? 255 : value);
-          plant(search, window_column(search, bx, 16 * bx + vx + i), 16 * by + vy + r, value);
+          plant(search, window_column(search, bx, 16 * bx + vx + i), window_row(search, by, vy, r, voffset), value);
         end
       end
     endfunction
@@ -169,7 +182,8 @@
       return beat;
     endfunction
 
-    function void config_packet(int lambda_t, int lambda_d, int width, int height, ref tme_beat_t beats[$]);
+    function void config_packet(int lambda_t, int lambda_d, int width, int height, ref tme_beat_t beats[$],
+                               input int voffset = 0);
       logic [127:0] data;
       data = random_bits();
       data[3:0] = 4'd1;
@@ -177,6 +191,7 @@
       data[19:12] = lambda_d[7:0];
       data[27:20] = width[7:0];
       data[35:28] = height[7:0];
+      data[38:36] = voffset[2:0];
       beats.push_back(make_beat(data, 1'b1, 1'b1));
     endfunction
 
