package tme_model_pkg;

  localparam int TYPE_CONFIG = 1;
  localparam int TYPE_BLOCK = 2;
  localparam int TYPE_TWIN = 3;
  localparam int TYPE_DWIN = 4;

  typedef struct {
    logic [63:0] data;
    logic        last;
  } tme_result_t;

  typedef struct {
    int seed_vx[3];
    int seed_vy[3];
    int seed_cost[3];
    int predictor_vx;
    int predictor_vy;
    int best_seed;
    int center_vx;
    int center_vy;
    int winner_vx;
    int winner_vy;
    int winner_cost;
  } tme_search_trace_t;

  typedef struct {
    int bx;
    int by;
    tme_search_trace_t search[2];
  } tme_block_trace_t;

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int median_of_three(int a, int b, int c);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c < low) return low;
    if (c > high) return high;
    return c;
  endfunction

  // signed exp-golomb code length
  function automatic int code_length(int value);
    int code;
    int bits;
    code = (value > 0) ? 2 * value - 1 : -2 * value;
    bits = 0;
    while ((code + 1) >> (bits + 1) != 0) bits++;
    return 2 * bits + 1;
  endfunction

  // search geometry, search 0 temporal and 1 disparity
  function automatic int vector_limit_x(int search);
    return (search == 0) ? 56 : 120;
  endfunction

  function automatic int vector_limit_y(int search);
    return (search == 0) ? 24 : 8;
  endfunction

  function automatic int center_low_x(int search);
    return (search == 0) ? -40 : -56;
  endfunction

  function automatic int center_high_x(int search);
    return (search == 0) ? 41 : 57;
  endfunction

  function automatic int center_low_y(int search);
    return (search == 0) ? -16 : -6;
  endfunction

  function automatic int center_high_y(int search);
    return (search == 0) ? 17 : 6;
  endfunction

  function automatic int area_before_x(int search);
    return (search == 0) ? 16 : 64;
  endfunction

  function automatic int area_after_x(int search);
    return (search == 0) ? 15 : 63;
  endfunction

  function automatic int area_before_y(int search);
    return (search == 0) ? 8 : 2;
  endfunction

  function automatic int area_after_y(int search);
    return (search == 0) ? 7 : 2;
  endfunction

  function automatic int window_origin_x(int search);
    return (search == 0) ? 56 : 120;
  endfunction

  function automatic int window_origin_y(int search);
    return (search == 0) ? 24 : 8;
  endfunction

  function automatic int window_columns(int search);
    return (search == 0) ? 128 : 256;
  endfunction

  function automatic int window_rows(int search);
    return (search == 0) ? 64 : 32;
  endfunction

  class tme_model;

    int lambda_t;
    int lambda_d;
    int width;
    int height;

    byte unsigned temporal_window[64][128];
    byte unsigned disparity_window[32][256];
    bit temporal_loaded;
    bit disparity_loaded;

    int neighbor_vx[2][128];
    int neighbor_vy[2][128];
    bit neighbor_valid[2][128];

    bit have_previous[2];
    bit have_previous_block;
    bit other_row_processed;
    bit stale_upper_seeds;
    int previous_bx;
    int previous_by;
    int previous_vx[2];
    int previous_vy[2];

    int packet_type;
    int beat_index;
    int packet_beats;
    bit in_packet;
    bit full_load;
    int next_known;
    bit config_since_reset;
    bit restart_pending;

    int block_bx;
    int block_by;
    int block_colocated_vx[2];
    int block_colocated_vy[2];
    int block_lambda[2];
    int block_width;
    int block_height;
    byte unsigned current_block[16][16];
    tme_block_trace_t block_trace;

    tme_result_t expected[$];
    tme_block_trace_t traces[$];
    string errors[$];
    int blocks_done;

    function new();
      stale_upper_seeds = 0;
      reset();
      blocks_done = 0;
    endfunction

    // core reset
    // with stale_upper_seeds set, the model stands for a design that keeps reading the neighbor store after a
    // reset, which gives a bench the results that such a design would return
    function void reset();
      lambda_t = 0;
      lambda_d = 0;
      width = 0;
      height = 0;
      temporal_loaded = 0;
      disparity_loaded = 0;
      if (!stale_upper_seeds) begin
        foreach (neighbor_valid[search, column]) neighbor_valid[search][column] = 0;
      end
      have_previous[0] = 0;
      have_previous[1] = 0;
      have_previous_block = 0;
      other_row_processed = 0;
      previous_bx = 0;
      previous_by = 0;
      in_packet = 0;
      beat_index = 0;
      packet_type = 0;
      packet_beats = 0;
      full_load = 0;
      next_known = TYPE_BLOCK;
      config_since_reset = 0;
      restart_pending = 1;
      expected.delete();
    endfunction

    function void complain(string message);
      errors.push_back(message);
    endfunction

    function void put_beat(logic [127:0] data, logic last);
      if (!in_packet) begin
        start_packet(data, last);
      end else begin
        payload_beat(data, last);
      end
    endfunction

    function void start_packet(logic [127:0] data, logic last);
      packet_type = int'(data[3:0]);
      beat_index = 0;
      case (packet_type)
        TYPE_CONFIG: begin
          if (next_known != TYPE_BLOCK) complain("CONFIG inside a block's packets");
          if (last !== 1'b1) complain("CONFIG without pix_last");
          config_since_reset = 1;
          lambda_t = int'(data[11:4]);
          lambda_d = int'(data[19:12]);
          width = int'(data[27:20]);
          height = int'(data[35:28]);
        end
        TYPE_BLOCK: begin
          if (next_known != TYPE_BLOCK) complain("BLOCK out of order");
          if (last !== 1'b0) complain("BLOCK header with pix_last");
          block_bx = int'(data[11:4]);
          block_by = int'(data[19:12]);
          block_colocated_vx[0] = int'($signed(data[27:20]));
          block_colocated_vy[0] = int'($signed(data[35:28]));
          block_colocated_vx[1] = int'($signed(data[43:36]));
          block_colocated_vy[1] = int'($signed(data[51:44]));
          block_lambda[0] = lambda_t;
          block_lambda[1] = lambda_d;
          block_width = width;
          block_height = height;
          if (!config_since_reset) complain("BLOCK after a reset without a CONFIG");
          if (restart_pending && block_bx != 0) complain("blocks after a reset restart at bx other than 0");
          restart_pending = 0;
          packet_beats = 17;
          in_packet = 1;
        end
        TYPE_TWIN, TYPE_DWIN: begin
          if (next_known != packet_type) complain("window load out of order");
          if (last !== 1'b0) complain("window load header with pix_last");
          full_load = data[4];
          if (packet_type == TYPE_TWIN) begin
            packet_beats = full_load ? 513 : 65;
          end else begin
            packet_beats = full_load ? 513 : 33;
          end
          if (!full_load) check_column_load(packet_type == TYPE_DWIN);
          in_packet = 1;
        end
        default: begin
          in_packet = (last !== 1'b1);
        end
      endcase
    endfunction

    // new columns are defined only behind the left neighbor's window
    function void check_column_load(int search);
      bit loaded;
      loaded = (search == 0) ? temporal_loaded : disparity_loaded;
      if (!loaded) complain("new columns into an undefined window");
      if (!have_previous_block || previous_bx != block_bx - 1 || previous_by != block_by) begin
        complain("new columns for a block that does not follow its left neighbor");
      end
    endfunction

    function void payload_beat(logic [127:0] data, logic last);
      beat_index++;
      case (packet_type)
        TYPE_BLOCK: begin
          for (int pixel = 0; pixel < 16; pixel++) begin
            current_block[beat_index - 1][pixel] = data[8 * pixel +: 8];
          end
        end
        TYPE_TWIN: load_beat(0, beat_index - 1, data);
        TYPE_DWIN: load_beat(1, beat_index - 1, data);
        default: begin
          if (last === 1'b1) in_packet = 0;
          return;
        end
      endcase
      if (beat_index == packet_beats - 1) begin
        if (last !== 1'b1) complain("known packet without pix_last on its last beat");
        in_packet = 0;
        end_packet();
      end else if (last !== 1'b0) begin
        complain("pix_last inside a known packet");
      end
    endfunction

    function void load_beat(int search, int beat, logic [127:0] data);
      int row;
      int first_column;
      int words_per_row;
      words_per_row = window_columns(search) / 16;
      if (full_load) begin
        row = beat / words_per_row;
        first_column = 16 * block_bx - window_origin_x(search) + 16 * (beat % words_per_row);
      end else begin
        row = beat;
        first_column = 16 * block_bx + window_origin_x(search);
      end
      for (int pixel = 0; pixel < 16; pixel++) begin
        if (search == 0) begin
          temporal_window[row][(first_column + pixel) & 127] = data[8 * pixel +: 8];
        end else begin
          disparity_window[row][(first_column + pixel) & 255] = data[8 * pixel +: 8];
        end
      end
    endfunction

    function void end_packet();
      case (packet_type)
        TYPE_BLOCK: next_known = TYPE_TWIN;
        TYPE_TWIN: begin
          if (full_load) temporal_loaded = 1;
          next_known = TYPE_DWIN;
          finish_search(0);
        end
        TYPE_DWIN: begin
          if (full_load) disparity_loaded = 1;
          next_known = TYPE_BLOCK;
          finish_search(1);
          if (have_previous_block && previous_by != block_by) other_row_processed = 1;
          have_previous_block = 1;
          previous_bx = block_bx;
          previous_by = block_by;
          traces.push_back(block_trace);
          blocks_done++;
        end
        default: ;
      endcase
    endfunction

    // the neighbor store is undefined after a reset until a block of another row than the current one is processed
    function bit upper_seed_on();
      if (stale_upper_seeds || other_row_processed) return 1;
      return have_previous_block && previous_by != block_by;
    endfunction

    function int block_sad(int search, int vx, int vy);
      int total;
      int row;
      int column;
      int difference;
      total = 0;
      for (int r = 0; r < 16; r++) begin
        row = window_origin_y(search) + vy + r;
        for (int i = 0; i < 16; i++) begin
          column = 16 * block_bx + vx + i;
          if (search == 0) begin
            difference = int'(current_block[r][i]) - int'(temporal_window[row][column & 127]);
          end else begin
            difference = int'(current_block[r][i]) - int'(disparity_window[row][column & 255]);
          end
          total += (difference < 0) ? -difference : difference;
        end
      end
      return total;
    endfunction

    function int vector_cost(int search, int vx, int vy, int predictor_vx, int predictor_vy);
      int rate;
      rate = code_length(vx - predictor_vx) + code_length(vy - predictor_vy);
      return block_sad(search, vx, vy) + block_lambda[search] * rate;
    endfunction

    function void run_search(int search, output tme_search_trace_t trace);
      int cost;
      int limit_x;
      int limit_y;
      limit_x = vector_limit_x(search);
      limit_y = vector_limit_y(search);

      // left, upper and co-located seeds
      trace.seed_vx[0] = 0;
      trace.seed_vy[0] = 0;
      if (block_bx > 0 && have_previous[search]) begin
        trace.seed_vx[0] = previous_vx[search];
        trace.seed_vy[0] = previous_vy[search];
      end
      trace.seed_vx[1] = 0;
      trace.seed_vy[1] = 0;
      if (block_by > 0 && upper_seed_on() && neighbor_valid[search][block_bx]) begin
        trace.seed_vx[1] = neighbor_vx[search][block_bx];
        trace.seed_vy[1] = neighbor_vy[search][block_bx];
      end
      trace.seed_vx[2] = block_colocated_vx[search];
      trace.seed_vy[2] = block_colocated_vy[search];
      for (int seed = 0; seed < 3; seed++) begin
        trace.seed_vx[seed] = clamp(trace.seed_vx[seed], -limit_x, limit_x);
        trace.seed_vy[seed] = clamp(trace.seed_vy[seed], -limit_y, limit_y);
      end

      // predictor
      trace.predictor_vx = median_of_three(trace.seed_vx[0], trace.seed_vx[1], trace.seed_vx[2]);
      trace.predictor_vy = median_of_three(trace.seed_vy[0], trace.seed_vy[1], trace.seed_vy[2]);

      // seed evaluation
      trace.best_seed = 0;
      for (int seed = 0; seed < 3; seed++) begin
        trace.seed_cost[seed] = vector_cost(search, trace.seed_vx[seed], trace.seed_vy[seed],
                                            trace.predictor_vx, trace.predictor_vy);
        if (trace.seed_cost[seed] < trace.seed_cost[trace.best_seed]) trace.best_seed = seed;
      end
      trace.winner_vx = trace.seed_vx[trace.best_seed];
      trace.winner_vy = trace.seed_vy[trace.best_seed];
      trace.winner_cost = trace.seed_cost[trace.best_seed];

      // center clamp
      trace.center_vx = clamp(trace.winner_vx, center_low_x(search), center_high_x(search));
      trace.center_vy = clamp(trace.winner_vy, center_low_y(search), center_high_y(search));

      // search area in raster order
      for (int vy = trace.center_vy - area_before_y(search); vy <= trace.center_vy + area_after_y(search); vy++) begin
        for (int vx = trace.center_vx - area_before_x(search); vx <= trace.center_vx + area_after_x(search); vx++) begin
          cost = vector_cost(search, vx, vy, trace.predictor_vx, trace.predictor_vy);
          if (cost < trace.winner_cost) begin
            trace.winner_vx = vx;
            trace.winner_vy = vy;
            trace.winner_cost = cost;
          end
        end
      end
    endfunction

    function logic [63:0] result_beat(int search, int vx, int vy, int cost);
      logic [63:0] beat;
      beat = '0;
      beat[7:0] = vx[7:0];
      beat[15:8] = vy[7:0];
      beat[32:16] = cost[16:0];
      beat[47:40] = block_bx[7:0];
      beat[55:48] = block_by[7:0];
      beat[56] = (search == 1);
      return beat;
    endfunction

    // a search runs once its window is loaded, so the temporal beat can leave before the DWIN arrives
    function void finish_search(int search);
      tme_result_t result;
      bit loaded;
      loaded = (search == 0) ? temporal_loaded : disparity_loaded;
      if (!loaded) complain("block searched in an undefined window");
      block_trace.bx = block_bx;
      block_trace.by = block_by;
      run_search(search, block_trace.search[search]);
      result.data = result_beat(search, block_trace.search[search].winner_vx, block_trace.search[search].winner_vy,
                                block_trace.search[search].winner_cost);
      result.last = (search == 1 && block_bx == block_width - 1 && block_by == block_height - 1);
      expected.push_back(result);

      // neighbor state
      previous_vx[search] = block_trace.search[search].winner_vx;
      previous_vy[search] = block_trace.search[search].winner_vy;
      have_previous[search] = 1;
      neighbor_vx[search][block_bx] = block_trace.search[search].winner_vx;
      neighbor_vy[search][block_bx] = block_trace.search[search].winner_vy;
      neighbor_valid[search][block_bx] = 1;
    endfunction

  endclass

endpackage
