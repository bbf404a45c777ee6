`timescale 1ns/1ps

package ecs_model_pkg;

  // SIZES
  localparam int QUEUES = 256;
  localparam int SOURCES = 32;
  localparam int PORTS = 32;
  localparam int CLASSES = 8;
  localparam int PROFILES = 4;
  localparam int PROFILE_ENTRIES = 16;
  localparam int BANDS = PROFILE_ENTRIES / PROFILES;
  localparam int CREDIT_BYTES = 512;
  localparam int REFILL_CYCLES = 128;
  localparam int REFILL_CAP = 7;
  localparam longint BALANCE_LIMIT = 64'sd2147483647;
  localparam longint FAR = 64'sd1 << 60;
  localparam int BLOCK_ID_ADDRESS = 'h0F0;
  localparam bit [31:0] BLOCK_ID = 32'h0EC5_0104;  // design code, release 1.4
  localparam int STATUS_ADDRESS = 'h0F4;          // configuration status, bit 0

  // TIMING FROM THE INTERFACE
  localparam int PICK_TO_OUTPUT = 4;
  localparam int STOP_TO_PICK = 2;
  localparam int UNSTOP_TO_PICK = 3;
  localparam int UNSTOP_ALONE_TO_PICK = 5;
  localparam int REFILL_HOLD = 4;
  localparam int READ_LIMIT = 200;

  // BENCH MARGINS
  // A request raises its demand bit some cycles after it is accepted. Sources
  // that turned positive within SET_SETTLE cycles may or may not be seen by a
  // pick. A phase may raise the margin in the model's set_settle (see tb/README.rst).
  localparam int SET_SETTLE = 128;
  // The interface gives this settle for a fresh start of one half (paragraph
  // "Port rates"), and the phases that make that start use it.
  localparam int FRESH_SETTLE = 256;
  // The interface gives "about 12 cycles" from a pick to the balance write-back.
  // The class checks take a queue as busy for this long after its pick.
  localparam int BUSY_MARGIN = 48;
  // An un-stop can take until a + 10 to reach the picks (interface, "Latencies").
  localparam int STATE_MARGIN = 16;
  // A bucket write waits for the queue's refill, and the refill after that
  // loads the allowance from the new values.
  localparam int SURE_SETTLE = 3 * REFILL_CYCLES;
  localparam int TURN_CYCLES = 34;
  localparam int QUIET_REQUEST = 128;
  localparam int QUIET_CREDIT = 64;
  localparam int READ_SETTLE = 40;
  localparam int PORT_LAG = 32;
  localparam int QUEUE_LAG = 64;
  localparam int CHANGE_MARGIN = 64;
  localparam int BUCKET_MARGIN = 384;
  localparam int DELAY_BLOCK = 256;
  localparam int DELAY_BLOCKS = 8;
  localparam int HISTORY = 64;
  // Requests to a balance are kept this long for the debit order below.
  localparam int REQUEST_HORIZON = 4096;
  localparam int PRINT_LIMIT = 30;

  // CLASS SERVICE BOUNDS (interface, "Class service" and "Port rates")
  // Rates are in 1/16 B a cycle. The interface rounds the earning time up.
  function automatic longint class_wait_bound(longint rate);
    longint earn = longint'(CLASSES + 1) * CREDIT_BYTES * 16;
    return (earn + rate - 1) / rate + CLASSES * TURN_CYCLES;
  endfunction

  function automatic longint first_pick_bound(longint rate);
    return class_wait_bound(rate) + FRESH_SETTLE;
  endfunction

  typedef struct {
    bit [11:0] tag;
    bit [2:0]  space;
    bit [12:0] address;
    longint    accepted;
    int        ready_cycles;
    bit        late;
    bit [31:0] expected;
    bit        fixed;
  } read_t;

  typedef struct {
    bit [2:0]  space;
    bit [12:0] address;
    bit [31:0] seen;
    bit [31:0] expected;
    bit [15:0] remaining;
    bit        quiet_request;
    longint    accepted;
    longint    answered;
  } deferred_t;

  class ecs_model;

    int     errors;
    int     exact_reads;
    int     skipped_reads;
    int     credits;
    int     answers;
    int     requests;
    int     reports;
    longint now;
    longint origin;

    // REGISTERS
    bit        config_status;
    bit [31:0] port_reg [PORTS];
    bit [31:0] weight_reg [4];
    bit [31:0] profile_reg [PROFILE_ENTRIES];
    bit [23:0] stop_threshold [PROFILES];
    bit [31:0] select_reg [16];

    // QUEUE STATE
    bit [3:0] band [QUEUES];
    bit       stop [QUEUES];
    bit [7:0] scale_latched [QUEUES];
    bit       stop_rate [QUEUES];

    // BUCKET WORDS
    bit [15:0] base_rate [QUEUES];
    bit [15:0] bucket_depth [QUEUES];
    bit [15:0] base_old [QUEUES];
    bit [15:0] depth_old [QUEUES];
    longint    bucket_change [QUEUES];
    bit [23:0] tokens_written [QUEUES];
    longint    tokens_write_time [QUEUES];
    bit        tokens_first_read [QUEUES];
    bit        tokens_credit_since [QUEUES];
    bit        tokens_high_since [QUEUES];
    bit        tokens_rate_since [QUEUES];
    longint    tokens_ceiling [QUEUES];
    longint    tokens_window_end [QUEUES];

    // BALANCES AND ROUND-ROBIN
    longint    balance [QUEUES*SOURCES];
    longint    positive_since [QUEUES*SOURCES];
    longint    last_request [QUEUES*SOURCES];
    longint    request_time [QUEUES*SOURCES][$];
    longint    request_bytes [QUEUES*SOURCES][$];
    bit        touched [QUEUES*SOURCES];
    bit [4:0]  pointer [QUEUES];
    bit [15:0] remaining [QUEUES];
    bit [3:0]  weight_old [SOURCES];
    longint    weight_change;
    longint    last_credit [QUEUES];

    // STOP TIMING
    longint forbid_start [QUEUES][2];
    longint forbid_end [QUEUES][2];
    bit     state_write_pending;
    int     tokens_write_queue;
    int     state_write_queue;
    bit     state_write_stop;
    longint state_write_accepted;

    // PORT BUCKET ENVELOPE
    longint port_bound [PORTS];
    longint port_out [PORTS];
    bit [31:0] port_old [PORTS];
    longint port_change [PORTS];

    // CLASS BUCKET ENVELOPE
    longint rate_value [QUEUES];
    longint rate_old [QUEUES];
    longint rate_change [QUEUES];
    longint queue_out [QUEUES];
    longint frame_id [4];
    longint frame_rate [QUEUES][4];
    longint frame_depth [QUEUES][4];
    bit     frame_write [QUEUES][4];
    longint frame_tokens [QUEUES][4];
    longint frame_bound [QUEUES][4];
    longint out_time [QUEUES][HISTORY];
    int     out_source [QUEUES][HISTORY];
    int     out_head [QUEUES];

    // ROUND-ROBIN MARGIN
    // set_settle is the margin that the round-robin check uses. settle_needed
    // is the smallest margin that each credit checked so far would have
    // passed with, kept as the largest over credits since settle_clear().
    int     set_settle;
    longint settle_needed;
    longint settle_needed_at;
    int     settle_needed_queue;

    // FIRST PICKS
    // The cycle of each queue's first request since first_clear(), and the
    // earliest cycle in which the queue's first credit after it can have been
    // picked.
    longint first_request [QUEUES];
    longint first_pick [QUEUES];

    // CLASS ORDER
    // sure_since is the cycle from which every refill has given the queue an
    // allowance of seven, and state_change its last stop or un-stop.
    int     last_class [PORTS];
    longint sure_since [QUEUES];
    longint state_change [QUEUES];
    int     state_write_last;
    longint class_known;          // classes of a turn known to be eligible
    longint class_left;           // classes passed over that could not be judged

    // CLASS SERVICE
    // service_turns counts the port's credits for other classes since the
    // queue's last credit, while the queue surely kept the pick conditions.
    bit     service_on;
    longint service_since;
    int     service_turns [QUEUES];
    bit     service_broken [QUEUES];
    int     service_turns_max;
    int     service_turns_queue;
    longint service_wait_max;
    int     service_wait_queue;
    longint service_judged;

    // OUTPUT DELAY
    int     backlog;
    longint last_empty;
    int     delay_block [DELAY_BLOCKS];

    // READS
    read_t     pending [$];
    deferred_t deferred [$];

    function new();
      errors = 0;
      exact_reads = 0;
      skipped_reads = 0;
      credits = 0;
      answers = 0;
      requests = 0;
      reports = 0;
      for (int i = 0; i < QUEUES*SOURCES; i++) touched[i] = 0;
      set_settle = SET_SETTLE;
      service_on = 0;
      service_since = FAR;
      class_known = 0;
      class_left = 0;
      settle_clear();
      first_clear();
      service_clear();
      reset(0);
    endfunction

    function void service_clear();
      service_turns_max = 0;
      service_turns_queue = -1;
      service_wait_max = 0;
      service_wait_queue = -1;
      service_judged = 0;
    endfunction

    // The bench turns the cycle bound on only where the interface's
    // conditions for it hold (crd_ready high throughout).
    function void service_start(longint cycle);
      service_on = 1;
      service_since = cycle;
    endfunction

    function void service_stop();
      service_on = 0;
      service_since = FAR;
    endfunction

    function void first_clear();
      for (int q = 0; q < QUEUES; q++) begin
        first_request[q] = -1;
        first_pick[q] = -1;
      end
    endfunction

    function void settle_clear();
      settle_needed = 0;
      settle_needed_at = -1;
      settle_needed_queue = -1;
    endfunction

    // ERRORS
    function void fail(string message);
      errors++;
      if (errors <= PRINT_LIMIT) begin
        $display("ERROR cycle %0d: %s", now, message);
      end
    endfunction

    // RESET
    function void reset(longint cycle);
      now = cycle;
      origin = cycle + 1;
      config_status = 0;
      for (int i = 0; i < PORTS; i++) begin
        port_reg[i] = 0;
        port_old[i] = 0;
        port_change[i] = -FAR;
        port_bound[i] = 0;
        port_out[i] = 0;
      end
      for (int i = 0; i < PORTS; i++) last_class[i] = -1;
      state_write_last = -1;
      for (int i = 0; i < 4; i++) weight_reg[i] = 0;
      for (int i = 0; i < PROFILE_ENTRIES; i++) profile_reg[i] = 0;
      for (int i = 0; i < PROFILES; i++) stop_threshold[i] = 0;
      for (int i = 0; i < 16; i++) select_reg[i] = 0;
      for (int i = 0; i < SOURCES; i++) weight_old[i] = 0;
      weight_change = -FAR;
      for (int q = 0; q < QUEUES; q++) begin
        band[q] = 0;
        stop[q] = 0;
        scale_latched[q] = 0;
        stop_rate[q] = 0;
        base_rate[q] = 0;
        bucket_depth[q] = 0;
        base_old[q] = 0;
        depth_old[q] = 0;
        bucket_change[q] = -FAR;
        tokens_written[q] = 0;
        tokens_write_time[q] = -FAR;
        tokens_first_read[q] = 0;
        tokens_credit_since[q] = 0;
        tokens_high_since[q] = 0;
        tokens_rate_since[q] = 0;
        tokens_ceiling[q] = 0;
        tokens_window_end[q] = -FAR;
        pointer[q] = 0;
        remaining[q] = 16'h0001;
        last_credit[q] = -FAR;
        sure_since[q] = FAR;
        state_change[q] = cycle;
        service_turns[q] = 0;
        service_broken[q] = 1;
        forbid_start[q][0] = FAR;
        forbid_end[q][0] = FAR;
        forbid_start[q][1] = FAR;
        forbid_end[q][1] = FAR;
        rate_value[q] = 0;
        rate_old[q] = 0;
        rate_change[q] = -FAR;
        queue_out[q] = 0;
        out_head[q] = 0;
        for (int h = 0; h < HISTORY; h++) begin
          out_time[q][h] = -FAR;
          out_source[q][h] = 0;
        end
        for (int f = 0; f < 4; f++) begin
          frame_rate[q][f] = 0;
          frame_depth[q][f] = 0;
          frame_write[q][f] = 0;
          frame_tokens[q][f] = 0;
          frame_bound[q][f] = 0;
        end
      end
      for (int f = 0; f < 4; f++) frame_id[f] = -1;
      for (int i = 0; i < QUEUES*SOURCES; i++) begin
        balance[i] = 0;
        positive_since[i] = -FAR;
        last_request[i] = -FAR;
        request_time[i].delete();
        request_bytes[i].delete();
      end
      state_write_pending = 0;
      tokens_write_queue = -1;
      backlog = 0;
      last_empty = cycle;
      for (int i = 0; i < DELAY_BLOCKS; i++) delay_block[i] = 0;
      pending.delete();
      deferred.delete();
    endfunction

    // FIELD HELPERS
    function int profile_of(int q);
      return select_reg[q / 16][2 * (q % 16) +: 2];
    endfunction

    function int weight_of(int s);
      return weight_reg[s / 8][4 * (s % 8) +: 4];
    endfunction

    function bit [23:0] entry_threshold(int e);
      return profile_reg[e][23:0];
    endfunction

    function bit [7:0] entry_scale(int e);
      return profile_reg[e][31:24];
    endfunction

    function bit [7:0] live_scale(int q);
      if (band[q] >= BANDS) return 8'hff;
      return entry_scale(profile_of(q) * BANDS + band[q]);
    endfunction

    function longint max2(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    function longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    function longint port_rate_bound(int p);
      longint rate = port_reg[p][15:0];
      if (now < port_change[p] + CHANGE_MARGIN) rate = max2(rate, port_old[p][15:0]);
      return rate;
    endfunction

    function longint port_depth_bound(int p);
      longint depth = port_reg[p][31:16];
      if (now < port_change[p] + CHANGE_MARGIN + PORT_LAG) depth = max2(depth, port_old[p][31:16]);
      return depth;
    endfunction

    function longint queue_depth_bound(int q);
      longint depth = bucket_depth[q];
      if (now < bucket_change[q] + BUCKET_MARGIN) depth = max2(depth, depth_old[q]);
      return depth;
    endfunction

    // Refill amount that the queue can earn now; the larger of the old and the
    // new value stands while a change may still be on its way.
    function longint rate_now(int q);
      longint base;
      longint scale;
      if (stop_rate[q]) return 0;
      base = base_rate[q];
      if (now < bucket_change[q] + BUCKET_MARGIN) base = max2(base, base_old[q]);
      scale = max2(scale_latched[q], live_scale(q));
      return (base * scale) / 16;
    endfunction

    function int frame_of(longint cycle);
      if (cycle < origin) return -1;
      return int'((cycle - origin) / REFILL_CYCLES);
    endfunction

    // Lowest refill amount that the queue can earn now.
    function longint gain_floor(int q);
      if (stop[q] || stop_rate[q] || band[q] >= BANDS) return 0;
      return (longint'(base_rate[q]) * min2(scale_latched[q], live_scale(q))) / 16;
    endfunction

    // Tokens of at least seven credits after every refill: a refill takes off
    // no more than the tokens held at the write before, so the refill leaves
    // at least min(depth, gain).
    function void update_sure(int q);
      longint floor = REFILL_CAP * CREDIT_BYTES;
      if (gain_floor(q) < floor || bucket_depth[q] < floor) sure_since[q] = FAR;
      else if (sure_since[q] == FAR) sure_since[q] = now;
    endfunction

    function void update_rate(int q);
      longint value = rate_now(q);
      int slot;
      update_sure(q);
      if (value > 0) tokens_rate_since[q] = 1;
      if (value != rate_value[q]) begin
        rate_old[q] = rate_value[q];
        rate_change[q] = now;
        rate_value[q] = value;
      end
      slot = frame_of(now);
      if (slot >= 0) begin
        slot = slot & 3;
        frame_rate[q][slot] = max2(frame_rate[q][slot], value);
        frame_depth[q][slot] = max2(frame_depth[q][slot], queue_depth_bound(q));
      end
    endfunction

    function void update_all_rates();
      for (int q = 0; q < QUEUES; q++) update_rate(q);
    endfunction

    // OUTPUT DELAY
    // Extra delay of a credit beyond PICK_TO_OUTPUT is at most one cycle for
    // every stall and every read answer since the output last ran empty.
    function int delay_now();
      return (backlog == 0) ? 0 : backlog + 2;
    endfunction

    function int delay_recent();
      int worst = delay_now();
      for (int i = 0; i < DELAY_BLOCKS; i++) worst = (delay_block[i] > worst) ? delay_block[i] : worst;
      return worst;
    endfunction

    // CYCLE START
    function void begin_cycle(longint cycle);
      longint relative;
      now = cycle;
      if ((cycle % DELAY_BLOCK) == 0) delay_block[(cycle / DELAY_BLOCK) % DELAY_BLOCKS] = 0;

      // port envelope, PORT_LAG cycles behind
      if (cycle - PORT_LAG >= origin) begin
        bit capped = (delay_recent() <= PORT_LAG - PICK_TO_OUTPUT - 1);
        for (int p = 0; p < PORTS; p++) begin
          port_bound[p] += port_rate_bound(p);
          if (capped) port_bound[p] = min2(port_bound[p], 16 * port_depth_bound(p) + 16 * CREDIT_BYTES * port_out[p]);
        end
      end

      // class bucket frames
      if (cycle >= origin) begin
        relative = cycle - origin;
        if ((relative % REFILL_CYCLES) == 0) start_frame(int'(relative / REFILL_CYCLES));
        if ((relative % REFILL_CYCLES) == QUEUE_LAG && relative >= REFILL_CYCLES) begin
          finish_frame(int'(relative / REFILL_CYCLES) - 1);
        end
      end

      // deferred reads, once every credit picked before the answer is out
      while (deferred.size() > 0 && deferred[0].answered + READ_SETTLE <= cycle && last_empty > deferred[0].answered) begin
        deferred_t item = deferred.pop_front();
        judge_deferred(item);
      end
    endfunction

    function void start_frame(int k);
      int slot = k & 3;
      frame_id[slot] = k;
      for (int q = 0; q < QUEUES; q++) begin
        longint value;
        update_rate(q);
        value = rate_value[q];
        if (rate_change[q] >= now - 16) value = max2(value, rate_old[q]);
        frame_rate[q][slot] = value;
        frame_depth[q][slot] = queue_depth_bound(q);
        frame_write[q][slot] = (tokens_window_end[q] >= now);
        frame_tokens[q][slot] = tokens_written[q];
        frame_bound[q][slot] = FAR;
      end
    endfunction

    function longint bound_of(int q, int k);
      if (k < 0) return 0;
      if (frame_id[k & 3] != k) return FAR;
      return frame_bound[q][k & 3];
    endfunction

    function longint rate_of(int q, int k);
      if (k < 0) return 0;
      if (frame_id[k & 3] != k) return FAR;
      return frame_rate[q][k & 3];
    endfunction

    function bit write_in(int q, int k);
      if (k < 0) return 0;
      if (frame_id[k & 3] != k) return 1;
      return frame_write[q][k & 3];
    endfunction

    // Upper bound on tokens after the refill of frame k plus 512 times the
    // credits picked before that refill.
    function void finish_frame(int k);
      int slot = k & 3;
      bit capped = (delay_recent() <= QUEUE_LAG - PICK_TO_OUTPUT - 1);
      if (frame_id[slot] != k) return;
      for (int q = 0; q < QUEUES; q++) begin
        longint value = bound_of(q, k - 1);
        if (value < FAR) value = value + frame_rate[q][slot];
        if (capped) value = min2(value, frame_depth[q][slot] + CREDIT_BYTES * queue_out[q]);
        if (frame_write[q][slot]) begin
          if (capped) value = max2(value, max2(frame_tokens[q][slot], frame_depth[q][slot]) + CREDIT_BYTES * queue_out[q]);
          else value = FAR;
        end
        frame_bound[q][slot] = min2(value, FAR);
      end
    endfunction

    // CYCLE END
    function void end_cycle(bit out_valid, bit out_ready, bit answer_taken);
      if (!out_valid) begin
        backlog = 0;
        last_empty = now;
      end
      else if (!out_ready || answer_taken) backlog++;
      begin
        int slot = int'((now / DELAY_BLOCK) % DELAY_BLOCKS);
        if (delay_now() > delay_block[slot]) delay_block[slot] = delay_now();
      end
      foreach (pending[i]) begin
        if (out_ready) pending[i].ready_cycles++;
        if (pending[i].ready_cycles > READ_LIMIT && !pending[i].late) begin
          pending[i].late = 1;
          fail($sformatf("read of space %0d address 0x%03h (tag 0x%03h, accepted in cycle %0d) not answered within %0d cycles",
                         pending[i].space, pending[i].address, pending[i].tag, pending[i].accepted, READ_LIMIT));
        end
      end
    endfunction

    // REQUESTS
    function void request(bit [47:0] data, longint cycle);
      int s = data[44:40];
      int q = data[39:32];
      int index = q * SOURCES + s;
      longint sum;
      now = cycle;
      requests++;
      sum = balance[index] + data[15:0];
      if (sum > BALANCE_LIMIT) sum = BALANCE_LIMIT;
      if (balance[index] <= 0 && sum > 0) positive_since[index] = cycle;
      request_time[index].push_back(cycle);
      request_bytes[index].push_back(sum - balance[index]);
      while (request_time[index][0] < cycle - REQUEST_HORIZON) begin
        void'(request_time[index].pop_front());
        void'(request_bytes[index].pop_front());
      end
      balance[index] = sum;
      last_request[index] = cycle;
      touched[index] = 1;
      if (first_request[q] < 0) first_request[q] = cycle;
    endfunction

    // DEPTH CHANNEL
    function void depth_packet(bit [63:0] data, longint cycle);
      now = cycle;
      case (data[63:62])
        2'd0: report(data[39:32], data[23:0]);
        2'd1: write(data[61:59], data[58:46], data[31:0]);
        2'd2: read(data[61:59], data[58:46], data[43:32]);
        default: ;
      endcase
    endfunction

    function void set_stop_timing(int q, longint start);
      if (forbid_end[q][0] != FAR) begin
        forbid_start[q][1] = forbid_start[q][0];
        forbid_end[q][1] = forbid_end[q][0];
        forbid_start[q][0] = start;
        forbid_end[q][0] = FAR;
      end
    endfunction

    function void clear_stop_timing(int q, longint finish);
      if (forbid_end[q][0] == FAR) begin
        forbid_end[q][0] = finish;
        if (forbid_start[q][0] >= finish) begin
          forbid_start[q][0] = FAR;
          forbid_end[q][0] = FAR;
        end
      end
    endfunction

    function void report(int q, bit [23:0] depth);
      int p = profile_of(q);
      int count = 0;
      bit stopped;
      reports++;
      for (int b = 1; b < BANDS; b++) begin
        if (entry_threshold(p * BANDS + b) <= depth) count++;
      end
      stopped = (depth >= stop_threshold[p]);
      if (stopped != stop[q]) state_change[q] = now;
      if (stopped && !stop[q]) set_stop_timing(q, now + STOP_TO_PICK);
      if (!stopped && stop[q]) clear_stop_timing(q, now + UNSTOP_TO_PICK);
      band[q] = count;
      stop[q] = stopped;
      stop_rate[q] = stopped;
      scale_latched[q] = entry_scale(p * BANDS + count);
      update_rate(q);
    endfunction

    // Whether a write to this place changes a register (interface, register
    // 0x0F4). 0x0F0 is listed for reads only, and 0x0F4 is handled apart.
    function bit write_listed(bit [2:0] space, bit [12:0] address);
      case (space)
        3'd0: return (address < 13'h024)
                     || (address >= 13'h040 && address < 13'(13'h040 + PROFILE_ENTRIES))
                     || (address >= 13'h080 && address < 13'h084)
                     || (address >= 13'h0A0 && address < 13'h0B0);
        3'd1: return address[12:9] == 0;
        3'd4: return address[12:8] == 0;
        default: return 0;
      endcase
    endfunction

    function void write(bit [2:0] space, bit [12:0] address, bit [31:0] data);
      // configuration status: a write to 0x0F4 clears it with bit 0 high and
      // never sets it; every other write that changes no register sets it
      if (space == 3'd0 && address == 13'(STATUS_ADDRESS)) begin
        if (data[0]) config_status = 0;
        return;
      end
      if (!write_listed(space, address)) config_status = 1;
      case (space)
        3'd0: write_register(address, data);
        3'd1: if (address < 13'h200) write_bucket(address[7:0], address[8], data);
        3'd4: if (address < 13'h100) write_state(address[7:0], data);
        default: ;
      endcase
    endfunction

    function void write_register(bit [12:0] address, bit [31:0] data);
      if (address < 13'h020) begin
        int p = address[4:0];
        port_old[p] = port_reg[p];
        port_change[p] = now;
        port_reg[p] = data;
      end else if (address >= 13'h020 && address < 13'h024) begin
        for (int s = 0; s < SOURCES; s++) weight_old[s] = weight_of(s);
        weight_change = now;
        weight_reg[address[1:0]] = data;
      end else if (address >= 13'h040 && address < 13'(13'h040 + PROFILE_ENTRIES)) begin
        profile_reg[address - 13'h040] = data;
        update_all_rates();
      end else if (address >= 13'h080 && address < 13'h084) begin
        stop_threshold[address[1:0]] = data[23:0];
      end else if (address >= 13'h0A0 && address < 13'h0B0) begin
        select_reg[address[3:0]] = data;
        update_all_rates();
      end
    endfunction

    function void write_bucket(int q, bit high, bit [31:0] data);
      sure_since[q] = FAR;
      if (high) begin
        base_old[q] = max2(base_rate[q], (now < bucket_change[q] + BUCKET_MARGIN) ? base_old[q] : 0);
        depth_old[q] = max2(bucket_depth[q], (now < bucket_change[q] + BUCKET_MARGIN) ? depth_old[q] : 0);
        bucket_change[q] = now;
        base_rate[q] = data[15:0];
        bucket_depth[q] = data[31:16];
        tokens_high_since[q] = 1;
        tokens_ceiling[q] = max2(tokens_ceiling[q], data[31:16]);
      end else begin
        tokens_written[q] = data[23:0];
        tokens_write_time[q] = now;
        tokens_write_queue = q;
        tokens_first_read[q] = 1;
        tokens_credit_since[q] = 0;
        tokens_high_since[q] = 0;
        tokens_rate_since[q] = (rate_value[q] > 0);
        tokens_ceiling[q] = max2(tokens_ceiling[q], data[23:0]);
        tokens_window_end[q] = now + REFILL_CYCLES + CHANGE_MARGIN;
        begin
          int k = frame_of(now);
          if (k >= 0 && frame_id[k & 3] == k) begin
            frame_write[q][k & 3] = 1;
            frame_tokens[q][k & 3] = max2(frame_tokens[q][k & 3], data[23:0]);
          end
        end
      end
      update_rate(q);
    endfunction

    function void write_state(int q, bit [31:0] data);
      bit stopped = data[4];
      if (stopped != stop[q]) begin
        state_change[q] = now;
        state_write_last = q;
      end
      band[q] = data[3:0];
      scale_latched[q] = live_scale(q);
      if (!stopped && stop[q]) clear_stop_timing(q, now + 1);
      if (!stopped) stop_rate[q] = 0;
      if (stopped && !stop[q]) begin
        state_write_pending = 1;
        state_write_queue = q;
        state_write_stop = 1;
        state_write_accepted = now;
      end
      stop[q] = stopped;
      update_rate(q);
    endfunction

    // A queue-state write that stops the queue counts from the cycle in which
    // the depth channel is ready again, since the write is finished by then.
    // A token write is timed from there too: a read that follows it within 64
    // cycles is answered before the second refill after the write.
    function void config_finished(longint cycle);
      now = cycle;
      if (state_write_last >= 0) begin
        state_change[state_write_last] = max2(state_change[state_write_last], cycle);
        state_write_last = -1;
      end
      if (tokens_write_queue >= 0) begin
        tokens_write_time[tokens_write_queue] = cycle;
        tokens_write_queue = -1;
      end
      if (state_write_pending) begin
        int q = state_write_queue;
        state_write_pending = 0;
        if (stop[q]) begin
          set_stop_timing(q, cycle + STOP_TO_PICK);
          stop_rate[q] = 1;
          update_rate(q);
        end
      end
    endfunction

    // READS
    function bit [31:0] register_value(bit [12:0] address);
      if (address < 13'h020) return port_reg[address[4:0]];
      if (address >= 13'h020 && address < 13'h024) return weight_reg[address[1:0]];
      if (address >= 13'h040 && address < 13'(13'h040 + PROFILE_ENTRIES)) return profile_reg[address - 13'h040];
      if (address >= 13'h080 && address < 13'h084) return {8'd0, stop_threshold[address[1:0]]};
      if (address >= 13'h0A0 && address < 13'h0B0) return select_reg[address[3:0]];
      if (address == 13'(BLOCK_ID_ADDRESS)) return BLOCK_ID;
      if (address == 13'(STATUS_ADDRESS)) return {31'd0, config_status};
      return 32'd0;
    endfunction

    function bit [31:0] demand_bitmap(int q);
      bit [31:0] bitmap = 0;
      for (int s = 0; s < SOURCES; s++) bitmap[s] = (balance[q * SOURCES + s] > 0);
      return bitmap;
    endfunction

    function void read(bit [2:0] space, bit [12:0] address, bit [11:0] tag);
      read_t item;
      item.tag = tag;
      item.space = space;
      item.address = address;
      item.accepted = now;
      item.ready_cycles = 0;
      item.late = 0;
      item.fixed = 1;
      item.expected = 0;
      case (space)
        3'd0: item.expected = register_value(address);
        3'd1: begin
          if (address < 13'h200 && address[8]) item.expected = {bucket_depth[address[7:0]], base_rate[address[7:0]]};
          else if (address < 13'h200) item.fixed = 0;
        end
        3'd2: if (address < 13'h200) item.fixed = 0;
        3'd3: item.fixed = 0;
        3'd4: if (address < 13'h100) item.expected = {27'd0, stop[address[7:0]], band[address[7:0]]};
        default: item.expected = 0;
      endcase
      pending.push_back(item);
    endfunction

    function void answer(bit [47:0] data, longint cycle);
      int found = -1;
      read_t item;
      now = cycle;
      answers++;
      foreach (pending[i]) begin
        if (found < 0 && pending[i].tag == data[43:32]) found = i;
      end
      if (found < 0) begin
        fail($sformatf("read answer 0x%012h has tag 0x%03h of no pending read", data, data[43:32]));
        return;
      end
      if (found != 0) begin
        fail($sformatf("read answer with tag 0x%03h overtook the read with tag 0x%03h", data[43:32], pending[0].tag));
      end
      item = pending[found];
      pending.delete(found);
      if (data[46:44] != item.space) begin
        fail($sformatf("read answer tag 0x%03h gives space %0d, read was space %0d", item.tag, data[46:44], item.space));
      end
      if (item.fixed) begin
        exact_reads++;
        if (data[31:0] != item.expected) begin
          fail($sformatf("read of space %0d address 0x%03h (tag 0x%03h) returned 0x%08h, expected 0x%08h",
                         item.space, item.address, item.tag, data[31:0], item.expected));
        end
        return;
      end
      case (item.space)
        3'd1: answer_tokens(item, data[31:0]);
        default: begin
          deferred_t later;
          int q = (item.space == 3'd3) ? int'(item.address[12:5]) : int'(item.address[7:0]);
          later.space = item.space;
          later.address = item.address;
          later.seen = data[31:0];
          later.accepted = item.accepted;
          later.answered = cycle;
          later.remaining = 0;
          later.quiet_request = 1;
          if (item.space == 3'd3) begin
            int index = item.address[12:5] * SOURCES + item.address[4:0];
            later.expected = balance[index][31:0];
            later.quiet_request = (last_request[index] < item.accepted - QUIET_REQUEST);
          end else if (!item.address[8]) begin
            later.expected = demand_bitmap(q);
            for (int s = 0; s < SOURCES; s++) begin
              if (last_request[q * SOURCES + s] >= item.accepted - QUIET_REQUEST) later.quiet_request = 0;
            end
          end else begin
            later.expected = {27'd0, pointer[q]};
            later.remaining = remaining[q];
          end
          deferred.push_back(later);
        end
      endcase
    endfunction

    function void answer_tokens(read_t item, bit [31:0] seen);
      int q = item.address[7:0];
      longint expected = -1;
      if (seen[31:24] != 0) begin
        fail($sformatf("bucket word of queue %0d reads 0x%02h in bits 31:24, expected zero", q, seen[31:24]));
      end
      if (tokens_first_read[q] && item.accepted < tokens_write_time[q] + 64) begin
        expected = tokens_written[q];
      end else if (!tokens_credit_since[q] && !tokens_high_since[q] && !tokens_rate_since[q]) begin
        expected = min2(bucket_depth[q], tokens_written[q]);
      end else if (!tokens_credit_since[q] && !tokens_high_since[q] && tokens_written[q] >= bucket_depth[q]) begin
        expected = bucket_depth[q];
      end
      tokens_first_read[q] = 0;
      if (expected >= 0) begin
        exact_reads++;
        if (seen[23:0] != expected) begin
          fail($sformatf("tokens of queue %0d read %0d, expected %0d", q, seen[23:0], expected));
        end
      end else begin
        skipped_reads++;
        if (seen[23:0] > tokens_ceiling[q]) begin
          fail($sformatf("tokens of queue %0d read %0d, above every depth or token value written (%0d)",
                         q, seen[23:0], tokens_ceiling[q]));
        end
      end
    endfunction

    function void judge_deferred(deferred_t item);
      int q = (item.space == 3'd3) ? int'(item.address[12:5]) : int'(item.address[7:0]);
      bit quiet = item.quiet_request && (last_credit[q] < item.accepted - QUIET_CREDIT);
      if (!quiet) begin
        skipped_reads++;
        return;
      end
      exact_reads++;
      if (item.space == 3'd3) begin
        if (item.seen != item.expected) begin
          fail($sformatf("balance of queue %0d source %0d read %0d, expected %0d",
                         q, item.address[4:0], $signed(item.seen), $signed(item.expected)));
        end
      end else if (!item.address[8]) begin
        if (item.seen != item.expected) begin
          fail($sformatf("demand bitmap of queue %0d read 0x%08h, expected 0x%08h (balance > 0)",
                         q, item.seen, item.expected));
        end
      end else begin
        bit [3:0] weight_seen = item.seen[11:8];
        bit ok = (item.seen[4:0] == item.expected[4:0]) && item.remaining[weight_seen]
                 && (item.seen[31:12] == 0) && (item.seen[7:5] == 0);
        if (!ok) begin
          fail($sformatf("demand word of queue %0d reads pointer %0d remaining %0d (upper 0x%08h), expected pointer %0d remaining in set 0x%04h",
                         q, item.seen[4:0], weight_seen, item.seen, item.expected[4:0], item.remaining));
        end
      end
    endfunction

    // CREDITS
    function bit [15:0] weight_options(int s);
      bit [15:0] options = 0;
      options[weight_of(s)] = 1;
      if (now - PICK_TO_OUTPUT - delay_now() < weight_change + CHANGE_MARGIN) options[weight_old[s]] = 1;
      return options;
    endfunction

    function string list_sources(bit [31:0] set);
      string text = "";
      for (int s = 0; s < SOURCES; s++) begin
        if (set[s]) text = {text, $sformatf(" %0d", s)};
      end
      return (text == "") ? " none" : text;
    endfunction

    function string recent_credits(int q);
      string text = "";
      for (int h = 6; h >= 1; h--) begin
        int slot = (out_head[q] - h + HISTORY) % HISTORY;
        if (out_time[q][slot] > -FAR) text = {text, $sformatf(" %0d@%0d", out_source[q][slot], out_time[q][slot])};
      end
      return (text == "") ? " none" : text;
    endfunction

    // Sources that may follow the pointer source, as remaining weights, for a
    // credit of queue q to source s, when demand counts as seen settle cycles
    // after it arose. Zero when the credit breaks the weighted round-robin.
    function bit [15:0] rr_options(int q, int s, longint settle, output bit [31:0] stable, output bit [31:0] recent);
      bit [15:0] next = 0;
      int p = pointer[q];
      longint earliest_pick = now - PICK_TO_OUTPUT - delay_now();
      stable = 0;
      recent = 0;
      for (int j = 0; j < SOURCES; j++) begin
        int index = q * SOURCES + j;
        if (balance[index] > 0) begin
          if (positive_since[index] <= earliest_pick - settle) stable[j] = 1;
          else recent[j] = 1;
        end
      end
      for (int r = 0; r < 16; r++) begin
        if (remaining[q][r]) begin
          // keep the pointer source
          if (r != 0 && s == p && (stable[p] || recent[p])) next[r - 1] = 1;
          // move to the first source with demand after the pointer
          if ((r == 0 || !stable[p]) && !(r != 0 && s == p)) begin
            bit first = 1;
            for (int k = 1; k < SOURCES; k++) begin
              int j = (p + k) % SOURCES;
              if (j == s) break;
              if (stable[j]) first = 0;
            end
            if (first) next |= weight_options(s);
          end
        end
      end
      return next;
    endfunction

    // Smallest margin with which this credit keeps the round-robin: the
    // longest that a request can have waited, from its acceptance to the
    // earliest pick of this credit, without being seen.
    function void note_settle(int q, int s);
      bit [31:0] stable;
      bit [31:0] recent;
      longint earliest_pick = now - PICK_TO_OUTPUT - delay_now();
      longint needed = -1;
      if (rr_options(q, s, 0, stable, recent) != 0) return;
      for (int j = 0; j < SOURCES; j++) begin
        if (stable[j]) begin
          longint candidate = earliest_pick - positive_since[q * SOURCES + j] + 1;
          bit [31:0] stable_c;
          bit [31:0] recent_c;
          if ((needed < 0 || candidate < needed) && rr_options(q, s, candidate, stable_c, recent_c) != 0) needed = candidate;
        end
      end
      if (needed > settle_needed) begin
        settle_needed = needed;
        settle_needed_at = now;
        settle_needed_queue = q;
      end
    endfunction

    function void check_round_robin(int q, int s);
      bit [31:0] stable;
      bit [31:0] recent;
      bit [15:0] next;
      int p = pointer[q];
      next = rr_options(q, s, set_settle, stable, recent);
      note_settle(q, s);
      if (next == 0) begin
        fail($sformatf("credit of queue %0d to source %0d breaks the weighted round-robin: pointer %0d, remaining weight set 0x%04h, settled demand%s, recent demand%s, last credits (source@cycle)%s",
                       q, s, p, remaining[q], list_sources(stable), list_sources(recent), recent_credits(q)));
        next = weight_options(s);
      end
      pointer[q] = s;
      remaining[q] = next;
    endfunction

    function void check_stop(int q);
      longint latest = now - PICK_TO_OUTPUT;
      longint earliest = latest - delay_now();
      for (int i = 0; i < 2; i++) begin
        if (earliest >= forbid_start[q][i] && latest < forbid_end[q][i]) begin
          fail($sformatf("credit of queue %0d picked in cycles %0d..%0d while the queue was stopped (no picks from cycle %0d to %0d)",
                         q, earliest, latest, forbid_start[q][i], forbid_end[q][i]));
        end
      end
    endfunction

    // CLASS ORDER
    // What the model knows of a queue at a pick that came no earlier than
    // cycle earliest. A class is ready only when every pick condition is
    // known to hold: its last credit is out of process, it is not stopped and
    // has not changed state lately, every refill has loaded seven credits and
    // fewer than seven were picked since the last one, and a source's demand
    // has settled.
    localparam int CLASS_OPEN = 0;
    localparam int CLASS_READY = 1;
    localparam int CLASS_BUSY = 2;

    function int class_state(int q, longint earliest);
      int recent = 0;
      if (earliest < last_credit[q] - PICK_TO_OUTPUT + BUSY_MARGIN) return CLASS_BUSY;
      if (stop[q] || earliest < state_change[q] + STATE_MARGIN) return CLASS_OPEN;
      if (earliest < sure_since[q] + SURE_SETTLE) return CLASS_OPEN;

      // The pick may see the allowance of a cycle or two before, so the
      // window runs four cycles past one refill period.
      for (int h = 0; h < HISTORY; h++) begin
        if (out_time[q][h] - PICK_TO_OUTPUT >= earliest - REFILL_CYCLES - 4) recent++;
      end
      if (recent >= REFILL_CAP) return CLASS_OPEN;

      for (int s = 0; s < SOURCES; s++) begin
        int index = q * SOURCES + s;
        if (balance[index] > 0 && positive_since[index] <= earliest - set_settle) return CLASS_READY;
      end
      return CLASS_OPEN;
    endfunction

    // The turn takes the first class after the port's last pick that meets
    // the conditions, so no class between the two may be known ready.
    function void check_class(int q);
      int p = q / CLASSES;
      int c = q % CLASSES;
      int last = last_class[p];
      int base = (last < 0) ? c : last;
      bit between = (last >= 0);
      longint latest = now - PICK_TO_OUTPUT;
      longint earliest = latest - delay_now();
      int state;

      for (int k = 1; k <= CLASSES; k++) begin
        int other = p * CLASSES + (base + k) % CLASSES;
        if (other == q) begin
          between = 0;
          continue;
        end
        state = class_state(other, earliest);
        if (state == CLASS_READY) begin
          class_known++;
          service_turns[other]++;
          if (between) begin
            fail($sformatf("credit of port %0d class %0d passes over class %0d, which met every pick condition (last pick of the port class %0d, pick in cycles %0d..%0d, last credit of class %0d in cycle %0d, recent credits of queue %0d (source@cycle)%s)",
                           p, c, other % CLASSES, last, earliest, latest, other % CLASSES, last_credit[other], other, recent_credits(other)));
          end
        end else if (state == CLASS_OPEN) begin
          if (between) class_left++;
          service_turns[other] = 0;
          service_broken[other] = 1;
        end else if (between) begin
          class_left++;
        end
      end
      last_class[p] = c;

      // class service: turns and cycles since the queue's last credit
      if (service_on) begin
        longint previous = last_credit[q] - PICK_TO_OUTPUT;
        longint rate = port_reg[p][15:0];
        if (service_turns[q] > service_turns_max) begin
          service_turns_max = service_turns[q];
          service_turns_queue = q;
        end
        state = class_state(q, earliest);
        if (state == CLASS_READY && !service_broken[q] && previous >= service_since
            && port_change[p] + CHANGE_MARGIN <= previous && rate > 0) begin
          longint wait_cycles = earliest - (previous + BUSY_MARGIN);
          service_judged++;
          if (wait_cycles > service_wait_max) begin
            service_wait_max = wait_cycles;
            service_wait_queue = q;
          end
          if (wait_cycles > class_wait_bound(rate)) begin
            fail($sformatf("queue %0d (port %0d class %0d) kept the pick conditions from cycle %0d and was picked in cycle %0d at the earliest, %0d cycles and %0d turns of its port later, at most %0d allowed at rate %0d",
                           q, p, c, previous + BUSY_MARGIN, earliest, wait_cycles, service_turns[q], class_wait_bound(rate), rate));
          end
        end
      end
      service_turns[q] = 0;
      service_broken[q] = 0;
    endfunction

    function void check_port(int p);
      longint allowed = port_bound[p] + port_rate_bound(p) * (PORT_LAG - PICK_TO_OUTPUT) + 16 * 2 * CREDIT_BYTES;
      if (16 * CREDIT_BYTES * port_out[p] > allowed) begin
        fail($sformatf("port %0d took %0d credits, its bucket allows %0d (rate %0d/16 B per cycle, depth %0d B)",
                       p, port_out[p], allowed / (16 * CREDIT_BYTES), port_reg[p][15:0], port_reg[p][31:16]));
      end
    endfunction

    function void check_bucket(int q);
      longint pick = now - PICK_TO_OUTPUT;
      int k = frame_of(pick);
      longint allowed;
      longint window;
      int delay = delay_recent();
      if (k < 0) begin
        fail($sformatf("credit of queue %0d picked before reset ended", q));
        return;
      end
      if (now >= origin + longint'(k) * REFILL_CYCLES + QUEUE_LAG) begin
        if (write_in(q, k)) allowed = FAR;
        else allowed = bound_of(q, k - 1) + rate_of(q, k);
      end else begin
        if (write_in(q, k) || write_in(q, k - 1)) allowed = FAR;
        else allowed = bound_of(q, k - 2) + rate_of(q, k - 1) + rate_of(q, k);
      end
      if (allowed < FAR && CREDIT_BYTES * queue_out[q] > allowed) begin
        fail($sformatf("queue %0d took %0d credits, its class bucket allows %0d (base %0d B, depth %0d B, band %0d, stop %0d)",
                       q, queue_out[q], allowed / CREDIT_BYTES, base_rate[q], bucket_depth[q], band[q], stop[q]));
      end

      // at most seven credits a refill period
      for (int n = 1; n <= 8; n = n * 2) begin
        int count = 0;
        window = longint'(n) * REFILL_CYCLES - delay;
        if (window <= 0) continue;
        for (int h = 0; h < HISTORY; h++) begin
          if (out_time[q][h] > now - window) count++;
        end
        if (count > REFILL_CAP * (n + 1)) begin
          fail($sformatf("queue %0d took %0d credits in %0d cycles, more than %0d for %0d refill periods",
                         q, count, window, REFILL_CAP * (n + 1), n + 1));
        end
      end
    endfunction

    function void credit(bit [47:0] data, longint cycle);
      int s = data[44:40];
      int q = data[39:32];
      int p = q / CLASSES;
      int index = q * SOURCES + s;
      now = cycle;
      credits++;
      if (data[46:45] != 0 || data[31:0] != 0) begin
        fail($sformatf("credit message 0x%012h has unused bits set", data));
      end
      if (balance[index] <= 0) begin
        fail($sformatf("credit for queue %0d source %0d, whose balance is %0d (no demand)", q, s, balance[index]));
      end else begin
        check_round_robin(q, s);
      end
      check_stop(q);
      check_class(q);
      if (first_request[q] >= 0 && first_pick[q] < 0) first_pick[q] = now - PICK_TO_OUTPUT - delay_now();

      port_out[p]++;
      queue_out[q]++;
      out_time[q][out_head[q]] = cycle;
      out_source[q][out_head[q]] = s;
      out_head[q] = (out_head[q] + 1) % HISTORY;
      check_port(p);
      check_bucket(q);

      balance[index] -= CREDIT_BYTES;
      if (balance[index] <= 0) positive_since[index] = -FAR;
      else positive_since[index] = demand_restart(index, now - PICK_TO_OUTPUT - delay_now());
      last_credit[q] = cycle;
      tokens_credit_since[q] = 1;
    endfunction

    // DEBIT ORDER
    // The debit counts at its pick, ahead of every request that the pick may
    // not have seen (interface, "Request and debit on one balance word").
    // Where the debit alone takes the balance to zero or below, the demand
    // restarts at the first of those requests that lifts it above zero, and
    // later picks may or may not see the source until that request settles.
    function longint demand_restart(int index, longint earliest_pick);
      longint cutoff = earliest_pick - set_settle;
      longint level = balance[index];
      foreach (request_time[index][k]) begin
        if (request_time[index][k] > cutoff) level -= request_bytes[index][k];
      end
      if (level > 0) return positive_since[index];
      foreach (request_time[index][k]) begin
        if (request_time[index][k] > cutoff) begin
          level += request_bytes[index][k];
          if (level > 0) return max2(positive_since[index], request_time[index][k]);
        end
      end
      return positive_since[index];
    endfunction

    // QUERIES
    function longint queue_total(int q);
      longint total = 0;
      for (int s = 0; s < SOURCES; s++) begin
        if (balance[q * SOURCES + s] > 0) total += balance[q * SOURCES + s];
      end
      return total;
    endfunction

    function bit queue_has_demand(int q);
      for (int s = 0; s < SOURCES; s++) begin
        if (balance[q * SOURCES + s] > 0) return 1;
      end
      return 0;
    endfunction

    function int reads_pending();
      return pending.size() + deferred.size();
    endfunction

  endclass

endpackage
