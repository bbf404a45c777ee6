// Event queue of one balance bank, head held in registers.
module ecs_balance_bank_events #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 19
) (
  input  logic                       clk,
  input  logic                       data_clk,
  input  logic                       rst,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] successor;
  logic [COUNT_WIDTH-1:0]      count_next;
  logic [COUNT_WIDTH-1:0]      write_position;

  for (genvar i = 0; i < DEPTH; i++) begin : g_successor
    if (i < DEPTH - 1) begin : g_inner
      assign successor[i] = entry[i+1];
    end else begin : g_last
      assign successor[i] = entry[i];
    end
  end

  always_comb begin
    count_next     = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    write_position = pop ? count - COUNT_WIDTH'(1) : count;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      count      <= count_next;
      head_valid <= count_next != '0;
    end
  end

  // ENTRIES
  // Entries load only valid data, so the head shows no unknown field once
  // reset has acted.
  always_ff @(posedge data_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst && i == 0) begin
        entry[i] <= '0;
      end else if (push && write_position == COUNT_WIDTH'(i)) begin
        entry[i] <= push_data;
      end else if (pop && count > COUNT_WIDTH'(i + 1)) begin
        entry[i] <= successor[i];
      end
    end
  end

  assign head_data = entry[0];

  // CHECKS
  // Checks wait for a known reset, so that four-state runs start quietly.
  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> count != COUNT_WIDTH'(DEPTH) || pop);
  no_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop |-> count != '0);

endmodule
