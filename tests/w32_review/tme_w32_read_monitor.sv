`timescale 1ns/1ps

module tme_w32_read_monitor;

  wire         core_clk = tb_triangle_me.dut.core_clk;
  wire         rst_n    = tb_triangle_me.dut.rst_n;
  wire         scan_en  = tb_triangle_me.dut.scan_en;
  wire         tw_read  = tb_triangle_me.dut.tw_read;
  wire         dw_read  = tb_triangle_me.dut.dw_read;
  wire         tw_write = tb_triangle_me.dut.tw_write_any;
  wire         dw_write = tb_triangle_me.dut.dw_write_any;
  wire [7:0]   column   = tb_triangle_me.dut.u_ctrl.column;
  wire         cycle2_valid = tb_triangle_me.dut.u_array.cycle2_valid;
  wire [255:0] cycle2_span  = tb_triangle_me.dut.u_array.cycle2_span;
  wire         cycle3_valid = tb_triangle_me.dut.u_array.cycle3_valid;
  wire [199:0] cycle3_reference = tb_triangle_me.dut.u_array.cycle3_reference;

  // per macro, temporal 0 to 7 then disparity 0 to 7
  wire [15:0]      rd_en;
  wire [15:0]      wr_en;
  wire [15:0][2:0] rd_col;
  wire [15:0]      chip_enable;
  wire [15:0][2:0] col;
  wire [15:0]      macro_clk;

  `define TME_W32_TAP(index, unit) \
    assign rd_en[index]       = tb_triangle_me.dut.unit.rd_en; \
    assign wr_en[index]       = tb_triangle_me.dut.unit.wr_en; \
    assign rd_col[index]      = 3'(tb_triangle_me.dut.unit.rd_col); \
    assign chip_enable[index] = tb_triangle_me.dut.unit.chip_enable; \
    assign col[index]         = 3'(tb_triangle_me.dut.unit.col); \
    assign macro_clk[index]   = tb_triangle_me.dut.unit.u_macro.clk;

  `TME_W32_TAP(0, u_tw0)
  `TME_W32_TAP(1, u_tw1)
  `TME_W32_TAP(2, u_tw2)
  `TME_W32_TAP(3, u_tw3)
  `TME_W32_TAP(4, u_tw4)
  `TME_W32_TAP(5, u_tw5)
  `TME_W32_TAP(6, u_tw6)
  `TME_W32_TAP(7, u_tw7)
  `TME_W32_TAP(8, u_dw0)
  `TME_W32_TAP(9, u_dw1)
  `TME_W32_TAP(10, u_dw2)
  `TME_W32_TAP(11, u_dw3)
  `TME_W32_TAP(12, u_dw4)
  `TME_W32_TAP(13, u_dw5)
  `TME_W32_TAP(14, u_dw6)
  `TME_W32_TAP(15, u_dw7)

  int failures = 0;
  int reads = 0;
  int spans = 0;
  int poisoned_spans = 0;
  int references = 0;
  int meetings = 0;
  int pulse_checks = 0;
  int coverage [2][8][3];

  // the first five failures of each kind are shown
  int shown [string];

  task automatic fail(string kind, string text);
    failures++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 5) $display("FAIL w32_read: %s at %0t", text, $time);
  endtask

  // a read's macros and columns against the window map of the plan
  logic [15:0]      expect_enable;
  logic [15:0][2:0] expect_col;
  logic [15:0]      expect_valid = '0;
  logic [15:0]      expect_clk = '0;

  always @(negedge core_clk) begin
    int bank;
    int columns;
    int r;
    int s;
    int c;
    int skip;
    int place;

    // wrapper registers of the reads issued one cycle ago
    if (rst_n === 1'b1) begin
      for (int macro = 0; macro < 16; macro++) begin
        if (expect_valid[macro]) begin
          if (chip_enable[macro] !== expect_enable[macro]) begin
            fail("chip enable", $sformatf("macro %0d chip enable %b, %b expected", macro, chip_enable[macro], expect_enable[macro]));
          end
          if (expect_enable[macro] && col[macro] !== expect_col[macro]) begin
            fail("column", $sformatf("macro %0d column %0d, %0d expected", macro, col[macro], expect_col[macro]));
          end
        end
      end
    end
    expect_valid = '0;

    if (rst_n === 1'b1 && (tw_read === 1'b1 || dw_read === 1'b1)) begin
      reads++;
      if (tw_read === 1'b1 && dw_read === 1'b1) fail("both", "both windows read in one cycle");
      bank = dw_read === 1'b1;
      columns = bank ? 8 : 4;
      r = column[4:3];
      s = column[2:0];
      c = bank ? column[7:5] : column[6:5];
      skip = (s < 4) ? (2 * r + 7) % 8 : 2 * r;
      place = (c == 0) ? 0 : (c == columns - 1 && r > 0) ? 2 : 1;
      coverage[bank][s][place]++;
      for (int macro = 0; macro < 8; macro++) begin
        int unit;
        int column_expected;
        unit = 8 * bank + macro;
        column_expected = (c + ((r > macro / 2) ? 1 : 0)) % columns;
        if (rd_en[unit] !== (macro != skip)) begin
          fail("read enable", $sformatf("bank %0d column %0d: macro %0d read enable %b, skip %0d expected", bank, column, macro,
                         rd_en[unit], skip));
        end
        if (macro != skip && rd_col[unit] !== 3'(column_expected)) begin
          fail("read column", $sformatf("bank %0d column %0d: macro %0d reads column %0d, %0d expected", bank, column, macro,
                         rd_col[unit], column_expected));
        end
        if (rd_en[8 * (1 - bank) + macro] !== 1'b0) begin
          fail("other bank", $sformatf("bank %0d read enables macro %0d of the other bank", bank, macro));
        end
        expect_valid[unit] = 1'b1;
        expect_enable[unit] = (macro != skip) | (wr_en[unit] === 1'b1);
        expect_col[unit] = 3'(column_expected);
      end
    end

    // a read and a reload write never meet on one bank
    if (rst_n === 1'b1 && ((tw_read === 1'b1 && tw_write === 1'b1) || (dw_read === 1'b1 && dw_write === 1'b1))) begin
      meetings++;
      fail("meeting", "a read and a reload write meet on one bank");
    end

    // the skipped word reaches the span register unknown, and the shifted reference never holds it
    if (cycle2_valid === 1'b1) begin
      spans++;
      for (int word = 0; word < 8; word++) begin
        if ($isunknown(cycle2_span[32 * word +: 32])) begin
          if (word == 0 || word == 7) poisoned_spans++;
          else fail("span", $sformatf("span word %0d unknown", word));
        end
      end
    end
    if (cycle3_valid === 1'b1) begin
      references++;
      if ($isunknown(cycle3_reference)) fail("reference", "reference pixels unknown: the array used a skipped word");
    end

    // each macro clock pulses at the next edge exactly when its chip enable is set or scan_en is high
    for (int macro = 0; macro < 16; macro++) begin
      expect_clk[macro] = chip_enable[macro] | scan_en;
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    if (rst_n === 1'b1) begin
      for (int macro = 0; macro < 16; macro++) begin
        pulse_checks++;
        if (macro_clk[macro] !== expect_clk[macro]) begin
          fail("clock", $sformatf("macro %0d clock %b, %b expected", macro, macro_clk[macro], expect_clk[macro]));
        end
      end
    end
  end

  final begin
    int empty;
    string missing;
    empty = 0;
    missing = "";
    if (tb_triangle_me.core_period != 1.0) fail("period", "the short read-data model assumes a 1 ns core period");
    for (int bank = 0; bank < 2; bank++) begin
      for (int s = 0; s < 8; s++) begin
        $display("coverage bank %0d shift %0d: left %0d middle %0d wrap %0d", bank, s, coverage[bank][s][0],
                 coverage[bank][s][1], coverage[bank][s][2]);
        for (int place = 0; place < 3; place += 2) begin
          if (coverage[bank][s][place] == 0) begin
            empty++;
            missing = {missing, $sformatf(" %0d/%0d/%s", bank, s, place ? "wrap" : "left")};
          end
        end
      end
    end
    if (reads == 0 || references == 0) fail("reads", "no window read seen");
    if (poisoned_spans == 0) fail("poison", "no skipped word reached the span register unknown, so the check proves nothing");
    $display("w32_read: %0d reads, %0d spans with %0d unknown skipped words, %0d references, %0d clock checks, %0d meetings, %0d empty end bins%s",
             reads, spans, poisoned_spans, references, pulse_checks, meetings, empty, missing);
    if (failures == 0) $display("PASS w32_read");
    else $display("FAIL w32_read: %0d failures", failures);
  end

endmodule
