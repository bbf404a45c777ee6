// Reset pin register, one reset flop per unit, and the run flag.
module ecs_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done_shaper,
  input  logic [1:0]  init_done_src,
  input  logic [15:0] init_done_bank,
  output logic        rst_ingest,
  output logic        rst_regs,
  output logic        rst_rate,
  output logic        rst_shaper,
  output logic [1:0]  rst_src,
  output logic [15:0] rst_bank,
  output logic        rst_req,
  output logic        rst_out,
  output logic        run
);

  logic rst_pin;
  logic any_reset;
  logic all_done;
  logic run_q;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    rst_pin <= !rst_n;
  end

  // UNIT RESETS
  // Each unit gets a flop of its own so that no single net fans out to the
  // whole block. The keep stops synthesis from joining the equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_ingest <= rst_pin;
    rst_regs   <= rst_pin;
    rst_rate   <= rst_pin;
    rst_shaper <= rst_pin;
    rst_src    <= {2{rst_pin}};
    rst_bank   <= {16{rst_pin}};
    rst_req    <= rst_pin;
    rst_out    <= rst_pin;
  end

  // RUN
  always_comb begin
    any_reset = rst_ingest | rst_regs | rst_rate | rst_shaper | (|rst_src) | (|rst_bank) | rst_req | rst_out;
    all_done  = init_done_shaper & (&init_done_src) & (&init_done_bank);
  end

  always_ff @(posedge clk) begin
    run_q <= !any_reset && all_done;
  end

  // The raw pin joins run so that every ready and crd_valid register clears at
  // the first edge that samples rst_n low, before the unit resets have acted.
  assign run = run_q && rst_n;

endmodule
