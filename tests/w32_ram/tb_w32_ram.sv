`timescale 1ns/1ps

module tb_w32_ram;

  localparam int RANDOM_CYCLES = 6000;
  localparam int SHIFT_CYCLES = 40;
  localparam int MACROS = 8;

  typedef enum {IDLE, READ, WRITE, UNKNOWN} kind_t;

  // a read names its macro column, the base word of the span's first pixel (rot) and whether that pixel lies in the
  // word's upper half, which moves the unused 32-bit word from the top of the span to its bottom. a write is a beat
  // at base word column column, which fills that word and the next one
  typedef struct {
    kind_t        kind;
    logic         rst_n;
    logic         scan_en;
    int           row;
    int           column;
    int           rot;
    bit           upper;
    logic [127:0] beat;
    string        label;
  } op_t;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;

  // two banks of eight wrappers, wired as the top wires its windows: temporal (four columns) and disparity (eight)
  logic                 read;
  logic [MACROS-1:0]    read_skip;
  logic                 write_any;
  logic [3:0]           write;
  logic [3:0]           write_high;
  logic [127:0]         beat;
  logic [3:0][1:0]      tw_read_col;
  logic [3:0][1:0]      tw_write_col;
  logic [5:0]           tw_row;
  logic [3:0][2:0]      dw_read_col;
  logic [3:0][2:0]      dw_write_col;
  logic [4:0]           dw_row;
  wire  [1:0][255:0]    rdata;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    tme_window_ram32 #(
      .COL_BITS (2)
    ) u_tw (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .row          (tw_row),
      .rd_en        (read & ~read_skip[macro]),
      .bank_read    (read),
      .rd_col       (tw_read_col[macro / 2]),
      .wr_en        (write[macro / 2]),
      .wr_col       (tw_write_col[macro / 2]),
      .wr_high      (write_high[macro / 2]),
      .wr_low_word  (beat[32 * (macro % 2) +: 32]),
      .wr_high_word (beat[64 + 32 * (macro % 2) +: 32]),
      .rd_data      (rdata[0][32 * macro +: 32])
    );

    tme_window_ram32 #(
      .COL_BITS (3)
    ) u_dw (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .row          (dw_row),
      .rd_en        (read & ~read_skip[macro]),
      .bank_read    (read),
      .rd_col       (dw_read_col[macro / 2]),
      .wr_en        (write[macro / 2]),
      .wr_col       (dw_write_col[macro / 2]),
      .wr_high      (write_high[macro / 2]),
      .wr_low_word  (beat[32 * (macro % 2) +: 32]),
      .wr_high_word (beat[64 + 32 * (macro % 2) +: 32]),
      .rd_data      (rdata[1][32 * macro +: 32])
    );
  end

  // taps of every macro, temporal bank first
  wire [1:0][MACROS-1:0] macro_clk;
  wire [1:0][MACROS-1:0] macro_ce;
  wire [1:0][MACROS-1:0] macro_we;
  wire [1:0][MACROS-1:0] latched;
  wire [1:0][MACROS-1:0] data_clk;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_tap
    assign macro_clk[0][macro] = g_macro[macro].u_tw.u_macro.clk;
    assign macro_ce[0][macro] = g_macro[macro].u_tw.u_macro.ce_in;
    assign macro_we[0][macro] = g_macro[macro].u_tw.u_macro.we_in;
    assign latched[0][macro] = g_macro[macro].u_tw.u_macro_gate.u_icg.enable_latched;
    assign macro_clk[1][macro] = g_macro[macro].u_dw.u_macro.clk;
    assign macro_ce[1][macro] = g_macro[macro].u_dw.u_macro.ce_in;
    assign macro_we[1][macro] = g_macro[macro].u_dw.u_macro.we_in;
    assign latched[1][macro] = g_macro[macro].u_dw.u_macro_gate.u_icg.enable_latched;
    assign data_clk[0][macro] = g_macro[macro].u_tw.data_clk;
    assign data_clk[1][macro] = g_macro[macro].u_dw.data_clk;
  end

  always #0.5 clk = ~clk;

  function automatic int columns(int bank);
    return bank ? 8 : 4;
  endfunction

  function automatic int rows(int bank);
    return bank ? 32 : 64;
  endfunction

  // the macro that a read leaves out, and the column that pair k reads
  function automatic int skipped(op_t op);
    return op.upper ? 2 * op.rot : (2 * op.rot + 7) % 8;
  endfunction

  function automatic int read_column(op_t op, int bank, int pair);
    return (op.column + (op.rot > pair ? 1 : 0)) % columns(bank);
  endfunction

  // a beat writes base word column c to pair c mod 4 from its low half and c + 1 from its high half
  function automatic bit writes_pair(op_t op, int bank, int pair, output bit high, output int column);
    int words;
    words = 4 * columns(bank);
    if ((op.column % words) % 4 == pair) begin
      high = 1'b0;
      column = (op.column % words) / 4;
      return 1'b1;
    end
    if (((op.column + 1) % words) % 4 == pair) begin
      high = 1'b1;
      column = ((op.column + 1) % words) / 4;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // requests, one a cycle
  op_t   ops[$];
  string label = "power-up";

  function automatic op_t make(kind_t kind, int row = 0, int column = 0, int rot = 0, bit upper = 0);
    op_t op;
    op.kind = kind;
    op.rst_n = 1'b1;
    op.scan_en = 1'b0;
    op.row = row;
    op.column = column;
    op.rot = rot;
    op.upper = upper;
    op.beat = {$urandom, $urandom, $urandom, $urandom};
    op.label = label;
    return op;
  endfunction

  task automatic add(kind_t kind, int row = 0, int column = 0, int rot = 0, bit upper = 0);
    ops.push_back(make(kind, row, column, rot, upper));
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

  task automatic fill_row(int row);
    for (int column = 0; column < 32; column += 2) add(WRITE, row, column);
  endtask

  task automatic build();
    op_t op;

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
    add(WRITE, 0, 0);
    add(READ, 0, 0, 0, 0);

    // both ends of both windows: every word of the first and the last row of each bank
    label = "fill of the end rows";
    fill_row(0);
    fill_row(31);
    fill_row(63);

    // each first base word and each half of it, at the first and the last column, where the upper pairs wrap
    label = "reads at both ends";
    for (int row = 0; row < 3; row++) begin
      for (int end_index = 0; end_index < 2; end_index++) begin
        for (int rot = 0; rot < 4; rot++) begin
          for (int upper = 0; upper < 2; upper++) begin
            add(READ, row == 0 ? 0 : row == 1 ? 31 : 63, end_index ? 7 : 0, rot, upper);
          end
        end
      end
    end
    idle(2);

    // the loader and the controller take turns on one bank: each beat is read back at once
    label = "reload writes and reads in turn";
    for (int column = 1; column < 32; column += 2) begin
      add(WRITE, 5, column);
      add(READ, 5, column / 4, column % 4, 0);
    end
    for (int column = 0; column < 32; column += 2) begin
      add(READ, 5, column / 4, column % 4, column % 2);
      add(WRITE, 6, column);
    end
    idle(1);
    for (int rot = 0; rot < 4; rot++) add(READ, 6, 3, rot, 0);

    // a core reset in the request cycle cancels the access, one cycle later it completes
    label = "reset in the request cycle";
    add(READ, 5, 1, 2, 0);
    op = make(WRITE, 5, 9);
    op.rst_n = 1'b0;
    ops.push_back(op);
    in_reset(3);
    label = "first access after reset";
    add(READ, 5, 2, 1, 1);
    idle(1);
    label = "reset one cycle after a read";
    add(READ, 6, 1, 3, 1);
    in_reset(3);
    label = "reset one cycle after a write";
    add(WRITE, 6, 13);
    in_reset(4);

    // the first block after reset loads its rows and reads them at once
    label = "first block after reset";
    for (int row = 8; row < 12; row++) begin
      for (int column = 1; column < 17; column += 2) add(WRITE, row, column);
    end
    for (int row = 8; row < 12; row++) begin
      for (int rot = 0; rot < 4; rot++) add(READ, row, 0, rot, row % 2);
    end
    add(READ, 6, 3, 1, 0);

    // reset in the middle of a block's reads
    label = "reset in the middle of a block";
    for (int row = 8; row < 12; row++) add(READ, row, 1, row - 8, 1);
    in_reset(2);
    label = "first access after reset";
    add(READ, 9, 1, 2, 0);
    add(WRITE, 9, 6);
    add(READ, 9, 1, 2, 0);

    // shift opens the gates, and the edge after the last shift cycle is a capture with the macro clocks gated again
    label = "shift";
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      int pick;
      pick = $urandom_range(9);
      op = make(pick < 5 ? IDLE : pick < 8 ? READ : WRITE, $urandom_range(15), $urandom_range(31), $urandom_range(3),
                $urandom_range(1));
      op.scan_en = 1'b1;
      ops.push_back(op);
    end
    label = "capture";
    add(WRITE, 20, 3);
    add(READ, 20, 0, 3, 1);
    idle(2);
    add(READ, 20, 1, 0, 0);

    label = "random";
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      int pick;
      pick = $urandom_range(99);
      op = make(pick < 45 ? IDLE : pick < 75 ? READ : WRITE, $urandom_range(63), $urandom_range(31), $urandom_range(3),
                $urandom_range(1));
      op.rst_n = $urandom_range(199) != 0;
      op.scan_en = $urandom_range(299) == 0;
      ops.push_back(op);
    end
    idle(3);
  endtask

  // expected contents, by bank, macro and address
  logic [31:0] model [2][MACROS][256];
  bit          known [2][MACROS][256];

  // per macro edge: the access that it carries, whether the gate is open for test, and its request's label
  op_t at_edge [int];
  bit  shift_at_edge [int];

  function automatic string label_of(int edge_index);
    return at_edge.exists(edge_index) ? at_edge[edge_index].label : "power-up";
  endfunction

  // pulses and unknowns at the macro clock pins between two falling edges
  int pulses [2][MACROS];
  int unknown [2][MACROS];
  int data_pulses [2][MACROS];
  int unknown_edges = 0;
  int failures = 0;
  int checks = 0;
  int reads_checked = 0;
  int skips_checked = 0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_count
    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro_count
      always @(posedge data_clk[bank][macro]) begin
        data_pulses[bank][macro]++;
      end

      always @(posedge macro_clk[bank][macro]) begin
        pulses[bank][macro]++;
        if (macro_clk[bank][macro] !== 1'b1 || $isunknown(macro_ce[bank][macro])
            || (macro_ce[bank][macro] === 1'b1 && $isunknown(macro_we[bank][macro]))) begin
          unknown[bank][macro]++;
        end
      end
    end
  end

  task automatic fail(string text);
    failures++;
    $error("FAIL %s", text);
  endtask

  // read data of one macro after one macro edge
  task automatic check_macro(int bank, int macro, int edge_index, op_t access, logic [31:0] observed, logic [31:0] held);
    string name;
    kind_t kind;
    int    address;
    int    column;
    int    expected;
    bit    high;
    name = $sformatf("%s macro %0d edge %0d (%s)", bank ? "disparity" : "temporal", macro, edge_index, label_of(edge_index));
    checks++;

    if (access.kind == UNKNOWN) begin
      unknown_edges += unknown[bank][macro];
      return;
    end
    if (unknown[bank][macro]) fail($sformatf("%s: macro clocked with an unknown clock or enable", name));

    // what this macro does at this edge
    kind = IDLE;
    column = 0;
    if (access.kind == READ && macro != skipped(access)) begin
      kind = READ;
      column = read_column(access, bank, macro / 2);
    end
    if (access.kind == WRITE && writes_pair(access, bank, macro / 2, high, column)) begin
      kind = WRITE;
    end
    address = (access.row % rows(bank)) * columns(bank) + column;

    expected = (shift_at_edge[edge_index] || kind != IDLE) ? 1 : 0;
    if (pulses[bank][macro] != expected) begin
      fail($sformatf("%s: %0d macro clock pulses, %0d expected for %s%s%s", name, pulses[bank][macro], expected,
                     kind.name(), access.kind == READ && kind == IDLE ? " (skipped by the read)" : "",
                     shift_at_edge[edge_index] ? " with scan_en high" : ""));
    end

    case (kind)
      READ: begin
        reads_checked++;
        if (known[bank][macro][address] && observed !== model[bank][macro][address]) begin
          fail($sformatf("%s: read of %0d gave %h, %h expected", name, address, observed, model[bank][macro][address]));
        end
      end
      WRITE: begin
        // the read port shows the word that the write replaces
        if (known[bank][macro][address] && observed !== model[bank][macro][address]) begin
          fail($sformatf("%s: write of %0d showed %h, the old word %h expected", name, address, observed,
                         model[bank][macro][address]));
        end
        model[bank][macro][address] = access.beat[64 * high + 32 * (macro % 2) +: 32];
        known[bank][macro][address] = 1'b1;
      end
      default: begin
        // an edge without chip enable gives unknown data, and a gated edge keeps the last word
        if (access.kind == READ) skips_checked++;
        if (expected && observed !== 32'bx) begin
          fail($sformatf("%s: %h after an edge without chip enable, unknown expected", name, observed));
        end
        if (!expected && observed !== held) begin
          fail($sformatf("%s: %h after a gated edge, the held word %h expected", name, observed, held));
        end
      end
    endcase
  endtask

  // the write data register of a macro is clocked at the request edge of a write to its pair, and in shift
  task automatic check_data_gate(int bank, int macro, int edge_index, op_t request);
    bit expected;
    bit high;
    int column;
    if (request.kind == UNKNOWN) return;
    expected = (request.kind == WRITE && writes_pair(request, bank, macro / 2, high, column)) || request.scan_en;
    if (data_pulses[bank][macro] != int'(expected)) begin
      fail($sformatf("%s macro %0d edge %0d (%s): %0d write data clock pulses, %0d expected for %s%s",
                     bank ? "disparity" : "temporal", macro, edge_index, request.label, data_pulses[bank][macro],
                     expected, request.kind.name(), request.scan_en ? " with scan_en high" : ""));
    end
  endtask

  // in reset, once the enable registers are clear, every gate must stay closed
  task automatic check_closed(int edge_index);
    if (latched !== '0) begin
      fail($sformatf("edge %0d (%s): macro gates not closed in reset, latched enables %b", edge_index,
                     label_of(edge_index), latched));
    end
  endtask

  // drive one cycle and record what the macro edge after next carries
  task automatic drive(int cycle, op_t op);
    op_t access;
    bit  high;
    int  column;
    rst_n = op.rst_n;
    scan_en = op.scan_en;
    read = op.kind == READ;
    write_any = op.kind == WRITE;
    read_skip = op.kind == READ ? 8'(1 << skipped(op)) : 8'($urandom);
    beat = op.beat;
    for (int pair = 0; pair < 4; pair++) begin
      tw_read_col[pair] = op.kind == READ ? 2'(read_column(op, 0, pair)) : 2'($urandom);
      dw_read_col[pair] = op.kind == READ ? 3'(read_column(op, 1, pair)) : 3'($urandom);
      write[pair] = op.kind == WRITE && writes_pair(op, 0, pair, high, column);
      write_high[pair] = write[pair] ? high : 1'($urandom);
      tw_write_col[pair] = write[pair] ? 2'(column) : 2'($urandom);
      if (op.kind == WRITE && writes_pair(op, 1, pair, high, column)) begin
        dw_write_col[pair] = 3'(column);
      end else begin
        dw_write_col[pair] = 3'($urandom);
      end
    end
    if (op.kind == UNKNOWN) begin
      {read, write_any, write, read_skip, write_high, beat} = 'x;
      {tw_read_col, dw_read_col, tw_write_col, dw_write_col} = 'x;
    end

    // the window rows are inputs of the access cycle, one cycle after the request
    if (at_edge.exists(cycle + 1) && at_edge[cycle + 1].kind inside {READ, WRITE}) begin
      tw_row = 6'(at_edge[cycle + 1].row % 64);
      dw_row = 5'(at_edge[cycle + 1].row % 32);
    end else begin
      tw_row = 6'($urandom);
      dw_row = 5'($urandom);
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

  // macro contents at the end of the run
  event        take_contents;
  logic [31:0] contents [2][MACROS][256];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_contents
    always @(take_contents) begin
      for (int address = 0; address < 256; address++) begin
        contents[0][macro][address] = g_macro[macro].u_tw.u_macro.mem[address];
        contents[1][macro][address] = g_macro[macro].u_dw.u_macro.mem[address];
      end
    end
  end

  // one cycle a falling edge: judge the macro edge just past, then drive the next request
  logic [1:0][255:0] held;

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
        for (int bank = 0; bank < 2; bank++) begin
          for (int macro = 0; macro < MACROS; macro++) begin
            check_macro(bank, macro, cycle, access, rdata[bank][32 * macro +: 32], held[bank][32 * macro +: 32]);
            check_data_gate(bank, macro, cycle, ops[cycle - 1]);
          end
        end
        if (label_of(cycle + 1) == "power-up" && at_edge.exists(cycle + 1) && at_edge[cycle + 1].kind == IDLE) begin
          check_closed(cycle);
        end
      end else begin
        foreach (unknown[bank, macro]) unknown_edges += unknown[bank][macro];
      end
      held = rdata;
      pulses = '{default: 0};
      data_pulses = '{default: 0};
      unknown = '{default: 0};
      drive(cycle, ops[cycle]);
    end

    // contents against the model
    -> take_contents;
    #0.1;
    for (int bank = 0; bank < 2; bank++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int address = 0; address < 256; address++) begin
          if (known[bank][macro][address] && contents[bank][macro][address] !== model[bank][macro][address]) begin
            fail($sformatf("%s macro %0d word %0d holds %h, %h expected", bank ? "disparity" : "temporal", macro, address,
                           contents[bank][macro][address], model[bank][macro][address]));
          end
        end
      end
    end

    $display("power-up: macros clocked %0d times with an unknown clock or enable", unknown_edges);
    if (unknown_edges > 4 * 2 * MACROS) begin
      fail("unknown macro edges after the reset reached the enable registers");
    end
    if (reads_checked == 0 || skips_checked == 0) fail("no read or no skipped word was checked");
    if (failures) begin
      $display("FAIL w32_ram: %0d faults in %0d checks", failures, checks);
      $fatal(1, "w32_ram failed");
    end
    $display("PASS w32_ram: %0d checks over %0d edges, %0d words read, %0d skipped words held", checks, ops.size() - 1,
             reads_checked, skips_checked);
    $finish;
  end

endmodule
