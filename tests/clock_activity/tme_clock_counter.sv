module tme_clock_counter #(
  parameter string KIND = "gate",
  parameter string NAME = ""
) (
  input logic clk,
  input logic pin_clk,
  input logic enable
);

  longint cycles = 0;
  longint pulses = 0;
  longint enabled = 0;
  longint idle_pulses = 0;
  longint missed = 0;
  longint unknown = 0;

  // the enable is taken as it stood just before the edge, which is the value that the gate's latch holds
  clocking edge_sample @(posedge clk);
    default input #1step;
    input enable;
  endclocking

  logic enable_at_edge = 1'b0;
  bit   edge_seen = 1'b0;
  int   window_pulses = 0;
  bit   window_unknown = 1'b0;

  always @(edge_sample) begin
    enable_at_edge = edge_sample.enable;
    edge_seen = 1'b1;
  end

  always @(posedge pin_clk) begin
    if (pin_clk === 1'b1) begin
      window_pulses++;
    end else begin
      window_unknown = 1'b1;
    end
  end

  // a cycle is closed at the falling edge, half a period clear of the pulses that its rising edge gives
  always @(negedge clk) begin
    if (edge_seen) begin
      cycles++;
      pulses += window_pulses;
      if ($isunknown(enable_at_edge) || window_unknown) begin
        unknown++;
      end else if (enable_at_edge) begin
        enabled++;
        if (window_pulses == 0) missed++;
        if (window_pulses > 1) idle_pulses += window_pulses - 1;
      end else begin
        idle_pulses += window_pulses;
      end
    end
    edge_seen = 1'b0;
    window_pulses = 0;
    window_unknown = 1'b0;
  end

  final begin
    $display("clock_activity %s %s cycles=%0d pulses=%0d %s=%0d idle_pulses=%0d missed=%0d unknown=%0d",
             KIND, NAME, cycles, pulses, KIND == "macro" ? "accesses" : "enables", enabled, idle_pulses, missed, unknown);
  end

endmodule
