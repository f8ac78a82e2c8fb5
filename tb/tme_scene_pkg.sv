package tme_scene_pkg;

  typedef struct {
    logic [127:0] data;
    logic         last;
    bit           header;
    bit           mark;
  } tme_beat_t;

  typedef byte unsigned tme_block_t[16][16];

  localparam int TEXTURE_NATURAL = 0;
  localparam int TEXTURE_PERIODIC = 1;
  localparam int TEXTURE_FLAT = 2;
  localparam int TEXTURE_NOISE = 3;

  // base view is the previous picture moved by this much
  localparam int BASE_SHIFT_X = 37;
  localparam int BASE_SHIFT_Y = -1;

  class tme_scene;

    longint unsigned random_state;
    int unsigned salt;
    int texture;
    int flat_value;
    byte unsigned planted[2][longint];

    function new(int unsigned seed);
      random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) << 17) ^ longint'(seed);
      if (random_state == 0) random_state = 1;
      repeat (4) void'(next());
      new_picture(TEXTURE_NATURAL);
    endfunction

    // xorshift64*
    function int unsigned next();
      longint unsigned product;
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      product = random_state * 64'h2545f4914f6cdd1d;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function logic [127:0] random_bits();
      logic [127:0] bits;
      for (int word = 0; word < 4; word++) bits[32 * word +: 32] = next();
      return bits;
    endfunction

    function void new_picture(int kind);
      texture = kind;
      salt = next();
      flat_value = range(0, 255);
      planted[0].delete();
      planted[1].delete();
    endfunction

    static function int unsigned mix(int unsigned value);
      value ^= value >> 16;
      value *= 32'h7feb352d;
      value ^= value >> 15;
      value *= 32'h846ca68b;
      value ^= value >> 16;
      return value;
    endfunction

    function int unsigned hash(int x, int y, int unsigned stream);
      return mix(salt ^ mix(int'(x) * 32'h9e3779b1 ^ mix(int'(y) + stream * 32'h85ebca6b)));
    endfunction

    static function longint place(int x, int y);
      return (longint'(x) + 65536) * 131072 + (longint'(y) + 65536);
    endfunction

    // previous picture of the dependent view
    function int texture_pixel(int x, int y);
      int value;
      case (texture)
        TEXTURE_PERIODIC: return int'(hash(x & 3, ((y % 2) + 2) % 2, 1) & 255);
        TEXTURE_FLAT: return flat_value;
        TEXTURE_NOISE: return int'(hash(x, y, 2) & 255);
        default: begin
          // flat stripes make whole search rows tie
          if (((x >> 4) & 15) inside {7, 8, 9}) return 100;
          value = int'(hash(x >> 2, y >> 2, 3) & 127) + int'(hash(x, y, 4) & 127);
          return value;
        end
      endcase
    endfunction

    function int reference_pixel(int search, int x, int y);
      longint key;
      key = place(x, y);
      if (planted[search].exists(key)) return int'(planted[search][key]);
      if (search == 1) return texture_pixel(x - BASE_SHIFT_X, y - BASE_SHIFT_Y);
      return texture_pixel(x, y);
    endfunction

    function void plant(int search, int x, int y, int value);
      planted[search][place(x, y)] = value[7:0];
    endfunction

    // picture column that the window store holds where column x is read
    static function int window_column(int search, int bx, int x);
      int origin;
      int columns;
      origin = (search == 0) ? 16 * bx - 56 : 16 * bx - 120;
      columns = (search == 0) ? 128 : 256;
      return origin + (((x - origin) % columns) + columns) % columns;
    endfunction

    // current blocks
    function void copy_block(int search, int bx, int by, int vx, int vy, int noise, output tme_block_t block);
      int value;
      for (int r = 0; r < 16; r++) begin
        for (int i = 0; i < 16; i++) begin
          value = reference_pixel(search, window_column(search, bx, 16 * bx + vx + i), 16 * by + vy + r);
          if (noise > 0) value += range(-noise, noise);
          block[r][i] = byte'(value < 0 ? 0 : (value > 255 ? 255 : value));
        end
      end
    endfunction

    function void plant_block(int search, int bx, int by, int vx, int vy, int noise, tme_block_t block);
      int value;
      for (int r = 0; r < 16; r++) begin
        for (int i = 0; i < 16; i++) begin
          value = int'(block[r][i]);
          if (noise > 0) value += range(-noise, noise);
          value = value < 0 ? 0 : (value > 255 ? 255 : value);
          plant(search, window_column(search, bx, 16 * bx + vx + i), 16 * by + vy + r, value);
        end
      end
    endfunction

    function void random_block(output tme_block_t block);
      for (int r = 0; r < 16; r++) begin
        for (int i = 0; i < 16; i++) begin
          block[r][i] = byte'(next());
        end
      end
    endfunction

    function void constant_block(int value, output tme_block_t block);
      for (int r = 0; r < 16; r++) begin
        for (int i = 0; i < 16; i++) begin
          block[r][i] = byte'(value);
        end
      end
    endfunction

    // packets, with random values in ignored header bits
    function tme_beat_t make_beat(logic [127:0] data, logic last, bit header);
      tme_beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.header = header;
      beat.mark = 0;
      return beat;
    endfunction

    function void config_packet(int lambda_t, int lambda_d, int width, int height, ref tme_beat_t beats[$]);
      logic [127:0] data;
      data = random_bits();
      data[3:0] = 4'd1;
      data[11:4] = lambda_t[7:0];
      data[19:12] = lambda_d[7:0];
      data[27:20] = width[7:0];
      data[35:28] = height[7:0];
      beats.push_back(make_beat(data, 1'b1, 1'b1));
    endfunction

    function void block_packet(int bx, int by, int colocated_t_vx, int colocated_t_vy, int colocated_d_vx,
                               int colocated_d_vy, tme_block_t block, ref tme_beat_t beats[$]);
      logic [127:0] data;
      data = random_bits();
      data[3:0] = 4'd2;
      data[11:4] = bx[7:0];
      data[19:12] = by[7:0];
      data[27:20] = colocated_t_vx[7:0];
      data[35:28] = colocated_t_vy[7:0];
      data[43:36] = colocated_d_vx[7:0];
      data[51:44] = colocated_d_vy[7:0];
      beats.push_back(make_beat(data, 1'b0, 1'b1));
      for (int r = 0; r < 16; r++) begin
        for (int i = 0; i < 16; i++) begin
          data[8 * i +: 8] = block[r][i];
        end
        beats.push_back(make_beat(data, r == 15, 1'b0));
      end
    endfunction

    function void window_packet(int search, int bx, int by, bit full, ref tme_beat_t beats[$]);
      logic [127:0] data;
      int count;
      int words_per_row;
      int row;
      int first_column;
      data = random_bits();
      data[3:0] = (search == 0) ? 4'd3 : 4'd4;
      data[4] = full;
      beats.push_back(make_beat(data, 1'b0, 1'b1));
      words_per_row = (search == 0) ? 8 : 16;
      if (full) begin
        count = 512;
      end else begin
        count = (search == 0) ? 64 : 32;
      end
      for (int beat = 0; beat < count; beat++) begin
        if (full) begin
          row = beat / words_per_row;
          first_column = 16 * bx - ((search == 0) ? 56 : 120) + 16 * (beat % words_per_row);
        end else begin
          row = beat;
          first_column = 16 * bx + ((search == 0) ? 56 : 120);
        end
        for (int pixel = 0; pixel < 16; pixel++) begin
          data[8 * pixel +: 8] = reference_pixel(search, first_column + pixel,
                                                 16 * by - ((search == 0) ? 24 : 8) + row);
        end
        beats.push_back(make_beat(data, beat == count - 1, 1'b0));
      end
    endfunction

    // payload words look like headers of known packets
    function void unknown_packet(int code, int length, ref tme_beat_t beats[$]);
      logic [127:0] data;
      data = random_bits();
      data[3:0] = code[3:0];
      beats.push_back(make_beat(data, length == 1, 1'b1));
      for (int beat = 1; beat < length; beat++) begin
        data = random_bits();
        data[3:0] = 4'(range(1, 4));
        beats.push_back(make_beat(data, beat == length - 1, 1'b0));
      end
    endfunction

  endclass

endpackage
