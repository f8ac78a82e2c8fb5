`timescale 1ns/1ps

module tb_w32_bank;

  localparam int SHIFT_CYCLES = 40;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;

  // the temporal bank as the top wires it: one row register, eight wrappers in four pairs
  logic         bank_read;
  logic [5:0]   read_row;
  logic [3:0][1:0] read_col;
  logic [7:0]   read_skip;
  logic         write_any;
  logic [5:0]   write_row;
  logic [3:0]   write;
  logic [3:0][1:0] write_col;
  logic [3:0]   write_high;
  logic [127:0] beat;
  logic [5:0]   row;
  wire  [255:0] rdata;

  tme_bank_row #(
    .ROW_BITS (6)
  ) u_bank (
    .clk    (clk),
    .rd_en  (bank_read),
    .rd_row (read_row),
    .wr_en  (write_any),
    .wr_row (write_row),
    .row    (row)
  );

  for (genvar macro = 0; macro < 8; macro++) begin : g_ram
    tme_window_ram32 #(
      .COL_BITS (2)
    ) u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .row          (row),
      .rd_en        (bank_read & ~read_skip[macro]),
      .bank_read    (bank_read),
      .rd_col       (read_col[macro / 2]),
      .wr_en        (write[macro / 2]),
      .wr_col       (write_col[macro / 2]),
      .wr_high      (write_high[macro / 2]),
      .wr_low_word  (beat[32 * (macro % 2) +: 32]),
      .wr_high_word (beat[64 + 32 * (macro % 2) +: 32]),
      .rd_data      (rdata[32 * macro +: 32])
    );
  end

  always #0.5 clk = ~clk;

  int failures = 0;
  int checks = 0;

  task automatic fail(string text);
    failures++;
    $display("FAIL w32_bank: %s at %0t", text, $time);
  endtask

  function automatic logic [31:0] pattern(int macro, int address);
    return {8'(macro), 8'h5a, 16'(address)};
  endfunction

  // macro clock pulses against chip enable or scan_en, every edge
  logic [7:0] expect_clk;
  logic [7:0] macro_clk;
  logic [7:0] chip_enable;
  logic [7:0] latched;

  for (genvar macro = 0; macro < 8; macro++) begin : g_tap
    assign macro_clk[macro] = g_ram[macro].u_ram.u_macro.clk;
    assign chip_enable[macro] = g_ram[macro].u_ram.chip_enable;
    assign latched[macro] = g_ram[macro].u_ram.u_macro_gate.u_icg.enable_latched;
  end

  int pulses = 0;
  int reset_edges = 0;
  bit check_pulses = 1'b0;
  bit reset_at_last_edge = 1'b0;

  always @(negedge clk) expect_clk = chip_enable | {8{scan_en}};

  always @(posedge clk) begin
    #0.1;
    if (check_pulses) begin
      checks++;
      if (macro_clk !== expect_clk) fail($sformatf("macro clocks %b, %b expected", macro_clk, expect_clk));
      pulses += $countones(macro_clk);
    end
    // the edge that opens a reset still completes the access before it
    if (rst_n === 1'b0 && reset_at_last_edge && check_pulses) begin
      reset_edges++;
      if (macro_clk !== 8'd0) fail($sformatf("macro clocks %b in reset", macro_clk));
    end
    reset_at_last_edge = rst_n === 1'b0;
  end

  task automatic quiet();
    bank_read = 1'b0;
    write_any = 1'b0;
    write = '0;
    read_row = 6'($urandom);
    write_row = 6'($urandom);
    read_col = $urandom;
    write_col = $urandom;
    write_high = $urandom;
    read_skip = 8'($urandom);
    beat = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // a beat at base word column w of one row, as the loader drives it
  task automatic drive_write(int write_row_value, int word_column);
    int low;
    int high;
    low = word_column % 4;
    high = (word_column + 1) % 4;
    write_any = 1'b1;
    write_row = 6'(write_row_value);
    write = '0;
    write[low] = 1'b1;
    write[high] = 1'b1;
    for (int pair = 0; pair < 4; pair++) begin
      write_high[pair] = pair == high;
      write_col[pair] = 2'(pair == high ? (word_column + 1) / 4 : word_column / 4);
    end
    for (int half = 0; half < 4; half++) begin
      int macro;
      int column;
      macro = half < 2 ? 2 * low + half : 2 * high + half - 2;
      column = half < 2 ? word_column / 4 : (word_column + 1) / 4;
      beat[32 * half +: 32] = pattern(macro, 4 * write_row_value + column);
    end
  endtask

  // a read at pixel column p of one row, with the controller's columns and skip
  task automatic drive_read(int read_row_value, int p);
    int r;
    int s;
    int c;
    int first;
    r = (p / 8) % 4;
    s = p % 8;
    c = (p / 32) % 4;
    first = (p / 4) % 8;
    bank_read = 1'b1;
    read_row = 6'(read_row_value);
    read_skip = 8'(1) << ((first + 7) % 8);
    for (int pair = 0; pair < 4; pair++) begin
      read_col[pair] = 2'((c + (r > pair ? 1 : 0)) % 4);
    end
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  // contents of one macro word through the model
  function automatic logic [31:0] word_at(int macro, int address);
    case (macro)
      0: return g_ram[0].u_ram.u_macro.mem[address];
      1: return g_ram[1].u_ram.u_macro.mem[address];
      2: return g_ram[2].u_ram.u_macro.mem[address];
      3: return g_ram[3].u_ram.u_macro.mem[address];
      4: return g_ram[4].u_ram.u_macro.mem[address];
      5: return g_ram[5].u_ram.u_macro.mem[address];
      6: return g_ram[6].u_ram.u_macro.mem[address];
      default: return g_ram[7].u_ram.u_macro.mem[address];
    endcase
  endfunction

  int meeting_row;
  int meeting_write_column;
  int skipped;

  initial begin
    quiet();
    rst_n = 1'b0;
    repeat (2) step();
    check_pulses = 1'b1;
    repeat (4) step();

    // first access after reset: write row 3 whole, one beat a cycle
    quiet();
    rst_n = 1'b1;
    for (int w = 0; w < 16; w += 2) begin
      drive_write(3, w);
      step();
    end
    quiet();
    step();

    // reads at every pixel column of the row, each checked two edges later against the map
    for (int p = 0; p < 128; p++) begin
      drive_read(3, p);
      step();
      quiet();
      step();
      step();
      begin
        int r;
        int c;
        int first;
        r = (p / 8) % 4;
        c = (p / 32) % 4;
        first = (p / 4) % 8;
        for (int macro = 0; macro < 8; macro++) begin
          int column;
          column = (c + (r > macro / 2 ? 1 : 0)) % 4;
          checks++;
          if (macro == (first + 7) % 8) continue;
          if (rdata[32 * macro +: 32] !== pattern(macro, 4 * 3 + column)) begin
            fail($sformatf("read at p = %0d: macro %0d gave %h, %h expected", p, macro, rdata[32 * macro +: 32],
                           pattern(macro, 4 * 3 + column)));
          end
        end
      end
    end

    // reset in the cycle after a read and after a write: the access completes, then the gates stay shut
    drive_read(3, 5);
    step();
    if (chip_enable !== 8'hfe) fail($sformatf("read before reset: chip enables %b", chip_enable));
    quiet();
    rst_n = 1'b0;
    step();
    repeat (3) step();
    if (latched !== 8'd0) fail($sformatf("gate latches %b in reset", latched));
    rst_n = 1'b1;
    drive_write(5, 6);
    step();
    quiet();
    rst_n = 1'b0;
    step();
    repeat (3) step();
    rst_n = 1'b1;
    quiet();
    step();
    step();
    for (int macro = 6; macro < 8; macro++) begin
      checks++;
      if (word_at(macro, 4 * 5 + 1) !== pattern(macro, 4 * 5 + 1)) fail($sformatf("write before reset lost in macro %0d", macro));
    end

    // shift opens every gate, capture follows the scanned chip enables
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      quiet();
      scan_en = 1'b1;
      step();
    end
    scan_en = 1'b0;
    quiet();
    repeat (3) step();

    // a read and a beat that meet on the bank: the write lands at the read's row, and at the read's column in a
    // read macro but at its own column in the skipped one
    meeting_row = 10;
    meeting_write_column = 2;
    for (int w = 0; w < 16; w += 2) begin
      drive_write(meeting_row, w);
      step();
    end
    quiet();
    step();
    drive_read(meeting_row, 25);
    skipped = 5;
    drive_write(20, meeting_write_column);
    step();
    quiet();
    repeat (3) step();
    $display("meeting: read at p = 25 of row %0d with macro %0d skipped, beat at word column %0d of row 20",
             meeting_row, skipped, meeting_write_column);
    for (int macro = 4; macro < 8; macro++) begin
      $display("meeting: macro %0d row 20 column 0 %h, row %0d columns 0 to 3 %h %h %h %h", macro,
               word_at(macro, 4 * 20), meeting_row, word_at(macro, 4 * meeting_row + 0),
               word_at(macro, 4 * meeting_row + 1), word_at(macro, 4 * meeting_row + 2),
               word_at(macro, 4 * meeting_row + 3));
    end

    $display("w32_bank: %0d checks, %0d macro pulses, %0d edges in reset", checks, pulses, reset_edges);
    if (failures == 0) $display("PASS w32_bank");
    else $display("FAIL w32_bank: %0d failures", failures);
    $finish;
  end

endmodule
