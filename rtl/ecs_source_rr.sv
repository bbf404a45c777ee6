// Source round-robin of one half: demand words, pending sets and the source of every credit.
module ecs_source_rr #(
  parameter int HALF = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              pick_valid,
  input  logic [7:0]        pick_q,
  input  logic [31:0][3:0]  weight,
  output logic [127:0]      demand_any,
  output logic              release_valid,
  output logic [6:0]        release_q,
  output logic              hold_pick,

  output logic              credit_valid,
  output logic [7:0]        credit_q,
  output logic [4:0]        credit_s,
  output logic              debit_valid,
  output logic [7:0]        debit_q,
  output logic [4:0]        debit_s,
  output logic [3:0]        debit_rem,
  output logic              debit_others,

  input  logic [7:0]        evt_valid,
  output logic [7:0]        evt_ready,
  input  logic [7:0][3:0]   evt_q,
  input  logic [7:0]        evt_done,
  input  logic [7:0][4:0]   evt_s,
  input  logic [7:0]        evt_clear,
  input  logic [7:0][3:0]   evt_rem,
  input  logic [7:0]        evt_others,
  input  logic [7:0][3:0]   evt_set_word,
  input  logic [7:0][1:0]   evt_set_bits,
  input  logic [7:0]        evt_resv,
  input  logic [7:0]        resv_want,
  output logic [7:0]        resv_grant,

  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [2:0]        cfg_space,
  input  logic [12:0]       cfg_addr,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  output logic              init_done
);

  localparam int   ENTRIES     = 16;
  localparam int   AGE_LIMIT   = 16;
  localparam int   COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic SIDE        = 1'(HALF);

  // INITIAL SWEEP
  logic [6:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_addr <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      sweep_addr <= sweep_addr + 7'd1;
      init_done  <= sweep_addr == 7'd127;
    end
  end

  // EVENT INTAKE
  // The ready is registered, so an event is taken whatever its kind and a
  // completion then waits in its bank register until the write port is free.
  logic [7:0]      slot_valid;
  logic [7:0]      slot_valid_next;
  logic [7:0]      slot_taken;
  logic [7:0]      event_take;
  logic [7:0]      slot_done;
  logic [7:0][3:0] slot_q;
  logic [7:0][4:0] slot_s;
  logic [7:0]      slot_clear;
  logic [7:0][3:0] slot_rem;
  logic [7:0]      slot_others;
  logic [7:0][3:0] slot_word;
  logic [7:0][1:0] slot_pair;
  logic [7:0]      slot_resv;

  always_comb begin
    event_take      = evt_valid & evt_ready;
    slot_valid_next = (slot_valid & ~slot_taken) | event_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      evt_ready  <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      evt_ready  <= init_done ? ~slot_valid_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (event_take[j]) begin
        slot_done[j]   <= evt_done[j];
        slot_q[j]      <= evt_q[j];
        slot_s[j]      <= evt_s[j];
        slot_clear[j]  <= evt_clear[j];
        slot_rem[j]    <= evt_rem[j];
        slot_others[j] <= evt_others[j];
        slot_word[j]   <= evt_set_word[j];
        slot_pair[j]   <= evt_set_bits[j];
        slot_resv[j]   <= evt_resv[j];
      end
    end
  end

  // SET PATH
  logic [7:0]  set_request;
  logic [7:0]  set_grant;
  logic [6:0]  set_next_q;
  logic [3:0]  set_next_word;
  logic [1:0]  set_next_pair;
  logic        set_next_resv;
  logic        set_valid;
  logic [6:0]  set_q;
  logic [3:0]  set_word;
  logic [1:0]  set_pair;
  logic        set_resv;
  logic [31:0] set_bits;
  logic        set_inflight;

  assign set_request = slot_valid & ~slot_done;

  ecs_source_rr_arbiter u_set_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (set_request),
    .advance (1'b1),
    .grant   (set_grant)
  );

  // slot select
  always_comb begin
    set_next_q    = '0;
    set_next_word = '0;
    set_next_pair = '0;
    set_next_resv = 1'b0;
    for (int j = 0; j < 8; j++) begin
      set_next_q    = set_next_q | (set_grant[j] ? {3'(j), slot_q[j]} : '0);
      set_next_word = set_next_word | (set_grant[j] ? slot_word[j] : '0);
      set_next_pair = set_next_pair | (set_grant[j] ? slot_pair[j] : '0);
      set_next_resv = set_next_resv | (set_grant[j] && slot_resv[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= set_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    set_q    <= set_next_q;
    set_word <= set_next_word;
    set_pair <= set_next_pair;
    set_resv <= set_next_resv;
  end

  assign set_bits = 32'(set_pair) << {set_word, 1'b0};

  // COMPLETION PATH
  // A completion leaves its bank register only when the write port is its
  // own in the next cycle. Aged entries go first.
  logic [7:0]  done_request;
  logic [7:0]  done_candidate;
  logic [7:0]  done_grant;
  logic        done_allowed;
  logic [6:0]  done_next_q;
  logic [4:0]  done_next_s;
  logic        done_next_clear;
  logic [3:0]  done_next_rem;
  logic        done_next_others;
  logic [3:0]  done_next_word;
  logic [1:0]  done_next_pair;
  logic        done_next_resv;
  logic        complete_valid;
  logic [6:0]  complete_q;
  logic [4:0]  complete_s;
  logic        complete_clear;
  logic [3:0]  complete_rem;
  logic        complete_others;
  logic [3:0]  complete_word;
  logic [1:0]  complete_pair;
  logic        complete_resv;
  logic        aged_ready;
  logic        drain_ready;
  logic        drain_take;

  assign done_request = slot_valid & slot_done;
  assign done_allowed = init_done && !aged_ready;

  ecs_source_rr_arbiter u_done_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (done_request),
    .advance (done_allowed),
    .grant   (done_candidate)
  );

  always_comb begin
    done_grant       = done_allowed ? done_candidate : '0;
    slot_taken       = set_grant | done_grant;
    drain_take       = init_done && (aged_ready || (done_request == '0 && drain_ready));
    done_next_q      = '0;
    done_next_s      = '0;
    done_next_clear  = 1'b0;
    done_next_rem    = '0;
    done_next_others = 1'b0;
    done_next_word   = '0;
    done_next_pair   = '0;
    done_next_resv   = 1'b0;
    for (int j = 0; j < 8; j++) begin
      done_next_q      = done_next_q | (done_candidate[j] ? {3'(j), slot_q[j]} : '0);
      done_next_s      = done_next_s | (done_candidate[j] ? slot_s[j] : '0);
      done_next_clear  = done_next_clear | (done_candidate[j] && slot_clear[j]);
      done_next_rem    = done_next_rem | (done_candidate[j] ? slot_rem[j] : '0);
      done_next_others = done_next_others | (done_candidate[j] && slot_others[j]);
      done_next_word   = done_next_word | (done_candidate[j] ? slot_word[j] : '0);
      done_next_pair   = done_next_pair | (done_candidate[j] ? slot_pair[j] : '0);
      done_next_resv   = done_next_resv | (done_candidate[j] && slot_resv[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= done_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    complete_q      <= done_next_q;
    complete_s      <= done_next_s;
    complete_clear  <= done_next_clear;
    complete_rem    <= done_next_rem;
    complete_others <= done_next_others;
    complete_word   <= done_next_word;
    complete_pair   <= done_next_pair;
    complete_resv   <= done_next_resv;
  end

  // PICK AND READ (P3)
  logic              pick_here;
  logic              read_pending;
  logic              answer_read;
  logic              read_en;
  logic [6:0]        read_addr;
  logic [63:0]       read_data;
  logic [31:0]       lookup_bits;
  logic              drain_valid;
  logic              drain_cancel;
  logic [6:0]        drain_q;
  logic [31:0]       drain_bits;
  logic [31:0]       pending_bits;
  logic [COUNT_WIDTH-1:0] used;
  logic [127:0]      inflight;

  always_comb begin
    pick_here   = init_done && pick_valid && pick_q[7] == SIDE;
    answer_read = init_done && read_pending && !pick_here
                  && !(complete_valid && complete_q == cfg_addr[6:0]);
    read_en     = pick_here || answer_read;
    read_addr   = pick_here ? pick_q[6:0] : cfg_addr[6:0];
  end

  assign set_inflight = inflight[set_q] || (pick_here && pick_q[6:0] == set_q);

  ecs_source_rr_pending #(
    .ENTRIES   (ENTRIES),
    .AGE_LIMIT (AGE_LIMIT)
  ) u_pending (
    .clk            (clk),
    .rst            (rst),
    .set_valid      (set_valid),
    .set_q          (set_q),
    .set_bits       (set_bits),
    .set_inflight   (set_inflight),
    .lookup_read    (read_en),
    .lookup_pick    (pick_here),
    .lookup_q       (read_addr),
    .lookup_bits    (lookup_bits),
    .aged_ready     (aged_ready),
    .drain_ready    (drain_ready),
    .drain_take     (drain_take),
    .drain_valid    (drain_valid),
    .drain_cancel   (drain_cancel),
    .drain_q        (drain_q),
    .drain_bits     (drain_bits),
    .complete_valid (complete_valid),
    .complete_q     (complete_q),
    .complete_bits  (pending_bits),
    .used           (used)
  );

  // WRITE PORT
  logic [31:0] complete_set;
  logic [31:0] complete_source;
  logic [31:0] complete_merge;
  logic [31:0] complete_bitmap;
  logic        complete_any;
  logic        write_en;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // completion word
  always_comb begin
    complete_set    = 32'(complete_pair) << {complete_word, 1'b0};
    complete_source = 32'd1 << complete_s;
    complete_merge  = pending_bits | complete_set;
    complete_bitmap = (complete_merge & ~complete_source) | (complete_clear ? '0 : complete_source);
    complete_any    = complete_others || complete_bitmap != '0;
  end

  // port select
  // A cancelled drain only drops the enable, so the address and data do not
  // wait for the pick compare.
  always_comb begin
    if (!init_done) begin
      write_en   = 1'b1;
      write_addr = sweep_addr;
      write_data = '0;
      write_mask = '1;
    end else if (complete_valid) begin
      write_en   = 1'b1;
      write_addr = complete_q;
      write_data = {20'd0, complete_rem, 3'd0, complete_s, complete_bitmap};
      write_mask = {32'hffff_ffff, complete_merge | complete_source};
    end else begin
      write_en   = drain_valid && !drain_cancel;
      write_addr = drain_q;
      write_data = {32'd0, drain_bits};
      write_mask = {32'd0, drain_bits};
    end
  end

  ecs_sram_rf u_demand (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      demand_any    <= '0;
      inflight      <= '0;
      release_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (complete_valid && complete_q == 7'(i)) begin
          demand_any[i] <= complete_any;
        end else if (set_valid && set_pair != '0 && set_q == 7'(i)) begin
          demand_any[i] <= 1'b1;
        end
        if (pick_here && pick_q[6:0] == 7'(i)) begin
          inflight[i] <= 1'b1;
        end else if (complete_valid && complete_q == 7'(i)) begin
          inflight[i] <= 1'b0;
        end
      end
      release_valid <= complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_q <= complete_q;
  end

  // DEMAND WORD (P4)
  // Sets applied up to the end of P4 are merged here, later ones at the completion.
  logic        p4_pick;
  logic        p4_answer;
  logic [6:0]  p4_q;
  logic [31:0] p4_bits;
  logic [31:0] p4_word;
  logic [4:0]  p4_pointer;
  logic [3:0]  p4_remaining;
  logic [31:0] p4_above;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_pick   <= 1'b0;
      p4_answer <= 1'b0;
    end else begin
      p4_pick   <= pick_here;
      p4_answer <= answer_read;
    end
  end

  always_ff @(posedge clk) begin
    p4_q    <= read_addr;
    p4_bits <= lookup_bits;
  end

  always_comb begin
    p4_word      = read_data[31:0] | p4_bits | (set_valid && set_q == p4_q ? set_bits : '0);
    p4_pointer   = read_data[36:32];
    p4_remaining = read_data[43:40];
    for (int i = 0; i < 32; i++) begin
      p4_above[i] = p4_word[i] && 5'(i) > p4_pointer;
    end
  end

  // SOURCE PICK (P5)
  logic        p5_pick;
  logic        p5_answer;
  logic [6:0]  p5_q;
  logic [31:0] p5_word;
  logic [31:0] p5_above;
  logic [4:0]  p5_pointer;
  logic [3:0]  p5_remaining;
  logic        p5_keep;
  logic [4:0]  p5_source;
  logic [3:0]  p5_remaining_next;
  logic        p5_others;

  always_ff @(posedge clk) begin
    if (rst) begin
      p5_pick   <= 1'b0;
      p5_answer <= 1'b0;
    end else begin
      p5_pick   <= p4_pick;
      p5_answer <= p4_answer;
    end
  end

  always_ff @(posedge clk) begin
    p5_q         <= p4_q;
    p5_word      <= p4_word;
    p5_above     <= p4_above;
    p5_pointer   <= p4_pointer;
    p5_remaining <= p4_remaining;
    p5_keep      <= p4_word[p4_pointer] && p4_remaining != '0;
  end

  ecs_source_rr_pick u_pick (
    .word           (p5_word),
    .above          (p5_above),
    .pointer        (p5_pointer),
    .remaining      (p5_remaining),
    .keep           (p5_keep),
    .weight         (weight),
    .source         (p5_source),
    .remaining_next (p5_remaining_next),
    .others         (p5_others)
  );

  always_comb begin
    credit_valid = p5_pick;
    credit_q     = {SIDE, p5_q};
    credit_s     = p5_source;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      debit_valid <= 1'b0;
    end else begin
      debit_valid <= p5_pick;
    end
  end

  always_ff @(posedge clk) begin
    debit_q      <= {SIDE, p5_q};
    debit_s      <= p5_source;
    debit_rem    <= p5_remaining_next;
    debit_others <= p5_others;
  end

  // RESERVATIONS
  // A bank's reservation is out from its grant until an event of that bank
  // returns it, and a new one can be granted at that edge. It stays counted
  // against the entries until the event is applied.
  logic [7:0] resv_out;
  logic [7:0] resv_back;
  logic [7:0] resv_request;
  logic [7:0] resv_candidate;
  logic [7:0] resv_next;
  logic [3:0] reserved;
  logic       room;

  always_comb begin
    resv_back    = resv_out & ~(event_take & evt_resv);
    resv_request = init_done ? resv_want & ~resv_back : '0;
    room         = 6'(used) + 6'(reserved) < 6'(ENTRIES);
    resv_next    = room ? resv_candidate : '0;
  end

  ecs_source_rr_arbiter u_resv_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (resv_request),
    .advance (room),
    .grant   (resv_candidate)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      resv_grant <= '0;
      resv_out   <= '0;
      reserved   <= '0;
    end else begin
      resv_grant <= resv_next;
      resv_out   <= resv_back | resv_next;
      reserved   <= reserved + 4'(resv_next != '0) - 4'(set_valid && set_resv)
                    - 4'(complete_valid && complete_resv);
    end
  end

  // CONFIGURATION
  // A read holds the picks of this half and takes the read port in a cycle
  // without a pick. The answer comes from the P4 register, pending sets included.
  logic        cfg_hit;
  logic        read_start;
  logic        read_waiting;
  logic [31:0] answer;

  always_comb begin
    cfg_hit      = cfg_req && cfg_space == 3'd2 && cfg_addr[7] == SIDE;
    read_start   = cfg_hit && !cfg_write && cfg_addr[12:9] == '0;
    read_waiting = (read_pending && !answer_read) || read_start;
    answer       = cfg_addr[8] ? {20'd0, p5_remaining, 3'd0, p5_pointer} : p5_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      hold_pick    <= 1'b0;
      cfg_ack      <= 1'b0;
      cfg_rdata    <= '0;
    end else begin
      read_pending <= read_waiting;
      hold_pick    <= read_waiting;
      cfg_ack      <= (cfg_hit && !read_start) || p5_answer;
      cfg_rdata    <= p5_answer ? answer : '0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_en && write_en && read_addr == write_addr));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pick_valid && pick_q[7] == SIDE && !init_done));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pick_here && inflight[pick_q[6:0]]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(complete_valid && !inflight[complete_q]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(p5_pick && p5_word == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (event_take & evt_resv & ~resv_out) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(set_valid && set_pair != '0 && !set_resv));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) 6'(used) + 6'(reserved) <= 6'(ENTRIES));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(complete_valid && drain_valid));

endmodule
