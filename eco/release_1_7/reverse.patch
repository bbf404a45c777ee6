From the sources of release 1.7 back to those of the release before it: applied
with 'patch -p1' to a copy of rtl/, sim/, tb/, model/ and design.json as they
stand in release 1.7, it gives the earlier release's. Written by
scripts/reverse_patch.sh from commit 9933e2b.

diff --git b/rtl/ecs.sv a/rtl/ecs.sv
index 7c85fd4..45a8f47 100644
--- b/rtl/ecs.sv
+++ a/rtl/ecs.sv
@@ -186,7 +186,6 @@ module ecs #(
   ) u_shaper (
     .clk           (clk),
     .rst           (rst_shaper),
-    .scan_en       (scan_en),
     .stop          (stop),
     .band          (band),
     .queue_profile (queue_profile),
@@ -240,7 +239,6 @@ module ecs #(
     ) u_source_rr (
       .clk           (clk),
       .rst           (rst_src[h]),
-      .scan_en       (scan_en),
       .pick_valid    (pick_valid),
       .pick_q        (pick_q),
       .weight        (weight),
diff --git b/rtl/ecs_balance_bank.sv a/rtl/ecs_balance_bank.sv
index fd8c35a..ebc0b21 100644
--- b/rtl/ecs_balance_bank.sv
+++ a/rtl/ecs_balance_bank.sv
@@ -311,13 +311,12 @@ module ecs_balance_bank #(
   end
 
   ecs_sram_sp u_memory (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .ce      (memory_ce),
-    .we      (memory_we),
-    .addr    (memory_addr),
-    .wdata   (memory_wdata),
-    .rdata   (memory_rdata)
+    .clk   (clk),
+    .ce    (memory_ce),
+    .we    (memory_we),
+    .addr  (memory_addr),
+    .wdata (memory_wdata),
+    .rdata (memory_rdata)
   );
 
   // CONTROL
diff --git b/rtl/ecs_class_refill.sv a/rtl/ecs_class_refill.sv
index 46a36e0..39aa529 100644
--- b/rtl/ecs_class_refill.sv
+++ a/rtl/ecs_class_refill.sv
@@ -4,7 +4,6 @@ module ecs_class_refill #(
 ) (
   input  logic                             clk,
   input  logic                             rst,
-  input  logic                             scan_en,
 
   input  logic [127:0]                     stop,
   input  logic [127:0][3:0]                band,
@@ -275,7 +274,6 @@ module ecs_class_refill #(
   // MACRO
   ecs_sram_rf u_macro (
     .clk        (clk),
-    .scan_en    (scan_en),
     .read_en    (reading),
     .read_addr  (address),
     .read_data  (read_data),
diff --git b/rtl/ecs_shaper.sv a/rtl/ecs_shaper.sv
index 398f289..d4e6f08 100644
--- b/rtl/ecs_shaper.sv
+++ a/rtl/ecs_shaper.sv
@@ -4,7 +4,6 @@ module ecs_shaper #(
 ) (
   input  logic                             clk,
   input  logic                             rst,
-  input  logic                             scan_en,
 
   input  logic [255:0]                     stop,
   input  logic [255:0][3:0]                band,
@@ -275,7 +274,6 @@ module ecs_shaper #(
     ) u_class_refill (
       .clk           (clk),
       .rst           (rst),
-      .scan_en       (scan_en),
       .stop          (stop[128 * k +: 128]),
       .band          (band[128 * k +: 128]),
       .queue_profile (queue_profile[128 * k +: 128]),
diff --git b/rtl/ecs_source_rr.sv a/rtl/ecs_source_rr.sv
index 6ef140a..2ce45d9 100644
--- b/rtl/ecs_source_rr.sv
+++ a/rtl/ecs_source_rr.sv
@@ -4,7 +4,6 @@ module ecs_source_rr #(
 ) (
   input  logic              clk,
   input  logic              rst,
-  input  logic              scan_en,
 
   input  logic              pick_valid,
   input  logic [7:0]        pick_q,
@@ -348,7 +347,6 @@ module ecs_source_rr #(
 
   ecs_sram_rf u_demand (
     .clk        (clk),
-    .scan_en    (scan_en),
     .read_en    (read_en),
     .read_addr  (read_addr),
     .read_data  (read_data),
diff --git b/rtl/ecs_sram_rf.sv a/rtl/ecs_sram_rf.sv
index 0ff2bc0..3a0ba43 100644
--- b/rtl/ecs_sram_rf.sv
+++ a/rtl/ecs_sram_rf.sv
@@ -1,7 +1,6 @@
-// One-read one-write 128x64 register file with a bit write mask, each port clocked only in its access cycles.
+// One-read one-write 128x64 register file with a bit write mask.
 module ecs_sram_rf (
   input  logic        clk,
-  input  logic        scan_en,
   input  logic        read_en,
   input  logic [6:0]  read_addr,
   output logic [63:0] read_data,
@@ -11,31 +10,12 @@ module ecs_sram_rf (
   input  logic [63:0] write_mask
 );
 
-  // Each clock pin takes the same energy on every edge whatever its
-  // port's enable, so each port's clock stops outside its own accesses.
-  logic read_clk;
-  logic write_clk;
-
-  ecs_clock_gate u_read_gate (
-    .clk       (clk),
-    .enable    (read_en),
-    .scan_en   (scan_en),
-    .gated_clk (read_clk)
-  );
-
-  ecs_clock_gate u_write_gate (
-    .clk       (clk),
-    .enable    (write_en),
-    .scan_en   (scan_en),
-    .gated_clk (write_clk)
-  );
-
   fakeregfile_128x64 u_macro (
-    .rclk      (read_clk),
+    .rclk      (clk),
     .ren_in    (read_en),
     .raddr_in  (read_addr),
     .rdata_out (read_data),
-    .wclk      (write_clk),
+    .wclk      (clk),
     .wen_in    (write_en),
     .waddr_in  (write_addr),
     .wdata_in  (write_data),
diff --git b/rtl/ecs_sram_sp.sv a/rtl/ecs_sram_sp.sv
index 49c5e57..ffaeee5 100644
--- b/rtl/ecs_sram_sp.sv
+++ a/rtl/ecs_sram_sp.sv
@@ -1,7 +1,6 @@
-// Single-port 256x64 balance memory, clocked only in its access cycles.
+// Single-port 256x64 balance memory.
 module ecs_sram_sp (
   input  logic        clk,
-  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -9,19 +8,8 @@ module ecs_sram_sp (
   output logic [63:0] rdata
 );
 
-  // The macro's clock pin takes the same energy on every edge whatever
-  // its enable, so the clock itself stops outside the access cycles.
-  logic macro_clk;
-
-  ecs_clock_gate u_clock_gate (
-    .clk       (clk),
-    .enable    (ce),
-    .scan_en   (scan_en),
-    .gated_clk (macro_clk)
-  );
-
   fakeram_256x64 u_macro (
-    .clk     (macro_clk),
+    .clk     (clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff --git b/tb/README.rst a/tb/README.rst
index 4068cf2..a7d8bb3 100644
--- b/tb/README.rst
+++ a/tb/README.rst
@@ -439,46 +439,6 @@ writes a module for every LVT and SLVT cell of the netlist around its RVT
 twin, which has the same function. ``make scan-shift`` runs the final
 netlist, and ``SCAN_NETLIST`` selects another, such as the placed one.
 
-Gate-level activity
--------------------
-
-The power figures and the SRAM clock check run the final netlist in
-Verilator without delays. ``scripts/gate_bench.py`` writes a model of every
-cell of the netlist from its function in the slow Liberty (the kit's own
-models rely on timing checks that Verilator does not run), and the memories
-use their models in ``sim/``. Only the netlist is traced, and the activity
-file (SAIF) is read by the power script. Three runs are used:
-
-========= ======================= =================================================
-Run       Bench                   Activity
-========= ======================= =================================================
-workload  ``ecs_tb``, seed 1      the whole run, as sign-off takes it
-half      ``ecs_power_tb``        6,000 cycles at half a credit per cycle
-idle      ``ecs_power_tb``        6,000 cycles without a packet or request
-========= ======================= =================================================
-
-``ecs_gate_tb``, written for each netlist, holds ``ecs_tb`` and one
-``ecs_sram_clock_monitor`` on each memory port, bound to the pins of the
-macro instance. A cycle runs from one falling edge of ``clk`` to the next.
-The monitor counts the cycles whose rising edge sees the port's enable high
-(``ce_in``, ``ren_in`` or ``wen_in``), the rising edges at the macro's clock
-pin, the edges in cycles with the enable low and the enabled cycles without
-an edge, and prints them at the end of the run.
-
-``ecs_power_tb`` is written from the interface specification alone. After
-reset it waits for every ready, sets profile entry 0 to a scale of 16, gives
-ports 0 to 3 and 16 to 19 a rate of 512 (32 bytes a cycle) and a bucket of
-4096 bytes, and gives classes 0 to 3 of those ports a base rate of 8192
-bytes a refill and full tokens. The eight port rates add up to half a
-credit per cycle. With ``+load=half`` two sources of each of the 32 queues
-are topped up with 32 KB requests whenever their balance falls below 16 KB,
-and the window starts 2,000 cycles later. With ``+load=idle`` nothing more
-is sent, and the window starts 200 cycles after the last write. Every
-credit must go to a queue and source that was sent a request. The half-load
-window must give 0.45 to 0.55 credits per cycle (it prints ``FIGURE
-credits_per_cycle_half``), and the idle window must see no transfer on any
-port. A run ends with ``POWER BENCH PASS`` or ``POWER BENCH FAIL``.
-
 Mutants
 -------
 
diff --git b/tb/ecs_power_tb.sv a/tb/ecs_power_tb.sv
deleted file mode 100644
index d632e52..0000000
--- b/tb/ecs_power_tb.sv
+++ /dev/null
@@ -1,233 +0,0 @@
-// Idle and half-load stimulus for the activity of power estimates.
-`timescale 1ns/1ps
-
-module ecs_power_tb;
-
-  // CLOCK AND PORTS
-  real period_ns = 1.066667;
-
-  logic        clk = 1'b0;
-  logic        rst_n = 1'b0;
-  logic        depth_valid = 1'b0;
-  logic        depth_ready;
-  logic [63:0] depth_data = 64'd0;
-  logic        req0_valid = 1'b0;
-  logic        req0_ready;
-  logic [47:0] req0_data = 48'd0;
-  logic        req1_valid = 1'b0;
-  logic        req1_ready;
-  logic [47:0] req1_data = 48'd0;
-  logic        crd_valid;
-  logic        crd_ready = 1'b1;
-  logic [47:0] crd_data;
-  logic        scan_en = 1'b0;
-  logic [15:0] scan_in = 16'd0;
-  logic [15:0] scan_out;
-
-  ecs dut (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .depth_valid (depth_valid),
-    .depth_ready (depth_ready),
-    .depth_data  (depth_data),
-    .req0_valid  (req0_valid),
-    .req0_ready  (req0_ready),
-    .req0_data   (req0_data),
-    .req1_valid  (req1_valid),
-    .req1_ready  (req1_ready),
-    .req1_data   (req1_data),
-    .crd_valid   (crd_valid),
-    .crd_ready   (crd_ready),
-    .crd_data    (crd_data),
-    .scan_en     (scan_en),
-    .scan_in     (scan_in),
-    .scan_out    (scan_out)
-  );
-
-  initial begin
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.066667;
-    forever #(period_ns / 2.0) clk = ~clk;
-  end
-
-  // SETTINGS
-  // Eight ports, four in each half, at 512 (32 bytes a cycle) give half a
-  // credit per cycle over the block. Four classes of each port are kept
-  // backlogged by two sources each, so that the port rate alone sets the pace.
-  localparam int PORTS [8] = '{0, 1, 2, 3, 16, 17, 18, 19};
-  localparam int CLASSES = 4;
-  localparam int SOURCES_USED = 2;
-  localparam int QUEUE_COUNT = 8 * CLASSES;
-  localparam logic [15:0] PORT_RATE = 16'd512;
-  localparam logic [15:0] PORT_DEPTH = 16'd4096;
-  localparam int REQUEST_BYTES = 32768;
-  localparam int REFILL_BELOW = 16384;
-
-  string  load = "half";
-  longint window = 6000;
-  string  saif_file;
-  longint cycle = 0;
-  int     errors = 0;
-
-  always @(posedge clk) cycle <= cycle + 1;
-
-  // TRANSFERS
-  // Taken at the rising edge, before the registered readies move on
-  longint credits = 0;
-  longint answers = 0;
-  longint requests = 0;
-  longint packets = 0;
-  longint credited [QUEUE_COUNT * SOURCES_USED];
-  longint requested [QUEUE_COUNT * SOURCES_USED];
-  bit     req_taken [2] = '{0, 0};
-  bit     depth_taken = 0;
-
-  function automatic int slot_of(int queue, int source);
-    for (int index = 0; index < QUEUE_COUNT; index++)
-      if (PORTS[index / CLASSES] * 8 + index % CLASSES == queue) return index * SOURCES_USED + source;
-    return -1;
-  endfunction
-
-  int slot;
-
-  always @(posedge clk) begin
-    req_taken[0] <= req0_valid && req0_ready;
-    req_taken[1] <= req1_valid && req1_ready;
-    depth_taken <= depth_valid && depth_ready;
-    if (rst_n && crd_valid && crd_ready) begin
-      if (crd_data[47]) begin
-        answers += 1;
-      end else begin
-        slot = slot_of(crd_data[39:32], crd_data[44:40]);
-        credits += 1;
-        if (slot < 0 || crd_data[44:40] >= SOURCES_USED) begin
-          errors += 1;
-          $display("ERROR cycle %0d credit for queue %0d source %0d, which has no demand", cycle, crd_data[39:32], crd_data[44:40]);
-        end else begin
-          credited[slot] += 1;
-        end
-      end
-    end
-    requests += (req0_valid && req0_ready) + (req1_valid && req1_ready);
-    packets += depth_valid && depth_ready;
-  end
-
-  // DRIVERS
-  // Inputs change at the falling edge only.
-  task automatic write_config(input logic [2:0] space, input logic [12:0] address, input logic [31:0] data);
-    @(negedge clk);
-    depth_valid = 1'b1;
-    depth_data = {2'd1, space, address, 2'd0, 12'd0, data};
-    do @(negedge clk); while (!depth_taken);
-    depth_valid = 1'b0;
-  endtask
-
-  task automatic configure();
-    write_config(3'd0, 13'h040, 32'h1000_0000);        // profile 0, band 0: scale 16/16
-    foreach (PORTS[index]) write_config(3'd0, 13'h000 + PORTS[index], {PORT_DEPTH, PORT_RATE});
-    for (int index = 0; index < QUEUE_COUNT; index++) begin
-      int queue = PORTS[index / CLASSES] * 8 + index % CLASSES;
-      write_config(3'd1, 13'h100 + queue, {16'hffff, 16'h2000});  // depth, base rate a refill
-      write_config(3'd1, 13'h000 + queue, 32'h0000_ffff);         // tokens
-    end
-  endtask
-
-  // Each lane serves half of the request slots, topping up a balance that
-  // has fallen below its mark.
-  bit     feeding = 0;
-  int     next_slot [2] = '{0, 1};
-  int     offer_slot;
-  int     offer_queue;
-  logic [47:0] offer_word;
-
-  always @(negedge clk) begin
-    if (req_taken[0]) req0_valid = 1'b0;
-    if (req_taken[1]) req1_valid = 1'b0;
-    for (int lane = 0; lane < 2; lane++) begin
-      if (feeding && !(lane == 0 ? req0_valid : req1_valid)) begin
-        for (int step = 0; step < QUEUE_COUNT * SOURCES_USED / 2; step++) begin
-          offer_slot = next_slot[lane];
-          next_slot[lane] = (offer_slot + 2) % (QUEUE_COUNT * SOURCES_USED);
-          if (requested[offer_slot] - 512 * credited[offer_slot] < REFILL_BELOW) begin
-            offer_queue = PORTS[offer_slot / SOURCES_USED / CLASSES] * 8 + (offer_slot / SOURCES_USED) % CLASSES;
-            offer_word = {3'd0, 5'(offer_slot % SOURCES_USED), 8'(offer_queue), 16'd0, 16'(REQUEST_BYTES)};
-            requested[offer_slot] += REQUEST_BYTES;
-            if (lane == 0) begin
-              req0_data = offer_word;
-              req0_valid = 1'b1;
-            end else begin
-              req1_data = offer_word;
-              req1_valid = 1'b1;
-            end
-            break;
-          end
-        end
-      end
-    end
-  end
-
-  // RUN
-  initial begin
-    longint start_credits, start_requests, start_packets, start_answers;
-    real    rate;
-    void'($value$plusargs("load=%s", load));
-    void'($value$plusargs("window=%d", window));
-    foreach (credited[slot]) begin
-      credited[slot] = 0;
-      requested[slot] = 0;
-    end
-    $display("power bench: load %s, window %0d cycles, period %f ns", load, window, period_ns);
-
-    repeat (8) @(negedge clk);
-    rst_n = 1'b1;
-    do @(negedge clk); while (!(depth_ready && req0_ready && req1_ready));
-    $display("power bench: readies high in cycle %0d", cycle);
-    configure();
-
-    if (load == "half") begin
-      feeding = 1;
-      repeat (2000) @(negedge clk);
-    end else if (load == "idle") begin
-      repeat (200) @(negedge clk);
-    end else begin
-      $display("ERROR unknown load %s", load);
-      $finish;
-    end
-
-    // The activity covers the window alone.
-    if ($value$plusargs("saif=%s", saif_file)) begin
-      $dumpfile(saif_file);
-      $dumpvars(0, dut);
-    end
-    start_credits = credits;
-    start_requests = requests;
-    start_packets = packets;
-    start_answers = answers;
-    $timeformat(-12, 0, " ps", 0);
-    $display("power bench: window from cycle %0d, %t", cycle, $realtime);
-    repeat (window) @(negedge clk);
-
-    rate = real'(credits - start_credits) / real'(window);
-    $display("power bench: %0d credits, %0d requests, %0d depth packets, %0d read answers in the window",
-             credits - start_credits, requests - start_requests, packets - start_packets, answers - start_answers);
-    $display("FIGURE credits_per_cycle_%s %.4f", load, rate);
-    if (load == "half" && (rate < 0.45 || rate > 0.55)) begin
-      errors += 1;
-      $display("ERROR the half load gave %.4f credits per cycle", rate);
-    end
-    if (load == "idle" && (credits + requests + packets + answers - start_credits - start_requests - start_packets - start_answers) != 0) begin
-      errors += 1;
-      $display("ERROR the idle window saw transfers");
-    end
-    if (errors == 0) $display("POWER BENCH PASS");
-    else $display("POWER BENCH FAIL");
-    $finish;
-  end
-
-  initial begin
-    #(period_ns * 200000);
-    $display("ERROR watchdog");
-    $display("POWER BENCH FAIL");
-    $finish;
-  end
-
-endmodule
diff --git b/tb/ecs_sram_clock_monitor.sv a/tb/ecs_sram_clock_monitor.sv
deleted file mode 100644
index bf6f1c2..0000000
--- b/tb/ecs_sram_clock_monitor.sv
+++ /dev/null
@@ -1,47 +0,0 @@
-// Clock edges and access cycles of one memory port in a gate-level run.
-module ecs_sram_clock_monitor #(
-  parameter string NAME = "",
-  parameter string PORT = ""
-) (
-  input wire clk,
-  input wire enable,
-  input wire macro_clock
-);
-
-  longint cycles = 0;
-  longint enabled = 0;
-  longint edges = 0;
-  longint stray = 0;     // edges in cycles with the enable low
-  longint missing = 0;   // cycles with the enable high and no edge
-  longint doubled = 0;   // cycles with more than one edge
-
-  bit     sampled = 0;
-  bit     enable_at_edge = 0;
-  int     window_edges = 0;
-
-  // The bench changes its inputs at the falling edge, so a cycle runs from
-  // one falling edge of clk to the next and holds one rising edge. The enable
-  // is taken at that edge, before the flops update.
-  always @(posedge clk) enable_at_edge <= enable;
-
-  always @(posedge macro_clock) begin
-    edges += 1;
-    window_edges += 1;
-  end
-
-  always @(negedge clk) begin
-    if (sampled) begin
-      cycles += 1;
-      enabled += enable_at_edge;
-      if (window_edges > 1) doubled += 1;
-      if (window_edges > 0 && !enable_at_edge) stray += 1;
-      if (window_edges == 0 && enable_at_edge) missing += 1;
-    end
-    sampled = 1;
-    window_edges = 0;
-  end
-
-  final $display("SRAM CLOCK %s %s cycles %0d enabled %0d edges %0d stray %0d missing %0d doubled %0d",
-                 NAME, PORT, cycles, enabled, edges, stray, missing, doubled);
-
-endmodule
