// Balance bank: one balance memory, its debit and request queues and the read-modify-write pipeline.
module ecs_balance_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        debit_valid,
  input  logic [3:0]  debit_q,
  input  logic [4:0]  debit_s,
  input  logic [3:0]  debit_rem,
  input  logic        debit_others,

  input  logic        req_valid,
  input  logic [3:0]  req_q,
  input  logic [4:0]  req_s,
  input  logic [15:0] req_bytes,
  output logic        req_taken,

  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [3:0]  evt_q,
  output logic        evt_done,
  output logic [4:0]  evt_s,
  output logic        evt_clear,
  output logic [3:0]  evt_rem,
  output logic        evt_others,
  output logic [3:0]  evt_set_word,
  output logic [1:0]  evt_set_bits,
  output logic        evt_resv,
  output logic        resv_want,
  input  logic        resv_grant,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_space,
  input  logic [12:0] cfg_addr,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        init_done
);

  localparam int EVENTS = 3;
  localparam int EVENT_COUNT_WIDTH = $clog2(EVENTS + 1);
  localparam logic [32:0] DEBIT_DELTA = -33'sd512;
  localparam logic [32:0] DELTA_MAX = 33'h0_ffff_ffff;

  // CLOCK GATES
  // Queue, gather, event and answer registers tick only in cycles that can
  // change them. The read and write stages tick only in their own cycles
  // and load without a hold path.
  logic data_clk;
  logic data_enable;
  logic read_clk;
  logic read_enable;
  logic write_clk;
  logic write_enable;

  ecs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  ecs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ecs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // INITIAL SWEEP
  logic [7:0] sweep_address;
  logic       sweep_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_address <= '0;
      init_done     <= 1'b0;
    end else if (!init_done) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff) begin
        init_done <= 1'b1;
      end
    end
  end

  assign sweep_write = !rst && !init_done;

  // DEBIT QUEUE
  logic [3:0][3:0] debit_entry_q;
  logic [3:0][4:0] debit_entry_s;
  logic [3:0][3:0] debit_entry_rem;
  logic [3:0]      debit_entry_others;
  logic [1:0]      debit_write_pointer;
  logic [1:0]      debit_read_pointer;
  logic [2:0]      debit_count;
  logic [7:0]      debit_head_word;
  logic            debit_head_half;
  logic [3:0]      debit_head_rem;
  logic            debit_head_others;

  always_comb begin
    debit_head_word   = {debit_entry_q[debit_read_pointer], debit_entry_s[debit_read_pointer][4:1]};
    debit_head_half   = debit_entry_s[debit_read_pointer][0];
    debit_head_rem    = debit_entry_rem[debit_read_pointer];
    debit_head_others = debit_entry_others[debit_read_pointer];
  end

  // REQUEST QUEUE
  logic [1:0][3:0]  request_entry_q;
  logic [1:0][4:0]  request_entry_s;
  logic [1:0][15:0] request_entry_bytes;
  logic             request_write_pointer;
  logic             request_read_pointer;
  logic [1:0]       request_count;
  logic [1:0]       request_count_next;
  logic             request_push;
  logic             request_pop;

  // Oldest request not yet taken: the queue head, or the arriving request
  // when the queue is empty. Taking an arriving request at once keeps the
  // dispatcher's credit loop at two cycles.
  logic        oldest_from_queue;
  logic        oldest_valid;
  logic [7:0]  oldest_word;
  logic        oldest_half;
  logic [15:0] oldest_bytes;

  always_comb begin
    oldest_from_queue = request_count != '0;
    oldest_valid      = oldest_from_queue || req_valid;
    if (oldest_from_queue) begin
      oldest_word  = {request_entry_q[request_read_pointer], request_entry_s[request_read_pointer][4:1]};
      oldest_half  = request_entry_s[request_read_pointer][0];
      oldest_bytes = request_entry_bytes[request_read_pointer];
    end else begin
      oldest_word  = {req_q, req_s[4:1]};
      oldest_half  = req_s[0];
      oldest_bytes = req_bytes;
    end
  end

  // PIPELINE STATE
  // Gather: requests of one word waiting for a read. Read stage: the word
  // arrives from the macro. Write stage: the new word is computed and written.
  logic                 gather_valid;
  logic [7:0]           gather_word;
  logic [1:0][31:0]     gather_bytes;

  logic                 read_valid;
  logic                 read_update;      // else a configuration read
  logic                 read_forward;     // take the write stage result
  logic [7:0]           read_word;
  logic                 read_debit;
  logic                 read_half;
  logic [3:0]           read_rem;
  logic                 read_others;
  logic                 read_resv;
  logic [1:0][32:0]     read_delta;
  logic [63:0]          read_data;

  logic                 write_valid;
  logic                 write_update;
  logic [7:0]           write_word;
  logic                 write_debit;
  logic                 write_half;
  logic [3:0]           write_rem;
  logic                 write_others;
  logic                 write_resv;
  logic [1:0][32:0]     write_delta;

  logic                 reservation_held;
  logic                 config_pending;
  logic [7:0]           config_word;
  logic [63:0]          memory_rdata;
  logic [EVENT_COUNT_WIDTH-1:0] event_count;

  // ISSUE
  // One macro access a cycle: the write stage owns the port, otherwise a
  // configuration read, a debit or the gathered requests may read.
  logic                         write_busy;
  logic                         port_free;
  logic [EVENT_COUNT_WIDTH:0]   events_claimed;
  logic                         event_room;
  logic                         issue_config;
  logic                         issue_debit;
  logic                         issue_gather;
  logic                         issue_any;
  logic [7:0]                   issue_word;

  always_comb begin
    config_word    = {cfg_addr[8:5], cfg_addr[4:1]};
    write_busy     = write_valid && write_update;
    port_free      = init_done && !write_busy;
    events_claimed = (EVENT_COUNT_WIDTH + 1)'(event_count) + (EVENT_COUNT_WIDTH + 1)'(read_valid && read_update)
                     + (EVENT_COUNT_WIDTH + 1)'(write_busy);
    event_room     = events_claimed < (EVENT_COUNT_WIDTH + 1)'(EVENTS);
    issue_config   = port_free && config_pending;
    issue_debit    = port_free && !config_pending && debit_count != '0 && event_room;
    issue_gather   = port_free && !config_pending && debit_count == '0 && gather_valid && reservation_held && event_room;
    issue_any      = issue_config || issue_debit || issue_gather;
    if (issue_config) begin
      issue_word = config_word;
    end else if (issue_debit) begin
      issue_word = debit_head_word;
    end else begin
      issue_word = gather_word;
    end
  end

  // MERGE
  // The oldest request joins the update of its word when there is one:
  // the gather register, a debit read issued now, or the read stage. A
  // request joining a debit brings the held reservation, so that its set
  // finds a pending entry in the half.
  logic        match_gather;
  logic        match_debit;
  logic        match_read;
  logic        merge_gather;
  logic        merge_debit;
  logic        merge_read;
  logic        load_gather;
  logic        oldest_taken;
  logic        reservation_used;
  logic        reservation_next;
  logic        gather_valid_next;
  logic [32:0] gather_sum_wide;
  logic [31:0] gather_sum;
  logic [33:0] read_sum_wide;
  logic [32:0] read_sum;
  logic [32:0] debit_sum;

  always_comb begin
    match_gather = gather_valid && oldest_word == gather_word;
    match_debit  = issue_debit && oldest_word == debit_head_word;
    match_read   = read_valid && read_update && oldest_word == read_word;
    merge_gather = oldest_valid && match_gather;
    merge_debit  = oldest_valid && !match_gather && match_debit && reservation_held;
    merge_read   = oldest_valid && !match_gather && !merge_debit && match_read
                   && (read_resv || (reservation_held && !issue_gather));
    load_gather  = oldest_valid && !match_gather && !merge_debit && !merge_read
                   && (!gather_valid || issue_gather);
    oldest_taken = merge_gather || merge_debit || merge_read || load_gather;

    reservation_used  = issue_gather || merge_debit || (merge_read && !read_resv);
    reservation_next  = (reservation_held && !reservation_used) || resv_grant;
    gather_valid_next = load_gather || (gather_valid && !issue_gather);

    request_push       = req_valid && !(!oldest_from_queue && oldest_taken);
    request_pop        = oldest_from_queue && oldest_taken;
    request_count_next = request_count + 2'(request_push) - 2'(request_pop);

    // Sums saturate well above any reachable balance range.
    gather_sum_wide = {1'b0, gather_bytes[oldest_half]} + {17'b0, oldest_bytes};
    gather_sum      = gather_sum_wide[32] ? '1 : gather_sum_wide[31:0];
    read_sum_wide   = {read_delta[oldest_half][32], read_delta[oldest_half]} + {18'b0, oldest_bytes};
    read_sum        = (read_sum_wide[33:32] == 2'b01) ? DELTA_MAX : read_sum_wide[32:0];
    debit_sum       = {17'b0, oldest_bytes} + ((debit_head_half == oldest_half) ? DEBIT_DELTA : '0);
  end

  // WRITE STAGE ARITHMETIC
  logic [1:0][31:0] new_balance;
  logic [1:0]       new_positive;
  logic [1:0]       new_rise;
  logic [63:0]      write_result;
  logic             write_clear;

  for (genvar h = 0; h < 2; h++) begin : g_half
    ecs_balance_bank_sum u_sum (
      .balance  (read_data[32*h +: 32]),
      .delta    (write_delta[h]),
      .result   (new_balance[h]),
      .positive (new_positive[h]),
      .rise     (new_rise[h])
    );
  end

  always_comb begin
    write_result = {new_balance[1], new_balance[0]};
    write_clear  = write_debit && !new_positive[write_half];
  end

  // MEMORY
  logic        memory_ce;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;

  always_comb begin
    memory_ce    = sweep_write || write_busy || issue_any;
    memory_we    = sweep_write || write_busy;
    memory_wdata = sweep_write ? '0 : write_result;
    if (sweep_write) begin
      memory_addr = sweep_address;
    end else if (write_busy) begin
      memory_addr = write_word;
    end else begin
      memory_addr = issue_word;
    end
  end

  ecs_sram_sp u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_ce),
    .we      (memory_we),
    .addr    (memory_addr),
    .wdata   (memory_wdata),
    .rdata   (memory_rdata)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      debit_write_pointer   <= '0;
      debit_read_pointer    <= '0;
      debit_count           <= '0;
      request_write_pointer <= 1'b0;
      request_read_pointer  <= 1'b0;
      request_count         <= '0;
      req_taken             <= 1'b0;
      gather_valid          <= 1'b0;
      read_valid            <= 1'b0;
      read_update           <= 1'b0;
      read_forward          <= 1'b0;
      write_valid           <= 1'b0;
      write_update          <= 1'b0;
      reservation_held      <= 1'b0;
      resv_want             <= 1'b0;
      config_pending        <= 1'b0;
      cfg_ack               <= 1'b0;
    end else begin
      if (debit_valid) begin
        debit_write_pointer <= debit_write_pointer + 2'd1;
      end
      if (issue_debit) begin
        debit_read_pointer <= debit_read_pointer + 2'd1;
      end
      debit_count <= debit_count + 3'(debit_valid) - 3'(issue_debit);

      if (request_push) begin
        request_write_pointer <= !request_write_pointer;
      end
      if (request_pop) begin
        request_read_pointer <= !request_read_pointer;
      end
      request_count <= request_count_next;
      req_taken     <= oldest_taken;

      gather_valid     <= gather_valid_next;
      reservation_held <= reservation_next;
      resv_want        <= !reservation_next && (gather_valid_next || request_count_next != '0);

      read_valid   <= issue_any;
      read_update  <= issue_debit || issue_gather;
      read_forward <= issue_any && read_valid && read_update && issue_word == read_word;
      write_valid  <= read_valid;
      write_update <= read_update;

      config_pending <= (config_pending && !issue_config)
                        || (cfg_req && !cfg_write && cfg_space == 3'd3 && cfg_addr[12:9] == 4'(BANK));
      cfg_ack        <= (cfg_req && cfg_write && cfg_space == 3'd3 && cfg_addr[12:9] == 4'(BANK))
                        || (write_valid && !write_update);
    end
  end

  // GATE ENABLES
  always_comb begin
    data_enable  = rst || !init_done || debit_valid || req_valid || request_count != '0
                   || write_valid || event_count != '0 || cfg_ack;
    read_enable  = rst || !init_done || issue_any;
    write_enable = rst || !init_done || read_valid;
  end

  // QUEUE ENTRIES, GATHER, ANSWER
  always_ff @(posedge data_clk) begin
    if (debit_valid) begin
      debit_entry_q[debit_write_pointer]      <= debit_q;
      debit_entry_s[debit_write_pointer]      <= debit_s;
      debit_entry_rem[debit_write_pointer]    <= debit_rem;
      debit_entry_others[debit_write_pointer] <= debit_others;
    end

    if (request_push) begin
      request_entry_q[request_write_pointer]     <= req_q;
      request_entry_s[request_write_pointer]     <= req_s;
      request_entry_bytes[request_write_pointer] <= req_bytes;
    end

    // gather register
    if (load_gather) begin
      gather_word                <= oldest_word;
      gather_bytes[oldest_half]  <= 32'(oldest_bytes);
      gather_bytes[!oldest_half] <= '0;
    end else if (merge_gather && !issue_gather) begin
      gather_bytes[oldest_half] <= gather_sum;
    end

    // configuration answer
    if (rst) begin
      cfg_rdata <= '0;
    end else if (write_valid && !write_update) begin
      cfg_rdata <= cfg_addr[0] ? read_data[63:32] : read_data[31:0];
    end else begin
      cfg_rdata <= '0;
    end
  end

  // READ STAGE
  always_ff @(posedge read_clk) begin
    read_word   <= issue_word;
    read_debit  <= issue_debit;
    // Request updates carry zero debit fields, never stale ones.
    read_half   <= issue_debit && debit_head_half;
    read_rem    <= issue_debit ? debit_head_rem : '0;
    read_others <= issue_debit && debit_head_others;
    read_resv   <= issue_gather || merge_debit;
    for (int h = 0; h < 2; h++) begin
      if (issue_debit) begin
        if (merge_debit && oldest_half == h[0]) begin
          read_delta[h] <= debit_sum;
        end else if (debit_head_half == h[0]) begin
          read_delta[h] <= DEBIT_DELTA;
        end else begin
          read_delta[h] <= '0;
        end
      end else if (merge_gather && oldest_half == h[0]) begin
        read_delta[h] <= {1'b0, gather_sum};
      end else begin
        read_delta[h] <= {1'b0, gather_bytes[h]};
      end
    end
  end

  // WRITE STAGE
  always_ff @(posedge write_clk) begin
    // Data of a word still being written is taken from the write stage.
    read_data    <= read_forward ? write_result : memory_rdata;
    write_word   <= read_word;
    write_debit  <= read_debit;
    write_half   <= read_half;
    write_rem    <= read_rem;
    write_others <= read_others;
    write_resv   <= read_resv || merge_read;
    for (int h = 0; h < 2; h++) begin
      if (merge_read && oldest_half == h[0]) begin
        write_delta[h] <= read_sum;
      end else begin
        write_delta[h] <= read_delta[h];
      end
    end
  end

  // EVENTS
  logic [18:0] event_data;
  logic [18:0] event_head;

  always_comb begin
    event_data = {write_word, write_half, write_debit, write_clear, write_rem, write_others, new_rise, write_resv};
  end

  ecs_balance_bank_events #(
    .DEPTH (EVENTS),
    .WIDTH (19)
  ) u_events (
    .clk        (clk),
    .data_clk   (data_clk),
    .rst        (rst),
    .push       (write_busy),
    .push_data  (event_data),
    .pop        (evt_valid && evt_ready),
    .head_valid (evt_valid),
    .head_data  (event_head),
    .count      (event_count)
  );

  always_comb begin
    evt_q        = event_head[18:15];
    evt_set_word = event_head[14:11];
    evt_s        = {event_head[14:11], event_head[10]};
    evt_done     = event_head[9];
    evt_clear    = event_head[8];
    evt_rem      = event_head[7:4];
    evt_others   = event_head[3];
    evt_set_bits = event_head[2:1];
    evt_resv     = event_head[0];
  end

  // CHECKS
  // Checks wait for a known reset, so that four-state runs start quietly.
  debit_queue_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    debit_valid |-> debit_count != 3'd4 || issue_debit);
  request_queue_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    req_valid |-> request_count != 2'd2);
  one_reservation : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    resv_grant |-> !reservation_held);
  one_access : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue_any |-> !write_busy && !sweep_write);
  set_with_reservation : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_busy && new_rise != '0 |-> write_resv);
  one_config_read : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cfg_req |-> !config_pending);

endmodule
