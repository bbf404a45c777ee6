// Round-robin port pick over the ports in the order {port[3:0], port[4]}.
module ecs_shaper_port_pick (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] port_any,
  input  logic [31:0] port_skip,
  input  logic [1:0]  hold_pick,
  input  logic        allow,
  output logic        pick_valid,
  output logic [4:0]  pick_port,
  output logic [31:0] pick_onehot
);

  // Position i holds port {i[0], i[4:1]}, so neighbouring positions belong to
  // opposite halves.
  function automatic logic [4:0] port_of(int position);
    return 5'((position % 2) * 16 + position / 2);
  endfunction

  // REQUESTS BY POSITION
  logic [31:0] request;
  logic [4:0]  pointer;    // position of the last grant
  logic [31:0] above;
  logic [31:0] pool;
  logic [31:0] grant;
  logic [4:0]  position;
  logic [31:0] onehot;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      request[i] = allow && port_any[port_of(i)] && !port_skip[port_of(i)] && !hold_pick[i % 2];
      above[i]   = request[i] && 5'(i) > pointer;
    end
  end

  // LOWEST REQUEST AFTER THE POINTER
  assign pool  = above != '0 ? above : request;
  assign grant = pool & (~pool + 32'd1);

  always_comb begin
    position = '0;
    onehot   = '0;
    for (int i = 0; i < 32; i++) begin
      if (grant[i]) begin
        position = position | 5'(i);
      end
      onehot[port_of(i)] = grant[i];
    end
  end

  // P1 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid  <= 1'b0;
      pick_onehot <= '0;
      pointer     <= 5'd31;
    end else begin
      pick_valid  <= request != '0;
      pick_onehot <= onehot;
      if (request != '0) begin
        pointer <= position;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_port <= port_of(int'(position));
  end

  grant_onehot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(grant) && (grant != '0) == (request != '0));

endmodule
