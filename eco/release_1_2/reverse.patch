From the sources of release 1.2 back to those of the release before it: applied
with 'patch -p1' to a copy of rtl/, sim/, tb/, model/ and design.json as they
stand in release 1.2, it gives the earlier release's. Written by
scripts/reverse_patch.sh from commit c8e9adf.

diff --git b/model/ecs_model.sv a/model/ecs_model.sv
index dc1d98d..01ad752 100644
--- b/model/ecs_model.sv
+++ a/model/ecs_model.sv
@@ -16,7 +16,7 @@ package ecs_model_pkg;
   localparam longint BALANCE_LIMIT = 64'sd2147483647;
   localparam longint FAR = 64'sd1 << 60;
   localparam int BLOCK_ID_ADDRESS = 'h0F0;
-  localparam bit [31:0] BLOCK_ID = 32'h0EC5_0102;  // design code, release 1.2
+  localparam bit [31:0] BLOCK_ID = 32'h0EC5_0101;  // design code, release 1.1
 
   // TIMING FROM THE INTERFACE
   localparam int PICK_TO_OUTPUT = 4;
diff --git b/rtl/ecs_config_regs.sv a/rtl/ecs_config_regs.sv
index 5973380..c7800e1 100644
--- b/rtl/ecs_config_regs.sv
+++ a/rtl/ecs_config_regs.sv
@@ -24,7 +24,7 @@ module ecs_config_regs #(
 );
 
   localparam int PE = PROFILE_ENTRIES;
-  localparam logic [31:0] BLOCK_ID = {16'h0EC5, 8'd1, 8'd2};   // design code, release 1.2
+  localparam logic [31:0] BLOCK_ID = {16'h0EC5, 8'd1, 8'd1};   // design code, release 1.1
 
   logic        pending;           // request seen, acked next cycle
   logic        write_now;
