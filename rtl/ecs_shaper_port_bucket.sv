// Token buckets of the 32 ports, in 1/16 byte, debited by the class pick.
module ecs_shaper_port_bucket (
  input  logic             clk,
  input  logic             rst,
  input  logic [31:0][15:0] port_rate,
  input  logic [31:0][15:0] port_depth,
  input  logic [31:0]      take,
  output logic [31:0]      positive
);

  localparam logic signed [21:0] CREDIT = 22'sd8192;

  logic signed [21:0] level [32];
  logic signed [21:0] cap [32];
  logic signed [21:0] sum [32];
  logic signed [21:0] filled [32];
  logic signed [21:0] drained [32];

  // REFILL AND CAP
  // The cap applies before the debit. A value above a lowered depth falls to
  // the new cap at once.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      cap[p]      = $signed({2'b00, port_depth[p], 4'd0});
      sum[p]      = level[p] + $signed({6'd0, port_rate[p]});
      filled[p]   = sum[p] > cap[p] ? cap[p] : sum[p];
      drained[p]  = filled[p] - CREDIT;
      positive[p] = level[p] > 22'sd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if (rst) begin
        level[p] <= '0;
      end else if (take[p]) begin
        level[p] <= drained[p];
      end else begin
        level[p] <= filled[p];
      end
    end
  end

  // CHECKS
  // A port is debited only while positive, so it never falls below minus one credit.
  for (genvar p = 0; p < 32; p++) begin : g_check
    debit_when_positive : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      take[p] |-> positive[p]);
    level_floor : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      level[p] >= -CREDIT);
  end

endmodule
