module tme_port_trace;

  // core domain
  wire         core_clk  = tb_triangle_me.dut.core_clk;
  wire         pix_ready = tb_triangle_me.dut.pix_ready;
  wire         res_valid = tb_triangle_me.dut.res_valid;
  wire [63:0]  res_data  = tb_triangle_me.dut.res_data;
  wire         res_last  = tb_triangle_me.dut.res_last;
  wire [8:0]   scan_out  = tb_triangle_me.dut.scan_out;

  // fabric domain
  wire         fab_clk      = tb_triangle_me.dut.fab_clk;
  wire [287:0] fab_out_data = tb_triangle_me.dut.fab_out_data;

  // each port is taken as it stood just before the edge, which is what a register behind it would capture
  clocking core_edge @(posedge core_clk);
    default input #1step;
    input pix_ready, res_valid, res_data, res_last, scan_out;
  endclocking

  clocking fabric_edge @(posedge fab_clk);
    default input #1step;
    input fab_out_data;
  endclocking

  string  path;
  int     file;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  logic         last_pix_ready;
  logic         last_res_valid;
  logic [63:0]  last_res_data;
  logic         last_res_last;
  logic [8:0]   last_scan_out;
  logic [287:0] last_fab_out_data;

  initial begin
    if (!$value$plusargs("port_trace=%s", path)) $fatal(1, "port trace: no +port_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "port trace: cannot write %s", path);
    $fdisplay(file, "domain core core_clk pix_ready res_valid res_data res_last scan_out");
    $fdisplay(file, "domain fab fab_clk fab_out_data");
  end

  // the first edge writes every port, later edges only those that changed
  always @(core_edge) begin
    core_cycle++;
    if (core_cycle == 1 || core_edge.pix_ready !== last_pix_ready) begin
      $fdisplay(file, "core %0d pix_ready %h", core_cycle, core_edge.pix_ready);
    end
    if (core_cycle == 1 || core_edge.res_valid !== last_res_valid) begin
      $fdisplay(file, "core %0d res_valid %h", core_cycle, core_edge.res_valid);
    end
    if (core_cycle == 1 || core_edge.res_data !== last_res_data) begin
      $fdisplay(file, "core %0d res_data %h", core_cycle, core_edge.res_data);
    end
    if (core_cycle == 1 || core_edge.res_last !== last_res_last) begin
      $fdisplay(file, "core %0d res_last %h", core_cycle, core_edge.res_last);
    end
    if (core_cycle == 1 || core_edge.scan_out !== last_scan_out) begin
      $fdisplay(file, "core %0d scan_out %h", core_cycle, core_edge.scan_out);
    end
    last_pix_ready = core_edge.pix_ready;
    last_res_valid = core_edge.res_valid;
    last_res_data = core_edge.res_data;
    last_res_last = core_edge.res_last;
    last_scan_out = core_edge.scan_out;
  end

  always @(fabric_edge) begin
    fabric_cycle++;
    if (fabric_cycle == 1 || fabric_edge.fab_out_data !== last_fab_out_data) begin
      $fdisplay(file, "fab %0d fab_out_data %h", fabric_cycle, fabric_edge.fab_out_data);
    end
    last_fab_out_data = fabric_edge.fab_out_data;
  end

  // the ports as they stand when the run ends are written as the next edge would take them, so that a run which
  // the testbench stops between edges still shows the value that stopped it. a trace without its end lines was
  // cut short
  final begin
    if (pix_ready !== last_pix_ready) $fdisplay(file, "core %0d pix_ready %h", core_cycle + 1, pix_ready);
    if (res_valid !== last_res_valid) $fdisplay(file, "core %0d res_valid %h", core_cycle + 1, res_valid);
    if (res_data !== last_res_data) $fdisplay(file, "core %0d res_data %h", core_cycle + 1, res_data);
    if (res_last !== last_res_last) $fdisplay(file, "core %0d res_last %h", core_cycle + 1, res_last);
    if (scan_out !== last_scan_out) $fdisplay(file, "core %0d scan_out %h", core_cycle + 1, scan_out);
    if (fab_out_data !== last_fab_out_data) $fdisplay(file, "fab %0d fab_out_data %h", fabric_cycle + 1, fab_out_data);
    $fdisplay(file, "end core %0d", core_cycle);
    $fdisplay(file, "end fab %0d", fabric_cycle);
    $fclose(file);
  end

endmodule
