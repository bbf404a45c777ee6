// Routing of both request lanes to the balance banks under per-bank credits.
module ecs_request_dispatch (
  input  logic              clk,
  input  logic              rst,

  input  logic [1:0]        head_valid,
  input  logic [1:0][7:0]   head_q,
  input  logic [1:0][4:0]   head_s,
  input  logic [1:0][15:0]  head_bytes,
  output logic [1:0]        head_pop,

  output logic [15:0]       bank_req_valid,
  output logic [15:0][3:0]  bank_req_q,
  output logic [15:0][4:0]  bank_req_s,
  output logic [15:0][15:0] bank_req_bytes,
  input  logic [15:0]       bank_req_taken
);

  logic [15:0][1:0] credit;
  logic [15:0]      credit_free;
  logic [1:0][3:0]  target;
  logic [1:0]       want;
  logic             conflict;
  logic             priority_lane;   // lane that wins the next conflict
  logic [15:0]      send;
  logic [15:0]      send_lane;

  // ARBITRATION
  // A credit returned in this cycle can be spent at once, so two credits
  // keep one request a cycle going to a bank that takes them at once.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      credit_free[m] = credit[m] != 2'd0 || bank_req_taken[m];
    end
    for (int l = 0; l < 2; l++) begin
      target[l] = head_q[l][7:4];
      want[l]   = head_valid[l] && credit_free[target[l]];
    end
    conflict    = want[0] && want[1] && target[0] == target[1];
    head_pop[0] = want[0] && !(conflict && priority_lane);
    head_pop[1] = want[1] && !(conflict && !priority_lane);
    for (int m = 0; m < 16; m++) begin
      send[m]      = (head_pop[0] && target[0] == 4'(m)) || (head_pop[1] && target[1] == 4'(m));
      send_lane[m] = head_pop[1] && target[1] == 4'(m);
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_lane  <= 1'b0;
      bank_req_valid <= '0;
      for (int m = 0; m < 16; m++) begin
        credit[m] <= 2'd2;
      end
    end else begin
      if (conflict) begin
        priority_lane <= !priority_lane;
      end
      bank_req_valid <= send;
      for (int m = 0; m < 16; m++) begin
        credit[m] <= credit[m] - 2'(send[m]) + 2'(bank_req_taken[m]);
      end
    end
  end

  // BANK REGISTERS
  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      if (send[m]) begin
        bank_req_q[m]     <= head_q[send_lane[m]][3:0];
        bank_req_s[m]     <= head_s[send_lane[m]];
        bank_req_bytes[m] <= head_bytes[send_lane[m]];
      end
    end
  end

  // CHECKS
  // Checks wait for a known reset, so that four-state runs start quietly.
  for (genvar m = 0; m < 16; m++) begin : g_check
    credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      bank_req_taken[m] |-> credit[m] != 2'd2);
  end

endmodule
