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
