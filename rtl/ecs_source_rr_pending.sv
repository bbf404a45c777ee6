// Pending demand sets of one half, one entry per queue until written to the demand word.
module ecs_source_rr_pending #(
  parameter int ENTRIES   = 16,
  parameter int AGE_LIMIT = 16
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           set_valid,
  input  logic [6:0]                     set_q,
  input  logic [31:0]                    set_bits,
  input  logic                           set_inflight,  // queue picked and not yet completed

  input  logic                           lookup_read,   // demand word of lookup_q read this cycle
  input  logic                           lookup_pick,   // the read belongs to a pick
  input  logic [6:0]                     lookup_q,
  output logic [31:0]                    lookup_bits,

  output logic                           aged_ready,
  output logic                           drain_ready,
  input  logic                           drain_take,

  output logic                           drain_valid,
  output logic                           drain_cancel,
  output logic [6:0]                     drain_q,
  output logic [31:0]                    drain_bits,

  input  logic                           complete_valid,
  input  logic [6:0]                     complete_q,
  output logic [31:0]                    complete_bits,

  output logic [$clog2(ENTRIES+1)-1:0]   used
);

  localparam int AGE_WIDTH   = $clog2(AGE_LIMIT + 1);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                inflight;
  logic [ENTRIES-1:0][6:0]           queue;
  logic [ENTRIES-1:0][31:0]          bits;
  logic [ENTRIES-1:0][AGE_WIDTH-1:0] age;
  logic [ENTRIES-1:0]                drain_select;

  logic [ENTRIES-1:0] set_hit;
  logic [ENTRIES-1:0] lookup_hit;
  logic [ENTRIES-1:0] complete_hit;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] aged_candidate;
  logic [ENTRIES-1:0] drain_choice;
  logic [ENTRIES-1:0] write_select;
  logic [31:0]        write_bits;
  logic               set_new;
  logic               set_drained;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] taken;
    lowest = '0;
    taken  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lowest[i]   = request[i] && !taken[i];
      if (i < ENTRIES - 1) begin
        taken[i+1] = taken[i] || request[i];
      end
    end
  endfunction

  // SEARCH
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      set_hit[i]      = valid[i] && queue[i] == set_q;
      lookup_hit[i]   = valid[i] && queue[i] == lookup_q;
      complete_hit[i] = valid[i] && queue[i] == complete_q;
    end
  end

  // A completion and a drain never share a cycle, so they read the entries
  // through one multiplexer.
  always_comb begin
    write_select = complete_valid ? complete_hit : drain_select;
    lookup_bits  = '0;
    write_bits   = '0;
    drain_q      = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_bits = lookup_bits | (lookup_hit[i] ? bits[i] : '0);
      write_bits  = write_bits | (write_select[i] ? bits[i] : '0);
      drain_q     = drain_q | (drain_select[i] ? queue[i] : '0);
    end
    complete_bits = write_bits;

    // Sets written at the end of this cycle are seen by the word read now.
    if (set_valid && set_q == lookup_q) begin
      lookup_bits = lookup_bits | set_bits;
    end

    // A set into the entry being drained goes out with the drain write.
    set_drained = set_valid && (set_hit & drain_select) != '0;
    drain_bits  = write_bits | (set_drained ? set_bits : '0);
  end

  // DRAIN WRITE
  // A read of the drained word in the same cycle cancels the write and keeps
  // the entry, because the macro must not read and write one word together.
  always_comb begin
    drain_valid  = drain_select != '0;
    drain_cancel = lookup_read && (lookup_hit & drain_select) != '0;
  end

  // DRAIN CHOICE
  // Entries of queues between pick and completion leave only with the completion
  // write, so that no set can slip between the demand read and the write.
  always_comb begin
    candidate    = valid & ~inflight & ~drain_select & ~(lookup_pick ? lookup_hit : '0);
    for (int i = 0; i < ENTRIES; i++) begin
      aged_candidate[i] = candidate[i] && age[i] == AGE_WIDTH'(AGE_LIMIT);
    end
    aged_ready   = aged_candidate != '0;
    drain_ready  = candidate != '0;
    drain_choice = aged_ready ? lowest(aged_candidate) : lowest(candidate);
  end

  // ALLOCATION
  always_comb begin
    set_new       = set_valid && set_hit == '0 && set_bits != '0;
    free          = lowest(~valid);
    allocate      = set_new ? free : '0;
    release_entry = (drain_cancel ? '0 : drain_select) | (complete_valid ? complete_hit : '0);
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      valid        <= '0;
      inflight     <= '0;
      drain_select <= '0;
    end else begin
      drain_select <= drain_take ? drain_choice : '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (release_entry[i]) begin
          valid[i]    <= 1'b0;
          inflight[i] <= 1'b0;
        end else if (allocate[i]) begin
          valid[i]    <= 1'b1;
          inflight[i] <= set_inflight;
        end else if (lookup_pick && lookup_hit[i]) begin
          inflight[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        queue[i] <= set_q;
        bits[i]  <= set_bits;
        age[i]   <= '0;
      end else begin
        if (set_valid && set_hit[i]) begin
          bits[i] <= bits[i] | set_bits;
        end
        if (age[i] != AGE_WIDTH'(AGE_LIMIT)) begin
          age[i] <= age[i] + AGE_WIDTH'(1);
        end
      end
    end
  end

  always_comb begin
    used = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      used = used + COUNT_WIDTH'(valid[i]);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(set_new && valid == '1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(set_hit));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(set_valid && complete_valid && set_q == complete_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(complete_valid && (complete_hit & ~inflight) != '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(drain_valid && (drain_select & inflight) != '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(drain_take && !drain_ready));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(complete_valid && drain_valid));

endmodule
