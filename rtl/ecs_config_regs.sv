// Configuration registers of space 0, with a clock gate on each register.
module ecs_config_regs #(
  parameter int PROFILE_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_space,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [31:0][15:0]                port_rate,
  output logic [31:0][15:0]                port_depth,
  output logic [31:0][3:0]                 weight,
  output logic [PROFILE_ENTRIES-1:0][23:0] entry_threshold,
  output logic [PROFILE_ENTRIES-1:0][7:0]  entry_scale,
  output logic [3:0][23:0]                 stop_threshold,
  output logic [255:0][1:0]                queue_profile
);

  localparam int PE = PROFILE_ENTRIES;
  localparam logic [31:0] BLOCK_ID = {16'h0EC5, 8'd1, 8'd4};   // design code, release 1.4

  logic        pending;           // request seen, acked next cycle
  logic        write_now;

  // ADDRESS DECODE
  logic        hit_port;
  logic        hit_weight;
  logic        hit_entry;
  logic        hit_stop;
  logic        hit_profile;
  logic        hit_id;
  logic        hit_status;
  logic [4:0]  index;

  always_comb begin
    index       = cfg_addr[4:0];
    hit_port    = cfg_addr[12:5] == 8'h00;
    hit_weight  = cfg_addr[12:2] == 11'h008;
    hit_entry   = cfg_addr[12:6] == 7'h01 && 32'(cfg_addr[5:0]) < PE;
    hit_stop    = cfg_addr[12:2] == 11'h020;
    hit_profile = cfg_addr[12:4] == 9'h00A;
    hit_id      = cfg_addr == 13'h0F0;
    hit_status  = cfg_addr == 13'h0F4;
  end

  // REQUEST
  // Writes take effect at the end of the cycle after the strobe, and every
  // operation is acked in the cycle after that.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= cfg_req && cfg_space == 3'd0;
    end
  end

  always_comb begin
    write_now = pending && cfg_write;
  end

  // REGISTER FLOPS
  // Each register has its own clock gate, so its flops need no hold path
  // and all registers share the reset and write data. The gate enables
  // include rst to let the synchronous reset through.
  for (genvar p = 0; p < 32; p++) begin : g_port
    logic        clk_word;
    logic [31:0] word;

    ecs_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (write_now && hit_port && index == 5'(p))),
      .scan_en   (scan_en),
      .gated_clk (clk_word)
    );

    always_ff @(posedge clk_word) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= cfg_wdata;
      end
    end

    assign port_rate[p]  = word[15:0];
    assign port_depth[p] = word[31:16];
  end

  for (genvar k = 0; k < 4; k++) begin : g_weight
    logic        clk_word;
    logic [31:0] word;

    ecs_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (write_now && hit_weight && index[1:0] == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (clk_word)
    );

    always_ff @(posedge clk_word) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= cfg_wdata;
      end
    end

    assign weight[8*k +: 8] = word;
  end

  for (genvar e = 0; e < PE; e++) begin : g_entry
    logic        clk_word;
    logic [31:0] word;

    ecs_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (write_now && hit_entry && cfg_addr[5:0] == 6'(e))),
      .scan_en   (scan_en),
      .gated_clk (clk_word)
    );

    always_ff @(posedge clk_word) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= cfg_wdata;
      end
    end

    assign entry_threshold[e] = word[23:0];
    assign entry_scale[e]     = word[31:24];
  end

  for (genvar p = 0; p < 4; p++) begin : g_stop
    logic        clk_word;
    logic [23:0] word;

    ecs_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (write_now && hit_stop && index[1:0] == 2'(p))),
      .scan_en   (scan_en),
      .gated_clk (clk_word)
    );

    always_ff @(posedge clk_word) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= cfg_wdata[23:0];
      end
    end

    assign stop_threshold[p] = word;
  end

  for (genvar k = 0; k < 16; k++) begin : g_profile
    logic        clk_word;
    logic [31:0] word;

    ecs_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (write_now && hit_profile && index[3:0] == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (clk_word)
    );

    always_ff @(posedge clk_word) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= cfg_wdata;
      end
    end

    assign queue_profile[16*k +: 16] = word;
  end

  // CONFIGURATION STATUS
  // A write that changes no register sets the status bit, and a write of
  // one to the status register clears it. Both act at the strobe, and every
  // space is decoded here, since spaces 2, 3 and 5 to 7 take no writes.
  logic writable;
  logic ignored_write;
  logic status_clear;
  logic status;

  always_comb begin
    writable      = (cfg_space == 3'd0 && (hit_port || hit_weight || hit_entry || hit_stop || hit_profile || hit_status))
                 || (cfg_space == 3'd1 && cfg_addr[12:9] == 4'd0)
                 || (cfg_space == 3'd4 && cfg_addr[12:8] == 5'd0);
    ignored_write = cfg_req && cfg_write && !writable;
    status_clear  = cfg_req && cfg_write && cfg_space == 3'd0 && hit_status && cfg_wdata[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 1'b0;
    end else if (ignored_write) begin
      status <= 1'b1;
    end else if (status_clear) begin
      status <= 1'b0;
    end
  end

  // BLOCK IDENTIFICATION
  logic [31:0] block_id;

  ecs_block_id #(
    .VALUE (BLOCK_ID)
  ) u_block_id (
    .value (block_id)
  );

  // READ DATA
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (hit_port) begin
      read_word = {port_depth[index], port_rate[index]};
    end
    if (hit_weight) begin
      read_word = weight[8*index[1:0] +: 8];
    end
    for (int e = 0; e < PROFILE_ENTRIES; e++) begin
      if (hit_entry && cfg_addr[5:0] == 6'(e)) begin
        read_word = {entry_scale[e], entry_threshold[e]};
      end
    end
    if (hit_stop) begin
      read_word = {8'd0, stop_threshold[index[1:0]]};
    end
    if (hit_profile) begin
      read_word = queue_profile[16*index[3:0] +: 16];
    end
    if (hit_id) begin
      read_word = block_id;
    end
    if (hit_status) begin
      read_word = {31'd0, status};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= pending;
      cfg_rdata <= (pending && !cfg_write) ? read_word : 32'd0;
    end
  end

endmodule
