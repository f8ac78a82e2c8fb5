module tme_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data,
  output logic        last,
  output logic        pop
);

  // entry 0 is the head and drives the port
  logic [3:0]  occupied;
  logic [64:0] entry [4];
  logic [3:0]  load;
  logic [3:0]  entry_clk;
  logic [3:0]  filled;

  assign valid = occupied[0];
  assign data = entry[0][63:0];
  assign last = entry[0][64] & occupied[0];
  assign pop = occupied[0] & ready;

  // occupancy after the pop, then the push goes to the first free entry
  assign filled = pop ? {1'b0, occupied[3:1]} : occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 4'b0;
    end else begin
      occupied <= push ? {filled[2:0], 1'b1} : filled;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        take_push;
    logic [64:0] stored;

    if (index == 0) begin : g_head
      assign take_push = push & ~filled[0];
    end else begin : g_tail
      assign take_push = push & filled[index-1] & ~filled[index];
    end

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    if (index == 3) begin : g_push
      assign load[index] = take_push;

      always_ff @(posedge entry_clk[index]) begin
        stored <= {push_last, push_data};
      end
    end else begin : g_shift
      assign load[index] = take_push | (pop & occupied[index+1]);

      always_ff @(posedge entry_clk[index]) begin
        stored <= take_push ? {push_last, push_data} : entry[index+1];
      end
    end

    assign entry[index] = stored;
  end

endmodule
