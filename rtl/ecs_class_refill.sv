// Class bucket refill engine of one bucket macro and the allowances of its 128 queues.
module ecs_class_refill #(
  parameter int PROFILE_ENTRIES = 32
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic [127:0]                     stop,
  input  logic [127:0][3:0]                band,
  input  logic [127:0][1:0]                queue_profile,
  input  logic [PROFILE_ENTRIES-1:0][7:0]  entry_scale,

  input  logic [15:0]                      take_port,     // picked port of this half
  input  logic [7:0]                       take_class,    // picked class, one-hot
  output logic [127:0]                     allowance_nz,

  input  logic                             cfg_start,
  input  logic                             cfg_write,
  input  logic                             cfg_high,
  input  logic [6:0]                       cfg_word,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_done,
  output logic [31:0]                      cfg_rdata,

  output logic                             init_done
);

  localparam int BANDS = PROFILE_ENTRIES / 4;

  // SWEEP AND ADDRESS
  logic       sweep;
  logic [6:0] address;
  logic       reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep     <= 1'b1;
      address   <= '0;
      init_done <= 1'b0;
    end else begin
      address <= address + 7'd1;
      if (sweep && address == 7'd127) begin
        sweep     <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign reading = !rst && !sweep;

  // ALLOWANCES
  logic [127:0][2:0] allowance;
  logic [127:0]      take;
  logic              reload;
  logic [2:0]        reload_value;
  logic              s3_valid;
  logic [6:0]        s3_address;

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      take[w] = take_port[w / 8] && take_class[w % 8];
    end
  end

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      allowance_nz[w] = allowance[w] != 3'd0;
    end
  end

  // The allowance stays usable while the refill is in flight, because a
  // queue that could not be picked in those cycles was passed over by the
  // class round-robin at every turn of its port that fell into them. Picks
  // up to two cycles after the read are charged at this refill. A pick in
  // the cycle of the write comes off the allowance that the write loads, one
  // cycle later, which is safe because the queue is then in flight, and it
  // keeps the late pick out of the reload path.
  logic       took_s3;
  logic       s4_took;
  logic [6:0] s4_address;
  logic [127:0] charge;

  assign took_s3 = take_port[s3_address[6:3]] && take_class[s3_address[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_took <= 1'b0;
    end else begin
      s4_took <= s3_valid && took_s3;
    end
  end

  always_ff @(posedge clk) begin
    s4_address <= s3_address;
  end

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      charge[w] = take[w] || (s4_took && s4_address == 7'(w) && allowance_nz[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allowance <= '0;
    end else begin
      for (int w = 0; w < 128; w++) begin
        if (reload && s3_address == 7'(w)) begin
          allowance[w] <= reload_value;
        end else if (charge[w]) begin
          allowance[w] <= allowance[w] - 3'd1;
        end
      end
    end
  end

  // CONFIGURATION MATCH
  logic cfg_pending;
  logic cfg_match;

  assign cfg_match = cfg_pending && reading && address == cfg_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
    end else if (cfg_start) begin
      cfg_pending <= 1'b1;
    end else if (cfg_match) begin
      cfg_pending <= 1'b0;
    end
  end

  // STAGE 1: READ ISSUED, QUEUE STATE SAMPLED
  logic       s1_valid;
  logic [6:0] s1_address;
  logic       s1_stop;
  logic [3:0] s1_band;
  logic [1:0] s1_profile;
  logic [2:0] s1_left;
  logic       s1_took;
  logic       s1_cfg;
  logic       took_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_cfg   <= 1'b0;
    end else begin
      s1_valid <= reading;
      s1_cfg   <= cfg_match;
    end
  end

  always_ff @(posedge clk) begin
    s1_address <= address;
    s1_stop    <= stop[address];
    s1_band    <= band[address];
    s1_profile <= queue_profile[address];
    s1_left    <= allowance[address];
    s1_took    <= take_port[address[6:3]] && take_class[address[2:0]];
  end

  assign took_s1 = take_port[s1_address[6:3]] && take_class[s1_address[2:0]];

  // STAGE 2: WORD REGISTERED, SCALE SELECTED
  logic [63:0] read_data;
  logic        s2_valid;
  logic [6:0]  s2_address;
  logic [63:0] s2_word;
  logic [7:0]  s2_scale;
  logic [2:0]  s2_left;
  logic        s2_cfg;
  logic [7:0]  scale;
  logic        took_s2;

  always_comb begin
    scale = '0;
    for (int e = 0; e < PROFILE_ENTRIES; e++) begin
      if (s1_profile == 2'(e / BANDS) && s1_band == 4'(e % BANDS)) begin
        scale = entry_scale[e];
      end
    end
    if (s1_stop) begin
      scale = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_cfg   <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_cfg   <= s1_cfg;
    end
  end

  always_ff @(posedge clk) begin
    s2_address <= s1_address;
    s2_word    <= read_data;
    s2_scale   <= scale;
    s2_left    <= s1_left - 3'(s1_took) - 3'(s1_valid && took_s1);
  end

  assign took_s2 = take_port[s2_address[6:3]] && take_class[s2_address[2:0]];

  // STAGE 3: MULTIPLY, CREDITS TAKEN
  logic [23:0] tokens;
  logic [2:0]  loaded;
  logic [2:0]  picked;
  logic [23:0] kept;
  logic [23:0] kept_taken;
  logic [23:0] s3_kept;
  logic [19:0] s3_gain;
  logic [15:0] s3_depth;
  logic        s3_cfg;

  assign tokens = s2_word[23:0];
  assign loaded = tokens[23:12] != '0 ? 3'd7 : tokens[11:9];
  assign picked = loaded - s2_left;

  // A pick in this cycle selects between two differences worked out ahead of it
  assign kept       = tokens - {12'd0, picked, 9'd0};
  assign kept_taken = kept - 24'd512;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_cfg   <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_cfg   <= s2_cfg;
    end
  end

  always_ff @(posedge clk) begin
    s3_address <= s2_address;
    s3_kept    <= s2_valid && took_s2 ? kept_taken : kept;
    s3_gain    <= 20'((24'(s2_word[47:32]) * 24'(s2_scale)) >> 4);
    s3_depth   <= s2_word[63:48];
  end

  // STAGE 4: ADD, CAP, WRITE BACK
  logic [24:0] sum;
  logic [15:0] refilled;
  logic        write_low;
  logic        write_high;
  logic [23:0] new_tokens;
  logic        write_en;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign sum        = {1'b0, s3_kept} + {5'd0, s3_gain};
  assign refilled   = sum > {9'd0, s3_depth} ? s3_depth : sum[15:0];
  assign write_low  = s3_cfg && cfg_write && !cfg_high;
  assign write_high = s3_cfg && cfg_write && cfg_high;
  assign new_tokens = write_low ? cfg_wdata[23:0] : {8'd0, refilled};

  assign reload       = s3_valid;
  assign reload_value = new_tokens[23:12] != '0 ? 3'd7 : new_tokens[11:9];

  always_comb begin
    write_en   = !rst && (sweep || s3_valid);
    write_addr = sweep ? address : s3_address;
    write_data = {cfg_wdata, 8'd0, new_tokens};
    write_mask = {{32{write_high}}, {32{1'b1}}};
    if (sweep) begin
      write_data = '0;
      write_mask = '1;
    end
  end

  // MACRO
  ecs_sram_rf u_macro (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (reading),
    .read_addr  (address),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // CONFIGURATION ANSWER
  // A read answers the word as the refill read it, a write is done once merged.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done  <= (s2_cfg && !cfg_write) || (s3_cfg && cfg_write);
      cfg_rdata <= '0;
      if (s2_cfg && !cfg_write) begin
        cfg_rdata <= cfg_high ? s2_word[63:32] : s2_word[31:0];
      end
    end
  end

  // CHECKS
  // Reads never pause, step through the words one per cycle, and every read
  // is written back three cycles later, so each queue is refilled every 128
  // cycles.
  refill_continuous : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(reading) |-> reading);
  refill_period : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reading && $past(reading) |-> address == $past(address) + 7'd1);
  refill_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reading && s3_valid |-> write_en && write_addr == address - 7'd3);

  one_port_per_word : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(reading && write_en && write_addr == address));
  take_with_allowance : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (take & ~allowance_nz) == '0);
  write_take_in_flight : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    s4_took |-> !take[s4_address]);
  window_take_covered : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    s2_valid && took_s2 |-> s2_left != 3'd0 && tokens >= {12'd0, picked + 3'd1, 9'd0});
  take_one_queue : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(take));
  credits_within_loaded : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    s2_valid |-> s2_left <= loaded);
  tokens_cover_credits : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    s2_valid |-> tokens >= {12'd0, picked, 9'd0});
  single_pick_in_read : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    s1_valid && s1_took |-> s1_left != 3'd0);

endmodule
