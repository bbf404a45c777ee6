// Round-robin arbiter over the banks of one half.
module ecs_source_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,    // the grant was used
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;   // positions after the last grant
  logic [WIDTH-1:0] pool;

  always_comb begin
    pool  = (request & after_last) != '0 ? request & after_last : request;
    grant = pool & (~pool + WIDTH'(1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (advance && grant != '0) begin
      after_last <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
