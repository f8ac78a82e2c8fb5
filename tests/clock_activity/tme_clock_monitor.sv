module tme_clock_monitor;

`ifdef TME_NETLIST

  // the routed netlist is flat and its instance names are escaped, so its counters are written from the netlist
  `include "tme_clock_netlist.svh"

`else

  `define TME_RAM_COUNT(unit) \
    tme_clock_counter #( \
      .KIND ("macro"), \
      .NAME (`"dut.unit.u_macro`") \
    ) unit``_macro ( \
      .clk     (tb_triangle_me.dut.core_clk), \
      .pin_clk (tb_triangle_me.dut.unit.u_macro.clk), \
      .enable  (tb_triangle_me.dut.unit.u_macro.ce_in) \
    ); \
    `TME_GATE_COUNT(unit``_data_gate, unit.u_data_gate)

  `define TME_GATE_COUNT(label, path) \
    tme_clock_counter #( \
      .KIND ("gate"), \
      .NAME (`"dut.path`") \
    ) label ( \
      .clk     (tb_triangle_me.dut.path.clk), \
      .pin_clk (tb_triangle_me.dut.path.gated_clk), \
      .enable  (tb_triangle_me.dut.path.enable | tb_triangle_me.dut.path.test_enable) \
    );

`ifdef TME_W32
  // a window macro must be clocked for a write to its pair or for a read of its bank whose span uses its word.
  // the used words come from the read's rotate and shift and the array's width, not from the controller's skip
  // mask, so a mask that leaves out too few or too many words shows as idle pulses or missed accesses
  wire       core_clk = tb_triangle_me.dut.core_clk;
  wire       rst_n    = tb_triangle_me.dut.rst_n;
  wire       tw_read  = tb_triangle_me.dut.tw_read;
  wire       dw_read  = tb_triangle_me.dut.dw_read;
  wire [3:0] tw_write = tb_triangle_me.dut.tw_write;
  wire [3:0] dw_write = tb_triangle_me.dut.dw_write;
  wire [1:0] rd_rot   = tb_triangle_me.dut.rd_rot;
  wire [2:0] rd_shift = tb_triangle_me.dut.rd_shift;

  clocking request_edge @(posedge core_clk);
    default input #1step;
    input rst_n, tw_read, dw_read, tw_write, dw_write, rd_rot, rd_shift;
  endclocking

  logic [1:0][7:0] needed = '0;

  always @(request_edge) begin
    int first;
    int last;
    first = request_edge.rd_shift / 4;
    last = (request_edge.rd_shift + 14 + tb_triangle_me.dut.CANDIDATES) / 4;
    for (int macro = 0; macro < 8; macro++) begin
      int word;
      bit used;
      word = (macro - 2 * request_edge.rd_rot + 8) % 8;
      used = word >= first && word <= last;
      needed[0][macro] <= request_edge.rst_n & (request_edge.tw_write[macro / 2] | (request_edge.tw_read & used));
      needed[1][macro] <= request_edge.rst_n & (request_edge.dw_write[macro / 2] | (request_edge.dw_read & used));
    end
  end

  `define TME_WINDOW_COUNT(unit, bank, macro) \
    tme_clock_counter #( \
      .KIND ("macro"), \
      .NAME (`"dut.unit.u_macro`") \
    ) unit``_macro ( \
      .clk     (tb_triangle_me.dut.core_clk), \
      .pin_clk (tb_triangle_me.dut.unit.u_macro.clk), \
      .enable  (needed[bank][macro]) \
    ); \
    `TME_GATE_COUNT(unit``_data_gate, unit.u_data_gate)

  // window memories
  `TME_WINDOW_COUNT(u_tw0, 0, 0)
  `TME_WINDOW_COUNT(u_tw1, 0, 1)
  `TME_WINDOW_COUNT(u_tw2, 0, 2)
  `TME_WINDOW_COUNT(u_tw3, 0, 3)
  `TME_WINDOW_COUNT(u_tw4, 0, 4)
  `TME_WINDOW_COUNT(u_tw5, 0, 5)
  `TME_WINDOW_COUNT(u_tw6, 0, 6)
  `TME_WINDOW_COUNT(u_tw7, 0, 7)
  `TME_WINDOW_COUNT(u_dw0, 1, 0)
  `TME_WINDOW_COUNT(u_dw1, 1, 1)
  `TME_WINDOW_COUNT(u_dw2, 1, 2)
  `TME_WINDOW_COUNT(u_dw3, 1, 3)
  `TME_WINDOW_COUNT(u_dw4, 1, 4)
  `TME_WINDOW_COUNT(u_dw5, 1, 5)
  `TME_WINDOW_COUNT(u_dw6, 1, 6)
  `TME_WINDOW_COUNT(u_dw7, 1, 7)

  `undef TME_WINDOW_COUNT
`else
  // window memories
  `TME_RAM_COUNT(u_tw0)
  `TME_RAM_COUNT(u_tw1)
  `TME_RAM_COUNT(u_tw2)
  `TME_RAM_COUNT(u_tw3)
  `TME_RAM_COUNT(u_dw0)
  `TME_RAM_COUNT(u_dw1)
  `TME_RAM_COUNT(u_dw2)
  `TME_RAM_COUNT(u_dw3)
`endif

  // block memories
  `TME_RAM_COUNT(u_cb0)
  `TME_RAM_COUNT(u_cb1)
  `TME_RAM_COUNT(u_nl)

  // loader
  `TME_GATE_COUNT(u_config_gate, u_loader.u_config_gate)

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    tme_clock_counter #(
      .KIND ("gate"),
      .NAME ($sformatf("dut.u_loader.g_slot[%0d].u_gate", slot))
    ) u_gate (
      .clk     (tb_triangle_me.dut.u_loader.g_slot[slot].u_gate.clk),
      .pin_clk (tb_triangle_me.dut.u_loader.g_slot[slot].u_gate.gated_clk),
      .enable  (tb_triangle_me.dut.u_loader.g_slot[slot].u_gate.enable
                | tb_triangle_me.dut.u_loader.g_slot[slot].u_gate.test_enable)
    );
  end

  // controller
  `TME_GATE_COUNT(u_fetch_gate, u_ctrl.u_fetch_gate)
  `TME_GATE_COUNT(u_block_gate, u_ctrl.u_block_gate)

  // array
  for (genvar row = 0; row < 16; row++) begin : g_block_row
    tme_clock_counter #(
      .KIND ("gate"),
      .NAME ($sformatf("dut.u_array.g_block_row[%0d].u_gate", row))
    ) u_gate (
      .clk     (tb_triangle_me.dut.u_array.g_block_row[row].u_gate.clk),
      .pin_clk (tb_triangle_me.dut.u_array.g_block_row[row].u_gate.gated_clk),
      .enable  (tb_triangle_me.dut.u_array.g_block_row[row].u_gate.enable
                | tb_triangle_me.dut.u_array.g_block_row[row].u_gate.test_enable)
    );
  end

  `TME_GATE_COUNT(u_accumulate_gate, u_array.u_accumulate_gate)
  `TME_GATE_COUNT(u_result_gate, u_array.u_result_gate)

  // result queue
  for (genvar index = 0; index < 4; index++) begin : g_entry
    tme_clock_counter #(
      .KIND ("gate"),
      .NAME ($sformatf("dut.u_result.g_entry[%0d].u_gate", index))
    ) u_gate (
      .clk     (tb_triangle_me.dut.u_result.g_entry[index].u_gate.clk),
      .pin_clk (tb_triangle_me.dut.u_result.g_entry[index].u_gate.gated_clk),
      .enable  (tb_triangle_me.dut.u_result.g_entry[index].u_gate.enable
                | tb_triangle_me.dut.u_result.g_entry[index].u_gate.test_enable)
    );
  end

  `undef TME_RAM_COUNT
  `undef TME_GATE_COUNT

`endif

endmodule
