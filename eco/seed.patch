Late change in metal: bit 33 of each result beat is the seed flag, 1 when one of the search's seeds
won, with the specification text, the reference model and the testbench cases. make metal-src
applies it to a copy in build/metal/src.

--- a/rtl/tme_cost.sv
+++ b/rtl/tme_cost.sv
@@ -25,7 +25,8 @@
   output logic                     win_bank,
   output logic signed [7:0]        win_vx,
   output logic signed [7:0]        win_vy,
-  output logic [16:0]              win_cost
+  output logic [16:0]              win_cost,
+  output logic                     win_seed
 );
 
   // the group fields change five cycles before sad_valid and hold for ten cycles after it,
@@ -179,6 +180,7 @@
   logic              candidate_restart;
   logic              candidate_seed_last;
   logic              candidate_search_last;
+  logic              candidate_seed;
   logic signed [7:0] candidate_vx;
   logic signed [7:0] candidate_vy;
   logic [16:0]       candidate_cost;
@@ -197,6 +199,7 @@
       candidate_restart     <= sad_first_group;
       candidate_seed_last   <= sad_last_group;
       candidate_search_last <= 1'b0;
+      candidate_seed        <= 1'b1;
       candidate_vx          <= sad_x0;
       candidate_vy          <= sad_y;
       candidate_cost        <= 17'(sad[15:0]) + 17'(seed_rate_x) + 17'(rate_y);
@@ -205,6 +208,7 @@
       candidate_restart     <= 1'b0;
       candidate_seed_last   <= 1'b0;
       candidate_search_last <= rate_last;
+      candidate_seed        <= 1'b0;
       candidate_vx          <= rate_vx;
       candidate_vy          <= rate_vy;
       candidate_cost        <= 17'(rate_sad) + 17'(rate_term);
@@ -216,21 +220,25 @@
   logic [16:0]       best_cost;
   logic signed [7:0] best_vx;
   logic signed [7:0] best_vy;
+  logic              best_seed;
   logic              replace;
   logic [16:0]       next_cost;
   logic signed [7:0] next_vx;
   logic signed [7:0] next_vy;
+  logic              next_seed;
 
   assign replace = candidate_restart | (candidate_cost < best_cost);
   assign next_cost = replace ? candidate_cost : best_cost;
   assign next_vx = replace ? candidate_vx : best_vx;
   assign next_vy = replace ? candidate_vy : best_vy;
+  assign next_seed = replace ? candidate_seed : best_seed;
 
   always_ff @(posedge clk) begin
     if (candidate_valid & replace) begin
       best_cost <= candidate_cost;
       best_vx   <= candidate_vx;
       best_vy   <= candidate_vy;
+      best_seed <= candidate_seed;
     end
   end
 
@@ -255,6 +263,7 @@
       win_vx   <= next_vx;
       win_vy   <= next_vy;
       win_cost <= next_cost;
+      win_seed <= next_seed;
     end
   end
 
--- a/rtl/tme_ctrl.sv
+++ b/rtl/tme_ctrl.sv
@@ -60,6 +60,7 @@
   input  logic signed [7:0] win_vx,
   input  logic signed [7:0] win_vy,
   input  logic [16:0]       win_cost,
+  input  logic              win_seed,
   output logic              result_push,
   output logic [63:0]       result_data,
   output logic              result_last,
@@ -696,7 +697,7 @@
   assign beat_bx = win_bank ? result_bx : block_bx;
   assign beat_by = win_bank ? result_by : block_by;
   assign result_push = win_valid;
-  assign result_data = {7'd0, win_bank, beat_by, 1'b0, beat_bx, 7'd0, win_cost, win_vy, win_vx};
+  assign result_data = {7'd0, win_bank, beat_by, 1'b0, beat_bx, 6'd0, win_seed, win_cost, win_vy, win_vx};
   assign result_last = win_bank & ({1'b0, result_bx} == width - 8'd1) & (result_by == height - 8'd1);
 
   // the neighbor store is undefined after a reset: its 128 words take zero vectors in the first 128 cycles, while
--- a/rtl/triangle_me.sv
+++ b/rtl/triangle_me.sv
@@ -118,6 +118,7 @@
   logic signed [7:0]   win_vx;
   logic signed [7:0]   win_vy;
   logic [16:0]         win_cost;
+  logic                win_seed;
   logic                result_push;
   logic [63:0]         result_data;
   logic                result_last;
@@ -236,6 +237,7 @@
     .win_vx          (win_vx),
     .win_vy          (win_vy),
     .win_cost        (win_cost),
+    .win_seed        (win_seed),
     .result_push     (result_push),
     .result_data     (result_data),
     .result_last     (result_last),
@@ -301,7 +303,8 @@
     .win_bank        (win_bank),
     .win_vx          (win_vx),
     .win_vy          (win_vy),
-    .win_cost        (win_cost)
+    .win_cost        (win_cost),
+    .win_seed        (win_seed)
   );
 
   tme_result u_result (
--- a/model/tme_model_pkg.sv
+++ b/model/tme_model_pkg.sv
@@ -6,11 +6,6 @@
   localparam int TYPE_DWIN = 4;
 
   typedef struct {
-    logic [63:0] data;
-    logic        last;
-  } tme_result_t;
-
-  typedef struct {
     int seed_vx[3];
     int seed_vy[3];
     int seed_cost[3];
@@ -22,9 +17,20 @@
     int winner_vx;
     int winner_vy;
     int winner_cost;
+    bit winner_seed;
+    int seed_ties_same_vector;
+    int seed_ties_other_vector;
+    int first_other_tie_vx;
+    int first_other_tie_vy;
   } tme_search_trace_t;
 
   typedef struct {
+    logic [63:0]       data;
+    logic              last;
+    tme_search_trace_t trace;
+  } tme_result_t;
+
+  typedef struct {
     int bx;
     int by;
     tme_search_trace_t search[2];
@@ -412,6 +418,11 @@
       trace.winner_vx = trace.seed_vx[trace.best_seed];
       trace.winner_vy = trace.seed_vy[trace.best_seed];
       trace.winner_cost = trace.seed_cost[trace.best_seed];
+      trace.winner_seed = 1;
+      trace.seed_ties_same_vector = 0;
+      trace.seed_ties_other_vector = 0;
+      trace.first_other_tie_vx = 0;
+      trace.first_other_tie_vy = 0;
 
       // center clamp
       trace.center_vx = clamp(trace.winner_vx, center_low_x(search), center_high_x(search));
@@ -425,17 +436,43 @@
             trace.winner_vx = vx;
             trace.winner_vy = vy;
             trace.winner_cost = cost;
+            trace.winner_seed = 0;
+          end else if (cost == trace.winner_cost && trace.winner_seed) begin
+            count_seed_tie(trace, vx, vy);
           end
         end
       end
+
+      // the best seed lies inside its own search area, so the candidate at its vector ties with it
+      if (trace.winner_seed && trace.seed_ties_same_vector != 1) complain("winning seed not tied at its own vector");
+
+      // ties count only while the seed stays the winner
+      if (!trace.winner_seed) begin
+        trace.seed_ties_same_vector = 0;
+        trace.seed_ties_other_vector = 0;
+      end
+    endfunction
+
+    // equal costs keep the seed, also where the candidate has the seed's vector
+    function void count_seed_tie(ref tme_search_trace_t trace, input int vx, int vy);
+      if (vx == trace.winner_vx && vy == trace.winner_vy) begin
+        trace.seed_ties_same_vector++;
+      end else begin
+        if (trace.seed_ties_other_vector == 0) begin
+          trace.first_other_tie_vx = vx;
+          trace.first_other_tie_vy = vy;
+        end
+        trace.seed_ties_other_vector++;
+      end
     endfunction
 
-    function logic [63:0] result_beat(int search, int vx, int vy, int cost);
+    function logic [63:0] result_beat(int search, int vx, int vy, int cost, bit winner_seed);
       logic [63:0] beat;
       beat = '0;
       beat[7:0] = vx[7:0];
       beat[15:8] = vy[7:0];
       beat[32:16] = cost[16:0];
+      beat[33] = winner_seed;
       beat[47:40] = block_bx[7:0];
       beat[55:48] = block_by[7:0];
       beat[56] = (search == 1);
@@ -452,8 +489,9 @@
       block_trace.by = block_by;
       run_search(search, block_trace.search[search]);
       result.data = result_beat(search, block_trace.search[search].winner_vx, block_trace.search[search].winner_vy,
-                                block_trace.search[search].winner_cost);
+                                block_trace.search[search].winner_cost, block_trace.search[search].winner_seed);
       result.last = (search == 1 && block_bx == block_width - 1 && block_by == block_height - 1);
+      result.trace = block_trace.search[search];
       expected.push_back(result);
 
       // neighbor state
--- a/tb/tb_triangle_me.sv
+++ b/tb/tb_triangle_me.sv
@@ -121,6 +121,14 @@
   int motion_x = 0;
   int motion_y = 0;
 
+  // seed flag cases seen on checked beats, by search
+  longint seed_winners[2] = '{0, 0};
+  longint candidate_winners[2] = '{0, 0};
+  longint same_vector_ties[2] = '{0, 0};
+  longint other_vector_ties[2] = '{0, 0};
+  bit need_both_flags = 1'b0;
+  bit need_other_vector_ties = 1'b0;
+
   function void fail(string message);
     $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
     $error("%s", message);
@@ -128,9 +136,41 @@
   endfunction
 
   function string describe(logic [63:0] beat, logic last);
-    return $sformatf("search %0d block (%0d, %0d) vector (%0d, %0d) cost %0d last %0b other bits %0h",
+    return $sformatf("search %0d block (%0d, %0d) vector (%0d, %0d) cost %0d seed %0b last %0b other bits %0h",
                      beat[56], beat[47:40], beat[55:48], $signed(beat[7:0]), $signed(beat[15:8]),
-                     beat[32:16], last, {beat[63:57], beat[39:33]});
+                     beat[32:16], beat[33], last, {beat[63:57], beat[39:34]});
+  endfunction
+
+  function string describe_seeds(tme_search_trace_t trace);
+    return $sformatf("seeds (%0d, %0d) (%0d, %0d) (%0d, %0d) cost %0d %0d %0d, best %0d, tied at its vector %0d, at others %0d",
+                     trace.seed_vx[0], trace.seed_vy[0], trace.seed_vx[1], trace.seed_vy[1], trace.seed_vx[2],
+                     trace.seed_vy[2], trace.seed_cost[0], trace.seed_cost[1], trace.seed_cost[2], trace.best_seed,
+                     trace.seed_ties_same_vector, trace.seed_ties_other_vector);
+  endfunction
+
+  function string differing_fields(logic [63:0] got, logic got_last, logic [63:0] expected, logic expected_last);
+    string fields;
+    fields = "";
+    if (got[15:0] !== expected[15:0]) fields = {fields, ", vector"};
+    if (got[32:16] !== expected[32:16]) fields = {fields, ", cost"};
+    if (got[33] !== expected[33]) fields = {fields, ", seed bit 33"};
+    if (got[55:40] !== expected[55:40]) fields = {fields, ", block"};
+    if (got[56] !== expected[56]) fields = {fields, ", search"};
+    if ({got[63:57], got[39:34]} !== {expected[63:57], expected[39:34]}) fields = {fields, ", zero bits"};
+    if (got_last !== expected_last) fields = {fields, ", res_last"};
+    return fields.substr(2, fields.len() - 1);
+  endfunction
+
+  function void count_seed_flag(tme_result_t beat);
+    int search;
+    search = int'(beat.data[56]);
+    if (beat.data[33]) begin
+      seed_winners[search]++;
+    end else begin
+      candidate_winners[search]++;
+    end
+    if (beat.trace.seed_ties_same_vector > 0) same_vector_ties[search]++;
+    if (beat.trace.seed_ties_other_vector > 0) other_vector_ties[search]++;
   endfunction
 
   // settings, clocks and the selected run
@@ -232,8 +272,11 @@
         if (res_data_sampled !== expected_beat.data || res_last_sampled !== expected_beat.last) begin
           $display("expected %s", describe(expected_beat.data, expected_beat.last));
           $display("got      %s", describe(res_data_sampled, res_last_sampled));
-          fail($sformatf("result beat %0d differs from the model", results_taken));
+          $display("model    %s", describe_seeds(expected_beat.trace));
+          fail($sformatf("result beat %0d differs from the model in %s", results_taken,
+                         differing_fields(res_data_sampled, res_last_sampled, expected_beat.data, expected_beat.last)));
         end
+        count_seed_flag(expected_beat);
         results_taken++;
         last_result_cycle = core_cycle;
         progress_cycle = core_cycle;
@@ -543,13 +586,40 @@
   endtask
 
   task automatic finish_run();
+    string name;
     wait_done();
     $display("%s: %0d blocks, %0d result beats, %0d pixel beats, %0d core cycles",
              test_name, model.blocks_done, results_taken, beats_accepted, core_cycle);
+    for (int search = 0; search < 2; search++) begin
+      name = "temporal";
+      if (search == 1) name = "disparity";
+      $display("%s: %s beats with seed 1 %0d, with seed 0 %0d, seed wins tied at the seed's vector %0d, at another vector %0d",
+               test_name, name, seed_winners[search], candidate_winners[search], same_vector_ties[search],
+               other_vector_ties[search]);
+    end
+    check_seed_cases();
     $display("BENCH PASS");
     $finish;
   endtask
 
+  // the run fails when a case that it is meant to show never reached the result port
+  function void check_seed_cases();
+    string name;
+    for (int search = 0; search < 2; search++) begin
+      name = "temporal";
+      if (search == 1) name = "disparity";
+      if (need_both_flags && (seed_winners[search] == 0 || candidate_winners[search] == 0)) begin
+        fail($sformatf("coverage: %s beats did not show both values of the seed bit", name));
+      end
+      if (need_both_flags && same_vector_ties[search] == 0) begin
+        fail($sformatf("coverage: no %s seed won against a candidate at its own vector", name));
+      end
+      if (need_other_vector_ties && other_vector_ties[search] == 0) begin
+        fail($sformatf("coverage: no %s seed won a tie against a candidate at another vector", name));
+      end
+    end
+  endfunction
+
   // model self-check
   function void check_model_basics();
     if (code_length(0) != 1 || code_length(1) != 3 || code_length(-1) != 3) fail("model: code length of 0 or 1");
@@ -643,6 +713,7 @@
   task automatic run_workload();
     longint block_cycles;
     cycle_limit = 2000000;
+    need_both_flags = 1'b1;
     startup(4, 6, 120, 2);
     scene.new_picture(TEXTURE_NATURAL);
     for (int by = 0; by < 2; by++) begin
@@ -955,6 +1026,18 @@
 
   task automatic run_ties();
     tme_block_t block;
+
+    // equal rates around a zero predictor, the other vector after the seed in raster order and then before it
+    int tie_seed_t[2][2] = '{'{8, -2}, '{8, 2}};
+    int tie_other_t[2][2] = '{'{-8, 2}, '{-8, -2}};
+    int tie_seed_d[2][2] = '{'{20, -1}, '{20, 1}};
+    int tie_other_d[2][2] = '{'{-20, 1}, '{-20, 1}};
+    int seed_vector[2];
+    int other_vector[2];
+    int first;
+    tme_search_trace_t trace;
+    need_both_flags = 1'b1;
+    need_other_vector_ties = 1'b1;
     startup(0, 2, 4, 1);
 
     // periodic picture with many exact matches in one group
@@ -984,6 +1067,58 @@
       draw_vectors(-128, 127, -128, 127);
       send_block(bx, 0, bx == 0, block, drawn[0], drawn[1], drawn[2], drawn[3], 1'b0);
     end
+    wait_done();
+
+    // exact matches at the co-located seed and at one search candidate of the same rate
+    // block (0, 0) is sent again for each case, so the left and upper seeds and the predictor are zero
+    first = model.traces.size();
+    send_config(3, 2, 1, 1);
+    for (int index = 0; index < 2; index++) begin
+      scene.new_picture(TEXTURE_NOISE);
+      scene.random_block(block);
+      scene.plant_block(0, 0, 0, tie_seed_t[index][0], tie_seed_t[index][1], 0, block);
+      scene.plant_block(0, 0, 0, tie_other_t[index][0], tie_other_t[index][1], 0, block);
+      scene.plant_block(1, 0, 0, tie_seed_d[index][0], tie_seed_d[index][1], 0, block);
+      scene.plant_block(1, 0, 0, tie_other_d[index][0], tie_other_d[index][1], 0, block);
+      send_block(0, 0, 1'b1, block, tie_seed_t[index][0], tie_seed_t[index][1], tie_seed_d[index][0],
+                 tie_seed_d[index][1], 1'b0);
+    end
+
+    // zero lambdas on a flat picture, so every candidate ties with the left seed
+    send_config(0, 0, 1, 1);
+    scene.new_picture(TEXTURE_FLAT);
+    scene.constant_block(scene.flat_value, block);
+    draw_vectors(-60, 60, -30, 30);
+    send_block(0, 0, 1'b1, block, drawn[0], drawn[1], drawn[2], drawn[3], 1'b0);
+    wait_done();
+
+    // the cases must be built as intended
+    if (model.traces.size() != first + 3) fail("bench: seed tie blocks incomplete");
+    for (int index = 0; index < 2; index++) begin
+      for (int search = 0; search < 2; search++) begin
+        trace = model.traces[first + index].search[search];
+        for (int axis = 0; axis < 2; axis++) begin
+          seed_vector[axis] = (search == 0) ? tie_seed_t[index][axis] : tie_seed_d[index][axis];
+          other_vector[axis] = (search == 0) ? tie_other_t[index][axis] : tie_other_d[index][axis];
+        end
+        if (trace.predictor_vx != 0 || trace.predictor_vy != 0 || trace.best_seed != 2 || trace.winner_seed != 1'b1 ||
+            trace.winner_vx != seed_vector[0] || trace.winner_vy != seed_vector[1] || trace.winner_cost == 0) begin
+          fail($sformatf("bench: seed tie case %0d search %0d is not won by its co-located seed", index, search));
+        end
+        if (trace.seed_ties_same_vector != 1 || trace.seed_ties_other_vector != 1 ||
+            trace.first_other_tie_vx != other_vector[0] || trace.first_other_tie_vy != other_vector[1]) begin
+          fail($sformatf("bench: seed tie case %0d search %0d does not tie at (%0d, %0d) alone", index, search,
+                         other_vector[0], other_vector[1]));
+        end
+      end
+    end
+    for (int search = 0; search < 2; search++) begin
+      trace = model.traces[first + 2].search[search];
+      if (trace.best_seed != 0 || trace.winner_seed != 1'b1 || trace.winner_cost != 0 ||
+          trace.seed_ties_other_vector != (search == 0 ? 32 * 16 - 1 : 128 * 5 - 1)) begin
+        fail($sformatf("bench: flat tie case search %0d is not a tie of every candidate with the left seed", search));
+      end
+    end
   endtask
 
   task automatic run_random();
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -364,6 +364,8 @@
 The candidates of the search area are then evaluated in raster order: ``y`` ascending, and ``x`` ascending within a row.
 The winner is the vector of lowest cost among the three seeds and all search candidates, and on equal costs the one evaluated first (seeds before candidates).
 The best seed always lies inside its own search area, so the search candidate at its vector has the same cost and the seed keeps the win.
+The beat's ``seed`` bit tells which kind of candidate won.
+Because seeds come first, a search candidate that only equals the best seed's cost leaves ``seed`` at 1, as it does when it has the best seed's vector.
 Vectors outside the search area are never evaluated, whatever the number of parallel candidates in the array.
 
 Vertical offset
@@ -426,7 +428,10 @@
    * - [32:16]
      - ``cost``
      - Cost of the winner
-   * - [39:33]
+   * - [33]
+     - ``seed``
+     - 1 when the winner is one of the search's three seeds, 0 when a search candidate won
+   * - [39:34]
      -
      - Zero
    * - [47:40]
