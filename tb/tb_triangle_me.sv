module tb_triangle_me;

  timeunit 1ns;
  timeprecision 1ps;

  import tme_model_pkg::*;
  import tme_scene_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [127:0] pix_data = '0;
  logic pix_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic res_last;
  logic [287:0] fab_in_data = '0;
  logic [287:0] fab_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  triangle_me dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_last     (pix_last),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .fab_in_data  (fab_in_data),
    .fab_out_data (fab_out_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.0;
  real fabric_period = 1.25;
  longint cycle_limit = 600000;
  longint watchdog_cycles = 40000;

  tme_model model;
  tme_model stale_model;
  tme_scene scene;
  tme_scene timing_random;
  tme_scene fabric_random;

  longint core_cycle = 0;
  longint progress_cycle = 0;
  bit checks_on = 1'b0;

  // pixel port driver
  tme_beat_t pixel_queue[$];
  tme_beat_t pixel_current = '{data: '0, last: 1'b0, header: 1'b0, mark: 1'b0};
  bit pixel_have = 1'b0;
  int pixel_gap = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  int long_gap_percent = 0;
  int long_gap_longest = 1;
  bit replace_request = 1'b0;
  tme_beat_t replace_beat = '{data: '0, last: 1'b0, header: 1'b0, mark: 1'b0};
  longint beats_accepted = 0;
  longint last_accept_cycle = 0;
  tme_beat_t last_accepted = '{data: '0, last: 1'b0, header: 1'b0, mark: 1'b0};
  longint mark_cycle = 0;

  // result port monitor
  int stall_percent = 0;
  int stall_longest = 1;
  int stall_left = 0;
  bit hold_results = 1'b0;
  longint results_taken = 0;
  longint last_result_cycle = 0;
  bit result_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic stalled_last = 1'b0;

  // core outputs as seen at the coming rising edge
  logic pix_ready_sampled = 1'b0;
  logic res_valid_sampled = 1'b0;
  logic [63:0] res_data_sampled = '0;
  logic res_last_sampled = 1'b0;
  bit core_quiet = 1'b0;

  // beats moved at A1 and A2 of the last core reset
  longint reset_pixel_moved[2] = '{0, 0};
  longint reset_result_moved[2] = '{0, 0};
  longint result_limit = -1;

  // output timing
  realtime core_edge_time = 0.0;
  realtime fabric_edge_time = 0.0;
  bit core_monitor_on = 1'b0;
  bit fabric_monitor_on = 1'b0;

  // fabric bus checker
  longint fabric_edge = 0;
  longint fabric_fall_edge = 0;
  longint fabric_rise_edge = 0;
  longint fabric_check_from = 0;
  bit fabric_in_reset = 1'b0;
  bit fabric_checks_on = 1'b0;
  logic [287:0] fabric_in_previous = '0;
  logic [287:0] fabric_in_before = '0;

  // motion of the current picture
  int motion_x = 0;
  int motion_y = 0;

  function void fail(string message);
    $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
    $error("%s", message);
    $finish;
  endfunction

  function string describe(logic [63:0] beat, logic last);
    return $sformatf("search %0d block (%0d, %0d) vector (%0d, %0d) cost %0d last %0b other bits %0h",
                     beat[56], beat[47:40], beat[55:48], $signed(beat[7:0]), $signed(beat[15:8]),
                     beat[32:16], last, {beat[63:57], beat[39:33]});
  endfunction

  // settings, clocks and the selected run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    model = new();
    scene = new(seed);
    timing_random = new(seed + 32'h1000);
    fabric_random = new(seed + 32'h2000);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(0.37);
        forever #(fabric_period / 2.0) fab_clk = ~fab_clk;
      end
    join_none
    check_model_basics();
    check_model_order();
    case (test_name)
      "workload": run_workload();
      "backpressure": begin
        run_backpressure();
        wait_done();
        run_held_loads();
      end
      "core_reset": begin
        run_core_reset();
        wait_done();
        run_restart_row();
        wait_done();
        run_restart_partial_row();
      end
      "fabric_reset": run_fabric_reset();
      "config_hold": run_config_hold();
      "edge_clamp": run_edge_clamp();
      "picture_edges": run_picture_edges();
      "packets": begin
        run_packets();
        wait_done();
        run_config_order();
      end
      "ties": run_ties();
      "random": run_random();
      "reset_mid_cycle": run_reset_mid_cycle();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // sample the core outputs where they are settled
  always @(negedge core_clk) begin
    pix_ready_sampled = pix_ready;
    res_valid_sampled = res_valid;
    res_data_sampled = res_data;
    res_last_sampled = res_last;
    if (checks_on) begin
      if ($isunknown(pix_ready_sampled) || $isunknown(res_valid_sampled)) fail("pix_ready or res_valid unknown");
      if (core_quiet && (pix_ready_sampled !== 1'b0 || res_valid_sampled !== 1'b0 || res_last_sampled !== 1'b0)) begin
        fail("pix_ready, res_valid or res_last high between A2 and R2 of a core reset");
      end
      if (res_valid_sampled === 1'b1) begin
        if ($isunknown({res_data_sampled, res_last_sampled})) fail("result beat unknown");
        if (model.expected.size() == 0) fail({"result beat with no block searched: ", describe(res_data_sampled, res_last_sampled)});
      end
      if (res_valid_sampled === 1'b0 && res_last_sampled !== 1'b0) fail("res_last not low while res_valid is low");
      if (result_stalled && (res_valid_sampled !== 1'b1 || res_data_sampled !== stalled_data || res_last_sampled !== stalled_last)) begin
        fail("result beat changed while res_ready was low");
      end
    end
  end

  // transfers and drivers of the core ports
  always @(posedge core_clk) begin
    tme_result_t expected_beat;
    bit ready_next;
    core_cycle++;

    // pixel beat
    if (checks_on && pix_valid === 1'b1 && pix_ready_sampled === 1'b1) begin
      model.put_beat(pixel_current.data, pixel_current.last);
      if (model.errors.size() > 0) fail({"bench stimulus breaks the packet rules: ", model.errors[0]});
      if (stale_model != null) stale_model.put_beat(pixel_current.data, pixel_current.last);
      beats_accepted++;
      last_accept_cycle = core_cycle;
      last_accepted = pixel_current;
      if (pixel_current.mark) mark_cycle = core_cycle;
      pixel_have = 1'b0;
      pixel_gap = draw_gap();
      progress_cycle = core_cycle;
    end

    // result beat
    result_stalled = 1'b0;
    if (checks_on && res_valid_sampled === 1'b1) begin
      if (res_ready === 1'b1) begin
        expected_beat = model.expected.pop_front();
        if (res_data_sampled !== expected_beat.data || res_last_sampled !== expected_beat.last) begin
          $display("expected %s", describe(expected_beat.data, expected_beat.last));
          $display("got      %s", describe(res_data_sampled, res_last_sampled));
          fail($sformatf("result beat %0d differs from the model", results_taken));
        end
        results_taken++;
        last_result_cycle = core_cycle;
        progress_cycle = core_cycle;
      end else begin
        result_stalled = 1'b1;
        stalled_data = res_data_sampled;
        stalled_last = res_last_sampled;
        progress_cycle = core_cycle;
      end
    end

    // next pixel beat
    if (replace_request) begin
      pixel_current = replace_beat;
      pixel_have = 1'b1;
      replace_request = 1'b0;
    end else if (!pixel_have) begin
      if (pixel_gap > 0) begin
        pixel_gap--;
      end else if (pixel_queue.size() > 0) begin
        pixel_current = pixel_queue.pop_front();
        pixel_have = 1'b1;
      end
    end
    pix_valid <= pixel_have;
    if (pixel_have) begin
      pix_data <= pixel_current.data;
      pix_last <= pixel_current.last;
    end else begin
      pix_data <= timing_random.random_bits();
      pix_last <= timing_random.chance(50);
    end

    // next res_ready
    if (hold_results || (result_limit >= 0 && results_taken >= result_limit)) begin
      ready_next = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      ready_next = 1'b0;
    end else if (stall_percent > 0 && timing_random.chance(stall_percent)) begin
      stall_left = timing_random.range(0, stall_longest - 1);
      ready_next = 1'b0;
    end else begin
      ready_next = 1'b1;
    end
    res_ready <= ready_next;

    // watchdog
    if (checks_on && core_cycle - progress_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no beat moved for %0d cycles", watchdog_cycles));
    end
    if (core_cycle > cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  function int draw_gap();
    if (long_gap_percent > 0 && timing_random.chance(long_gap_percent)) return timing_random.range(1, long_gap_longest);
    if (gap_percent > 0 && timing_random.chance(gap_percent)) return timing_random.range(1, gap_longest);
    return 0;
  endfunction

  // fabric bus, random words in and each word out two edges later
  always @(posedge fab_clk) begin
    logic [287:0] word;
    fabric_edge++;
    word[127:0] = fabric_random.random_bits();
    word[255:128] = fabric_random.random_bits();
    word[287:256] = fabric_random.next();
    fab_in_data <= word;
  end

  // a fabric reset clears fab_out_data from A3 until R4
  always @(negedge fab_clk) begin
    logic [287:0] expected_out;
    if (fabric_checks_on && fabric_edge >= fabric_check_from) begin
      fabric_monitor_on = 1'b1;
      if (fabric_edge >= fabric_fall_edge + 3 && (fabric_in_reset || fabric_edge <= fabric_rise_edge + 3)) begin
        expected_out = '0;
      end else begin
        expected_out = fabric_in_before;
      end
      if (fab_out_data !== expected_out) begin
        fail($sformatf("fab_out_data after fabric edge %0d (reset fell after edge %0d, rose after edge %0d) is %0h, expected %0h",
                       fabric_edge, fabric_fall_edge, fabric_rise_edge, fab_out_data, expected_out));
      end
    end
    fabric_in_before = fabric_in_previous;
    fabric_in_previous = fab_in_data;
  end

  // outputs change only in the time step of a rising edge of their own clock
  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge fab_clk) fabric_edge_time = $realtime;

  function void check_output_time(string name, bit armed, realtime edge_time, string clock_name);
    if (armed && $realtime != edge_time) begin
      fail($sformatf("%s changed %0.3f ns after the last rising edge of %s", name, $realtime - edge_time, clock_name));
    end
  endfunction

  always @(pix_ready) check_output_time("pix_ready", core_monitor_on, core_edge_time, "core_clk");
  always @(res_valid) check_output_time("res_valid", core_monitor_on, core_edge_time, "core_clk");
  always @(res_data) check_output_time("res_data", core_monitor_on, core_edge_time, "core_clk");
  always @(res_last) check_output_time("res_last", core_monitor_on, core_edge_time, "core_clk");
  always @(fab_out_data) check_output_time("fab_out_data", fabric_monitor_on, fabric_edge_time, "fab_clk");

  // core cycles between the disparity beats of consecutive blocks
  longint block_interval = 0;
  longint block_intervals[$];

  always @(posedge core_clk) begin
    block_interval++;
    if (checks_on && res_valid_sampled === 1'b1 && res_ready === 1'b1 && res_data_sampled[56] === 1'b1) begin
      block_intervals.push_back(block_interval);
      block_interval = 0;
    end
  end

  // resets
  // the pin falls at fall_phase of a core period after an edge and rises low_edges periods later
  task automatic core_reset(int low_edges, tme_beat_t config_beat, bit offer_during_reset, real fall_phase = 0.25);
    longint rise_cycle;
    longint pixel_count;
    longint result_count;
    if (low_edges < 2) fail("bench: core reset pulse shorter than two periods");
    if (fall_phase < 0.1 || fall_phase > 0.9) fail("bench: core reset phase too close to an edge");
    @(posedge core_clk);
    #(core_period * fall_phase);
    if (checks_on) begin
      $display("core reset falls at cycle %0d + %0.2f: pix_valid %0b, pix_ready %0b, res_valid %0b, res_ready %0b, %0d blocks done",
               core_cycle, fall_phase, pix_valid, pix_ready, res_valid, res_ready, model.blocks_done);
    end
    core_rst_n = 1'b0;
    progress_cycle = core_cycle;

    // A1 and A2, both ports still work
    pixel_count = beats_accepted;
    result_count = results_taken;
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      @(posedge core_clk);
      #(core_period * 0.05);
      reset_pixel_moved[edge_index] = beats_accepted - pixel_count;
      reset_result_moved[edge_index] = results_taken - result_count;
      pixel_count = beats_accepted;
      result_count = results_taken;
    end
    if (checks_on) begin
      $display("core reset A1: %0d pixel and %0d result beats moved, A2: %0d and %0d", reset_pixel_moved[0],
               reset_result_moved[0], reset_pixel_moved[1], reset_result_moved[1]);
    end

    // right after A2 both ports are closed, and nothing moves until R3
    if (pix_ready !== 1'b0 || res_valid !== 1'b0 || res_last !== 1'b0) begin
      fail($sformatf("right after A2 of a core reset pix_ready %0b, res_valid %0b, res_last %0b, expected all low",
                     pix_ready, res_valid, res_last));
    end
    checks_on = 1'b1;
    core_monitor_on = 1'b1;
    core_quiet = 1'b1;
    pixel_queue.delete();
    pixel_gap = 0;
    result_stalled = 1'b0;
    model.reset();
    if (stale_model != null) stale_model.reset();
    progress_cycle = core_cycle;
    if (offer_during_reset) begin
      replace_beat = config_beat;
      replace_request = 1'b1;
    end
    if (low_edges > 2) begin
      repeat (low_edges - 2) @(posedge core_clk);
      #(core_period * fall_phase);
    end else begin
      #(core_period * (fall_phase - 0.05));
    end
    core_rst_n = 1'b1;
    rise_cycle = core_cycle;

    // R1, then offer the configuration for R2 onwards
    @(posedge core_clk);
    @(negedge core_clk);
    if (!offer_during_reset) begin
      replace_beat = config_beat;
      replace_request = 1'b1;
    end
    @(posedge core_clk);
    #(core_period * 0.05);
    core_quiet = 1'b0;
    if (pix_ready !== 1'b1) fail("pix_ready is not high right after R2");
    @(posedge core_clk);
    #(core_period * 0.05);
    if (last_accept_cycle != rise_cycle + 3 || last_accepted.data !== config_beat.data) begin
      fail("the CONFIG offered after a core reset is not taken at R3");
    end
    if (beats_accepted != pixel_count + 1 || results_taken != result_count) fail("a beat moved between A2 and R3");
    progress_cycle = core_cycle;
  endtask

  // the pin falls at fall_phase of a fabric period after an edge and rises low_edges periods later
  task automatic fabric_reset(int low_edges, real fall_phase = 0.24);
    if (low_edges < 2) fail("bench: fabric reset pulse shorter than two periods");
    @(posedge fab_clk);
    #(fabric_period * fall_phase);
    fab_rst_n = 1'b0;
    fabric_fall_edge = fabric_edge;
    fabric_in_reset = 1'b1;
    if (!fabric_checks_on) begin
      fabric_checks_on = 1'b1;
      fabric_check_from = fabric_edge + 3;
    end
    repeat (low_edges) @(posedge fab_clk);
    #(fabric_period * fall_phase);
    fab_rst_n = 1'b1;
    fabric_rise_edge = fabric_edge;
    fabric_in_reset = 1'b0;
  endtask

  task automatic startup(int lambda_t, int lambda_d, int width, int height);
    tme_beat_t beats[$];
    scene.config_packet(lambda_t, lambda_d, width, height, beats);
    fork
      core_reset(6, beats[0], 1'b0);
      fabric_reset(5);
    join
  endtask

  // stimulus
  function void send_config(int lambda_t, int lambda_d, int width, int height);
    scene.config_packet(lambda_t, lambda_d, width, height, pixel_queue);
  endfunction

  function void send_block(int bx, int by, bit full, tme_block_t block, int colocated_t_vx, int colocated_t_vy,
                           int colocated_d_vx, int colocated_d_vy, bit mark);
    int first;
    first = pixel_queue.size();
    scene.block_packet(bx, by, colocated_t_vx, colocated_t_vy, colocated_d_vx, colocated_d_vy, block, pixel_queue);
    pixel_queue[first].mark = mark;
    scene.window_packet(0, bx, by, full, pixel_queue);
    scene.window_packet(1, bx, by, full, pixel_queue);
  endfunction

  // a block moved from the previous picture or the base view, with co-located vectors near the truth
  function void send_natural_block(int bx, int by, bit full, bit mark);
    tme_block_t block;
    int kind;
    int colocated_t_vx;
    int colocated_t_vy;
    int colocated_d_vx;
    int colocated_d_vy;
    if (scene.chance(5)) begin
      motion_x = scene.range(-30, 30);
      motion_y = scene.range(-7, 7);
    end else begin
      motion_x = clamp(motion_x + scene.range(-2, 2), -30, 30);
      motion_y = clamp(motion_y + scene.range(-1, 1), -7, 7);
    end
    kind = scene.range(0, 99);
    if (kind < 75) begin
      scene.copy_block(0, bx, by, motion_x, motion_y, 3, block);
    end else if (kind < 85) begin
      colocated_d_vx = scene.range(-100, 100);
      colocated_d_vy = scene.range(-6, 6);
      scene.copy_block(1, bx, by, colocated_d_vx, colocated_d_vy, 2, block);
    end else if (kind < 95) begin
      scene.random_block(block);
    end else begin
      scene.constant_block(100, block);
    end
    if (scene.chance(70)) begin
      colocated_t_vx = motion_x + scene.range(-3, 3);
      colocated_t_vy = motion_y + scene.range(-2, 2);
      colocated_d_vx = motion_x + BASE_SHIFT_X + scene.range(-9, 9);
      colocated_d_vy = motion_y + BASE_SHIFT_Y + scene.range(-2, 2);
    end else begin
      colocated_t_vx = scene.range(-128, 127);
      colocated_t_vy = scene.range(-128, 127);
      colocated_d_vx = scene.range(-128, 127);
      colocated_d_vy = scene.range(-128, 127);
    end
    send_block(bx, by, full, block, colocated_t_vx, colocated_t_vy, colocated_d_vx, colocated_d_vy, mark);
  endfunction

  // draws go through variables, because simulators order the calls in one argument list differently
  int drawn[4] = '{0, 0, 0, 0};

  function void draw_vectors(int low_x, int high_x, int low_y, int high_y);
    drawn[0] = scene.range(low_x, high_x);
    drawn[1] = scene.range(low_y, high_y);
    drawn[2] = scene.range(low_x, high_x);
    drawn[3] = scene.range(low_y, high_y);
  endfunction

  function void send_picture(int width, int height);
    for (int by = 0; by < height; by++) begin
      for (int bx = 0; bx < width; bx++) begin
        send_natural_block(bx, by, bx == 0, 1'b0);
      end
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_done();
    while (pixel_queue.size() > 0 || pixel_have || model.expected.size() > 0) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
  endtask

  task automatic finish_run();
    wait_done();
    $display("%s: %0d blocks, %0d result beats, %0d pixel beats, %0d core cycles",
             test_name, model.blocks_done, results_taken, beats_accepted, core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // model self-check
  function void check_model_basics();
    if (code_length(0) != 1 || code_length(1) != 3 || code_length(-1) != 3) fail("model: code length of 0 or 1");
    if (code_length(2) != 5 || code_length(-2) != 5 || code_length(3) != 5 || code_length(-3) != 5) fail("model: code length of 2 or 3");
    if (code_length(4) != 7 || code_length(-4) != 7 || code_length(-240) != 17 || code_length(240) != 17) fail("model: code length of 4 or 240");
    if (median_of_three(5, -3, 9) != 5 || median_of_three(-7, -7, 2) != -7 || median_of_three(8, 1, 3) != 3) fail("model: median");
    if (clamp(-130, -120, 120) != -120 || clamp(57, -56, 57) != 57 || clamp(58, -56, 57) != 57) fail("model: clamp");
    if (tme_scene::window_column(0, 3, 16 * 3 + 72) != 16 * 3 - 56) fail("scene: temporal ring column");
    if (tme_scene::window_column(1, 0, 136) != -120) fail("scene: disparity ring column");
  endfunction

  function void feed_model(tme_model checked, ref tme_beat_t beats[$]);
    foreach (beats[index]) checked.put_beat(beats[index].data, beats[index].last);
    beats.delete();
  endfunction

  // packet order, restart and upper seeds, on scratch instances
  function void check_model_order();
    tme_model checked;
    tme_scene stream;
    tme_block_t block;
    tme_beat_t beats[$];
    tme_search_trace_t upper;
    tme_search_trace_t lower;
    stream = new(32'h3000);
    stream.random_block(block);

    // a CONFIG between a BLOCK and its window loads
    checked = new();
    stream.config_packet(1, 2, 4, 6, beats);
    stream.block_packet(0, 0, 0, 0, 0, 0, block, beats);
    stream.config_packet(3, 4, 4, 6, beats);
    stream.window_packet(0, 0, 0, 1'b1, beats);
    stream.window_packet(1, 0, 0, 1'b1, beats);
    feed_model(checked, beats);
    if (checked.errors.size() != 1 || checked.errors[0] != "CONFIG inside a block's packets") begin
      fail("model: a CONFIG between a BLOCK and its DWIN is not flagged");
    end

    // the same CONFIG behind the DWIN
    checked = new();
    stream.config_packet(1, 2, 4, 6, beats);
    stream.block_packet(0, 0, 0, 0, 0, 0, block, beats);
    stream.window_packet(0, 0, 0, 1'b1, beats);
    stream.window_packet(1, 0, 0, 1'b1, beats);
    stream.config_packet(3, 4, 4, 6, beats);
    feed_model(checked, beats);
    if (checked.errors.size() != 0) fail({"model: a CONFIG after a DWIN is flagged: ", checked.errors[0]});

    // restart in block row 3, whose upper seeds are zero, then row 4 with the seeds of row 3
    checked = new();
    stream.config_packet(1, 2, 2, 6, beats);
    for (int bx = 0; bx < 2; bx++) begin
      stream.random_block(block);
      stream.block_packet(bx, 3, 5, -3, 40, 2, block, beats);
      stream.window_packet(0, bx, 3, bx == 0, beats);
      stream.window_packet(1, bx, 3, bx == 0, beats);
    end
    stream.block_packet(0, 4, -7, 4, 20, -1, block, beats);
    stream.window_packet(0, 0, 4, 1'b1, beats);
    stream.window_packet(1, 0, 4, 1'b1, beats);
    feed_model(checked, beats);
    if (checked.errors.size() != 0) fail({"model: restart in block row 3 flagged: ", checked.errors[0]});
    for (int search = 0; search < 2; search++) begin
      for (int index = 0; index < 2; index++) begin
        if (checked.traces[index].search[search].seed_vx[1] != 0 || checked.traces[index].search[search].seed_vy[1] != 0) begin
          fail("model: upper seed not zero in the first block row after a reset");
        end
      end
      upper = checked.traces[0].search[search];
      lower = checked.traces[2].search[search];
      if (upper.winner_vx == 0 && upper.winner_vy == 0) fail("bench: zero winner above the upper seed check");
      if (lower.seed_vx[1] != upper.winner_vx || lower.seed_vy[1] != upper.winner_vy) begin
        fail("model: upper seed of the second block row after a reset");
      end
    end

    // restart at bx = 1
    checked.reset();
    stream.config_packet(1, 2, 4, 6, beats);
    stream.block_packet(1, 2, 0, 0, 0, 0, block, beats);
    stream.window_packet(0, 1, 2, 1'b1, beats);
    stream.window_packet(1, 1, 2, 1'b1, beats);
    feed_model(checked, beats);
    if (checked.errors.size() != 1 || checked.errors[0] != "blocks after a reset restart at bx other than 0") begin
      fail("model: a restart at bx = 1 is not flagged");
    end
  endfunction

  // runs
  task automatic run_workload();
    longint block_cycles;
    cycle_limit = 2000000;
    startup(4, 6, 120, 2);
    scene.new_picture(TEXTURE_NATURAL);
    for (int by = 0; by < 2; by++) begin
      for (int bx = 0; bx < 120; bx++) begin
        send_natural_block(bx, by, bx == 0, by == 1 && bx == 0);
      end
    end
    wait_done();

    // second row, from its first pixel beat to its last result beat
    block_cycles = (last_result_cycle - mark_cycle + 60) / 120;
    $display("FIGURE block_cycles %0d", block_cycles);
    if (block_cycles > 4085) fail("block time above the budget of 4085 cycles");

    // neither port stalls, so every block after the first takes exactly 2178 cycles at ten candidates
    if (block_intervals.size() != 240) fail("bench: workload disparity beats not counted");
    for (int index = 1; index < 240; index++) begin
      if (block_intervals[index] != 2178) begin
        fail($sformatf("block %0d took %0d cycles after the block before it, expected 2178", index, block_intervals[index]));
      end
    end
  endtask

  task automatic run_backpressure();
    longint accepted_mid_stall;
    startup(5, 7, 4, 3);
    scene.new_picture(TEXTURE_NATURAL);
    gap_percent = 30;
    gap_longest = 6;
    long_gap_percent = 1;
    long_gap_longest = 200;
    stall_percent = 20;
    stall_longest = 40;
    send_picture(4, 3);

    // a long stall must stop the pixel port and lose nothing
    while (results_taken < 2) @(posedge core_clk);
    hold_results = 1'b1;
    wait_cycles(14000);
    accepted_mid_stall = beats_accepted;
    wait_cycles(10000);
    if (beats_accepted != accepted_mid_stall) fail("pixel port still moving after a long result stall");
    if (pixel_queue.size() == 0) fail("bench: pixel stream too short for the stall check");
    hold_results = 1'b0;

    // a shorter one later
    wait_cycles(6000);
    hold_results = 1'b1;
    wait_cycles(3000);
    hold_results = 1'b0;
  endtask

  // a full result queue holds block (0, 1) while both of its full window loads are written
  task automatic run_held_loads();
    longint taken_before;
    int done_before;
    gap_percent = 0;
    long_gap_percent = 0;
    stall_percent = 0;
    send_config(4, 6, 2, 2);
    scene.new_picture(TEXTURE_NATURAL);
    hold_results = 1'b1;
    taken_before = results_taken;
    done_before = model.blocks_done;
    mark_cycle = 0;
    for (int index = 0; index < 4; index++) send_natural_block(index % 2, index / 2, index % 2 == 0, index == 3);

    // the header of block (1, 1) follows the last beat of the disparity load
    while (mark_cycle == 0) @(posedge core_clk);
    wait_cycles(20);
    if (results_taken != taken_before || model.blocks_done != done_before + 3) fail("bench: block (0, 1) not loaded behind a full result queue");
    hold_results = 1'b0;
  endtask

  task automatic run_core_reset();
    tme_beat_t beats[$];
    longint accepted_before;
    startup(3, 5, 4, 2);
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(4, 2);

    // mid-search and mid-packet
    while (results_taken < 2) @(posedge core_clk);
    wait_cycles(700);
    while (!(pixel_have && !pixel_current.header)) @(posedge core_clk);
    scene.config_packet(9, 1, 3, 2, beats);
    core_reset(3, beats[0], 1'b0);
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(3, 2);
    wait_done();

    // a result waiting when the reset falls, the CONFIG offered throughout the reset
    send_config(14, 0, 3, 2);
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(3, 2);
    hold_results = 1'b1;
    while (res_valid_sampled !== 1'b1) @(posedge core_clk);
    wait_cycles(300);
    @(negedge core_clk);
    hold_results = 1'b0;
    beats.delete();
    scene.config_packet(0, 7, 2, 2, beats);
    core_reset(2, beats[0], 1'b1);
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(2, 2);
    wait_done();

    // during a full load at a picture start
    accepted_before = beats_accepted;
    send_config(0, 12, 2, 2);
    send_natural_block(0, 0, 1'b1, 1'b0);
    while (beats_accepted < accepted_before + 1 + 17 + 1 + 200) @(posedge core_clk);
    beats.delete();
    scene.config_packet(6, 6, 2, 1, beats);
    core_reset(2, beats[0], 1'b0);
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(2, 1);
  endtask

  task automatic run_fabric_reset();
    startup(2, 2, 3, 1);
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(3, 1);
    repeat (450) @(posedge fab_clk);
    fabric_reset(2);
    repeat (700) @(posedge fab_clk);
    fabric_reset(3);
    repeat (1001) @(posedge fab_clk);
    fabric_reset(12);
    repeat (4) @(posedge fab_clk);
    fabric_reset(2);
    if (model.expected.size() == 0 && pixel_queue.size() == 0) fail("bench: core traffic ended before the fabric resets");
  endtask

  task automatic run_config_hold();
    startup(2, 3, 6, 1);
    scene.new_picture(TEXTURE_NATURAL);
    for (int bx = 0; bx < 3; bx++) send_natural_block(bx, 0, bx == 0, 1'b0);
    send_config(40, 50, 4, 1);
    for (int bx = 3; bx < 6; bx++) send_natural_block(bx, 0, 1'b0, 1'b0);
    send_config(0, 255, 2, 1);
    scene.new_picture(TEXTURE_NATURAL);
    send_natural_block(0, 0, 1'b1, 1'b0);
    send_natural_block(1, 0, 1'b0, 1'b0);
  endtask

  // best seed planted beyond an edge, exact match where masked lanes would read
  task automatic run_edge_clamp();
    tme_block_t block;
    int lambda[2] = '{1, 2};
    int columns[4] = '{0, 2, 5, 7};
    int seed_t[4][2] = '{'{45, 2}, '{-100, -3}, '{10, -90}, '{-5, 60}};
    int best_t[4][2] = '{'{45, 2}, '{-56, -3}, '{10, -24}, '{-5, 24}};
    int center_t[4][2] = '{'{41, 2}, '{-40, -3}, '{10, -16}, '{-5, 17}};
    int match_t[4][2] = '{'{57, 7}, '{-24, -9}, '{13, -8}, '{-7, 8}};
    int seed_d[4][2] = '{'{-128, -1}, '{70, 1}, '{-30, 100}, '{30, -20}};
    int best_d[4][2] = '{'{-120, -1}, '{70, 1}, '{-30, 8}, '{30, -8}};
    int center_d[4][2] = '{'{-56, -1}, '{57, 1}, '{-30, 6}, '{30, -6}};
    int match_d[4][2] = '{'{8, 0}, '{121, 2}, '{-50, 3}, '{50, -3}};

    // exact match on the last candidate, which ties with an earlier one in the first block
    int last_columns[3] = '{0, 3, 6};
    int last_seed_t[3][2] = '{'{41, -24}, '{-52, -8}, '{-45, -6}};
    int last_center_t[3][2] = '{'{41, -16}, '{-40, -8}, '{-40, -6}};
    int last_winner_t[3][2] = '{'{25, -24}, '{-25, -1}, '{-25, 1}};
    int last_seed_d[3][2] = '{'{-20, -5}, '{-128, -100}, '{90, -1}};
    int last_center_d[3][2] = '{'{-20, -5}, '{-56, -6}, '{57, -1}};
    int last_winner_d[3][2] = '{'{-40, -3}, '{7, -4}, '{120, 1}};
    int seed_vector[2];
    int center_vector[2];
    int winner_vector[2];
    int last_vx;
    int last_vy;
    int winner_rate;
    int last_rate;
    tme_search_trace_t trace;
    startup(lambda[0], lambda[1], 8, 1);
    scene.new_picture(TEXTURE_NOISE);
    for (int index = 0; index < 4; index++) begin
      scene.random_block(block);
      scene.plant_block(0, columns[index], 0, best_t[index][0], best_t[index][1], 2, block);
      scene.plant_block(0, columns[index], 0, match_t[index][0], match_t[index][1], 0, block);
      scene.plant_block(1, columns[index], 0, best_d[index][0], best_d[index][1], 2, block);
      scene.plant_block(1, columns[index], 0, match_d[index][0], match_d[index][1], 0, block);
      send_block(columns[index], 0, 1'b1, block, seed_t[index][0], seed_t[index][1], seed_d[index][0],
                 seed_d[index][1], 1'b0);
    end

    // winners on the last candidate of the area
    // the tie block is at column 0 of row 0, so its predictor is the zero vector and both of its exact matches
    // cost 22 in the temporal search and 36 in the disparity search
    scene.new_picture(TEXTURE_NOISE);
    for (int index = 0; index < 3; index++) begin
      scene.random_block(block);
      for (int search = 0; search < 2; search++) begin
        for (int axis = 0; axis < 2; axis++) begin
          seed_vector[axis] = (search == 0) ? last_seed_t[index][axis] : last_seed_d[index][axis];
          center_vector[axis] = (search == 0) ? last_center_t[index][axis] : last_center_d[index][axis];
          winner_vector[axis] = (search == 0) ? last_winner_t[index][axis] : last_winner_d[index][axis];
        end
        last_vx = center_vector[0] + area_after_x(search);
        last_vy = center_vector[1] + area_after_y(search);
        scene.plant_block(search, last_columns[index], 0, clamp(seed_vector[0], -vector_limit_x(search), vector_limit_x(search)),
                          clamp(seed_vector[1], -vector_limit_y(search), vector_limit_y(search)), 2, block);
        scene.plant_block(search, last_columns[index], 0, winner_vector[0], winner_vector[1], 0, block);
        scene.plant_block(search, last_columns[index], 0, last_vx, last_vy, 0, block);
      end
      send_block(last_columns[index], 0, 1'b1, block, last_seed_t[index][0], last_seed_t[index][1],
                 last_seed_d[index][0], last_seed_d[index][1], 1'b0);
    end
    wait_done();

    // the cases must be built as intended
    for (int index = 0; index < 4; index++) begin
      for (int search = 0; search < 2; search++) begin
        trace = model.traces[index].search[search];
        if (trace.best_seed != 2) fail($sformatf("bench: edge case %0d search %0d has another best seed", index, search));
        if (search == 0 && (trace.center_vx != center_t[index][0] || trace.center_vy != center_t[index][1])) begin
          fail($sformatf("bench: edge case %0d has temporal center (%0d, %0d)", index, trace.center_vx, trace.center_vy));
        end
        if (search == 1 && (trace.center_vx != center_d[index][0] || trace.center_vy != center_d[index][1])) begin
          fail($sformatf("bench: edge case %0d has disparity center (%0d, %0d)", index, trace.center_vx, trace.center_vy));
        end
        if (trace.winner_vx < trace.center_vx - area_before_x(search) || trace.winner_vx > trace.center_vx + area_after_x(search) ||
            trace.winner_vy < trace.center_vy - area_before_y(search) || trace.winner_vy > trace.center_vy + area_after_y(search)) begin
          if (trace.winner_vx != trace.seed_vx[trace.best_seed] || trace.winner_vy != trace.seed_vy[trace.best_seed]) begin
            fail($sformatf("model: edge case %0d search %0d winner outside the area", index, search));
          end
        end
      end
    end

    // the exact matches must win, and the tie must be exact
    for (int index = 0; index < 3; index++) begin
      for (int search = 0; search < 2; search++) begin
        trace = model.traces[4 + index].search[search];
        for (int axis = 0; axis < 2; axis++) begin
          center_vector[axis] = (search == 0) ? last_center_t[index][axis] : last_center_d[index][axis];
          winner_vector[axis] = (search == 0) ? last_winner_t[index][axis] : last_winner_d[index][axis];
        end
        if (trace.best_seed != 2) fail($sformatf("bench: last candidate case %0d search %0d has another best seed", index, search));
        if (trace.center_vx != center_vector[0] || trace.center_vy != center_vector[1]) begin
          fail($sformatf("bench: last candidate case %0d search %0d has center (%0d, %0d)", index, search,
                         trace.center_vx, trace.center_vy));
        end
        if (trace.winner_vx != winner_vector[0] || trace.winner_vy != winner_vector[1]) begin
          fail($sformatf("bench: last candidate case %0d search %0d has winner (%0d, %0d)", index, search,
                         trace.winner_vx, trace.winner_vy));
        end
        winner_rate = code_length(trace.winner_vx - trace.predictor_vx) + code_length(trace.winner_vy - trace.predictor_vy);
        if (trace.winner_cost != lambda[search] * winner_rate) begin
          fail($sformatf("bench: last candidate case %0d search %0d winner is not an exact match", index, search));
        end
        last_vx = trace.center_vx + area_after_x(search);
        last_vy = trace.center_vy + area_after_y(search);
        if ((trace.winner_vx == last_vx && trace.winner_vy == last_vy) == (index == 0)) begin
          fail($sformatf("bench: last candidate case %0d search %0d has its winner in the wrong place", index, search));
        end
        last_rate = code_length(last_vx - trace.predictor_vx) + code_length(last_vy - trace.predictor_vy);
        if (last_rate != winner_rate) begin
          fail($sformatf("bench: last candidate case %0d search %0d does not tie at the last candidate", index, search));
        end
      end
    end
  endtask

  task automatic run_picture_edges();
    startup(3, 4, 3, 3);
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(3, 3);

    // one block wide, the upper seed is the block just processed
    send_config(5, 2, 1, 3);
    scene.new_picture(TEXTURE_NATURAL);
    for (int by = 0; by < 3; by++) send_natural_block(0, by, 1'b1, 1'b0);
  endtask

  task automatic run_packets();
    startup(2, 2, 6, 2);
    gap_percent = 10;
    gap_longest = 3;
    scene.new_picture(TEXTURE_NATURAL);
    scene.unknown_packet(0, 1, pixel_queue);
    send_config(4, 3, 6, 2);
    scene.unknown_packet(7, 3, pixel_queue);
    for (int by = 0; by < 2; by++) begin
      for (int bx = 0; bx < 6; bx++) begin
        send_natural_block(bx, by, bx == 0 || (by == 0 && bx == 2) || (by == 1 && bx == 3), 1'b0);
        if (bx == 1) scene.unknown_packet(15, 40, pixel_queue);
        if (bx == 3) scene.unknown_packet(5, 1, pixel_queue);
      end
    end
    scene.unknown_packet(0, 2, pixel_queue);

    // blocks out of column order, the left seed is the block processed before
    send_config(7, 1, 4, 1);
    scene.new_picture(TEXTURE_NATURAL);
    send_natural_block(0, 0, 1'b1, 1'b0);
    send_natural_block(2, 0, 1'b1, 1'b0);
    scene.unknown_packet(9, 1, pixel_queue);
    send_natural_block(3, 0, 1'b0, 1'b0);
    send_natural_block(1, 0, 1'b1, 1'b0);

    // last block column
    send_config(2, 9, 128, 1);
    scene.new_picture(TEXTURE_NATURAL);
    send_natural_block(126, 0, 1'b1, 1'b0);
    send_natural_block(127, 0, 1'b0, 1'b0);
  endtask

  task automatic run_ties();
    tme_block_t block;
    startup(0, 2, 4, 1);

    // periodic picture with many exact matches in one group
    scene.new_picture(TEXTURE_PERIODIC);
    for (int bx = 0; bx < 4; bx++) begin
      draw_vectors(-20, 20, -5, 5);
      scene.copy_block(0, bx, 0, drawn[0], drawn[1], 0, block);
      draw_vectors(-10, 10, -4, 4);
      send_block(bx, 0, bx == 0, block, drawn[0], drawn[1], drawn[2] + 30, drawn[3], 1'b0);
    end

    // flat picture where every SAD is zero and the rate decides
    send_config(3, 2, 3, 1);
    scene.new_picture(TEXTURE_FLAT);
    for (int bx = 0; bx < 3; bx++) begin
      scene.constant_block(scene.flat_value, block);
      draw_vectors(-60, 60, -30, 30);
      send_block(bx, 0, bx == 0, block, drawn[0], drawn[1], 2 * drawn[2], drawn[3] / 3, 1'b0);
    end

    // largest costs
    send_config(255, 255, 2, 1);
    scene.new_picture(TEXTURE_FLAT);
    scene.flat_value = 0;
    for (int bx = 0; bx < 2; bx++) begin
      scene.constant_block(255, block);
      draw_vectors(-128, 127, -128, 127);
      send_block(bx, 0, bx == 0, block, drawn[0], drawn[1], drawn[2], drawn[3], 1'b0);
    end
  endtask

  task automatic run_random();
    int width;
    int height;
    draw_vectors(1, 5, 1, 3);
    width = drawn[0];
    height = drawn[1];
    draw_vectors(0, 255, 0, 255);
    startup(drawn[0], drawn[1], width, height);
    gap_percent = scene.range(0, 40);
    gap_longest = scene.range(1, 20);
    long_gap_percent = scene.range(0, 2);
    long_gap_longest = 500;
    stall_percent = scene.range(0, 30);
    stall_longest = scene.range(1, 300);
    for (int picture = 0; picture < 2; picture++) begin
      if (picture > 0) begin
        draw_vectors(1, 5, 1, 3);
        width = drawn[0];
        height = drawn[1];
        draw_vectors(0, 255, 0, 255);
        send_config(drawn[0], drawn[1], width, height);
      end
      scene.new_picture(scene.chance(70) ? TEXTURE_NATURAL : scene.range(0, 3));
      for (int by = 0; by < height; by++) begin
        for (int bx = 0; bx < width; bx++) begin
          if (scene.chance(10)) begin
            draw_vectors(5, 15, 1, 6);
            scene.unknown_packet(drawn[2] % 2 == 1 ? 0 : drawn[0], drawn[1], pixel_queue);
          end
          if (scene.chance(15)) begin
            draw_vectors(0, 255, 0, 255);
            send_config(drawn[0], drawn[1], width, height);
          end
          send_natural_block(bx, by, bx == 0 || scene.chance(10), 1'b0);
        end
      end
    end
  endtask

  // each reset falls and rises mid-cycle, with pixel beats offered and results taken at A1 and A2
  task automatic run_reset_mid_cycle();
    tme_beat_t beats[$];
    startup(3, 5, 2, 1);
    scene.new_picture(TEXTURE_NATURAL);
    hold_results = 1'b1;
    send_picture(2, 1);
    scene.unknown_packet(0, 4000, pixel_queue);

    // four result beats waiting and a discarded packet streaming, then res_ready rises at the edge before the fall
    while (model.blocks_done < 2) @(posedge core_clk);
    wait_cycles(2500);
    @(negedge core_clk);
    if (!(pixel_have && !pixel_current.header && pix_ready === 1'b1 && res_valid === 1'b1)) begin
      fail("bench: no pixel beat offered or no result waiting before the mid-cycle reset");
    end
    hold_results = 1'b0;
    scene.config_packet(4, 2, 2, 1, beats);
    core_reset(2, beats[0], 1'b0, 0.6);
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      if (reset_pixel_moved[edge_index] != 1 || reset_result_moved[edge_index] != 1) begin
        fail($sformatf("at A%0d of a core reset %0d pixel and %0d result beats moved, expected one each", edge_index + 1,
                       reset_pixel_moved[edge_index], reset_result_moved[edge_index]));
      end
    end

    // the last result of a picture stalled at the head when the reset falls
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(2, 1);
    result_limit = results_taken + 3;
    while (!(res_valid_sampled === 1'b1 && res_last_sampled === 1'b1)) @(posedge core_clk);
    wait_cycles(20);
    beats.delete();
    scene.config_packet(6, 1, 3, 1, beats);
    core_reset(3, beats[0], 1'b1, 0.75);
    result_limit = -1;

    // fabric reset half a nanosecond before an edge, while the core runs
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(3, 1);
    repeat (300) @(posedge fab_clk);
    fabric_reset(2, 0.6);
    repeat (6) @(posedge fab_clk);
    fabric_reset(3, 0.6);
  endtask

  // a core reset in the middle of block row 2, which is sent again from bx = 0 and gets zero upper seeds
  task automatic run_restart_row();
    tme_beat_t beats[$];
    tme_search_trace_t fresh;
    tme_search_trace_t stale;
    int first_restarted;
    int differing;
    int upper_used;
    bit differs;
    stale_model = new();
    stale_model.stale_upper_seeds = 1'b1;
    model.traces.delete();
    startup(12, 9, 8, 5);
    scene.new_picture(TEXTURE_NATURAL);
    for (int by = 0; by < 3; by++) begin
      for (int bx = 0; bx < 8; bx++) send_natural_block(bx, by, bx == 0, 1'b0);
    end

    // block 5 of row 2 in its disparity search
    while (results_taken < 2 * (8 + 8 + 5) + 1) @(posedge core_clk);
    wait_cycles(300);
    if (results_taken != 2 * (8 + 8 + 5) + 1) fail("bench: block (5, 2) is not in its disparity search at the reset");
    scene.config_packet(12, 9, 8, 5, beats);
    core_reset(4, beats[0], 1'b0);
    first_restarted = model.traces.size();
    for (int by = 2; by < 5; by++) begin
      for (int bx = 0; bx < 8; bx++) send_natural_block(bx, by, bx == 0, 1'b0);
    end
    wait_done();

    // the restarted row must tell zero upper seeds from the ones left in the neighbor store
    if (model.traces.size() != first_restarted + 24 || stale_model.traces.size() != first_restarted + 24) begin
      fail("bench: restarted rows incomplete");
    end
    differing = 0;
    upper_used = 0;
    for (int bx = 0; bx < 8; bx++) begin
      differs = 1'b0;
      for (int search = 0; search < 2; search++) begin
        fresh = model.traces[first_restarted + bx].search[search];
        stale = stale_model.traces[first_restarted + bx].search[search];
        if (fresh.seed_vx[1] != 0 || fresh.seed_vy[1] != 0) fail("model: upper seed not zero in the restarted row");
        if (fresh.winner_vx != stale.winner_vx || fresh.winner_vy != stale.winner_vy || fresh.winner_cost != stale.winner_cost) begin
          differs = 1'b1;
        end
        fresh = model.traces[first_restarted + 8 + bx].search[search];
        if (fresh.seed_vx[1] != 0 || fresh.seed_vy[1] != 0) upper_used++;
      end
      if (differs) differing++;
    end
    $display("restart_row: %0d of 8 restarted blocks differ with the neighbor store's vectors, %0d upper seeds of row 3 not zero",
             differing, upper_used);
    if (differing == 0) fail("bench: no restarted block depends on its upper seed");
    if (upper_used == 0) fail("bench: row 3 after the restart has only zero upper seeds");
  endtask

  // a row restarted after a reset ends after three blocks, so the next row reaches columns with no block since the reset
  task automatic run_restart_partial_row();
    tme_beat_t beats[$];
    tme_search_trace_t fresh;
    tme_search_trace_t earlier;
    int first_restarted;
    int stored;
    int upper_used;
    model.traces.delete();
    startup(12, 9, 8, 5);
    scene.new_picture(TEXTURE_NATURAL);
    for (int by = 0; by < 3; by++) begin
      for (int bx = 0; bx < 8; bx++) send_natural_block(bx, by, bx == 0, 1'b0);
    end
    wait_done();
    scene.config_packet(12, 9, 8, 5, beats);
    core_reset(4, beats[0], 1'b0);
    first_restarted = model.traces.size();
    for (int bx = 0; bx < 3; bx++) send_natural_block(bx, 2, bx == 0, 1'b0);
    for (int bx = 0; bx < 8; bx++) send_natural_block(bx, 3, bx == 0, 1'b0);
    wait_done();

    // row 3 takes row 2's vectors where row 2 was resent, and zero upper seeds beyond it
    if (first_restarted != 24 || model.traces.size() != first_restarted + 11) fail("bench: restarted blocks incomplete");
    stored = 0;
    upper_used = 0;
    for (int bx = 0; bx < 8; bx++) begin
      for (int search = 0; search < 2; search++) begin
        fresh = model.traces[first_restarted + 3 + bx].search[search];
        earlier = model.traces[16 + bx].search[search];
        if (bx < 3 && (fresh.seed_vx[1] != 0 || fresh.seed_vy[1] != 0)) upper_used++;
        if (bx >= 3 && (fresh.seed_vx[1] != 0 || fresh.seed_vy[1] != 0)) begin
          fail("model: upper seed not zero at a column with no block since the reset");
        end
        if (bx >= 3 && (earlier.winner_vx != 0 || earlier.winner_vy != 0)) stored++;
      end
    end
    $display("restart_partial_row: %0d nonzero vectors left in the neighbor store beyond the resent part, %0d upper seeds taken from the resent part",
             stored, upper_used);
    if (stored == 0) fail("bench: the neighbor store holds only zero vectors beyond the resent part");
    if (upper_used == 0) fail("bench: row 3 takes only zero upper seeds from the resent part");
  endtask

  // a CONFIG between a BLOCK and its window loads stops the pixel port until a core reset
  task automatic run_config_order();
    tme_block_t block;
    tme_beat_t beats[$];
    longint accepted_before;
    longint results_before;
    startup(2, 3, 4, 1);
    scene.new_picture(TEXTURE_NATURAL);
    send_natural_block(0, 0, 1'b1, 1'b0);
    send_natural_block(1, 0, 1'b0, 1'b0);
    scene.copy_block(0, 2, 0, 3, -2, 2, block);
    scene.block_packet(2, 0, 3, -2, 40, -1, block, pixel_queue);
    send_config(9, 9, 4, 1);
    scene.window_packet(0, 2, 0, 1'b0, pixel_queue);
    scene.window_packet(1, 2, 0, 1'b0, pixel_queue);

    // nothing moves on either port with the CONFIG at the head
    while (!(pixel_have && pixel_current.header && pixel_current.data[3:0] == 4'd1 && model.expected.size() == 0)) begin
      @(posedge core_clk);
    end
    accepted_before = beats_accepted;
    results_before = results_taken;
    wait_cycles(6000);
    if (beats_accepted != accepted_before || results_taken != results_before || pix_valid !== 1'b1 ||
        pixel_current.data[3:0] != 4'd1) begin
      fail("a port moved with a CONFIG between a BLOCK and its DWIN at the head of the pixel port");
    end

    // the model flags the CONFIG that the host offers
    model.put_beat(pixel_current.data, pixel_current.last);
    if (model.errors.size() != 1 || model.errors[0] != "CONFIG inside a block's packets") begin
      fail("model: the CONFIG between a BLOCK and its DWIN is not flagged");
    end
    model.errors.delete();

    // a core reset frees the port
    scene.config_packet(5, 1, 3, 1, beats);
    core_reset(3, beats[0], 1'b0);
    scene.new_picture(TEXTURE_NATURAL);
    send_picture(3, 1);
  endtask

endmodule
