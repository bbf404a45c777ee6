// Depth channel register, report decode and configuration sequencer.
module ecs_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,

  input  logic        depth_valid,
  output logic        depth_ready,
  input  logic [63:0] depth_data,

  output logic        report_valid,
  output logic [7:0]  report_q,
  output logic [23:0] report_depth,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [2:0]  cfg_space,
  output logic [12:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,

  output logic        answer_valid,
  output logic [47:0] answer_data,
  input  logic        answer_ready
);

  logic        transfer;
  logic        accept_config;
  logic [63:0] packet;            // input register
  logic        waiting;           // operation out, no ack yet
  logic        local_ack;
  logic        op_active;
  logic        op_done;
  logic        waiting_next;
  logic        answer_next;
  logic [31:0] answer_rdata;

  // INPUT REGISTER
  always_comb begin
    transfer      = depth_valid && depth_ready;
    accept_config = transfer && (depth_data[63] ^ depth_data[62]);
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      packet <= depth_data;
    end
  end

  // STROBES
  // Both strobes are decoded from the kind at the transfer itself, so each
  // is a flop and is high for exactly the cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      cfg_req      <= 1'b0;
    end else begin
      report_valid <= transfer && !depth_data[63] && !depth_data[62];
      cfg_req      <= accept_config;
    end
  end

  // REPORT FIELDS
  always_comb begin
    report_q     = packet[39:32];
    report_depth = packet[23:0];
  end

  // CONFIGURATION FIELDS
  // The input register takes no packet until the operation has finished, so
  // the fields hold from the strobe until the ack.
  always_comb begin
    cfg_write = packet[62];
    cfg_space = packet[61:59];
    cfg_addr  = packet[58:46];
    cfg_wdata = packet[31:0];
  end

  // OPERATION TRACKING
  // Spaces 5 to 7 have no target, so they are acked here at the strobe.
  always_comb begin
    local_ack    = cfg_req && cfg_space[2] && (cfg_space[1] || cfg_space[0]);
    op_active    = cfg_req || waiting;
    op_done      = op_active && (cfg_ack || local_ack);
    waiting_next = op_active && !op_done;
    answer_next  = (answer_valid && !answer_ready) || (op_done && !cfg_write);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting      <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      waiting      <= waiting_next;
      answer_valid <= answer_next;
    end
  end

  // READ ANSWER
  always_ff @(posedge clk) begin
    if (op_done && !cfg_write) begin
      answer_rdata <= local_ack ? 32'd0 : cfg_rdata;
    end
  end

  always_comb begin
    answer_data = {1'b1, cfg_space, packet[43:32], answer_rdata};
  end

  // READY
  always_ff @(posedge clk) begin
    if (rst) begin
      depth_ready <= 1'b0;
    end else begin
      depth_ready <= run && !accept_config && !waiting_next && !answer_next;
    end
  end

  // CHECKS
  ack_only_when_active: assert property (@(posedge clk) disable iff (rst !== 1'b0) cfg_ack |-> op_active);
  no_packet_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0) transfer |-> !op_active && !answer_valid);

endmodule
