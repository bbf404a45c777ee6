// Credit output queue, read answer entry and the crd register.
module ecs_credit_out (
  input  logic            clk,
  input  logic            rst,
  input  logic            run,

  input  logic [1:0]      credit_valid,
  input  logic [1:0][7:0] credit_q,
  input  logic [1:0][4:0] credit_s,

  input  logic            answer_valid,
  input  logic [47:0]     answer_data,
  output logic            answer_ready,

  output logic            slot_release,

  output logic            crd_valid,
  input  logic            crd_ready,
  output logic [47:0]     crd_data
);

  localparam int ENTRIES = 7;

  logic                     answer_held;       // answer entry in use
  logic [46:0]              answer_entry;
  logic                     answer_take;
  logic                     answer_next;
  logic [ENTRIES-1:0][12:0] entry;
  logic [2:0]               head;
  logic [2:0]               tail;
  logic [2:0]               count;
  logic                     queue_any;
  logic                     queue_full;
  logic [12:0]              head_entry;

  // INCOMING CREDIT
  // The halves drive these from their P5 logic before any register, so only
  // a short select lies between them and the flops.
  logic        incoming_valid;
  logic [12:0] incoming;          // {source, queue}

  always_comb begin
    incoming_valid = credit_valid[0] || credit_valid[1];
    incoming       = credit_valid[1] ? {credit_s[1], credit_q[1]} : {credit_s[0], credit_q[0]};
  end

  // OUTPUT SELECT
  // The answer entry goes first, then the queue head, and a credit that finds
  // the queue empty goes straight into the register.
  logic free;
  logic load_answer;
  logic load_head;
  logic load_incoming;
  logic push;
  logic pop;

  always_comb begin
    queue_any     = count != 3'd0;
    queue_full    = count == 3'(ENTRIES);
    free          = !crd_valid || crd_ready;
    load_answer   = free && answer_held;
    load_head     = free && !answer_held && queue_any;
    load_incoming = free && !answer_held && !queue_any && incoming_valid;
    push          = incoming_valid && !load_incoming;
    pop           = load_head;
    answer_take   = answer_valid && answer_ready;
    answer_next   = (answer_held && !load_answer) || answer_take;
  end

  // ANSWER ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_held  <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      answer_held  <= answer_next;
      answer_ready <= !answer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_take) begin
      answer_entry <= answer_data[46:0];
    end
  end

  // QUEUE STORAGE
  // Unless the queue is full, the tail entry is free, so it takes the
  // incoming lane in every cycle, valid or not, and only a push moves the
  // tail past it. This keeps the late credit_valid off the entry enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (tail == 3'(i) && !queue_full) begin
        entry[i] <= incoming;
      end
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= (tail == 3'(ENTRIES - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= (head == 3'(ENTRIES - 1)) ? 3'd0 : head + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // CRD REGISTER
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      crd_valid <= 1'b0;
    end else if (free) begin
      crd_valid <= answer_held || queue_any || incoming_valid;
    end
  end

  // The next message is chosen without crd_ready, which then only enables
  // the register. The data is loaded when nothing is offered as well, which
  // is harmless because crd_valid is low then.
  logic [47:0] next_message;

  always_comb begin
    head_entry = entry[0];
    for (int i = 1; i < ENTRIES; i++) begin
      if (head == 3'(i)) begin
        head_entry = entry[i];
      end
    end
  end

  always_comb begin
    if (answer_held) begin
      next_message = {1'b1, answer_entry};
    end else if (queue_any) begin
      next_message = {3'b000, head_entry, 32'd0};
    end else begin
      next_message = {3'b000, incoming, 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (free) begin
      crd_data <= next_message;
    end
  end

  // SLOT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= crd_valid && crd_ready && !crd_data[47];
    end
  end

  // CHECKS
  one_credit_per_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(credit_valid[0] && credit_valid[1]));
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> !queue_full);

endmodule
