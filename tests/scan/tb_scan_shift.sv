`timescale 1ns/1ps

module tb_scan_shift;

  `include "scan_chains.svh"

  localparam int SHIFTS = LONGEST + 256;
  localparam int CHECKED = 64;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire pix_ready;
  wire res_valid;
  wire res_last;
  wire [63:0] res_data;
  wire [287:0] fab_out_data;

  logic [CHAINS-1:0] done = '0;
  logic [CHAINS-1:0] passed = '0;

  triangle_me dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .fab_clk      (fab_clk),
    .fab_rst_n    (1'b1),
    .pix_valid    (1'b0),
    .pix_ready    (pix_ready),
    .pix_data     (128'd0),
    .pix_last     (1'b0),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_data     (res_data),
    .res_last     (res_last),
    .fab_in_data  (288'd0),
    .fab_out_data (fab_out_data),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks at the shift mode's 10 ns, the fabric clock a quarter period later
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 fab_clk = ~fab_clk;
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = FABRIC[chain] ? fab_clk : core_clk;
    logic in_bit;
    logic [31:0] random = 32'h1234_5678 ^ (32'(chain) * 32'h9e37_79b9);
    logic sent [SHIFTS+1];
    logic observed [SHIFTS+1];
    int shifts = 0;

    assign scan_in[chain] = in_bit;

    // xorshift, seeded apart for each chain so that swapped chains differ
    function automatic logic [31:0] next_random(logic [31:0] value);
      value ^= value << 13;
      value ^= value >> 17;
      value ^= value << 5;
      return value;
    endfunction

    initial begin
      in_bit = random[0];
      sent[0] = random[0];
    end

    always @(posedge clock) begin
      shifts <= shifts + 1;
    end

    // scan_out sampled and scan_in driven on the falling edge, halfway between shifts
    always @(negedge clock) begin
      if (shifts <= SHIFTS) begin
        observed[shifts] = scan_out[chain];
        random = next_random(random);
        in_bit = random[0];
        sent[shifts] = random[0];
      end
      if (shifts == SHIFTS) begin
        judge();
      end
    end

    // after n shifts the last flop holds the bit sent at n - LENGTH
    task automatic judge();
      int mismatches;
      int unknown;
      int measured;
      logic measured_invert;
      string clock_name;

      mismatches = 0;
      unknown = 0;
      for (int index = LENGTH[chain]; index <= SHIFTS; index++) begin
        if ($isunknown(observed[index])) begin
          unknown++;
        end
        if (observed[index] !== (sent[index - LENGTH[chain]] ^ INVERT[chain])) begin
          mismatches++;
        end
      end

      measured = -1;
      measured_invert = 1'b0;
      for (int delay = 0; delay <= SHIFTS - CHECKED && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int index = delay; index <= SHIFTS && match; index++) begin
            match = observed[index] === (sent[index - delay] ^ polarity[0]);
          end
          if (match) begin
            measured = delay;
            measured_invert = polarity[0];
          end
        end
      end

      clock_name = FABRIC[chain] ? "fab_clk" : "core_clk";
      passed[chain] = mismatches == 0 && measured == LENGTH[chain] && measured_invert == INVERT[chain];
      $display("%s chain %0d on %s: length %0d expected, %0d measured, inverted %0d expected, %0d measured, %0d mismatches, %0d unknown",
               passed[chain] ? "PASS" : "FAIL", chain, clock_name, LENGTH[chain], measured, INVERT[chain],
               measured_invert, mismatches, unknown);
      done[chain] = 1'b1;
    endtask
  end

  initial begin
    wait (&done);
    if (&passed) begin
      $display("PASS scan shift: %0d chains, %0d shifts each", CHAINS, SHIFTS);
    end else begin
      $error("FAIL scan shift: %0d of %0d chains wrong", CHAINS - $countones(passed), CHAINS);
    end
    $finish;
  end

  initial begin
    #(20 * SHIFTS + 1000);
    $error("FAIL scan shift: no verdict after %0d shifts", SHIFTS);
    $finish;
  end

endmodule
