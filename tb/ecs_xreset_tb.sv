// Four-state reset check: no control output of ecs is unknown once reset has acted.
module ecs_xreset_tb;

  logic        clk;
  logic        rst_n;
  logic        depth_valid;
  logic        depth_ready;
  logic [63:0] depth_data;
  logic        req0_valid;
  logic        req0_ready;
  logic [47:0] req0_data;
  logic        req1_valid;
  logic        req1_ready;
  logic [47:0] req1_data;
  logic        crd_valid;
  logic        crd_ready;
  logic [47:0] crd_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int          reset_cycles;
  int          errors;
  int          cycle;
  int          credits;
  bit          checking;

  ecs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .depth_valid (depth_valid),
    .depth_ready (depth_ready),
    .depth_data  (depth_data),
    .req0_valid  (req0_valid),
    .req0_ready  (req0_ready),
    .req0_data   (req0_data),
    .req1_valid  (req1_valid),
    .req1_ready  (req1_ready),
    .req1_data   (req1_data),
    .crd_valid   (crd_valid),
    .crd_ready   (crd_ready),
    .crd_data    (crd_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.533 clk = ~clk;
  end

  // CONTROL OUTPUTS
  // Three cycles after rst_n is first sampled low every pin register and unit
  // reset has acted, so from then on a control output must be 0 or 1.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown({depth_ready, req0_ready, req1_ready, crd_valid})) begin
        errors++;
        if (errors <= 8) $display("XRESET unknown control output at cycle %0d: depth_ready=%b req0_ready=%b req1_ready=%b crd_valid=%b",
                 cycle, depth_ready, req0_ready, req1_ready, crd_valid);
      end
      if (crd_valid === 1'b1 && $isunknown(crd_data)) begin
        errors++;
        if (errors <= 8) $display("XRESET unknown credit data at cycle %0d", cycle);
      end
      if (crd_valid === 1'b1 && crd_ready === 1'b1) begin
        credits++;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == 5000) begin
      $error("XRESET FAIL watchdog after %0d cycles, %0d errors", cycle, errors);
      $finish;
    end
  end

  task automatic configure(input logic [2:0] space, input logic [12:0] address, input logic [31:0] data);
    depth_data  = {2'd1, space, address, 2'b00, 12'h000, data};
    depth_valid = 1'b1;
    do @(posedge clk); while (depth_ready !== 1'b1);
    #0.1;
    depth_valid = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
  endtask

  task automatic request(input int lane, input logic [7:0] queue, input logic [4:0] source, input logic [15:0] bytes);
    if (lane == 0) begin
      req0_data  = {3'b000, source, queue, 16'h0000, bytes};
      req0_valid = 1'b1;
      do @(posedge clk); while (req0_ready !== 1'b1);
      #0.1;
      req0_valid = 1'b0;
    end else begin
      req1_data  = {3'b000, source, queue, 16'h0000, bytes};
      req1_valid = 1'b1;
      do @(posedge clk); while (req1_ready !== 1'b1);
      #0.1;
      req1_valid = 1'b0;
    end
  endtask

  initial begin
    errors      = 0;
    cycle       = 0;
    credits     = 0;
    checking    = 1'b0;
    depth_valid = 1'b0;
    depth_data  = '0;
    req0_valid  = 1'b0;
    req0_data   = '0;
    req1_valid  = 1'b0;
    req1_data   = '0;
    crd_ready   = 1'b1;
    scan_en     = 1'b0;
    scan_in     = '0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 4;
    end

    // RESET AT ITS MINIMUM LENGTH
    rst_n = (reset_cycles > 0) ? 1'b0 : 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    checking = 1'b1;
    repeat ((reset_cycles > 3) ? reset_cycles - 3 : 1) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // INITIAL SWEEP
    repeat (300) @(posedge clk);
    #0.1;
    if (depth_ready !== 1'b1 || req0_ready !== 1'b1 || req1_ready !== 1'b1) begin
      errors++;
      $display("XRESET readies not high 300 cycles after reset");
    end

    // SHORT TRAFFIC
    configure(3'd0, 13'h000, 32'hffff_0400);
    configure(3'd0, 13'h040, 32'h1000_0000);
    configure(3'd1, 13'h100, 32'hffff_1000);
    configure(3'd1, 13'h101, 32'hffff_1000);
    request(0, 8'd0, 5'd3, 16'd2048);
    request(1, 8'd1, 5'd7, 16'd1024);
    repeat (600) @(posedge clk);
    #0.1;
    if (credits == 0) begin
      errors++;
      $display("XRESET no credit came out of the short traffic");
    end

    if (errors == 0) begin
      $display("XRESET PASS %0d credits", credits);
    end else begin
      $error("XRESET FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
