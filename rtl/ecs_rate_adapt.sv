// Band and stop state of every queue, set by depth reports and space 4.
module ecs_rate_adapt #(
  parameter int PROFILE_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        report_valid,
  input  logic [7:0]  report_q,
  input  logic [23:0] report_depth,

  input  logic [PROFILE_ENTRIES-1:0][23:0] entry_threshold,
  input  logic [3:0][23:0]                 stop_threshold,
  input  logic [255:0][1:0]                queue_profile,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_space,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [255:0]      stop,
  output logic [255:0]      stop_decided,
  output logic [255:0][3:0] band
);

  localparam int BANDS = PROFILE_ENTRIES / 4;

  // BAND OF EACH PROFILE
  // Every profile is evaluated against the depth at once, and the queue's
  // profile only selects the result, so the 256:1 profile mux runs in
  // parallel with the compares and the count.
  logic [3:0][3:0] profile_band;
  logic [3:0]      profile_stop;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      profile_band[p] = 4'd0;
      for (int b = 1; b < BANDS; b++) begin
        profile_band[p] = profile_band[p] + 4'(entry_threshold[p*BANDS+b] <= report_depth);
      end
      profile_stop[p] = report_depth >= stop_threshold[p];
    end
  end

  // PROFILE OF THE REPORTED QUEUE
  logic [1:0] profile;
  logic [3:0] report_band;
  logic       report_stop;

  always_comb begin
    profile     = queue_profile[report_q];
    report_band = profile_band[profile];
    report_stop = profile_stop[profile];
  end

  // QUEUE STATE WRITE
  logic state_write;
  logic state_op;

  always_comb begin
    state_op    = cfg_req && cfg_space == 3'd4;
    state_write = state_op && cfg_write && cfg_addr[12:8] == 5'd0;
  end

  // DECISION REGISTERS
  // One copy for each group of 32 queues. A report and a queue state write
  // never come in one cycle, and both pass through these registers, so the
  // later one is also written later.
  logic [7:0]       decision_valid;
  logic [7:0][4:0]  decision_q;
  logic [7:0][3:0]  decision_band;
  logic [7:0]       decision_stop;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (rst) begin
        decision_valid[g] <= 1'b0;
      end else begin
        decision_valid[g] <= (report_valid && report_q[7:5] == 3'(g)) || (state_write && cfg_addr[7:5] == 3'(g));
      end
    end
  end

  // The copies hold equal data, and the keep stops synthesis from joining them.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (state_write) begin
        decision_q[g]    <= cfg_addr[4:0];
        decision_band[g] <= cfg_wdata[3:0];
        decision_stop[g] <= cfg_wdata[4];
      end else if (report_valid) begin
        decision_q[g]    <= report_q[4:0];
        decision_band[g] <= report_band;
        decision_stop[g] <= report_stop;
      end
    end
  end

  // STOPS DECIDED THIS CYCLE
  // The stop flop is written a cycle after the decision, too late for the
  // class pick in the second cycle after the report register, so the class
  // pick reads the decided stops as well.
  always_comb begin
    for (int q = 0; q < 256; q++) begin
      stop_decided[q] = decision_valid[q/32] && decision_stop[q/32] && decision_q[q/32] == 5'(q % 32);
    end
  end

  // BAND AND STOP FLOPS
  always_ff @(posedge clk) begin
    for (int q = 0; q < 256; q++) begin
      if (rst) begin
        band[q] <= 4'd0;
        stop[q] <= 1'b0;
      end else if (decision_valid[q/32] && decision_q[q/32] == 5'(q % 32)) begin
        band[q] <= decision_band[q/32];
        stop[q] <= decision_stop[q/32];
      end
    end
  end

  // CONFIGURATION ACK AND READ
  logic read_pending;
  logic ack_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_pending  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      ack_pending  <= state_op;
      read_pending <= state_op && !cfg_write && cfg_addr[12:8] == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= ack_pending;
      cfg_rdata <= read_pending ? {27'd0, stop[cfg_addr[7:0]], band[cfg_addr[7:0]]} : 32'd0;
    end
  end

  // CHECKS
  one_source_per_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(report_valid && state_op));

endmodule
