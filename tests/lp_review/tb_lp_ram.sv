`timescale 1ns/1ps

module tb_lp_ram;

  localparam int RANDOM_CYCLES = 6000;
  localparam int SHIFT_CYCLES = 40;

  typedef enum {IDLE, READ, WRITE, UNKNOWN} kind_t;

  typedef struct {
    kind_t       kind;
    logic        rst_n;
    logic        scan_en;
    logic [7:0]  address;
    logic [63:0] data;
    string       label;
  } op_t;

`ifdef TME_LOW_POWER
  localparam bit GATED = 1'b1;
`else
  localparam bit GATED = 1'b0;
`endif

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;

  // window memory
  logic [5:0]   row;
  logic         window_rd_en;
  logic         window_wr_en;
  logic [1:0]   rd_col;
  logic [1:0]   wr_col;
  logic         wr_high;
  logic [127:0] wr_beat;
  wire  [63:0]  window_data;

  // block memory
  logic         block_rd_en;
  logic         block_wr_en;
  logic [6:0]   block_rd_addr;
  logic [6:0]   block_wr_addr;
  logic [63:0]  block_wr_data;
  wire  [63:0]  block_data;

  tme_window_ram #(
    .COL_BITS (2)
  ) u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .row     (row),
    .rd_en   (window_rd_en),
    .rd_col  (rd_col),
    .wr_en   (window_wr_en),
    .wr_col  (wr_col),
    .wr_high (wr_high),
    .wr_beat (wr_beat),
    .rd_data (window_data)
  );

  tme_block_ram u_block (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (block_rd_en),
    .rd_addr (block_rd_addr),
    .wr_en   (block_wr_en),
    .wr_addr (block_wr_addr),
    .wr_data (block_wr_data),
    .rd_data (block_data)
  );

  always #0.5 clk = ~clk;

  // requests, one a cycle
  op_t   ops[$];
  string label = "power-up";

  function automatic op_t make(kind_t kind, int address = 0, logic [63:0] data = '0);
    op_t op;
    op.kind = kind;
    op.rst_n = 1'b1;
    op.scan_en = 1'b0;
    op.address = 8'(address);
    op.data = data;
    op.label = label;
    return op;
  endfunction

  task automatic add(kind_t kind, int address = 0, logic [63:0] data = '0);
    ops.push_back(make(kind, address, data));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) add(IDLE);
  endtask

  task automatic in_reset(int cycles);
    op_t op;
    repeat (cycles) begin
      op = make(IDLE);
      op.rst_n = 1'b0;
      ops.push_back(op);
    end
  endtask

  function automatic logic [63:0] word(int address, int version);
    return {32'(address) ^ 32'h5a5a_0000, 32'(version) * 32'h9e37_79b9};
  endfunction

  task automatic build();
    op_t op;
    int  gaps[] = '{1, 2, 3, 5, 8};
    int  pair_gaps[] = '{1, 2, 4};

    // power-up: the synchronized reset unknown for two cycles and the requests for three
    label = "power-up";
    repeat (2) begin
      op = make(UNKNOWN);
      op.rst_n = 1'bx;
      ops.push_back(op);
    end
    op = make(UNKNOWN);
    op.rst_n = 1'b0;
    ops.push_back(op);
    in_reset(5);

    // an access in the first cycle after the reset, then a read straight after the write
    label = "first access after power-up";
    add(WRITE, 0, word(0, 1));
    add(READ, 0);
    label = "fill";
    for (int address = 1; address < 8; address++) add(WRITE, address, word(address, 1));

    label = "read after an idle gap";
    foreach (gaps[index]) begin
      idle(gaps[index]);
      add(READ, index + 1);
    end

    label = "write straight after a read";
    idle(1);
    add(READ, 2);
    add(WRITE, 3, word(3, 2));
    add(READ, 3);
    add(READ, 4);
    add(WRITE, 4, word(4, 2));
    idle(1);
    add(READ, 4);

    label = "read, write, read of one address";
    add(READ, 5);
    add(WRITE, 5, word(5, 2));
    add(READ, 5);
    idle(2);
    add(READ, 6);
    idle(1);
    add(WRITE, 6, word(6, 2));
    idle(3);
    add(READ, 6);

    label = "back-to-back reads after an idle gap";
    foreach (pair_gaps[index]) begin
      idle(pair_gaps[index]);
      add(READ, 1);
      add(READ, 2);
      add(READ, 7);
      add(READ, 0);
    end
    idle(2);

    // a core reset in the request cycle cancels the access, one cycle later it completes
    label = "reset in the request cycle";
    add(READ, 1);
    op = make(WRITE, 1, word(1, 9));
    op.rst_n = 1'b0;
    ops.push_back(op);
    in_reset(3);
    label = "first access after reset";
    add(READ, 1);
    idle(1);
    label = "reset one cycle after a read";
    add(READ, 2);
    in_reset(3);
    label = "reset one cycle after a write";
    add(WRITE, 3, word(3, 3));
    in_reset(4);
    label = "first access after reset";
    add(READ, 3);
    add(READ, 2);

    // shift opens the gates, and the edge after the last shift cycle is a capture
    label = "shift";
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      int pick;
      pick = $urandom_range(9);
      op = make(pick < 5 ? IDLE : pick < 8 ? READ : WRITE, $urandom_range(15), {$urandom, $urandom});
      op.scan_en = 1'b1;
      ops.push_back(op);
    end
    label = "capture";
    add(WRITE, 9, word(9, 1));
    add(READ, 9);
    idle(2);
    add(READ, 9);

    label = "random";
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      int pick;
      pick = $urandom_range(99);
      op = make(pick < 45 ? IDLE : pick < 75 ? READ : WRITE, $urandom_range(255), {$urandom, $urandom});
      op.rst_n = $urandom_range(199) != 0;
      op.scan_en = $urandom_range(299) == 0;
      ops.push_back(op);
    end
    idle(3);
  endtask

  // memories as the specification gives them: row 0 the window, row 1 the block
  logic [63:0] model [2][256];
  bit          known [2][256];

  // per macro edge: the access that it carries, whether the gate is open for test, and its request's label
  op_t   at_edge [int];
  bit    shift_at_edge [int];

  function automatic string label_of(int edge_index);
    return at_edge.exists(edge_index) ? at_edge[edge_index].label : "power-up";
  endfunction

  // pulses and unknowns at the macro clock pins between two falling edges
  int pulses [2];
  int unknown [2];
  int unknown_edges [2];
  int failures = 0;
  int checks = 0;

  always @(posedge u_window.u_macro.clk) begin
    pulses[0]++;
    if (u_window.u_macro.clk !== 1'b1 || $isunknown(u_window.u_macro.ce_in)
        || (u_window.u_macro.ce_in === 1'b1 && $isunknown(u_window.u_macro.we_in))) begin
      unknown[0]++;
    end
  end

  always @(posedge u_block.u_macro.clk) begin
    pulses[1]++;
    if (u_block.u_macro.clk !== 1'b1 || $isunknown(u_block.u_macro.ce_in)
        || (u_block.u_macro.ce_in === 1'b1 && $isunknown(u_block.u_macro.we_in))) begin
      unknown[1]++;
    end
  end

  task automatic fail(string text);
    failures++;
    $error("FAIL %s", text);
  endtask

  // read data of one memory after one macro edge
  task automatic check_memory(int memory, int edge_index, op_t access, logic [63:0] observed, logic [63:0] held);
    string name;
    int    address;
    int    expected;
    name = $sformatf("%s edge %0d (%s)", memory ? "block" : "window", edge_index, label_of(edge_index));
    address = memory ? int'(access.address[6:0]) : int'(access.address);
    checks++;

    if (access.kind == UNKNOWN) begin
      unknown_edges[memory] += unknown[memory];
      return;
    end
    if (unknown[memory]) fail($sformatf("%s: macro clocked with an unknown clock or enable", name));

    expected = (!GATED || shift_at_edge[edge_index] || access.kind != IDLE) ? 1 : 0;
    if (pulses[memory] != expected) begin
      fail($sformatf("%s: %0d macro clock pulses, %0d expected for %s%s", name, pulses[memory], expected,
                     access.kind.name(), shift_at_edge[edge_index] ? " with scan_en high" : ""));
    end

    case (access.kind)
      READ: begin
        if (known[memory][address] && observed !== model[memory][address]) begin
          fail($sformatf("%s: read of %0d gave %h, %h expected", name, address, observed, model[memory][address]));
        end
      end
      WRITE: begin
        // the read port shows the word that the write replaces
        if (known[memory][address] && observed !== model[memory][address]) begin
          fail($sformatf("%s: write of %0d showed %h, the old word %h expected", name, address, observed,
                         model[memory][address]));
        end
        model[memory][address] = access.data;
        known[memory][address] = 1'b1;
      end
      IDLE: begin
        // an edge without chip enable gives unknown data, and a gated edge keeps the last word
        if (expected && observed !== 64'bx) begin
          fail($sformatf("%s: %h after an edge without chip enable, unknown expected", name, observed));
        end
        if (!expected && observed !== held) begin
          fail($sformatf("%s: %h after a gated edge, the held word %h expected", name, observed, held));
        end
      end
      default: ;
    endcase
  endtask

  // in reset, once the enable register is clear, the gate must stay closed
  task automatic check_closed(int edge_index);
`ifdef TME_LOW_POWER
    if (u_window.u_macro_gate.u_icg.enable_latched !== 1'b0 || u_block.u_macro_gate.u_icg.enable_latched !== 1'b0) begin
      fail($sformatf("edge %0d (%s): macro gate not closed in reset, latched enables %b %b", edge_index,
                     label_of(edge_index), u_window.u_macro_gate.u_icg.enable_latched,
                     u_block.u_macro_gate.u_icg.enable_latched));
    end
`endif
  endtask

  // drive one cycle and record what the macro edge after next carries
  task automatic drive(int cycle, op_t op);
    op_t         access;
    logic [63:0] other;
    other = {$urandom, $urandom};
    rst_n = op.rst_n;
    scan_en = op.scan_en;
    window_rd_en = op.kind == READ;
    window_wr_en = op.kind == WRITE;
    block_rd_en = op.kind == READ;
    block_wr_en = op.kind == WRITE;
    rd_col = op.kind == READ ? op.address[1:0] : 2'($urandom);
    wr_col = op.kind == WRITE ? op.address[1:0] : 2'($urandom);
    wr_high = op.kind == WRITE ? op.address[0] ^ op.address[4] : 1'($urandom);
    wr_beat = wr_high ? {op.data, other} : {other, op.data};
    block_rd_addr = op.kind == READ ? op.address[6:0] : 7'($urandom);
    block_wr_addr = op.kind == WRITE ? op.address[6:0] : 7'($urandom);
    block_wr_data = op.kind == WRITE ? op.data : {$urandom, $urandom};
    if (op.kind == UNKNOWN) begin
      {window_rd_en, window_wr_en, block_rd_en, block_wr_en} = 'x;
      {rd_col, wr_col, wr_high, wr_beat, block_rd_addr, block_wr_addr, block_wr_data} = 'x;
    end

    // the window row is an input of the access cycle, one cycle after the request
    if (at_edge.exists(cycle + 1) && at_edge[cycle + 1].kind inside {READ, WRITE}) begin
      row = at_edge[cycle + 1].address[7:2];
    end else begin
      row = 6'($urandom);
    end

    access = op;
    if (op.rst_n === 1'b0) begin
      access.kind = IDLE;
    end else if (op.rst_n !== 1'b1 || op.kind == UNKNOWN) begin
      access.kind = UNKNOWN;
    end
    at_edge[cycle + 2] = access;
    shift_at_edge[cycle + 1] = op.scan_en;
  endtask

  // one cycle a falling edge: judge the macro edge just past, then drive the next request
  logic [63:0] held [2];

  initial begin
    op_t access;

    // the reset synchronizer's output and the requests start unknown, scan_en is held low by the tester
    build();
    rst_n = 1'bx;
    scan_en = 1'b0;
    for (int cycle = 0; cycle < ops.size(); cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        access = at_edge.exists(cycle) ? at_edge[cycle] : make(UNKNOWN);
        check_memory(0, cycle, access, window_data, held[0]);
        check_memory(1, cycle, access, block_data, held[1]);
        if (label_of(cycle + 1) == "power-up" && at_edge.exists(cycle + 1) && at_edge[cycle + 1].kind == IDLE) begin
          check_closed(cycle);
        end
      end else begin
        unknown_edges[0] += unknown[0];
        unknown_edges[1] += unknown[1];
      end
      held[0] = window_data;
      held[1] = block_data;
      pulses = '{0, 0};
      unknown = '{0, 0};
      drive(cycle, ops[cycle]);
    end

    // contents against the model
    for (int address = 0; address < 256; address++) begin
      if (known[0][address] && u_window.u_macro.mem[address] !== model[0][address]) begin
        fail($sformatf("window word %0d holds %h, %h expected", address, u_window.u_macro.mem[address],
                       model[0][address]));
      end
      if (address < 128 && known[1][address] && u_block.u_macro.mem[address] !== model[1][address]) begin
        fail($sformatf("block word %0d holds %h, %h expected", address, u_block.u_macro.mem[address],
                       model[1][address]));
      end
    end

    $display("power-up: window macro clocked %0d and block macro %0d times with an unknown clock or enable",
             unknown_edges[0], unknown_edges[1]);
    if (unknown_edges[0] > 4 || unknown_edges[1] > 4) begin
      fail("unknown macro edges after the reset reached the enable registers");
    end
    if (failures) begin
      $display("FAIL lp_ram %s: %0d faults in %0d checks", GATED ? "gated" : "base", failures, checks);
      $fatal(1, "lp_ram failed");
    end
    $display("PASS lp_ram %s: %0d checks over %0d edges", GATED ? "gated" : "base", checks, ops.size() - 1);
    $finish;
  end

endmodule
