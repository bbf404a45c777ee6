// Clock edges and access cycles of one memory port in a gate-level run.
module ecs_sram_clock_monitor #(
  parameter string NAME = "",
  parameter string PORT = ""
) (
  input wire clk,
  input wire enable,
  input wire macro_clock
);

  longint cycles = 0;
  longint enabled = 0;
  longint edges = 0;
  longint stray = 0;     // edges in cycles with the enable low
  longint missing = 0;   // cycles with the enable high and no edge
  longint doubled = 0;   // cycles with more than one edge

  bit     sampled = 0;
  bit     enable_at_edge = 0;
  int     window_edges = 0;

  // The bench changes its inputs at the falling edge, so a cycle runs from
  // one falling edge of clk to the next and holds one rising edge. The enable
  // is taken at that edge, before the flops update.
  always @(posedge clk) enable_at_edge <= enable;

  always @(posedge macro_clock) begin
    edges += 1;
    window_edges += 1;
  end

  always @(negedge clk) begin
    if (sampled) begin
      cycles += 1;
      enabled += enable_at_edge;
      if (window_edges > 1) doubled += 1;
      if (window_edges > 0 && !enable_at_edge) stray += 1;
      if (window_edges == 0 && enable_at_edge) missing += 1;
    end
    sampled = 1;
    window_edges = 0;
  end

  final $display("SRAM CLOCK %s %s cycles %0d enabled %0d edges %0d stray %0d missing %0d doubled %0d",
                 NAME, PORT, cycles, enabled, edges, stray, missing, doubled);

endmodule
