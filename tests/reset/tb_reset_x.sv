`timescale 1ns/1ps

module tb_reset_x;

  localparam int SETTLED_CYCLES = 24;
  localparam logic [287:0] FABRIC_WORD = {9{32'ha5c3_0f96}};

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic pix_valid;
  logic [127:0] pix_data;
  logic pix_last;
  logic res_ready;
  logic [287:0] fab_in_data;
  logic scan_en;
  logic [8:0] scan_in;
  wire pix_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire res_last;
  wire [287:0] fab_out_data;
  wire [8:0] scan_out;

  triangle_me dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_last     (pix_last),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .fab_in_data  (fab_in_data),
    .fab_out_data (fab_out_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // functional clocks, rising at 0.5 ns and 0.625 ns
  always #0.5 core_clk = ~core_clk;
  always #0.625 fab_clk = ~fab_clk;

  // inputs are set in a process, so that the cells see a change from x at time 0
  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_last = 1'b0;
    res_ready = 1'b1;
    fab_in_data = FABRIC_WORD;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // four core edges and four fabric edges in reset, released between edges
  initial begin
    #4.2 core_rst_n = 1'b1;
  end

  initial begin
    #5.0 fab_rst_n = 1'b1;
  end

  // edges since release: R1 is the first rising edge with the pin high
  int core_released = 0;
  int core_in_reset = 0;
  int fab_released = 0;
  int fab_in_reset = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_released <= core_released + 1;
    end else begin
      core_in_reset <= core_in_reset + 1;
    end
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      fab_released <= fab_released + 1;
    end else begin
      fab_in_reset <= fab_in_reset + 1;
    end
  end

  typedef enum int {PIX_READY, RES_VALID, RES_LAST, FAB_OUT_DATA, SCAN_OUT, PIX_READY_VALUE, RES_VALID_VALUE,
                    FAB_CLEARED, FAB_SAMPLED, CHECKS} check_t;

  string check_name [CHECKS] = '{"pix_ready unknown", "res_valid unknown", "res_last unknown",
                                 "fab_out_data unknown", "scan_out unknown", "pix_ready not as specified",
                                 "res_valid not low", "fab_out_data not zero from A3 to R4",
                                 "fab_out_data not the word sampled at R3"};
  int failures [CHECKS] = '{default: 0};
  int samples [CHECKS] = '{default: 0};
  realtime first_failure [CHECKS];

  function automatic void note(check_t check, logic failed);
    samples[check]++;
    if (failed) begin
      if (failures[check] == 0) begin
        first_failure[check] = $realtime;
      end
      failures[check]++;
    end
  endfunction

  function automatic bit settled();
    return core_released >= 4 && fab_released >= 4;
  endfunction

  // sampled on falling edges, halfway between the edges that change the outputs. the ports are low from
  // the second edge in reset, since the synchronizer samples the pin, and are not judged before it
  always @(negedge core_clk) begin
    if (core_in_reset >= 2 && core_released < 2) begin
      note(PIX_READY_VALUE, pix_ready !== 1'b0);
    end else if (core_released >= 2) begin
      note(PIX_READY_VALUE, pix_ready !== 1'b1);
    end
    if (core_in_reset >= 2) begin
      note(RES_VALID_VALUE, res_valid !== 1'b0);
    end
    if (settled()) begin
      note(PIX_READY, $isunknown(pix_ready));
      note(RES_VALID, $isunknown(res_valid));
      note(RES_LAST, $isunknown(res_last));
      note(SCAN_OUT, $isunknown(scan_out[7:0]));
    end
  end

  always @(negedge fab_clk) begin
    if (fab_in_reset >= 3 && fab_released < 4) begin
      note(FAB_CLEARED, fab_out_data !== '0);
    end
    if (fab_released >= 4) begin
      note(FAB_SAMPLED, fab_out_data !== FABRIC_WORD);
    end
    if (settled()) begin
      note(FAB_OUT_DATA, $isunknown(fab_out_data));
      note(SCAN_OUT, $isunknown(scan_out[8]));
    end
  end

  initial begin
    int failed;

    wait (core_released >= 4 + SETTLED_CYCLES && fab_released >= 4 + SETTLED_CYCLES);
    @(negedge core_clk);
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (samples[check] == 0) begin
        $display("FAIL reset: %s was never sampled", check_name[check]);
        failed++;
      end else if (failures[check] > 0) begin
        $display("FAIL reset: %s in %0d of %0d samples, first at %0.3f ns", check_name[check], failures[check],
                 samples[check], first_failure[check]);
        failed++;
      end else begin
        $display("PASS reset: %s in none of %0d samples", check_name[check], samples[check]);
      end
    end
    if (failed == 0) begin
      $display("PASS reset four-state: every control output known after the release edges");
    end else begin
      $error("FAIL reset four-state: %0d of %0d checks failed", failed, CHECKS);
    end
    $finish;
  end

  initial begin
    #200;
    $error("FAIL reset four-state: no verdict after 200 ns");
    $finish;
  end

endmodule
