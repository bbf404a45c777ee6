// Idle and half-load stimulus for the activity of power estimates.
`timescale 1ns/1ps

module ecs_power_tb;

  // CLOCK AND PORTS
  real period_ns = 1.066667;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        depth_valid = 1'b0;
  logic        depth_ready;
  logic [63:0] depth_data = 64'd0;
  logic        req0_valid = 1'b0;
  logic        req0_ready;
  logic [47:0] req0_data = 48'd0;
  logic        req1_valid = 1'b0;
  logic        req1_ready;
  logic [47:0] req1_data = 48'd0;
  logic        crd_valid;
  logic        crd_ready = 1'b1;
  logic [47:0] crd_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.066667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SETTINGS
  // Eight ports, four in each half, at 512 (32 bytes a cycle) give half a
  // credit per cycle over the block. Four classes of each port are kept
  // backlogged by two sources each, so that the port rate alone sets the pace.
  localparam int PORTS [8] = '{0, 1, 2, 3, 16, 17, 18, 19};
  localparam int CLASSES = 4;
  localparam int SOURCES_USED = 2;
  localparam int QUEUE_COUNT = 8 * CLASSES;
  localparam logic [15:0] PORT_RATE = 16'd512;
  localparam logic [15:0] PORT_DEPTH = 16'd4096;
  localparam int REQUEST_BYTES = 32768;
  localparam int REFILL_BELOW = 16384;

  string  load = "half";
  longint window = 6000;
  string  saif_file;
  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // TRANSFERS
  // Taken at the rising edge, before the registered readies move on
  longint credits = 0;
  longint answers = 0;
  longint requests = 0;
  longint packets = 0;
  longint credited [QUEUE_COUNT * SOURCES_USED];
  longint requested [QUEUE_COUNT * SOURCES_USED];
  bit     req_taken [2] = '{0, 0};
  bit     depth_taken = 0;

  function automatic int slot_of(int queue, int source);
    for (int index = 0; index < QUEUE_COUNT; index++)
      if (PORTS[index / CLASSES] * 8 + index % CLASSES == queue) return index * SOURCES_USED + source;
    return -1;
  endfunction

  int slot;

  always @(posedge clk) begin
    req_taken[0] <= req0_valid && req0_ready;
    req_taken[1] <= req1_valid && req1_ready;
    depth_taken <= depth_valid && depth_ready;
    if (rst_n && crd_valid && crd_ready) begin
      if (crd_data[47]) begin
        answers += 1;
      end else begin
        slot = slot_of(crd_data[39:32], crd_data[44:40]);
        credits += 1;
        if (slot < 0 || crd_data[44:40] >= SOURCES_USED) begin
          errors += 1;
          $display("ERROR cycle %0d credit for queue %0d source %0d, which has no demand", cycle, crd_data[39:32], crd_data[44:40]);
        end else begin
          credited[slot] += 1;
        end
      end
    end
    requests += (req0_valid && req0_ready) + (req1_valid && req1_ready);
    packets += depth_valid && depth_ready;
  end

  // DRIVERS
  // Inputs change at the falling edge only.
  task automatic write_config(input logic [2:0] space, input logic [12:0] address, input logic [31:0] data);
    @(negedge clk);
    depth_valid = 1'b1;
    depth_data = {2'd1, space, address, 2'd0, 12'd0, data};
    do @(negedge clk); while (!depth_taken);
    depth_valid = 1'b0;
  endtask

  task automatic configure();
    write_config(3'd0, 13'h040, 32'h1000_0000);        // profile 0, band 0: scale 16/16
    foreach (PORTS[index]) write_config(3'd0, 13'h000 + PORTS[index], {PORT_DEPTH, PORT_RATE});
    for (int index = 0; index < QUEUE_COUNT; index++) begin
      int queue = PORTS[index / CLASSES] * 8 + index % CLASSES;
      write_config(3'd1, 13'h100 + queue, {16'hffff, 16'h2000});  // depth, base rate a refill
      write_config(3'd1, 13'h000 + queue, 32'h0000_ffff);         // tokens
    end
  endtask

  // Each lane serves half of the request slots, topping up a balance that
  // has fallen below its mark.
  bit     feeding = 0;
  int     next_slot [2] = '{0, 1};
  int     offer_slot;
  int     offer_queue;
  logic [47:0] offer_word;

  always @(negedge clk) begin
    if (req_taken[0]) req0_valid = 1'b0;
    if (req_taken[1]) req1_valid = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (feeding && !(lane == 0 ? req0_valid : req1_valid)) begin
        for (int step = 0; step < QUEUE_COUNT * SOURCES_USED / 2; step++) begin
          offer_slot = next_slot[lane];
          next_slot[lane] = (offer_slot + 2) % (QUEUE_COUNT * SOURCES_USED);
          if (requested[offer_slot] - 512 * credited[offer_slot] < REFILL_BELOW) begin
            offer_queue = PORTS[offer_slot / SOURCES_USED / CLASSES] * 8 + (offer_slot / SOURCES_USED) % CLASSES;
            offer_word = {3'd0, 5'(offer_slot % SOURCES_USED), 8'(offer_queue), 16'd0, 16'(REQUEST_BYTES)};
            requested[offer_slot] += REQUEST_BYTES;
            if (lane == 0) begin
              req0_data = offer_word;
              req0_valid = 1'b1;
            end else begin
              req1_data = offer_word;
              req1_valid = 1'b1;
            end
            break;
          end
        end
      end
    end
  end

  // RUN
  initial begin
    longint start_credits, start_requests, start_packets, start_answers;
    real    rate;
    void'($value$plusargs("load=%s", load));
    void'($value$plusargs("window=%d", window));
    foreach (credited[slot]) begin
      credited[slot] = 0;
      requested[slot] = 0;
    end
    $display("power bench: load %s, window %0d cycles, period %f ns", load, window, period_ns);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    do @(negedge clk); while (!(depth_ready && req0_ready && req1_ready));
    $display("power bench: readies high in cycle %0d", cycle);
    configure();

    if (load == "half") begin
      feeding = 1;
      repeat (2000) @(negedge clk);
    end else if (load == "idle") begin
      repeat (200) @(negedge clk);
    end else begin
      $display("ERROR unknown load %s", load);
      $finish;
    end

    // The activity covers the window alone.
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, dut);
    end
    start_credits = credits;
    start_requests = requests;
    start_packets = packets;
    start_answers = answers;
    $timeformat(-12, 0, " ps", 0);
    $display("power bench: window from cycle %0d, %t", cycle, $realtime);
    repeat (window) @(negedge clk);

    rate = real'(credits - start_credits) / real'(window);
    $display("power bench: %0d credits, %0d requests, %0d depth packets, %0d read answers in the window",
             credits - start_credits, requests - start_requests, packets - start_packets, answers - start_answers);
    $display("FIGURE credits_per_cycle_%s %.4f", load, rate);
    if (load == "half" && (rate < 0.45 || rate > 0.55)) begin
      errors += 1;
      $display("ERROR the half load gave %.4f credits per cycle", rate);
    end
    if (load == "idle" && (credits + requests + packets + answers - start_credits - start_requests - start_packets - start_answers) != 0) begin
      errors += 1;
      $display("ERROR the idle window saw transfers");
    end
    if (errors == 0) $display("POWER BENCH PASS");
    else $display("POWER BENCH FAIL");
    $finish;
  end

  initial begin
    #(period_ns * 200000);
    $display("ERROR watchdog");
    $display("POWER BENCH FAIL");
    $finish;
  end

endmodule
