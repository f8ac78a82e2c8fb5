module tme_w32_write_map;

  wire         core_clk     = tb_triangle_me.dut.core_clk;
  wire         rst_n        = tb_triangle_me.dut.rst_n;
  wire         tw_write_any = tb_triangle_me.dut.tw_write_any;
  wire         dw_write_any = tb_triangle_me.dut.dw_write_any;
  wire [5:0]   tw_write_row = tb_triangle_me.dut.tw_write_row;
  wire [4:0]   dw_write_row = tb_triangle_me.dut.dw_write_row;
  wire [4:0]   column       = tb_triangle_me.dut.u_loader.column;
  wire [127:0] pix_data     = tb_triangle_me.dut.pix_data;

  // macro pins, temporal bank first
  wire [1:0][7:0]       ce;
  wire [1:0][7:0]       we;
  wire [1:0][7:0][7:0]  addr;
  wire [1:0][7:0][31:0] wd;

  `define TME_MAP_TAP(bank, macro, unit) \
    assign ce[bank][macro]   = tb_triangle_me.dut.unit.u_macro.ce_in; \
    assign we[bank][macro]   = tb_triangle_me.dut.unit.u_macro.we_in; \
    assign addr[bank][macro] = tb_triangle_me.dut.unit.u_macro.addr_in; \
    assign wd[bank][macro]   = tb_triangle_me.dut.unit.u_macro.wd_in;

  `TME_MAP_TAP(0, 0, u_tw0)
  `TME_MAP_TAP(0, 1, u_tw1)
  `TME_MAP_TAP(0, 2, u_tw2)
  `TME_MAP_TAP(0, 3, u_tw3)
  `TME_MAP_TAP(0, 4, u_tw4)
  `TME_MAP_TAP(0, 5, u_tw5)
  `TME_MAP_TAP(0, 6, u_tw6)
  `TME_MAP_TAP(0, 7, u_tw7)
  `TME_MAP_TAP(1, 0, u_dw0)
  `TME_MAP_TAP(1, 1, u_dw1)
  `TME_MAP_TAP(1, 2, u_dw2)
  `TME_MAP_TAP(1, 3, u_dw3)
  `TME_MAP_TAP(1, 4, u_dw4)
  `TME_MAP_TAP(1, 5, u_dw5)
  `TME_MAP_TAP(1, 6, u_dw6)
  `TME_MAP_TAP(1, 7, u_dw7)

  `undef TME_MAP_TAP

  clocking edge_sample @(posedge core_clk);
    default input #1step;
    input rst_n, tw_write_any, dw_write_any, tw_write_row, dw_write_row, column, pix_data, ce, we, addr, wd;
  endclocking

  // the loader starts every beat at an odd base word column, so the low word of pairs 0 and 2 and the high word of
  // pairs 1 and 3 are never written. with +even_columns the loader's column is cleared of its lowest bit after each
  // edge, which moves every beat to an even column and writes those words instead. the bench then fails at its
  // first result, and only this monitor's verdict counts
  bit even_columns;

  initial begin
    even_columns = $test$plusargs("even_columns");
    if (even_columns) begin
      forever begin
        @(posedge core_clk);
        #0.1;
        tb_triangle_me.dut.u_loader.column[0] = 1'b0;
      end
    end
  end

  int failures = 0;
  int writes = 0;
  int even_beats = 0;
  int beats [2];
  int shown = 0;

  task automatic fail(string text);
    failures++;
    shown++;
    if (shown <= 5) $display("FAIL w32_map: %s at %0t", text, $time);
  endtask

  // the writes that a beat at base word column w must make one edge later. word w goes to pair w mod 4 from the
  // beat's low half and word w + 1 to its pair from the high half, macro 2k + h taking bits 32h to 32h + 31
  logic [1:0][7:0]       pending = '0;
  logic [1:0][7:0][7:0]  pending_addr;
  logic [1:0][7:0][31:0] pending_data;

  always @(edge_sample) begin
    logic [1:0][7:0] next;
    next = '0;

    // writes made at this edge
    for (int bank = 0; bank < 2; bank++) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (pending[bank][macro]) begin
          writes++;
          if (edge_sample.ce[bank][macro] !== 1'b1 || edge_sample.we[bank][macro] !== 1'b1
              || edge_sample.addr[bank][macro] !== pending_addr[bank][macro]
              || edge_sample.wd[bank][macro] !== pending_data[bank][macro]) begin
            fail($sformatf("%s macro %0d: chip enable %b, write enable %b, address %h, data %h; a write of %h to %h expected",
                           bank ? "disparity" : "temporal", macro, edge_sample.ce[bank][macro],
                           edge_sample.we[bank][macro], edge_sample.addr[bank][macro], edge_sample.wd[bank][macro],
                           pending_data[bank][macro], pending_addr[bank][macro]));
          end
        end else if (edge_sample.ce[bank][macro] === 1'b1 && edge_sample.we[bank][macro] !== 1'b0) begin
          fail($sformatf("%s macro %0d: write enable %b with no beat for it, address %h", bank ? "disparity" : "temporal",
                         macro, edge_sample.we[bank][macro], edge_sample.addr[bank][macro]));
        end
      end
    end

    // beats requested at this edge
    for (int bank = 0; bank < 2; bank++) begin
      int words;
      int columns;
      int row;
      logic write_any;
      write_any = bank ? edge_sample.dw_write_any : edge_sample.tw_write_any;
      if (edge_sample.rst_n !== 1'b1 || write_any !== 1'b1) continue;
      words = bank ? 32 : 16;
      columns = words / 4;
      row = bank ? int'(edge_sample.dw_write_row) : int'(edge_sample.tw_write_row);
      beats[bank]++;
      if (!edge_sample.column[0]) even_beats++;
      for (int half = 0; half < 2; half++) begin
        int word;
        word = (int'(edge_sample.column) + half) % words;
        for (int part = 0; part < 2; part++) begin
          int macro;
          macro = 2 * (word % 4) + part;
          next[bank][macro] = 1'b1;
          pending_addr[bank][macro] = 8'(row * columns + word / 4);
          pending_data[bank][macro] = edge_sample.pix_data[64 * half + 32 * part +: 32];
        end
      end
    end
    pending = next;
  end

  final begin
    if (beats[0] == 0 || beats[1] == 0) fail("no beat seen in one of the windows");
    if (even_columns && even_beats == 0) fail("no beat at an even column, although +even_columns was given");
    $display("w32_map: %0d temporal and %0d disparity beats, %0d at even columns, %0d macro writes checked", beats[0],
             beats[1], even_beats, writes);
    if (failures) $display("FAIL w32_map: %0d failures", failures);
    else $display("PASS w32_map");
  end

endmodule
