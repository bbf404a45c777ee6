From the sources of release 1.3 back to those of the release before it: applied
with 'patch -p1' to a copy of rtl/, sim/, tb/, model/ and design.json as they
stand in release 1.3, it gives the earlier release's. Written by
scripts/reverse_patch.sh from commit b4e3661.

diff --git b/model/ecs_model.sv a/model/ecs_model.sv
index a7c656d..dc1d98d 100644
--- b/model/ecs_model.sv
+++ a/model/ecs_model.sv
@@ -16,8 +16,7 @@ package ecs_model_pkg;
   localparam longint BALANCE_LIMIT = 64'sd2147483647;
   localparam longint FAR = 64'sd1 << 60;
   localparam int BLOCK_ID_ADDRESS = 'h0F0;
-  localparam bit [31:0] BLOCK_ID = 32'h0EC5_0103;  // design code, release 1.3
-  localparam int STATUS_ADDRESS = 'h0F4;          // configuration status, bit 0
+  localparam bit [31:0] BLOCK_ID = 32'h0EC5_0102;  // design code, release 1.2
 
   // TIMING FROM THE INTERFACE
   localparam int PICK_TO_OUTPUT = 4;
@@ -28,14 +27,8 @@ package ecs_model_pkg;
 
   // BENCH MARGINS
   // A request raises its demand bit some cycles after it is accepted. Sources
-  // that turned positive within SET_SETTLE cycles may or may not be seen by a
-  // pick. A phase may raise the margin in the model's set_settle (see tb/README.rst).
+  // that turned positive within SET_SETTLE cycles may or may not be seen by a pick.
   localparam int SET_SETTLE = 128;
-  // The interface bounds the wait from a request to the pick that sees it
-  // when all 128 queues of one half start together (paragraph "Port rates").
-  // The phases that make that start check the round-robin with this margin
-  // and every queue's first pick against it.
-  localparam int FRESH_WAIT = 640;
   localparam int QUIET_REQUEST = 128;
   localparam int QUIET_CREDIT = 64;
   localparam int READ_SETTLE = 40;
@@ -83,7 +76,6 @@ package ecs_model_pkg;
     longint origin;
 
     // REGISTERS
-    bit        config_status;
     bit [31:0] port_reg [PORTS];
     bit [31:0] weight_reg [4];
     bit [31:0] profile_reg [PROFILE_ENTRIES];
@@ -152,22 +144,6 @@ package ecs_model_pkg;
     int     out_source [QUEUES][HISTORY];
     int     out_head [QUEUES];
 
-    // ROUND-ROBIN MARGIN
-    // set_settle is the margin that the round-robin check uses. settle_needed
-    // is the smallest margin that each credit checked so far would have
-    // passed with, kept as the largest over credits since settle_clear().
-    int     set_settle;
-    longint settle_needed;
-    longint settle_needed_at;
-    int     settle_needed_queue;
-
-    // FIRST PICKS
-    // The cycle of each queue's first request since first_clear(), and the
-    // earliest cycle in which the queue's first credit after it can have been
-    // picked.
-    longint first_request [QUEUES];
-    longint first_pick [QUEUES];
-
     // OUTPUT DELAY
     int     backlog;
     longint last_empty;
@@ -186,25 +162,9 @@ package ecs_model_pkg;
       requests = 0;
       reports = 0;
       for (int i = 0; i < QUEUES*SOURCES; i++) touched[i] = 0;
-      set_settle = SET_SETTLE;
-      settle_clear();
-      first_clear();
       reset(0);
     endfunction
 
-    function void first_clear();
-      for (int q = 0; q < QUEUES; q++) begin
-        first_request[q] = -1;
-        first_pick[q] = -1;
-      end
-    endfunction
-
-    function void settle_clear();
-      settle_needed = 0;
-      settle_needed_at = -1;
-      settle_needed_queue = -1;
-    endfunction
-
     // ERRORS
     function void fail(string message);
       errors++;
@@ -217,7 +177,6 @@ package ecs_model_pkg;
     function void reset(longint cycle);
       now = cycle;
       origin = cycle + 1;
-      config_status = 0;
       for (int i = 0; i < PORTS; i++) begin
         port_reg[i] = 0;
         port_old[i] = 0;
@@ -505,7 +464,6 @@ package ecs_model_pkg;
       balance[index] = sum;
       last_request[index] = cycle;
       touched[index] = 1;
-      if (first_request[q] < 0) first_request[q] = cycle;
     endfunction
 
     // DEPTH CHANNEL
@@ -556,28 +514,7 @@ package ecs_model_pkg;
       update_rate(q);
     endfunction
 
-    // Whether a write to this place changes a register (interface, register
-    // 0x0F4). 0x0F0 is listed for reads only, and 0x0F4 is handled apart.
-    function bit write_listed(bit [2:0] space, bit [12:0] address);
-      case (space)
-        3'd0: return (address < 13'h024)
-                     || (address >= 13'h040 && address < 13'(13'h040 + PROFILE_ENTRIES))
-                     || (address >= 13'h080 && address < 13'h084)
-                     || (address >= 13'h0A0 && address < 13'h0B0);
-        3'd1: return address[12:9] == 0;
-        3'd4: return address[12:8] == 0;
-        default: return 0;
-      endcase
-    endfunction
-
     function void write(bit [2:0] space, bit [12:0] address, bit [31:0] data);
-      // configuration status: a write to 0x0F4 clears it with bit 0 high and
-      // never sets it; every other write that changes no register sets it
-      if (space == 3'd0 && address == 13'(STATUS_ADDRESS)) begin
-        if (data[0]) config_status = 0;
-        return;
-      end
-      if (!write_listed(space, address)) config_status = 1;
       case (space)
         3'd0: write_register(address, data);
         3'd1: if (address < 13'h200) write_bucket(address[7:0], address[8], data);
@@ -682,7 +619,6 @@ package ecs_model_pkg;
       if (address >= 13'h080 && address < 13'h084) return {8'd0, stop_threshold[address[1:0]]};
       if (address >= 13'h0A0 && address < 13'h0B0) return select_reg[address[3:0]];
       if (address == 13'(BLOCK_ID_ADDRESS)) return BLOCK_ID;
-      if (address == 13'(STATUS_ADDRESS)) return {31'd0, config_status};
       return 32'd0;
     endfunction
 
@@ -856,19 +792,16 @@ package ecs_model_pkg;
       return (text == "") ? " none" : text;
     endfunction
 
-    // Sources that may follow the pointer source, as remaining weights, for a
-    // credit of queue q to source s, when demand counts as seen settle cycles
-    // after it arose. Zero when the credit breaks the weighted round-robin.
-    function bit [15:0] rr_options(int q, int s, longint settle, output bit [31:0] stable, output bit [31:0] recent);
+    function void check_round_robin(int q, int s);
+      bit [31:0] stable = 0;
+      bit [31:0] recent = 0;
       bit [15:0] next = 0;
       int p = pointer[q];
       longint earliest_pick = now - PICK_TO_OUTPUT - delay_now();
-      stable = 0;
-      recent = 0;
       for (int j = 0; j < SOURCES; j++) begin
         int index = q * SOURCES + j;
         if (balance[index] > 0) begin
-          if (positive_since[index] <= earliest_pick - settle) stable[j] = 1;
+          if (positive_since[index] <= earliest_pick - SET_SETTLE) stable[j] = 1;
           else recent[j] = 1;
         end
       end
@@ -888,40 +821,6 @@ package ecs_model_pkg;
           end
         end
       end
-      return next;
-    endfunction
-
-    // Smallest margin with which this credit keeps the round-robin: the
-    // longest that a request can have waited, from its acceptance to the
-    // earliest pick of this credit, without being seen.
-    function void note_settle(int q, int s);
-      bit [31:0] stable;
-      bit [31:0] recent;
-      longint earliest_pick = now - PICK_TO_OUTPUT - delay_now();
-      longint needed = -1;
-      if (rr_options(q, s, 0, stable, recent) != 0) return;
-      for (int j = 0; j < SOURCES; j++) begin
-        if (stable[j]) begin
-          longint candidate = earliest_pick - positive_since[q * SOURCES + j] + 1;
-          bit [31:0] stable_c;
-          bit [31:0] recent_c;
-          if ((needed < 0 || candidate < needed) && rr_options(q, s, candidate, stable_c, recent_c) != 0) needed = candidate;
-        end
-      end
-      if (needed > settle_needed) begin
-        settle_needed = needed;
-        settle_needed_at = now;
-        settle_needed_queue = q;
-      end
-    endfunction
-
-    function void check_round_robin(int q, int s);
-      bit [31:0] stable;
-      bit [31:0] recent;
-      bit [15:0] next;
-      int p = pointer[q];
-      next = rr_options(q, s, set_settle, stable, recent);
-      note_settle(q, s);
       if (next == 0) begin
         fail($sformatf("credit of queue %0d to source %0d breaks the weighted round-robin: pointer %0d, remaining weight set 0x%04h, settled demand%s, recent demand%s, last credits (source@cycle)%s",
                        q, s, p, remaining[q], list_sources(stable), list_sources(recent), recent_credits(q)));
@@ -1003,7 +902,6 @@ package ecs_model_pkg;
         check_round_robin(q, s);
       end
       check_stop(q);
-      if (first_request[q] >= 0 && first_pick[q] < 0) first_pick[q] = now - PICK_TO_OUTPUT - delay_now();
 
       port_out[p]++;
       queue_out[q]++;
diff --git b/rtl/ecs_config_regs.sv a/rtl/ecs_config_regs.sv
index 155687e..5973380 100644
--- b/rtl/ecs_config_regs.sv
+++ a/rtl/ecs_config_regs.sv
@@ -24,7 +24,7 @@ module ecs_config_regs #(
 );
 
   localparam int PE = PROFILE_ENTRIES;
-  localparam logic [31:0] BLOCK_ID = {16'h0EC5, 8'd1, 8'd3};   // design code, release 1.3
+  localparam logic [31:0] BLOCK_ID = {16'h0EC5, 8'd1, 8'd2};   // design code, release 1.2
 
   logic        pending;           // request seen, acked next cycle
   logic        write_now;
@@ -36,7 +36,6 @@ module ecs_config_regs #(
   logic        hit_stop;
   logic        hit_profile;
   logic        hit_id;
-  logic        hit_status;
   logic [4:0]  index;
 
   always_comb begin
@@ -47,7 +46,6 @@ module ecs_config_regs #(
     hit_stop    = cfg_addr[12:2] == 11'h020;
     hit_profile = cfg_addr[12:4] == 9'h00A;
     hit_id      = cfg_addr == 13'h0F0;
-    hit_status  = cfg_addr == 13'h0F4;
   end
 
   // REQUEST
@@ -181,33 +179,6 @@ module ecs_config_regs #(
     assign queue_profile[16*k +: 16] = word;
   end
 
-  // CONFIGURATION STATUS
-  // A write that changes no register sets the status bit, and a write of
-  // one to the status register clears it. Both act at the strobe, and every
-  // space is decoded here, since spaces 2, 3 and 5 to 7 take no writes.
-  logic writable;
-  logic ignored_write;
-  logic status_clear;
-  logic status;
-
-  always_comb begin
-    writable      = (cfg_space == 3'd0 && (hit_port || hit_weight || hit_entry || hit_stop || hit_profile || hit_status))
-                 || (cfg_space == 3'd1 && cfg_addr[12:9] == 4'd0)
-                 || (cfg_space == 3'd4 && cfg_addr[12:8] == 5'd0);
-    ignored_write = cfg_req && cfg_write && !writable;
-    status_clear  = cfg_req && cfg_write && cfg_space == 3'd0 && hit_status && cfg_wdata[0];
-  end
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      status <= 1'b0;
-    end else if (ignored_write) begin
-      status <= 1'b1;
-    end else if (status_clear) begin
-      status <= 1'b0;
-    end
-  end
-
   // BLOCK IDENTIFICATION
   logic [31:0] block_id;
 
@@ -242,9 +213,6 @@ module ecs_config_regs #(
     if (hit_id) begin
       read_word = block_id;
     end
-    if (hit_status) begin
-      read_word = {31'd0, status};
-    end
   end
 
   always_ff @(posedge clk) begin
diff --git b/tb/README.rst a/tb/README.rst
index 8563925..23dd379 100644
--- b/tb/README.rst
+++ a/tb/README.rst
@@ -36,9 +36,9 @@ Every credit message:
 - has a positive model balance for its (q, s) when it is taken, and then
   takes 512 bytes from it;
 - follows the weighted round-robin exactly for sources whose demand has been
-  settled for 128 cycles (640 in the fresh starts of ``test=banks``) before
-  the earliest cycle in which the credit can have been picked, and may only go
-  to a more recent source where that source would come first;
+  settled for 128 cycles before the earliest cycle in which the credit can
+  have been picked, and may only go to a more recent source where that source
+  would come first;
 - is not picked while its queue is stopped, counting from cycle a + 3 after a
   stop report accepted in cycle a;
 - keeps its port within the port bucket bound (rate, depth, two credits below
@@ -48,10 +48,6 @@ Every credit message:
 
 Every read answer has the tag and space of the oldest pending read, arrives
 within 200 cycles in which ``crd_ready`` is high, and carries the model's value.
-Most reads of the configuration status (0x0F4) are sent with the value that
-the specification gives in that place, and the model's value is checked
-against it when the read is accepted, so a model and a design that agree on a
-wrong value still fail.
 Registers, queue states, the upper half of bucket words and unlisted addresses
 are compared at once. Balances and demand words are compared once the output
 has drained after the answer, when no request to the word came within 128
@@ -94,40 +90,20 @@ Run                     What it checks
                         an un-stop in a + 7. Stop then un-stop back to back: nothing
                         in a + 7. Un-stop then stop: exactly one credit, in a + 7.
                         Request to credit on an idle block by a + 24.
-``test=config``         Every register at reset and with random 32-bit data, the     DR-4, second review 4,
-                        block identification (0x0F0, 0x0EC5_0103) first after reset  configuration status
-                        and after writes of random data, its complement and zero,    (0x0F4)
-                        unlisted addresses (0x0EF, 0x0F1, 0x1F0 and 0x10F0 among
-                        them) and spaces 5 to 7, aliasing through upper address
-                        bits, both bucket halves, queue state, bands and stop bits
-                        from reports at the thresholds, dropped packets (kind 3),
-                        writes to demand words and balances ignored. Then the
-                        configuration status: cleared, then read before and after
-                        each write that must set it (36 unlisted space 0 addresses,
-                        with entries 16, 17, 32, 62 and 63, 0x0F0 and aliases of
-                        0x0F4; space 1 with each of bits 12:9; space 4 with each of
-                        bits 12:8; spaces 2, 3 and 5 to 7 at nine addresses each);
-                        each listed kind (port, weight, entry, stop threshold,
-                        profile select, both bucket halves, queue state) written
-                        with the bit clear and with it set, which it must neither
-                        set nor clear; writes of 0 and of bit 0 low to 0x0F4, a
-                        write of one with the bit clear; clear and ignored write in
-                        consecutive packets both ways; reads of every register and
-                        of all spaces with the bit clear and set; reports and
-                        dropped packets.
-``test=reset``          Packets waiting through reset taken in the first ready       DR-7, configuration
-                        cycle. Reset of 4 cycles in mid-traffic with reads in        status
+``test=config``         Every register at reset and with random 32-bit data, the     DR-4, second review 4
+                        block identification (0x0F0) first after reset and after
+                        writes of random data, its complement and zero, unlisted
+                        addresses (0x0EF, 0x0F1, 0x1F0 and 0x10F0 among them) and
+                        spaces 5 to 7, aliasing through upper address bits, both
+                        bucket halves, queue state, bands and stop bits from reports
+                        at the thresholds, dropped packets (kind 3), writes to
+                        demand words and balances ignored.
+``test=reset``          Packets waiting through reset taken in the first ready       DR-7
+                        cycle. Reset of 4 cycles in mid-traffic with reads in
                         flight, reset with the output stalled and full and a read of
                         0x0F0 waiting, which must be taken in the cycle
                         ``depth_ready`` rises, resets of random length at random
                         points. Everything reads zero afterwards except 0x0F0.
-                        Before every reset but the first an ignored write sets the
-                        configuration status, which reset alone must clear. In the
-                        first random reset a read of 0x0F4 waits through the reset,
-                        is taken in the cycle ``depth_ready`` rises and reads 0; in
-                        the second an ignored write is taken then and a read of
-                        0x0F4 that follows reads 1. In those two an ignored write or
-                        a bucket write is in progress when reset comes.
 ``test=output_stall``   Random and short ``crd_ready`` spells, spells of 500 and     DR-13
                         1150 cycles with reads accepted inside them (0x0F0 in the
                         first).
@@ -149,22 +125,12 @@ Run                     What it checks
                         the pair's credits. The count is printed with the cycles
                         without a credit while every queue was backlogged and the
                         credits and shares of ports 0 and 1. Last, every queue of
-                        ports 0 to 15 kept backlogged the same way with the south    R5-7
+                        ports 0 to 15 kept backlogged the same way with the south
                         half idle, every port first at 16 B a cycle (rate 256, 100G
                         with the fabric speedup), then at 28 B a cycle (rate 448,
-                        0.875 credits a cycle for the half). Before each rate the
-                        half drains at rate 256 and idles for 600 cycles, and then
-                        all 128 queues start together without a ramp (fresh
-                        start): each queue's first pick must come within 640
-                        cycles (``FRESH_WAIT``) of its first request, and the
-                        round-robin check takes 640 cycles as its margin until
-                        2048 cycles after every queue has demand. Over 16384
-                        cycles at each rate after that, with the margin back at
-                        128: every port takes at least 99% of its rate. The
-                        credits of each port are printed with the credits a cycle,
-                        and so are the longest first-pick wait, the longest that a
-                        request went unseen by the picks of its queue, and the
-                        longest time a backlogged queue went without a credit.
+                        0.875 credits a cycle for the half). Over 16384 cycles at
+                        each rate: every port takes at least 99% of its rate. The
+                        credits of each port are printed with the credits a cycle.
 ``test=order``          Set and clear of one demand bit swept over 25 offsets,       DR-1, DR-2, DR-6,
                         demand word reads beside a first set, first demand for all   second review 1, 2, 5
                         256 queues at once (twice), requests beside a source being
@@ -180,8 +146,7 @@ Run                     What it checks
                         10 credits.
 ``test=random +seed=1`` Random configuration, reports, requests, reads, writes to    all
                         read-only spaces and to 0x0F0, dropped packets and
-                        ``crd_ready``. The configuration status is read first
-                        (zero after reset), read at random and cleared at random.
+                        ``crd_ready``.
 ``test=random +seed=2`` As above with another seed, from a random start state and    all, reset
                         a first reset of exactly 4 cycles (see below).
 ======================= ============================================================ ======================
@@ -215,16 +180,7 @@ Margins
 The specification leaves some timing open, and the model allows for it:
 
 - A request may take up to 128 cycles to show in a pick (``SET_SETTLE``). Sources
-  that turned positive later may or may not be seen. In the two fresh starts
-  of ``test=banks`` the margin is 640 cycles (``FRESH_WAIT``), the bound that
-  the interface gives for that case (paragraph "Port rates"), from the start
-  until 2048 cycles after every queue of the half has demand; it goes back to
-  128 for the measured windows after that. The larger margin applies to that
-  case alone, because the interface bounds the wait only there; the 128-cycle
-  margin elsewhere is the bench's own assumption, as before. The model
-  records the smallest margin with which each credit would have passed, and
-  the bench prints the largest: up to 166 cycles in the fresh start at rate
-  448 over seeds 1 to 8, 0 in the windows after it.
+  that turned positive later may or may not be seen.
 - A credit may wait in the output one cycle for every stall and read answer
   since the output last ran empty, plus two. Stop and round-robin checks take
   the earliest pick that this allows.
@@ -257,28 +213,11 @@ Known limits
   in one half the block stays near 0.93 credits a cycle even without a
   shared pair, so that arrangement is not used.
 - The specification gives no time from a request to the first pick that
-  sees it under load, except for a fresh start of one half (R5-7, paragraph
-  "Port rates": 640 cycles, measured on the RTL of release 1.3, not derived).
-  When all 128 queues of one half start together at 448 per port, requests
-  go unseen by the picks of their queue for up to 171 cycles, so the 128-cycle
-  margin would fail there; the fresh starts of ``test=banks`` use 640 and
-  pass. The bound holds only for the conditions stated there; with slower
-  ports the first pick of a queue comes later (up to 1022 cycles at rate 64 in
-  the measurement), and the bench makes no such start.
-- Open finding, printed and not judged: at rate 448 per port (0.875 credits a
-  cycle for the half) with all 128 queues of ports 0 to 15 backlogged, some
-  queue of each port goes without a credit for most of the 16384-cycle
-  window (14022 to 15154 cycles over seeds 1 to 8; the whole window, 16384
-  cycles, with the bench as it was before this phase, seeds 1 and 2), while its port still takes its full rate from
-  its other classes. At rate 256 the longest gap is 255 cycles. The queue has
-  demand, is not stopped and has tokens, so the interface's round-robin over
-  the classes of a port would pick it; the RTL disagrees with the
-  specification here. The bench prints the gap (``longest time a backlogged
-  queue went without a credit``) but does not fail on it until the owner of
-  the RTL decides; a limit of, say, 8 port turns per class would fail every
-  seed today. The same starvation makes a drain at rate 448 exceed the
-  2000-cycle starvation limit of the bench on most seeds, so the half drains
-  at rate 256 before each fresh start.
+  sees it under load. When all 128 queues of one half start together above
+  half a credit a cycle, some requests take up to about 210 cycles, longer
+  than ``SET_SETTLE``, and the round-robin check fails. The 28-byte window
+  of ``test=banks`` therefore follows the 16-byte one without a new
+  warm-up.
 
 Scan shift
 ----------
@@ -310,15 +249,7 @@ Mutants
 -------
 
 The sign-off mutation run draws 30 mutants over all modules and 20 more in
-control logic. On release 1.1, 28 and 19 are caught. On release 1.3, with the
-configuration status, 28 and 19 are caught again, and the three survivors
-are in the same places as below (numbers 17, 25 and 107 of the draw; the
-third is drawn as the reset term ``rst || !init_done`` of the read enable of
-bank 8). None of the 50 lies in the status logic. To check that part, six
-mutants of it were made by hand in a copy of the RTL outside the project
-(space 1 bit 12 or space 4 bit 12 not decoded, weights not listed, a clear
-without bit 0, no reset of the bit, reads setting it), and each fails
-``test=config`` or ``test=reset``. Three survive:
+control logic. On release 1.1, 28 and 19 are caught. Three survive:
 
 - A reservation arbiter in the south source round-robin that skips bank 11
   right after its last grant. It changes the cycle timing of lane readies
diff --git b/tb/ecs_tb.sv a/tb/ecs_tb.sv
index e4cbb8e..d1b374a 100644
--- b/tb/ecs_tb.sv
+++ a/tb/ecs_tb.sv
@@ -93,13 +93,6 @@ module ecs_tb;
   bit            config_open = 0;
   bit [11:0]     next_tag = 12'h5a0;
 
-  // Reads of 0x0F4 that the bench sends with the value that the
-  // specification gives, by tag: the model's value is checked against it when
-  // the read is accepted, and the answer against the model.
-  bit            status_intent [bit [11:0]];
-  int            status_checked = 0;
-  longint        first_accept_after_release = -1;
-
   // reset and sweep
   int     reset_cycles = 7;             // rising edges with rst_n low in the first reset
   int     reset_hold = 0;
@@ -246,27 +239,6 @@ module ecs_tb;
     send_depth(read_packet(space, address));
   endfunction
 
-  // CONFIGURATION STATUS (register 0x0F4)
-  function automatic void read_status(bit intent);
-    bit [63:0] packet = read_packet(0, STATUS_ADDRESS);
-    status_intent[packet[43:32]] = intent;
-    send_depth(packet);
-  endfunction
-
-  function automatic void clear_status();
-    write_config(0, STATUS_ADDRESS, random32() | 32'd1);
-  endfunction
-
-  // A write that changes no register, so that it sets the status.
-  function automatic void ignored_write();
-    case (random_range(0, 3))
-      0: write_config(5 + random_range(0, 2), random_range(0, 'h1fff), random32());
-      1: write_config(0, BLOCK_ID_ADDRESS, random32());
-      2: write_config(0, 'h0F8, random32());
-      default: write_config(2, random_range(0, 'h1fff), random32());
-    endcase
-  endfunction
-
   function automatic void send_report(int q, int depth);
     send_depth(report_packet(q, depth));
   endfunction
@@ -477,17 +449,6 @@ module ecs_tb;
       last_depth_accept = cycle;
       model.depth_packet(depth_item.data, cycle);
       if (depth_item.data[63:62] == 2'd1 || depth_item.data[63:62] == 2'd2) config_open = 1;
-      if (release_cycle >= 0 && first_accept_after_release < release_cycle) first_accept_after_release = cycle;
-      if (depth_item.data[63:62] == 2'd2 && status_intent.exists(depth_item.data[43:32])) begin
-        bit intent;
-        intent = status_intent[depth_item.data[43:32]];
-        status_intent.delete(depth_item.data[43:32]);
-        status_checked++;
-        if (rst_n && model.pending.size() > 0 && model.pending[$].expected != {31'd0, intent}) begin
-          fail($sformatf("bench: the model expects 0x%08h from register 0x0F4 (tag 0x%03h), the specification gives %0d",
-                         model.pending[$].expected, depth_item.data[43:32], intent));
-        end
-      end
     end
 
     // request lanes
@@ -796,7 +757,6 @@ module ecs_tb;
              test_name, seed, cycle, model.credits, model.requests, model.reports, model.answers, model.exact_reads, model.skipped_reads);
     $display("request lanes: ready in %0d and %0d cycles, valid in %0d and %0d cycles",
              lane_ready_cycles[0], lane_ready_cycles[1], lane_offered[0], lane_offered[1]);
-    if (status_checked > 0) $display("configuration status: %0d reads of 0x0F4 judged against the specification", status_checked);
     if (model.errors > 0) begin
       $display("%0d errors", model.errors);
       $display("BENCH FAIL");
@@ -1140,7 +1100,6 @@ module ecs_tb;
                  'h0ef, 'h0f1, 'h0f8, 'h1f0, 'h10f0};
 
     // reset values
-    read_status(0);
     read_config(0, BLOCK_ID_ADDRESS);
     foreach (listed[i]) read_config(0, listed[i]);
     foreach (unlisted[i]) read_config(0, unlisted[i]);
@@ -1155,9 +1114,8 @@ module ecs_tb;
     end
     wait_depth_idle();
 
-    // every register with 32 random bits, which leaves the status clear
+    // every register with 32 random bits
     foreach (listed[i]) write_config(0, listed[i], random32());
-    read_status(0);
     foreach (listed[i]) read_config(0, listed[i]);
     wait_depth_idle();
 
@@ -1165,7 +1123,6 @@ module ecs_tb;
     value = random32();
     write_config(0, BLOCK_ID_ADDRESS, value);
     read_config(0, BLOCK_ID_ADDRESS);
-    read_status(1);
     write_config(0, BLOCK_ID_ADDRESS, ~value);
     write_config(0, BLOCK_ID_ADDRESS, 32'd0);
     read_config(0, BLOCK_ID_ADDRESS);
@@ -1174,7 +1131,6 @@ module ecs_tb;
 
     // unlisted registers and spaces 5 to 7 hold nothing and alias nothing
     foreach (unlisted[i]) write_config(0, unlisted[i], random32());
-    read_status(1);
     foreach (unlisted[i]) read_config(0, unlisted[i]);
     for (int space = 5; space < 8; space++) begin
       int addresses [$] = '{'h000, 'h020, 'h040, 'h0a0, 'h100, 'h1ff, 'h005, 'h1fff};
@@ -1280,157 +1236,6 @@ module ecs_tb;
     foreach (listed[i]) read_config(0, listed[i]);
     read_config(0, BLOCK_ID_ADDRESS);
     wait_depth_idle();
-
-    test_status(listed, unlisted);
-  endtask
-
-  // CONFIGURATION STATUS
-  // Register 0x0F4: every case that sets the bit, each listed kind of write
-  // that must not set it nor clear it, clear by a write of one, clear and set
-  // in consecutive packets, and reads that must leave it as it is.
-  task automatic status_sets(int space, int address);
-    clear_status();
-    read_status(0);
-    write_config(space, address, random32());
-    read_status(1);
-  endtask
-
-  task automatic status_keeps(int space, int address, bit [31:0] data);
-    clear_status();
-    write_config(space, address, data);
-    read_status(0);
-    ignored_write();
-    write_config(space, address, data);
-    read_status(1);
-  endtask
-
-  task automatic test_status(int listed [$], int unlisted [$]);
-    int space1 [$] = '{'h200, 'h2ff, 'h300 | 1, 'h400, 'h500 | 9, 'h800, 'h1000, 'h1100 | 255, 'h1e00, 'h1fff};
-    int space4 [$] = '{'h100, 'h100 | 5, 'h1ff, 'h200, 'h400, 'h800, 'h1000, 'h1fff, 'h0300 | 17};
-    int others [$] = '{'h000, 'h00a, 'h0f4, 'h100 | 10, 'h1ff, 'h0f0, 10 * SOURCES + 3, 'h1fff, 'h1000};
-    int kinds [$] = '{'h000, 'h007, 'h01f, 'h020, 'h023, 'h040, 'h046, 'h040 + PROFILE_ENTRIES - 1,
-                      'h080, 'h083, 'h0a0, 'h0a9, 'h0af};
-    int probes [$] = '{'h00a, 'h0f4, 'h100 | 10, 'h200 | 7, 'h1fff};
-    longint start = cycle;
-
-    // space 0: every unlisted address, entries at and above PROFILE_ENTRIES,
-    // the identification and places that alias 0x0F4 in upper bits
-    unlisted.push_back('h040 + PROFILE_ENTRIES);
-    unlisted.push_back('h040 + PROFILE_ENTRIES + 1);
-    unlisted.push_back('h07e);
-    unlisted.push_back('h0f3);
-    unlisted.push_back('h0f5);
-    unlisted.push_back('h0f6);
-    unlisted.push_back('h1f4);
-    unlisted.push_back('h10f4);
-    unlisted.push_back('h08f4);
-    unlisted.push_back('h04f4);
-    unlisted.push_back(BLOCK_ID_ADDRESS);
-    foreach (unlisted[i]) status_sets(0, unlisted[i]);
-    wait_depth_idle();
-
-    // space 1 with address bits 12:9 not zero, space 4 with bits 12:8 not zero
-    foreach (space1[i]) status_sets(1, space1[i]);
-    foreach (space4[i]) status_sets(4, space4[i]);
-    wait_depth_idle();
-
-    // every write to spaces 2, 3 and 5 to 7, at listed-looking addresses too
-    foreach (others[i]) begin
-      status_sets(2, others[i]);
-      status_sets(3, others[i]);
-      for (int space = 5; space < 8; space++) status_sets(space, others[i]);
-    end
-    wait_depth_idle();
-
-    // listed writes of each kind neither set nor clear it: the first and last
-    // of each register kind and some between, with random data and with zero
-    foreach (kinds[i]) begin
-      status_keeps(0, kinds[i], random32());
-      if (i % 3 == 0) status_keeps(0, kinds[i], 32'd0);
-    end
-    wait_depth_idle();
-    for (int n = 0; n < 3; n++) begin
-      int q = (n < 2) ? 255 * n : random_range(0, QUEUES - 1);
-      status_keeps(1, q, random32());
-      status_keeps(1, 'h100 | q, random32());
-      status_keeps(4, q, random32() & 32'hffff_ffe0);
-    end
-    wait_depth_idle();
-
-    // writes to 0x0F4 itself: bit 0 low changes nothing, a write never sets it
-    status_keeps(0, STATUS_ADDRESS, 32'd0);
-    status_keeps(0, STATUS_ADDRESS, 32'hffff_fffe);
-    status_keeps(0, STATUS_ADDRESS, random32() & 32'hffff_fffe);
-    clear_status();
-    clear_status();
-    read_status(0);
-    write_config(0, STATUS_ADDRESS, 32'd1);
-    read_status(0);
-    wait_depth_idle();
-
-    // a clear and an ignored write in consecutive packets, both ways
-    for (int n = 0; n < 4; n++) begin
-      ignored_write();
-      read_status(1);
-      clear_status();
-      ignored_write();
-      read_status(1);
-      ignored_write();
-      clear_status();
-      read_status(0);
-      clear_status();
-      write_config(0, 'h0F0, random32());
-      clear_status();
-      read_status(0);
-    end
-    wait_depth_idle();
-
-    // reads never change it: every listed and unlisted register, every space
-    for (int set = 0; set < 2; set++) begin
-      clear_status();
-      if (set) ignored_write();
-      read_status(set);
-      foreach (unlisted[i]) read_config(0, unlisted[i]);
-      read_status(set);
-      foreach (listed[i]) read_config(0, listed[i]);
-      read_status(set);
-      read_status(set);
-      for (int space = 1; space < 8; space++) begin
-        foreach (probes[i]) read_config(space, probes[i]);
-        read_status(set);
-      end
-      wait_depth_idle();
-    end
-
-    // packets that are no configuration write: reports and dropped packets
-    clear_status();
-    send_report(37, 2500);
-    begin
-      bit [63:0] packet = write_packet(5, 'h020, random32());
-      packet[63:62] = 2'd3;
-      send_depth(packet);
-      packet = write_packet(0, 'h0F0, random32());
-      packet[63:62] = 2'd3;
-      send_depth(packet);
-      packet = write_packet(0, STATUS_ADDRESS, 32'hffff_ffff);
-      packet[63:62] = 2'd3;
-      send_depth(packet);
-    end
-    read_status(0);
-    ignored_write();
-    begin
-      bit [63:0] packet = write_packet(0, STATUS_ADDRESS, 32'hffff_ffff);
-      packet[63:62] = 2'd3;
-      send_depth(packet);
-    end
-    send_report(37, 0);
-    read_status(1);
-    wait_depth_idle();
-
-    // everything listed still holds what the listed writes left
-    foreach (listed[i]) read_config(0, listed[i]);
-    wait_depth_idle();
-    $display("configuration status: %0d cycles for the status cases", cycle - start);
   endtask
 
   // RESET
@@ -1449,13 +1254,10 @@ module ecs_tb;
     generator = GEN_RANDOM;
   endtask
 
-  // After a reset every word that was in use before must read zero. The
-  // configuration status reads status, which is zero unless an ignored write
-  // has been sent since the reset.
-  task automatic check_cleared(bit status = 0);
+  // After a reset every word that was in use before must read zero.
+  task automatic check_cleared();
     int listed [$] = '{'h000, 'h007, 'h01f, 'h020, 'h023, 'h040, 'h040 + PROFILE_ENTRIES - 1, 'h080, 'h083, 'h0a0, 'h0af, 'h0f0};
     int read_queues = 0;
-    read_status(status);
     foreach (listed[i]) read_config(0, listed[i]);
     for (int q = 64; q < 80; q += 3) read_config(4, q);
     for (int q = 0; q < 64 && read_queues < 6; q++) begin
@@ -1502,15 +1304,10 @@ module ecs_tb;
     wait_depth_idle();
 
     // reset of minimum length in mid-traffic, with reads in flight
-    // The configuration status is set during the traffic, and only the reset
-    // clears it.
     start_reset_traffic(queue_list);
     ready_mode = READY_RANDOM;
     ready_percent = 90;
-    step(300);
-    ignored_write();
-    read_status(1);
-    step(400);
+    step(700);
     read_config(1, 'h100 | 3);
     read_config(0, 'h020);
     step(random_range(1, 6));
@@ -1528,14 +1325,12 @@ module ecs_tb;
     // channel otherwise idle, so it must be taken in the cycle the ready rises.
     start_reset_traffic(queue_list);
     step(300);
-    ignored_write();
     ready_mode = READY_LOW;
     step(200);
     generator = GEN_NONE;
     reset_hold = 5;
     step(2);
     read_config(0, BLOCK_ID_ADDRESS);
-    read_status(0);
     step(4);
     wait_ready_after_reset();
     resets_seen++;
@@ -1548,43 +1343,18 @@ module ecs_tb;
     check_cleared();
     quiesce_and_check(64, 16);
 
-    // resets of random length at random points, with the configuration
-    // status set before them
-    // The first is followed by a read of 0x0F4 that waits through the reset
-    // and is taken in the cycle depth_ready rises, the second by an ignored
-    // write taken then and a read of 0x0F4.
+    // resets of random length at random points
     for (int n = 0; n < 2; n++) begin
-      int length;
       start_reset_traffic(queue_list);
       ready_mode = READY_SPELLS;
       step(random_range(200, 800));
-      ignored_write();
-      read_status(1);
-      wait_depth_idle();
-      step(random_range(0, 40));
       if (chance(50)) write_bucket(random_range(0, 63), 1024, 8192);
-      else ignored_write();
       step(random_range(0, 3));
       generator = GEN_NONE;
-      length = random_range(4, 9);
-      reset_hold = length;
-      step(2);
-      if (n == 0) begin
-        read_status(0);
-      end else begin
-        ignored_write();
-        read_status(1);
-      end
-      step(length - 1);
-      wait_ready_after_reset();
-      resets_seen++;
-      if (first_accept_after_release != rise_cycle[0]) begin
-        fail($sformatf("%s waiting through reset accepted in cycle %0d, depth_ready rose in cycle %0d",
-                       (n == 0) ? "read of 0x0F4" : "ignored write", first_accept_after_release, rise_cycle[0]));
-      end
+      apply_reset(random_range(4, 9));
       ready_mode = READY_HIGH;
       step(QUIET_REQUEST + 8);
-      check_cleared(n);
+      check_cleared();
       quiesce_and_check(48, 8);
     end
   endtask
@@ -1926,84 +1696,24 @@ module ecs_tb;
     quiesce_and_check(400, 120);
   endtask
 
-  // FRESH START OF ONE HALF
-  // Every queue of the list starts from idle at once, without a ramp: the
-  // generator sends to all of them from the same cycle. Until the half has
-  // run for 2048 cycles after every queue has demand, the round-robin check
-  // takes FRESH_WAIT as its margin, and each queue's first pick must come
-  // within FRESH_WAIT cycles of its first request (interface, "Port rates").
-  task automatic fresh_start(int queue_list [$], string what);
-    longint start;
-    int busy;
-    int worst = -1;
-    int worst_queue = -1;
-    int unseen;
-
-    foreach (queue_list[i]) begin
-      if (model.queue_has_demand(queue_list[i])) fail($sformatf("bench: %s, queue %0d has demand before the start", what, queue_list[i]));
-    end
-    model.first_clear();
-    model.settle_clear();
-    model.set_settle = FRESH_WAIT;
-    active_queues = queue_list;
-    generator_threshold = 6144;
-    generator_min_bytes = 512;
-    generator_max_bytes = 8192;
-    generator = GEN_WORKLOAD;
-    start = cycle;
-    busy = 0;
-    while (busy < queue_list.size() && cycle < start + 8000) begin
-      step(64);
-      busy = 0;
-      foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
-    end
-    step(2048);
-    unseen = int'(model.settle_needed);
-    model.set_settle = SET_SETTLE;
-
-    foreach (queue_list[i]) begin
-      int q = queue_list[i];
-      longint wait_cycles = model.first_pick[q] - model.first_request[q];
-      if (model.first_request[q] < 0) begin
-        fail($sformatf("bench: %s, queue %0d got no request", what, q));
-      end else if (model.first_pick[q] < 0) begin
-        fail($sformatf("%s: queue %0d not picked in the %0d cycles after its first request in cycle %0d, at most %0d allowed",
-                       what, q, cycle - model.first_request[q], model.first_request[q], FRESH_WAIT));
-      end else begin
-        if (wait_cycles > worst) begin
-          worst = int'(wait_cycles);
-          worst_queue = q;
-        end
-        if (wait_cycles > FRESH_WAIT) begin
-          fail($sformatf("%s: queue %0d first requested in cycle %0d and first picked in cycle %0d at the earliest, %0d cycles, at most %0d allowed",
-                         what, q, model.first_request[q], model.first_pick[q], wait_cycles, FRESH_WAIT));
-        end
-      end
-    end
-    $display("banks: %s, longest wait from a queue's first request to its first pick %0d cycles (queue %0d), longest that a request went unseen by the picks of its queue %0d cycles, bound %0d",
-             what, worst, worst_queue, unseen, FRESH_WAIT);
-  endtask
-
   // ONE HALF AT PORT RATE
   // Every queue of ports 0 to 15 is kept backlogged with the south half idle,
   // so every completion goes through the north demand write port. The ports
   // run at 16 bytes a cycle (100G with the fabric speedup), then at 28 bytes
-  // a cycle, which is 0.875 credits a cycle for the half. Each rate starts
-  // with all 128 queues idle and then starting together.
+  // a cycle, which is 0.875 credits a cycle for the half.
   task automatic test_half_ports();
     int rates [2] = '{256, 448};
     int queue_list [$];
+    int busy;
     int short_cycles;
     longint window = 16384;
+    longint start;
     longint port_before [PORTS / 2];
     longint port_credits [PORTS / 2];
-    longint gap_from [QUEUES];
-    longint longest_gap;
-    int gap_queue;
     real expected;
     string figures;
 
-    watchdog_limit = cycle + 90000;
+    watchdog_limit = cycle + 80000;
 
     // neighbours in different banks
     for (int i = 0; i < QUEUES / 2; i++) queue_list.push_back(16 * (i % 8) + i / 8);
@@ -2012,41 +1722,42 @@ module ecs_tb;
     foreach (queue_list[i]) send_report(queue_list[i], 0);
     setup_buckets(queue_list, 4096, 16384);
 
+    // warm-up
+    active_queues = queue_list;
+    generator_threshold = 6144;
+    generator_min_bytes = 512;
+    generator_max_bytes = 8192;
+    generator = GEN_WORKLOAD;
+    start = cycle;
+    busy = 0;
+    while (busy < queue_list.size() && cycle < start + 8000) begin
+      step(64);
+      busy = 0;
+      foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
+    end
+    step(2048);
+
     foreach (rates[k]) begin
-      // Before each rate the half drains, at the first rate, what the earlier
-      // phases or the first rate left, and then idles, so that its port
-      // buckets and class tokens are full when the queues start together.
-      generator = GEN_NONE;
-      wait_lanes_idle();
-      wait_depth_idle();
-      expect_drained(queue_list, 20000, $sformatf("one half before the start at %0d/16 B a cycle", rates[k]));
-      for (int p = 0; p < PORTS / 2; p++) write_port(p, rates[k], 4096);
-      wait_depth_idle();
-      step(4 * REFILL_CYCLES + 88);
-      fresh_start(queue_list, $sformatf("fresh start of the 128 queues of ports 0 to 15 at %0d/16 B a cycle per port", rates[k]));
+      // The second rate follows the first window without a new warm-up.
+      // When all 128 queues of one half start together above half a credit a
+      // cycle, some requests take up to about 210 cycles to show in a pick,
+      // longer than SET_SETTLE, and the round-robin check fails.
+      if (k > 0) begin
+        for (int p = 0; p < PORTS / 2; p++) write_port(p, rates[k], 4096);
+        wait_depth_idle();
+        step(2048);
+      end
 
       // measured window
       foreach (port_before[p]) port_before[p] = model.port_out[p];
-      model.settle_clear();
       short_cycles = 0;
       window_credits = 0;
       window_on = 1;
       window_start = cycle;
-      longest_gap = 0;
-      gap_queue = -1;
-      foreach (queue_list[i]) gap_from[queue_list[i]] = cycle;
       for (longint n = 0; n < window; n++) begin
         bit backlogged = 1;
         step(1);
-        foreach (queue_list[i]) begin
-          int q = queue_list[i];
-          if (!model.queue_has_demand(q)) backlogged = 0;
-          if (model.last_credit[q] == cycle) gap_from[q] = cycle;
-          else if (cycle - gap_from[q] > longest_gap) begin
-            longest_gap = cycle - gap_from[q];
-            gap_queue = q;
-          end
-        end
+        foreach (queue_list[i]) if (!model.queue_has_demand(queue_list[i])) backlogged = 0;
         if (!backlogged) short_cycles++;
       end
       window_on = 0;
@@ -2060,11 +1771,6 @@ module ecs_tb;
       end
       $display("banks: one half at %0d/16 B a cycle per port, %0d credits in %0d cycles (%0.4f a cycle), %0.0f expected per port, ports 0 to 15 took%s",
                rates[k], window_credits, window, real'(window_credits) / real'(window), expected, figures);
-      $display("banks: one half at %0d/16 B a cycle per port, longest that a request went unseen by the picks of its queue in the window %0d cycles, margin %0d",
-               rates[k], model.settle_needed, SET_SETTLE);
-      // printed, not judged: see tb/README.rst, "Known limits"
-      $display("banks: one half at %0d/16 B a cycle per port, longest time a backlogged queue went without a credit in the window %0d cycles (queue %0d, port %0d class %0d)",
-               rates[k], longest_gap, gap_queue, gap_queue / CLASSES, gap_queue % CLASSES);
       if (short_cycles > 0) begin
         fail($sformatf("bench: a queue of ports 0 to 15 was out of demand in %0d of %0d cycles, all must stay backlogged", short_cycles, window));
       end
@@ -2389,17 +2095,14 @@ module ecs_tb;
     case (random_range(0, 15))
       0, 1, 2, 3: send_report(q, chance(15) ? random_range(150000, 16777215) : random_range(0, 60000));
       4: write_port(random_range(0, PORTS - 1), random_range(64, 8192), random_range(1024, 65535));
-      5: begin
-        if (chance(10)) clear_status();
-        else write_config(0, chance(10) ? BLOCK_ID_ADDRESS : random_range(0, 'h0ff), random32());
-      end
+      5: write_config(0, chance(10) ? BLOCK_ID_ADDRESS : random_range(0, 'h0ff), random32());
       6: write_bucket(q, random_range(0, 8192), random_range(0, 32768));
       7: write_tokens(q, random_range(0, 20000));
       8: write_state(q, random_range(0, BANDS - 1), chance(30));
       9: write_config(random_range(2, 3), random_range(0, 'h1fff), random32());
       10: write_config(random_range(5, 7), random_range(0, 'h1fff), random32());
       11: read_config(random_range(0, 7), random_range(0, 'h1fff));
-      12: read_config(0, chance(20) ? BLOCK_ID_ADDRESS : chance(25) ? STATUS_ADDRESS : random_range(0, 'h0ff));
+      12: read_config(0, chance(20) ? BLOCK_ID_ADDRESS : random_range(0, 'h0ff));
       13: read_config(3, q * SOURCES + random_range(0, SOURCES - 1));
       14: read_config(2, random_range(0, 'h1ff));
       default: begin
@@ -2415,8 +2118,6 @@ module ecs_tb;
     longint stop_at;
 
     watchdog_limit = 60000;
-    // the configuration status reads zero after the first reset, from any start
-    read_status(0);
     for (int p = 0; p < PORTS; p++) begin
       write_port(p, chance(30) ? random_range(64, 512) : random_range(1024, 8192), random_range(1024, 65535));
     end
