// New value of one balance after an update, with its zero crossing.
module ecs_balance_bank_sum (
  input  logic [31:0] balance,   // before the update, signed
  input  logic [32:0] delta,     // signed
  output logic [31:0] result,
  output logic        positive,  // result above zero
  output logic        rise       // from zero or below to above zero
);

  localparam logic [31:0] BALANCE_MAX = 32'h7fff_ffff;

  logic [33:0] sum;
  logic        above_max;

  always_comb begin
    sum       = {{2{balance[31]}}, balance} + {delta[32], delta};
    above_max = !sum[33] && (sum[32] || sum[31]);
    result    = above_max ? BALANCE_MAX : sum[31:0];
    positive  = !sum[33] && (sum[32:0] != '0);
    rise      = positive && (balance[31] || balance == '0);
  end

endmodule
