// Two-entry input register of one credit request lane.
module ecs_request_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [47:0] req_data,

  output logic        head_valid,
  output logic [7:0]  head_q,
  output logic [4:0]  head_s,
  output logic [15:0] head_bytes,
  input  logic        head_pop
);

  logic [1:0][4:0]  slot_s;
  logic [1:0][7:0]  slot_q;
  logic [1:0][15:0] slot_bytes;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;

  always_comb begin
    accept     = req_valid && req_ready;
    count_next = count + 2'(accept) - 2'(head_pop);
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      req_ready     <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
      count     <= count_next;
      req_ready <= run && count_next != 2'd2;
    end
  end

  // SLOTS
  // The pins go straight into the slot registers.
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_s[write_pointer]     <= req_data[44:40];
      slot_q[write_pointer]     <= req_data[39:32];
      slot_bytes[write_pointer] <= req_data[15:0];
    end
  end

  always_comb begin
    head_valid = count != '0;
    head_q     = slot_q[read_pointer];
    head_s     = slot_s[read_pointer];
    head_bytes = slot_bytes[read_pointer];
  end

  // CHECKS
  // Checks wait for a known reset, so that four-state runs start quietly.
  pop_when_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    head_pop |-> head_valid);
  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    accept |-> count != 2'd2);

endmodule
