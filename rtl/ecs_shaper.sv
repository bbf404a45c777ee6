// Shaper: eligibility, port and class buckets, and the two-level queue pick.
module ecs_shaper #(
  parameter int PROFILE_ENTRIES = 32
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic [255:0]                     stop,
  input  logic [255:0]                     stop_decided,
  input  logic [255:0][3:0]                band,
  input  logic [255:0][1:0]                queue_profile,
  input  logic [PROFILE_ENTRIES-1:0][7:0]  entry_scale,
  input  logic [31:0][15:0]                port_rate,
  input  logic [31:0][15:0]                port_depth,

  input  logic [255:0]                     demand_any,
  input  logic [1:0]                       release_valid,
  input  logic [1:0][6:0]                  release_q,
  input  logic [1:0]                       hold_pick,
  input  logic                             slot_release,

  input  logic                             cfg_req,
  input  logic                             cfg_write,
  input  logic [2:0]                       cfg_space,
  input  logic [12:0]                      cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_ack,
  output logic [31:0]                      cfg_rdata,

  output logic                             pick_valid,
  output logic [7:0]                       pick_q,
  output logic                             init_done
);

  localparam int SLOTS = 7;
  localparam int BANK_ENTRIES = 4;

  // STATE
  logic [255:0]      in_flight;
  logic [15:0][2:0]  bank_used;    // picks of the bank not yet released
  logic [2:0]        slots_free;
  logic [31:0][2:0]  class_last;   // class of the last pick of each port
  logic [255:0]      allowance_nz;
  logic [31:0]       bucket_positive;
  logic [15:0]       bank_room;
  logic              slot_free;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      bank_room[m] = bank_used[m] < 3'(BANK_ENTRIES);
    end
  end

  assign slot_free = slots_free != 3'd0;

  // P0: ELIGIBILITY
  // Only the OR per port is registered, because the class pick reads the
  // terms of every queue live.
  logic [255:0] eligible;
  logic [31:0]  port_any;

  always_comb begin
    for (int q = 0; q < 256; q++) begin
      eligible[q] = !stop[q] && demand_any[q] && allowance_nz[q] && !in_flight[q] && bucket_positive[q / 8] && bank_room[q / 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_any <= '0;
    end else begin
      for (int p = 0; p < 32; p++) begin
        port_any[p] <= eligible[8 * p +: 8] != '0;
      end
    end
  end

  // P1 RESULT
  logic        p1_valid;
  logic [4:0]  p1_port;
  logic [31:0] p1_onehot;
  logic        p1_allow;

  // PAIR PLACES AHEAD OF THE PORT PICK
  // A port turn granted now is taken in the next cycle, so the pair's places
  // are counted with the pick that P2 makes in this cycle. A pair with one
  // place left offers it first to the port that did not take the last one.
  logic [15:0]      pair_last;      // 1 when port 2m + 1 took the pair's last pick
  logic [15:0]      pair_pending;
  logic [15:0][2:0] pair_used;
  logic [15:0]      pair_last_ahead;
  logic [31:0]      port_skip;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      pair_pending[m]    = p1_valid && (p1_onehot[2 * m] || p1_onehot[2 * m + 1]);
      pair_used[m]       = bank_used[m] + 3'(pair_pending[m]);
      pair_last_ahead[m] = pair_pending[m] ? p1_onehot[2 * m + 1] : pair_last[m];
      port_skip[2 * m]     = pair_used[m] >= 3'(BANK_ENTRIES)
                             || (pair_used[m] == 3'(BANK_ENTRIES - 1) && !pair_last_ahead[m] && port_any[2 * m + 1]);
      port_skip[2 * m + 1] = pair_used[m] >= 3'(BANK_ENTRIES)
                             || (pair_used[m] == 3'(BANK_ENTRIES - 1) && pair_last_ahead[m] && port_any[2 * m]);
    end
  end

  // P1: PORT PICK
  // The port pick waits while no credit slot can be left for the class pick
  // of the next cycle. Without it, a port could lose its turn every time the
  // slots run out in step with the round-robin.
  assign p1_allow = 4'(slots_free) + 4'(slot_release) > 4'(p1_valid);

  ecs_shaper_port_pick u_port_pick (
    .clk         (clk),
    .rst         (rst),
    .port_any    (port_any),
    .port_skip   (port_skip),
    .hold_pick   (hold_pick),
    .allow       (p1_allow),
    .pick_valid  (p1_valid),
    .pick_port   (p1_port),
    .pick_onehot (p1_onehot)
  );

  // P2: CLASS PICK ON LIVE ELIGIBILITY
  logic [255:0] live;
  logic [7:0]   candidate;
  logic         port_ok;
  logic [2:0]   last;
  logic [7:0]   above;
  logic [7:0]   pool;
  logic [7:0]   grant;
  logic [2:0]   class_pick;
  logic         go;
  logic [31:0]  take_port;
  logic [7:0]   take_class;

  always_comb begin
    for (int q = 0; q < 256; q++) begin
      live[q] = !stop[q] && !stop_decided[q] && demand_any[q] && allowance_nz[q] && !in_flight[q];
    end
  end

  always_comb begin
    candidate = '0;
    port_ok   = 1'b0;
    last      = '0;
    for (int p = 0; p < 32; p++) begin
      candidate = candidate | ({8{p1_onehot[p]}} & live[8 * p +: 8]);
      port_ok   = port_ok | (p1_onehot[p] && bucket_positive[p] && bank_room[p / 2]);
      last      = last | ({3{p1_onehot[p]}} & class_last[p]);
    end
    if (!port_ok) begin
      candidate = '0;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      above[c] = candidate[c] && 3'(c) > last;
    end
  end

  assign pool  = above != '0 ? above : candidate;
  assign grant = pool & (~pool + 8'd1);

  always_comb begin
    class_pick = '0;
    for (int c = 0; c < 8; c++) begin
      if (grant[c]) begin
        class_pick = class_pick | 3'(c);
      end
    end
  end

  assign go         = p1_valid && candidate != '0 && slot_free && !hold_pick[p1_port[4]];
  assign take_port  = {32{go}} & p1_onehot;
  assign take_class = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    pick_q <= {p1_port, class_pick};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_last <= '0;
    end else begin
      for (int p = 0; p < 32; p++) begin
        if (take_port[p]) begin
          class_last[p] <= class_pick;
        end
      end
    end
  end

  // IN FLIGHT
  logic [255:0] take;
  logic [255:0] release_hit;

  always_comb begin
    for (int q = 0; q < 256; q++) begin
      take[q]        = take_port[q / 8] && take_class[q % 8];
      release_hit[q] = release_valid[q / 128] && release_q[q / 128] == 7'(q % 128);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= take | (in_flight & ~release_hit);
    end
  end

  // BANK RESERVATIONS
  logic [15:0] bank_take;
  logic [15:0] bank_return;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      bank_take[m]   = take_port[2 * m] || take_port[2 * m + 1];
      bank_return[m] = release_valid[m / 8] && release_q[m / 8][6:4] == 3'(m % 8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_used <= '0;
      pair_last <= '0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        bank_used[m] <= bank_used[m] + 3'(bank_take[m]) - 3'(bank_return[m]);
        if (bank_take[m]) begin
          pair_last[m] <= take_port[2 * m + 1];
        end
      end
    end
  end

  // CREDIT SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_free <= 3'(SLOTS);
    end else begin
      slots_free <= slots_free - 3'(go) + 3'(slot_release);
    end
  end

  // PORT BUCKETS
  ecs_shaper_port_bucket u_port_bucket (
    .clk        (clk),
    .rst        (rst),
    .port_rate  (port_rate),
    .port_depth (port_depth),
    .take       (take_port),
    .positive   (bucket_positive)
  );

  // CLASS BUCKETS
  logic [1:0]       refill_start;
  logic [1:0]       refill_done;
  logic [1:0][31:0] refill_rdata;
  logic [1:0]       refill_init_done;

  for (genvar k = 0; k < 2; k++) begin : g_refill
    ecs_class_refill #(
      .PROFILE_ENTRIES (PROFILE_ENTRIES)
    ) u_class_refill (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .stop          (stop[128 * k +: 128]),
      .band          (band[128 * k +: 128]),
      .queue_profile (queue_profile[128 * k +: 128]),
      .entry_scale   (entry_scale),
      .take_port     (take_port[16 * k +: 16]),
      .take_class    (take_class),
      .allowance_nz  (allowance_nz[128 * k +: 128]),
      .cfg_start     (refill_start[k]),
      .cfg_write     (cfg_write),
      .cfg_high      (cfg_addr[8]),
      .cfg_word      (cfg_addr[6:0]),
      .cfg_wdata     (cfg_wdata),
      .cfg_done      (refill_done[k]),
      .cfg_rdata     (refill_rdata[k]),
      .init_done     (refill_init_done[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else begin
      init_done <= refill_init_done == 2'b11;
    end
  end

  // CONFIGURATION, SPACE 1
  // Addresses above 0x1FF hold no word and are acked at once.
  logic cfg_mine;
  logic cfg_listed;
  logic cfg_unlisted;

  assign cfg_mine   = cfg_req && cfg_space == 3'd1;
  assign cfg_listed = cfg_addr[12:9] == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_start <= '0;
      cfg_unlisted <= 1'b0;
      cfg_ack      <= 1'b0;
      cfg_rdata    <= '0;
    end else begin
      refill_start[0] <= cfg_mine && cfg_listed && !cfg_addr[7];
      refill_start[1] <= cfg_mine && cfg_listed && cfg_addr[7];
      cfg_unlisted    <= cfg_mine && !cfg_listed;
      cfg_ack         <= cfg_unlisted || refill_done != 2'b00;
      cfg_rdata       <= refill_rdata[0] | refill_rdata[1];
    end
  end

  // CHECKS
  pick_eligible : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    go |-> (take & (in_flight | stop | stop_decided | ~demand_any | ~allowance_nz)) == '0);
  release_in_flight : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (release_hit & ~in_flight) == '0);
  slot_bounds : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    slots_free <= 3'(SLOTS) && !(slot_release && slots_free == 3'(SLOTS) && !go));
  turn_has_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p1_valid |-> bank_room[p1_port[4:1]]);
  for (genvar m = 0; m < 16; m++) begin : g_bank_check
    bank_bounds : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      bank_used[m] <= 3'(BANK_ENTRIES) && !(bank_return[m] && bank_used[m] == 3'd0));
  end

endmodule
