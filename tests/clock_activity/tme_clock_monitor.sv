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

  // window and block memories
  `TME_RAM_COUNT(u_tw0)
  `TME_RAM_COUNT(u_tw1)
  `TME_RAM_COUNT(u_tw2)
  `TME_RAM_COUNT(u_tw3)
  `TME_RAM_COUNT(u_dw0)
  `TME_RAM_COUNT(u_dw1)
  `TME_RAM_COUNT(u_dw2)
  `TME_RAM_COUNT(u_dw3)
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
