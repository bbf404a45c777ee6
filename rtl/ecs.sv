// Egress credit scheduler of one egress core: 256 queues, 32 sources.
module ecs #(
  parameter int PROFILE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        depth_valid,
  output logic        depth_ready,
  input  logic [63:0] depth_data,

  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [47:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [47:0] req1_data,

  output logic        crd_valid,
  input  logic        crd_ready,
  output logic [47:0] crd_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int BANDS = PROFILE_ENTRIES / 4;

  // RESET
  logic        rst_ingest;
  logic        rst_regs;
  logic        rst_rate;
  logic        rst_shaper;
  logic [1:0]  rst_src;
  logic [15:0] rst_bank;
  logic        rst_req;
  logic        rst_out;
  logic        run;
  logic        init_done_shaper;
  logic [1:0]  init_done_src;
  logic [15:0] init_done_bank;

  ecs_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done_shaper (init_done_shaper),
    .init_done_src    (init_done_src),
    .init_done_bank   (init_done_bank),
    .rst_ingest       (rst_ingest),
    .rst_regs         (rst_regs),
    .rst_rate         (rst_rate),
    .rst_shaper       (rst_shaper),
    .rst_src          (rst_src),
    .rst_bank         (rst_bank),
    .rst_req          (rst_req),
    .rst_out          (rst_out),
    .run              (run)
  );

  // CONFIGURATION BUS
  logic        cfg_req;
  logic        cfg_write;
  logic [2:0]  cfg_space;
  logic [12:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_ack_regs;
  logic [31:0] cfg_rdata_regs;
  logic        cfg_ack_rate;
  logic [31:0] cfg_rdata_rate;
  logic        cfg_ack_shaper;
  logic [31:0] cfg_rdata_shaper;
  logic [1:0]  cfg_ack_src;
  logic [1:0][31:0] cfg_rdata_src;
  logic [15:0] cfg_ack_bank;
  logic [15:0][31:0] cfg_rdata_bank;

  always_comb begin
    cfg_ack   = cfg_ack_regs | cfg_ack_rate | cfg_ack_shaper | (|cfg_ack_src) | (|cfg_ack_bank);
    cfg_rdata = cfg_rdata_regs | cfg_rdata_rate | cfg_rdata_shaper | cfg_rdata_src[0] | cfg_rdata_src[1];
    for (int m = 0; m < 16; m++) begin
      cfg_rdata = cfg_rdata | cfg_rdata_bank[m];
    end
  end

  // INGEST
  logic        report_valid;
  logic [7:0]  report_q;
  logic [23:0] report_depth;
  logic        answer_valid;
  logic [47:0] answer_data;
  logic        answer_ready;

  ecs_ingest u_ingest (
    .clk          (clk),
    .rst          (rst_ingest),
    .run          (run),
    .depth_valid  (depth_valid),
    .depth_ready  (depth_ready),
    .depth_data   (depth_data),
    .report_valid (report_valid),
    .report_q     (report_q),
    .report_depth (report_depth),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_space    (cfg_space),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .answer_ready (answer_ready)
  );

  // REGISTERS
  logic [31:0][15:0]                port_rate;
  logic [31:0][15:0]                port_depth;
  logic [31:0][3:0]                 weight;
  logic [PROFILE_ENTRIES-1:0][23:0] entry_threshold;
  logic [PROFILE_ENTRIES-1:0][7:0]  entry_scale;
  logic [3:0][23:0]                 stop_threshold;
  logic [255:0][1:0]                queue_profile;

  ecs_config_regs #(
    .PROFILE_ENTRIES (PROFILE_ENTRIES)
  ) u_config_regs (
    .clk             (clk),
    .rst             (rst_regs),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_space       (cfg_space),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack_regs),
    .cfg_rdata       (cfg_rdata_regs),
    .port_rate       (port_rate),
    .port_depth      (port_depth),
    .weight          (weight),
    .entry_threshold (entry_threshold),
    .entry_scale     (entry_scale),
    .stop_threshold  (stop_threshold),
    .queue_profile   (queue_profile)
  );

  // RATE ADAPTATION
  logic [255:0]      stop;
  logic [255:0]      stop_decided;
  logic [255:0][3:0] band;

  ecs_rate_adapt #(
    .PROFILE_ENTRIES (PROFILE_ENTRIES)
  ) u_rate_adapt (
    .clk             (clk),
    .rst             (rst_rate),
    .report_valid    (report_valid),
    .report_q        (report_q),
    .report_depth    (report_depth),
    .entry_threshold (entry_threshold),
    .stop_threshold  (stop_threshold),
    .queue_profile   (queue_profile),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_space       (cfg_space),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack_rate),
    .cfg_rdata       (cfg_rdata_rate),
    .stop            (stop),
    .stop_decided    (stop_decided),
    .band            (band)
  );

  // SHAPER AND QUEUE PICK
  logic             pick_valid;
  logic [7:0]       pick_q;
  logic [255:0]     demand_any;
  logic [1:0]       release_valid;
  logic [1:0][6:0]  release_q;
  logic [1:0]       hold_pick;
  logic             slot_release;

  ecs_shaper #(
    .PROFILE_ENTRIES (PROFILE_ENTRIES)
  ) u_shaper (
    .clk           (clk),
    .rst           (rst_shaper),
    .scan_en       (scan_en),
    .stop          (stop),
    .stop_decided  (stop_decided),
    .band          (band),
    .queue_profile (queue_profile),
    .entry_scale   (entry_scale),
    .port_rate     (port_rate),
    .port_depth    (port_depth),
    .demand_any    (demand_any),
    .release_valid (release_valid),
    .release_q     (release_q),
    .hold_pick     (hold_pick),
    .slot_release  (slot_release),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_space     (cfg_space),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack_shaper),
    .cfg_rdata     (cfg_rdata_shaper),
    .pick_valid    (pick_valid),
    .pick_q        (pick_q),
    .init_done     (init_done_shaper)
  );

  // SOURCE ROUND-ROBIN, ONE PER HALF
  logic [1:0]       credit_valid;
  logic [1:0][7:0]  credit_q;
  logic [1:0][4:0]  credit_s;
  logic [1:0]       debit_valid;
  logic [1:0][7:0]  debit_q;
  logic [1:0][4:0]  debit_s;
  logic [1:0][3:0]  debit_rem;
  logic [1:0]       debit_others;

  logic [15:0]       evt_valid;
  logic [15:0]       evt_ready;
  logic [15:0][3:0]  evt_q;
  logic [15:0]       evt_done;
  logic [15:0][4:0]  evt_s;
  logic [15:0]       evt_clear;
  logic [15:0][3:0]  evt_rem;
  logic [15:0]       evt_others;
  logic [15:0][3:0]  evt_set_word;
  logic [15:0][1:0]  evt_set_bits;
  logic [15:0]       evt_resv;
  logic [15:0]       resv_want;
  logic [15:0]       resv_grant;

  for (genvar h = 0; h < 2; h++) begin : g_half
    ecs_source_rr #(
      .HALF (h)
    ) u_source_rr (
      .clk           (clk),
      .rst           (rst_src[h]),
      .scan_en       (scan_en),
      .pick_valid    (pick_valid),
      .pick_q        (pick_q),
      .weight        (weight),
      .demand_any    (demand_any[128*h +: 128]),
      .release_valid (release_valid[h]),
      .release_q     (release_q[h]),
      .hold_pick     (hold_pick[h]),
      .credit_valid  (credit_valid[h]),
      .credit_q      (credit_q[h]),
      .credit_s      (credit_s[h]),
      .debit_valid   (debit_valid[h]),
      .debit_q       (debit_q[h]),
      .debit_s       (debit_s[h]),
      .debit_rem     (debit_rem[h]),
      .debit_others  (debit_others[h]),
      .evt_valid     (evt_valid[8*h +: 8]),
      .evt_ready     (evt_ready[8*h +: 8]),
      .evt_q         (evt_q[8*h +: 8]),
      .evt_done      (evt_done[8*h +: 8]),
      .evt_s         (evt_s[8*h +: 8]),
      .evt_clear     (evt_clear[8*h +: 8]),
      .evt_rem       (evt_rem[8*h +: 8]),
      .evt_others    (evt_others[8*h +: 8]),
      .evt_set_word  (evt_set_word[8*h +: 8]),
      .evt_set_bits  (evt_set_bits[8*h +: 8]),
      .evt_resv      (evt_resv[8*h +: 8]),
      .resv_want     (resv_want[8*h +: 8]),
      .resv_grant    (resv_grant[8*h +: 8]),
      .cfg_req       (cfg_req),
      .cfg_write     (cfg_write),
      .cfg_space     (cfg_space),
      .cfg_addr      (cfg_addr),
      .cfg_ack       (cfg_ack_src[h]),
      .cfg_rdata     (cfg_rdata_src[h]),
      .init_done     (init_done_src[h])
    );
  end

  // REQUEST LANES AND DISPATCH
  logic [1:0]       head_valid;
  logic [1:0][7:0]  head_q;
  logic [1:0][4:0]  head_s;
  logic [1:0][15:0] head_bytes;
  logic [1:0]       head_pop;

  ecs_request_lane u_lane0 (
    .clk        (clk),
    .rst        (rst_req),
    .run        (run),
    .req_valid  (req0_valid),
    .req_ready  (req0_ready),
    .req_data   (req0_data),
    .head_valid (head_valid[0]),
    .head_q     (head_q[0]),
    .head_s     (head_s[0]),
    .head_bytes (head_bytes[0]),
    .head_pop   (head_pop[0])
  );

  ecs_request_lane u_lane1 (
    .clk        (clk),
    .rst        (rst_req),
    .run        (run),
    .req_valid  (req1_valid),
    .req_ready  (req1_ready),
    .req_data   (req1_data),
    .head_valid (head_valid[1]),
    .head_q     (head_q[1]),
    .head_s     (head_s[1]),
    .head_bytes (head_bytes[1]),
    .head_pop   (head_pop[1])
  );

  logic [15:0]       bank_req_valid;
  logic [15:0][3:0]  bank_req_q;
  logic [15:0][4:0]  bank_req_s;
  logic [15:0][15:0] bank_req_bytes;
  logic [15:0]       bank_req_taken;

  ecs_request_dispatch u_dispatch (
    .clk            (clk),
    .rst            (rst_req),
    .head_valid     (head_valid),
    .head_q         (head_q),
    .head_s         (head_s),
    .head_bytes     (head_bytes),
    .head_pop       (head_pop),
    .bank_req_valid (bank_req_valid),
    .bank_req_q     (bank_req_q),
    .bank_req_s     (bank_req_s),
    .bank_req_bytes (bank_req_bytes),
    .bank_req_taken (bank_req_taken)
  );

  // BALANCE BANKS
  for (genvar m = 0; m < 16; m++) begin : g_bank
    localparam int H = m / 8;

    ecs_balance_bank #(
      .BANK (m)
    ) u_bank (
      .clk          (clk),
      .rst          (rst_bank[m]),
      .scan_en      (scan_en),
      .debit_valid  (debit_valid[H] && debit_q[H][7:4] == 4'(m)),
      .debit_q      (debit_q[H][3:0]),
      .debit_s      (debit_s[H]),
      .debit_rem    (debit_rem[H]),
      .debit_others (debit_others[H]),
      .req_valid    (bank_req_valid[m]),
      .req_q        (bank_req_q[m]),
      .req_s        (bank_req_s[m]),
      .req_bytes    (bank_req_bytes[m]),
      .req_taken    (bank_req_taken[m]),
      .evt_valid    (evt_valid[m]),
      .evt_ready    (evt_ready[m]),
      .evt_q        (evt_q[m]),
      .evt_done     (evt_done[m]),
      .evt_s        (evt_s[m]),
      .evt_clear    (evt_clear[m]),
      .evt_rem      (evt_rem[m]),
      .evt_others   (evt_others[m]),
      .evt_set_word (evt_set_word[m]),
      .evt_set_bits (evt_set_bits[m]),
      .evt_resv     (evt_resv[m]),
      .resv_want    (resv_want[m]),
      .resv_grant   (resv_grant[m]),
      .cfg_req      (cfg_req),
      .cfg_write    (cfg_write),
      .cfg_space    (cfg_space),
      .cfg_addr     (cfg_addr),
      .cfg_ack      (cfg_ack_bank[m]),
      .cfg_rdata    (cfg_rdata_bank[m]),
      .init_done    (init_done_bank[m])
    );
  end

  // CREDIT OUTPUT
  ecs_credit_out u_credit_out (
    .clk          (clk),
    .rst          (rst_out),
    .run          (run),
    .credit_valid (credit_valid),
    .credit_q     (credit_q),
    .credit_s     (credit_s),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .answer_ready (answer_ready),
    .slot_release (slot_release),
    .crd_valid    (crd_valid),
    .crd_ready    (crd_ready),
    .crd_data     (crd_data)
  );

  // SCAN
  // The chains are stitched in the layout; until then the outputs are low.
  assign scan_out = '0;

endmodule
