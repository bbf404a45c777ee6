`timescale 1ns/1ps

module ecs_tb;

  import ecs_model_pkg::*;

  // CLOCK AND PORTS
  real period_ns = 1.066667;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        depth_valid = 1'b0;
  logic        depth_ready;
  logic [63:0] depth_data = 64'd0;
  logic        req0_valid = 1'b0;
  logic        req0_ready;
  logic [47:0] req0_data = 48'd0;
  logic        req1_valid = 1'b0;
  logic        req1_ready;
  logic [47:0] req1_data = 48'd0;
  logic        crd_valid;
  logic        crd_ready = 1'b0;
  logic [47:0] crd_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  ecs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .depth_valid (depth_valid),
    .depth_ready (depth_ready),
    .depth_data  (depth_data),
    .req0_valid  (req0_valid),
    .req0_ready  (req0_ready),
    .req0_data   (req0_data),
    .req1_valid  (req1_valid),
    .req1_ready  (req1_ready),
    .req1_data   (req1_data),
    .crd_valid   (crd_valid),
    .crd_ready   (crd_ready),
    .crd_data    (crd_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.066667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BENCH STATE
  typedef struct {
    bit [63:0] data;
    longint    at;
    bit        exact;
  } depth_item_t;

  typedef struct {
    bit [47:0] data;
    longint    at;
    bit        exact;
  } request_item_t;

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_SINGLE = 2;
  localparam int GEN_RANDOM = 3;
  localparam int GEN_FIXED = 4;
  localparam int GEN_UNIFORM = 5;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_SPELLS = 3;

  ecs_model model = new();

  longint cycle = 0;
  longint watchdog_limit = 200000;
  string  test_name = "workload";
  int     seed = 1;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  depth_item_t   depth_fifo [$];
  request_item_t lane0_fifo [$];
  request_item_t lane1_fifo [$];
  depth_item_t   depth_item = '{default: 0};
  request_item_t lane_item [2] = '{default: '{default: 0}};
  bit            depth_busy = 0;
  bit            lane_busy [2] = '{0, 0};
  bit            config_open = 0;
  bit [11:0]     next_tag = 12'h5a0;

  // Reads of 0x0F4 that the bench sends with the value that the
  // specification gives, by tag: the model's value is checked against it when
  // the read is accepted, and the answer against the model.
  bit            status_intent [bit [11:0]];
  int            status_checked = 0;
  longint        first_accept_after_release = -1;

  // reset and sweep
  int     reset_cycles = 7;             // rising edges with rst_n low in the first reset
  int     reset_hold = 0;
  bit     reset_acted = 0;
  bit     previous_rst_n = 1;
  longint release_cycle = -1;
  bit     risen [3] = '{0, 0, 0};
  longint rise_cycle [3] = '{0, 0, 0};
  longint resets_seen = 0;

  // sampled outputs
  bit seen_depth_ready = 0;
  bit seen_lane_ready [2] = '{0, 0};

  // output policy
  int     ready_mode = READY_HIGH;
  int     ready_percent = 100;
  int     spell_low_min = 1;
  int     spell_low_max = 4;
  int     spell_high_min = 1;
  int     spell_high_max = 20;
  int     spell_left = 0;
  bit     spell_state = 1;

  // generators
  int     generator = GEN_NONE;
  int     active_queues [$];
  int     generator_index = 0;
  longint generator_threshold = 6144;
  int     generator_min_bytes = 512;
  int     generator_max_bytes = 8192;
  longint inflight_bytes [QUEUES] = '{default: 0};
  bit     inflight_pair [QUEUES*SOURCES] = '{default: 0};
  bit [47:0] fixed_word [2] = '{0, 0};
  bit     fixed_on [2] = '{0, 0};
  int     lane_gap_percent = 0;
  int     spill_percent = 20;
  int     large_percent = 5;
  int     depth_gap_percent = 0;

  // counters and logs
  longint accepted_requests [2] = '{0, 0};
  longint lane_offered [2] = '{0, 0};
  longint credit_count = 0;
  int     queue_credits [QUEUES] = '{default: 0};
  longint last_queue_credit [QUEUES] = '{default: -1};
  longint credit_log_cycle [$];
  int     credit_log_queue [$];
  int     credit_log_source [$];
  bit     credit_logging = 0;
  longint last_depth_accept = -1;
  longint last_lane_accept [2] = '{-1, -1};
  longint answer_count = 0;
  longint lane_ready_cycles [2] = '{0, 0};

  // order check
  bit     order_check = 0;
  int     order_last_port = -1;
  int     order_last_class [PORTS] = '{default: -1};
  longint window_start = 0;
  longint window_credits = 0;
  bit     window_on = 0;

  // demand-word read stream
  localparam int READ_TURN_CYCLES = 37;  // a lost port turn and a three-cycle hold
  bit     stream_on = 0;
  int     stream_period = 0;
  longint stream_start = 0;
  longint stream_port_last [PORTS] = '{default: -1};
  longint stream_gap_max = 0;
  int     stream_gap_port = -1;
  longint stream_wait_max = 0;
  int     stream_wait_queue = -1;
  int     stream_turns_max = 0;
  longint stream_judged = 0;

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    model.now = cycle;
    model.fail(message);
  endfunction

  // PACKETS
  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit [63:0] write_packet(int space, int address, bit [31:0] data);
    bit [63:0] packet = random64();
    packet[63:62] = 2'd1;
    packet[61:59] = space;
    packet[58:46] = address;
    packet[31:0] = data;
    return packet;
  endfunction

  function automatic bit [63:0] read_packet(int space, int address);
    bit [63:0] packet = random64();
    packet[63:62] = 2'd2;
    packet[61:59] = space;
    packet[58:46] = address;
    packet[43:32] = next_tag;
    next_tag = next_tag + 12'd1;
    return packet;
  endfunction

  function automatic bit [63:0] report_packet(int q, int depth);
    bit [63:0] packet = random64();
    packet[63:62] = 2'd0;
    packet[39:32] = q;
    packet[23:0] = depth;
    return packet;
  endfunction

  function automatic bit [47:0] request_word(int q, int s, int bytes);
    bit [47:0] word = random64();
    word[44:40] = s;
    word[39:32] = q;
    word[15:0] = bytes;
    return word;
  endfunction

  function automatic void send_depth(bit [63:0] packet);
    depth_fifo.push_back('{data: packet, at: 0, exact: 0});
  endfunction

  function automatic void send_depth_at(bit [63:0] packet, longint at);
    depth_fifo.push_back('{data: packet, at: at, exact: 1});
  endfunction

  // Select registers are changed field by field, so the bench keeps the
  // values it has sent: the model only sees them once they are accepted.
  bit [31:0] select_sent [16] = '{default: 0};

  function automatic void write_config(int space, int address, bit [31:0] data);
    if (space == 0 && address >= 'h0A0 && address < 'h0B0) select_sent[address - 'h0A0] = data;
    send_depth(write_packet(space, address, data));
  endfunction

  function automatic void read_config(int space, int address);
    send_depth(read_packet(space, address));
  endfunction

  // CONFIGURATION STATUS (register 0x0F4)
  function automatic void read_status(bit intent);
    bit [63:0] packet = read_packet(0, STATUS_ADDRESS);
    status_intent[packet[43:32]] = intent;
    send_depth(packet);
  endfunction

  function automatic void clear_status();
    write_config(0, STATUS_ADDRESS, random32() | 32'd1);
  endfunction

  // A write that changes no register, so that it sets the status.
  function automatic void ignored_write();
    case (random_range(0, 3))
      0: write_config(5 + random_range(0, 2), random_range(0, 'h1fff), random32());
      1: write_config(0, BLOCK_ID_ADDRESS, random32());
      2: write_config(0, 'h0F8, random32());
      default: write_config(2, random_range(0, 'h1fff), random32());
    endcase
  endfunction

  function automatic void send_report(int q, int depth);
    send_depth(report_packet(q, depth));
  endfunction

  function automatic void send_request(int lane, int q, int s, int bytes);
    request_item_t item = '{data: request_word(q, s, bytes), at: 0, exact: 0};
    if (lane == 0) lane0_fifo.push_back(item);
    else lane1_fifo.push_back(item);
  endfunction

  function automatic void send_request_at(int lane, int q, int s, int bytes, longint at);
    request_item_t item = '{data: request_word(q, s, bytes), at: at, exact: 1};
    if (lane == 0) lane0_fifo.push_back(item);
    else lane1_fifo.push_back(item);
  endfunction

  // REQUEST GENERATORS
  function automatic int source_of(int q, int j);
    return (q * 5 + q / 8 + 8 * j) % SOURCES;
  endfunction

  function automatic bit generate_request(int lane, output bit [47:0] word);
    word = 0;
    if (generator == GEN_FIXED) begin
      if (!fixed_on[lane]) return 0;
      word = fixed_word[lane];
      word[47:45] = random32();
      word[31:16] = random32();
      return 1;
    end
    if (generator == GEN_UNIFORM) begin
      int q = random_range(0, QUEUES - 1);
      word = request_word(q, random_range(0, SOURCES - 1), CREDIT_BYTES);
      return 1;
    end
    if (active_queues.size() == 0 || chance(lane_gap_percent)) return 0;
    for (int tries = 0; tries < 8; tries++) begin
      int q = active_queues[generator_index];
      generator_index = (generator_index + 1) % active_queues.size();
      case (generator)
        GEN_WORKLOAD: begin
          if (model.queue_total(q) + inflight_bytes[q] < generator_threshold) begin
            int best = source_of(q, 0);
            for (int j = 1; j < 4; j++) begin
              if (model.balance[q * SOURCES + source_of(q, j)] < model.balance[q * SOURCES + best]) best = source_of(q, j);
            end
            word = request_word(q, best, random_range(generator_min_bytes, generator_max_bytes));
            return 1;
          end
        end
        GEN_SINGLE: begin
          for (int j = 0; j < 4; j++) begin
            int s = source_of(q, (j + tries) % 4);
            if (model.balance[q * SOURCES + s] == 0 && !inflight_pair[q * SOURCES + s]) begin
              word = request_word(q, s, CREDIT_BYTES);
              return 1;
            end
          end
        end
        GEN_RANDOM: begin
          int s = random_range(0, SOURCES - 1);
          if (chance(spill_percent)) q = random_range(0, QUEUES - 1);
          if (model.queue_total(q) + inflight_bytes[q] < generator_threshold) begin
            int bytes = chance(large_percent) ? random_range(1, 65535) : random_range(generator_min_bytes, generator_max_bytes);
            word = request_word(q, s, bytes);
            return 1;
          end
        end
        default: return 0;
      endcase
    end
    return 0;
  endfunction

  // OUTPUT READY POLICY
  function automatic bit ready_policy();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return chance(ready_percent);
      READY_SPELLS: begin
        if (spell_left == 0) begin
          spell_state = !spell_state;
          spell_left = spell_state ? random_range(spell_high_min, spell_high_max) : random_range(spell_low_min, spell_low_max);
        end
        spell_left--;
        return spell_state;
      end
      default: return 1;
    endcase
  endfunction

  function automatic int next_port(int p);
    int position = 2 * (p % 16) + p / 16;
    position = (position + 1) % PORTS;
    return position / 2 + 16 * (position % 2);
  endfunction

  // CYCLE LOOP
  // Inputs change and outputs are sampled at the falling edge, half a cycle
  // away from the edge at which the design samples, to avoid races with gated clocks.
  always @(negedge clk) begin
    bit answer_taken;
    bit transfer;
    bit [47:0] word;

    cycle++;
    answer_taken = 0;

    // reset pin
    rst_n = (reset_hold > 0) ? 1'b0 : 1'b1;
    if (reset_hold > 0) reset_hold--;
    if (!rst_n && !previous_rst_n) reset_acted = 1;
    if (rst_n && !previous_rst_n) begin
      release_cycle = cycle;
      risen = '{0, 0, 0};
    end
    if (reset_acted) model.begin_cycle(cycle);

    // sample outputs
    seen_depth_ready = (depth_ready === 1'b1);
    seen_lane_ready[0] = (req0_ready === 1'b1);
    seen_lane_ready[1] = (req1_ready === 1'b1);

    // reset and sweep rules
    if (reset_acted) begin
      if ($isunknown({depth_ready, req0_ready, req1_ready, crd_valid})) begin
        fail($sformatf("unknown value on a ready or crd_valid (depth %b, req0 %b, req1 %b, crd_valid %b)",
                       depth_ready, req0_ready, req1_ready, crd_valid));
      end else if (crd_valid && $isunknown(crd_data)) begin
        fail("unknown value on crd_data while crd_valid is high");
      end
      if ((!rst_n && !previous_rst_n) || (rst_n && release_cycle >= 0 && cycle < release_cycle + 256)) begin
        if (seen_depth_ready || seen_lane_ready[0] || seen_lane_ready[1] || crd_valid === 1'b1) begin
          fail($sformatf("%s: depth_ready %b req0_ready %b req1_ready %b crd_valid %b, all must be low",
                         !rst_n ? "during reset" : $sformatf("cycle %0d of the sweep", cycle - release_cycle),
                         depth_ready, req0_ready, req1_ready, crd_valid));
        end
      end
      if (rst_n && release_cycle >= 0) begin
        if (cycle >= release_cycle + 256) begin
          if (seen_depth_ready && !risen[0]) begin risen[0] = 1; rise_cycle[0] = cycle; end
          if (seen_lane_ready[0] && !risen[1]) begin risen[1] = 1; rise_cycle[1] = cycle; end
          if (seen_lane_ready[1] && !risen[2]) begin risen[2] = 1; rise_cycle[2] = cycle; end
        end
        if (cycle == release_cycle + 270 && !(risen[0] && risen[1] && risen[2])) begin
          fail($sformatf("readies not up 270 cycles after reset (depth %b req0 %b req1 %b)", risen[0], risen[1], risen[2]));
        end
      end
    end

    // credit channel
    crd_ready = ready_policy();
    // a message taken while reset has already acted is reported above and not judged further
    transfer = reset_acted && crd_valid === 1'b1 && crd_ready && (rst_n || previous_rst_n);
    if (transfer) begin
      if (crd_data[47]) begin
        answer_taken = 1;
        answer_count++;
        model.answer(crd_data, cycle);
      end else begin
        int q;
        int p;
        q = crd_data[39:32];
        p = q / CLASSES;
        if (stream_on) stream_credit(q);
        model.credit(crd_data, cycle);
        credit_count++;
        queue_credits[q]++;
        last_queue_credit[q] = cycle;
        if (credit_logging) begin
          credit_log_cycle.push_back(cycle);
          credit_log_queue.push_back(q);
          credit_log_source.push_back(crd_data[44:40]);
        end
        if (window_on) window_credits++;
        if (order_check) begin
          if (order_last_port >= 0 && p != next_port(order_last_port)) begin
            fail($sformatf("credit of port %0d follows port %0d, round-robin order expects port %0d",
                           p, order_last_port, next_port(order_last_port)));
          end
          if (order_last_class[p] >= 0 && q % CLASSES != (order_last_class[p] + 1) % CLASSES) begin
            fail($sformatf("credit of port %0d class %0d follows class %0d, round-robin order expects class %0d",
                           p, q % CLASSES, order_last_class[p], (order_last_class[p] + 1) % CLASSES));
          end
          order_last_port = p;
          order_last_class[p] = q % CLASSES;
        end
      end
    end

    // depth channel
    if (config_open && seen_depth_ready) begin
      config_open = 0;
      if (reset_acted) model.config_finished(cycle);
    end
    if (!depth_busy && depth_fifo.size() > 0 && depth_fifo[0].at <= cycle && !chance(depth_gap_percent)) begin
      depth_item = depth_fifo.pop_front();
      depth_busy = 1;
    end
    if (depth_busy && depth_item.exact && cycle > depth_item.at) begin
      fail($sformatf("packet 0x%016h planned for cycle %0d was not accepted then", depth_item.data, depth_item.at));
      depth_item.exact = 0;
    end
    depth_valid = depth_busy;
    depth_data = depth_busy ? depth_item.data : random64();
    if (depth_busy && seen_depth_ready && reset_acted) begin
      depth_busy = 0;
      last_depth_accept = cycle;
      model.depth_packet(depth_item.data, cycle);
      if (depth_item.data[63:62] == 2'd1 || depth_item.data[63:62] == 2'd2) config_open = 1;
      if (release_cycle >= 0 && first_accept_after_release < release_cycle) first_accept_after_release = cycle;
      if (depth_item.data[63:62] == 2'd2 && status_intent.exists(depth_item.data[43:32])) begin
        bit intent;
        intent = status_intent[depth_item.data[43:32]];
        status_intent.delete(depth_item.data[43:32]);
        status_checked++;
        if (rst_n && model.pending.size() > 0 && model.pending[$].expected != {31'd0, intent}) begin
          fail($sformatf("bench: the model expects 0x%08h from register 0x0F4 (tag 0x%03h), the specification gives %0d",
                         model.pending[$].expected, depth_item.data[43:32], intent));
        end
      end
    end

    // request lanes
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_busy[lane]) begin
        if (lane == 0 && lane0_fifo.size() > 0 && lane0_fifo[0].at <= cycle) begin
          lane_item[0] = lane0_fifo.pop_front();
          lane_busy[0] = 1;
        end else if (lane == 1 && lane1_fifo.size() > 0 && lane1_fifo[0].at <= cycle) begin
          lane_item[1] = lane1_fifo.pop_front();
          lane_busy[1] = 1;
        end else if (generator != GEN_NONE && reset_acted && generate_request(lane, word)) begin
          lane_item[lane] = '{data: word, at: 0, exact: 0};
          lane_busy[lane] = 1;
          inflight_bytes[word[39:32]] += word[15:0];
          inflight_pair[word[39:32] * SOURCES + word[44:40]] = 1;
        end
      end
      if (lane_busy[lane] && lane_item[lane].exact && cycle > lane_item[lane].at) begin
        fail($sformatf("request 0x%012h planned for cycle %0d on lane %0d was not accepted then",
                       lane_item[lane].data, lane_item[lane].at, lane));
        lane_item[lane].exact = 0;
      end
      if (lane_busy[lane]) lane_offered[lane]++;
      if (seen_lane_ready[lane]) lane_ready_cycles[lane]++;
    end
    req0_valid = lane_busy[0];
    req0_data = lane_busy[0] ? lane_item[0].data : random64();
    req1_valid = lane_busy[1];
    req1_data = lane_busy[1] ? lane_item[1].data : random64();
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_busy[lane] && seen_lane_ready[lane] && reset_acted) begin
        bit [47:0] data;
        data = lane_item[lane].data;
        lane_busy[lane] = 0;
        last_lane_accept[lane] = cycle;
        accepted_requests[lane]++;
        inflight_bytes[data[39:32]] = (inflight_bytes[data[39:32]] > data[15:0]) ? inflight_bytes[data[39:32]] - data[15:0] : 0;
        inflight_pair[data[39:32] * SOURCES + data[44:40]] = 0;
        model.request(data, cycle);
      end
    end

    if (reset_acted) model.end_cycle(crd_valid === 1'b1, crd_ready, answer_taken);

    // reset clears the design at the coming edge
    if (!rst_n) begin
      model.reset(cycle);
      config_open = 0;
      for (int k = 0; k < 16; k++) select_sent[k] = 0;
      for (int q = 0; q < QUEUES; q++) inflight_bytes[q] = 0;
      for (int i = 0; i < QUEUES * SOURCES; i++) inflight_pair[i] = 0;
      order_last_port = -1;
      for (int p = 0; p < PORTS; p++) order_last_class[p] = -1;
    end
    previous_rst_n = rst_n;

    // watchdog
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (model.errors > 200) finish_run();
  end

  // TEST HELPERS
  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_depth_idle();
    while (depth_fifo.size() > 0 || depth_busy || config_open || model.reads_pending() > 0) @(posedge clk);
  endtask

  task automatic wait_lanes_idle();
    while (lane0_fifo.size() > 0 || lane1_fifo.size() > 0 || lane_busy[0] || lane_busy[1]) @(posedge clk);
  endtask

  task automatic wait_ready_after_reset();
    while (!(risen[0] && risen[1] && risen[2])) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    reset_hold = length;
    step(length + 1);
    wait_ready_after_reset();
    resets_seen++;
  endtask

  function automatic void clear_log();
    credit_log_cycle.delete();
    credit_log_queue.delete();
    credit_log_source.delete();
  endfunction

  function automatic void clear_counts();
    for (int q = 0; q < QUEUES; q++) queue_credits[q] = 0;
  endfunction

  function automatic int logged_credits(int q, longint from, longint to_cycle);
    int count = 0;
    foreach (credit_log_cycle[i]) begin
      if (credit_log_queue[i] == q && credit_log_cycle[i] >= from && credit_log_cycle[i] <= to_cycle) count++;
    end
    return count;
  endfunction

  function automatic longint first_credit(int q, longint from);
    foreach (credit_log_cycle[i]) begin
      if (credit_log_queue[i] == q && credit_log_cycle[i] >= from) return credit_log_cycle[i];
    end
    return -1;
  endfunction

  function automatic longint last_credit_before(int q, longint to_cycle);
    longint found = -1;
    foreach (credit_log_cycle[i]) begin
      if (credit_log_queue[i] == q && credit_log_cycle[i] <= to_cycle) found = credit_log_cycle[i];
    end
    return found;
  endfunction

  // CONFIGURATION HELPERS
  function automatic void write_port(int p, int rate, int depth);
    write_config(0, 'h000 + p, {depth[15:0], rate[15:0]});
  endfunction

  function automatic void write_bucket(int q, int base, int depth);
    write_config(1, 'h100 | q, {depth[15:0], base[15:0]});
  endfunction

  function automatic void write_tokens(int q, int tokens);
    write_config(1, q, {random32() & 32'hff00_0000} | tokens[23:0]);
  endfunction

  function automatic void write_state(int q, int band, bit stopped);
    write_config(4, q, (random32() & 32'hffff_ffe0) | {27'd0, stopped, band[3:0]});
  endfunction

  function automatic void write_weights_uniform(int weight);
    for (int k = 0; k < 4; k++) write_config(0, 'h020 + k, {8{weight[3:0]}});
  endfunction

  function automatic void write_weights_random(int largest);
    for (int k = 0; k < 4; k++) begin
      bit [31:0] value = 0;
      for (int j = 0; j < 8; j++) value[4 * j +: 4] = random_range(0, largest);
      write_config(0, 'h020 + k, value);
    end
  endfunction

  // Profile p, band b: threshold b * step bytes, scale in 1/16.
  function automatic void write_profile(int p, int step_bytes, int scale);
    for (int b = 0; b < BANDS; b++) begin
      write_config(0, 'h040 + p * BANDS + b, {scale[7:0], 24'(b * step_bytes)});
    end
  endfunction

  function automatic void write_stop_threshold(int p, int threshold);
    write_config(0, 'h080 + p, (random32() & 32'hff00_0000) | threshold[23:0]);
  endfunction

  function automatic void write_selects_uniform(int p);
    for (int k = 0; k < 16; k++) write_config(0, 'h0A0 + k, {16{p[1:0]}});
  endfunction

  // Ports, profiles and stop thresholds that let every configured queue run.
  // Every queue then gets a report, so that its band and scale come from the
  // table as written whether the scale is looked up at the refill or at the report.
  task automatic setup_open(int port_rate, int port_depth, int weight);
    for (int p = 0; p < PORTS; p++) write_port(p, port_rate, port_depth);
    if (weight < 0) write_weights_random(-weight);
    else write_weights_uniform(weight);
    for (int p = 0; p < PROFILES; p++) begin
      write_profile(p, 4096, 16);
      write_stop_threshold(p, 24'hffffff);
    end
    write_selects_uniform(0);
    for (int q = 0; q < QUEUES; q++) send_report(q, 0);
  endtask

  // A bucket write finishes at its queue's next refill. The writes are sent in
  // steps of bucket_stride queues so that, where refill slots follow queue
  // numbers, each one finds its slot soon after the one before has finished.
  int bucket_stride = 9;

  task automatic setup_buckets(int queue_list [$], int base, int depth);
    longint start;
    bit listed [QUEUES];
    foreach (listed[q]) listed[q] = 0;
    foreach (queue_list[i]) listed[queue_list[i]] = 1;
    wait_depth_idle();
    start = cycle;
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < QUEUES / 2; k++) begin
        int q = (k * bucket_stride) % (QUEUES / 2) + half * (QUEUES / 2);
        if (listed[q]) write_bucket(q, base, depth);
      end
    end
    wait_depth_idle();
    $display("bucket setup: %0d writes in %0d cycles", queue_list.size(), cycle - start);
  endtask

  function automatic void all_queues(ref int queue_list [$]);
    queue_list.delete();
    for (int q = 0; q < QUEUES; q++) queue_list.push_back(q);
  endfunction

  // FINAL STATE
  // Stops every queue that still has demand, waits until nothing moves, and
  // reads balances, demand words and queue states back against the model.
  task automatic quiesce_and_check(int pair_limit, int queue_limit);
    int pairs [$];
    int queue_list [$];
    int exact_before;
    int skipped_before;
    int issued = 0;

    generator = GEN_NONE;
    fixed_on = '{0, 0};
    wait_lanes_idle();
    wait_depth_idle();
    for (int q = 0; q < QUEUES; q++) begin
      if (model.queue_has_demand(q) && !model.stop[q]) write_state(q, model.band[q], 1);
    end
    wait_depth_idle();
    step(QUIET_REQUEST + 16);

    // balances with demand first, then other touched pairs, then a few untouched
    for (int i = 0; i < QUEUES * SOURCES && pairs.size() < pair_limit; i++) begin
      if (model.touched[i] && model.balance[i] != 0) pairs.push_back(i);
    end
    for (int i = 0; i < QUEUES * SOURCES && pairs.size() < pair_limit; i++) begin
      if (model.touched[i] && model.balance[i] == 0) pairs.push_back(i);
    end
    for (int n = 0; n < 4; n++) pairs.push_back(random_range(0, QUEUES * SOURCES - 1));
    for (int q = 0; q < QUEUES && queue_list.size() < queue_limit; q++) begin
      if (model.queue_has_demand(q) || model.queue_out[q] > 0) queue_list.push_back(q);
    end
    queue_list.push_back(random_range(0, QUEUES - 1));

    exact_before = model.exact_reads;
    skipped_before = model.skipped_reads;
    foreach (pairs[i]) begin
      read_config(3, pairs[i]);
      issued++;
    end
    foreach (queue_list[i]) begin
      read_config(2, queue_list[i]);
      read_config(2, 'h100 | queue_list[i]);
      read_config(4, queue_list[i]);
      issued += 3;
    end
    wait_depth_idle();
    if (model.skipped_reads != skipped_before) begin
      fail($sformatf("%0d final reads could not be judged because traffic had not stopped", model.skipped_reads - skipped_before));
    end
    if (model.exact_reads - exact_before != issued) begin
      fail($sformatf("final readback judged %0d of %0d reads", model.exact_reads - exact_before, issued));
    end
    $display("readback: %0d balances, %0d demand words and queue states checked", pairs.size(), queue_list.size());
  endtask

  // Every listed queue must run out of demand. A queue with demand that gets no
  // credit for starve_limit cycles fails at once, and draining must end within timeout.
  int starve_limit = 2000;

  task automatic expect_drained(int queue_list [$], int timeout, string what);
    longint start = cycle;
    bit busy = 1;
    bit starved = 0;
    while (busy && !starved && cycle < start + timeout) begin
      step(16);
      busy = 0;
      foreach (queue_list[i]) begin
        int q = queue_list[i];
        if (model.queue_has_demand(q)) begin
          busy = 1;
          if (cycle - ((model.last_credit[q] > start) ? model.last_credit[q] : start) > starve_limit) starved = 1;
        end
      end
    end
    foreach (queue_list[i]) begin
      int q = queue_list[i];
      if (model.queue_has_demand(q)) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (model.balance[q * SOURCES + s] > 0) begin
            fail($sformatf("%s: queue %0d source %0d still has balance %0d %0d cycles after the requests stopped, last credit of the queue in cycle %0d",
                           what, q, s, model.balance[q * SOURCES + s], cycle - start, model.last_credit[q]));
          end
        end
      end
    end
  endtask

  // RUN END
  function automatic void finish_run();
    if (model.pending.size() > 0) begin
      fail($sformatf("%0d configuration reads never answered", model.pending.size()));
    end
    $display("summary: test %s seed %0d, %0d cycles, %0d credits, %0d requests, %0d reports, %0d read answers (%0d judged exactly, %0d in range)",
             test_name, seed, cycle, model.credits, model.requests, model.reports, model.answers, model.exact_reads, model.skipped_reads);
    $display("request lanes: ready in %0d and %0d cycles, valid in %0d and %0d cycles",
             lane_ready_cycles[0], lane_ready_cycles[1], lane_offered[0], lane_offered[1]);
    if (status_checked > 0) $display("configuration status: %0d reads of 0x0F4 judged against the specification", status_checked);
    $display("class order: %0d classes known eligible at a turn, %0d passed over and not judged", model.class_known, model.class_left);
    if (model.errors > 0) begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // COMMON CHECKS
  function automatic void expect_count(string what, int seen, int low, int high);
    if (seen < low || seen > high) fail($sformatf("%s: %0d credits, expected %0d to %0d", what, seen, low, high));
  endfunction

  // Credits of a backlogged queue over a window of refill periods at a given
  // refill amount. The window may hold one refill more or less, and a token
  // remainder below one credit is left at either end.
  function automatic void expect_rate(string what, int seen, int periods, longint rate);
    longint middle = (longint'(periods) * rate) / CREDIT_BYTES;
    longint margin = rate / CREDIT_BYTES + 2;
    expect_count(what, seen, int'(middle - margin), int'(middle + margin));
  endfunction

  function automatic void select_profile(int q, int p);
    bit [31:0] value = select_sent[q / 16];
    value[2 * (q % 16) +: 2] = p;
    write_config(0, 'h0A0 + q / 16, value);
  endfunction

  function automatic void write_entry(int e, int threshold, int scale);
    write_config(0, 'h040 + e, {scale[7:0], threshold[23:0]});
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int queue_list [$];
    longint window = 4096;
    longint fresh_until;
    real rate;

    watchdog_limit = 40000;
    all_queues(queue_list);
    setup_open(512, 8192, -3);
    setup_buckets(queue_list, 4096, 16384);
    active_queues = queue_list;
    generator_threshold = 6144;
    generator_min_bytes = 512;
    generator_max_bytes = 8192;

    // Both halves start from idle at once, so the round-robin check takes
    // the margin of a fresh start until 2048 cycles after every queue has
    // demand, as fresh_start does. On seed 113 the first demand of queue 111
    // reached the picks 142 cycles after its request.
    model.settle_clear();
    model.set_settle = FRESH_SETTLE;
    generator = GEN_WORKLOAD;
    begin
      longint start = cycle;
      int busy = 0;
      while (busy < QUEUES && cycle < start + 8000) begin
        step(64);
        busy = 0;
        foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
      end
      fresh_until = cycle + 2048;
      write_config(0, BLOCK_ID_ADDRESS, random32());
      read_config(0, BLOCK_ID_ADDRESS);
      step(800);
      busy = 0;
      foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
      $display("workload: %0d of %0d queues have demand as the window opens, %0d cycles after the requests started", busy, QUEUES, cycle - start);
    end

    // measured window with every queue backlogged
    window_credits = 0;
    order_last_port = -1;
    for (int p = 0; p < PORTS; p++) order_last_class[p] = -1;
    order_check = 1;
    window_on = 1;
    window_start = cycle;
    step(int'(fresh_until - cycle));
    model.set_settle = SET_SETTLE;
    step(int'(window_start + window - cycle));
    window_on = 0;
    order_check = 0;
    rate = real'(window_credits) / real'(window);
    $display("FIGURE credits_per_cycle %0.4f", rate);
    if (window_credits < window) begin
      fail($sformatf("throughput: %0d credits in %0d cycles with crd_ready high, one per cycle is required", window_credits, window));
    end

    quiesce_and_check(1100, QUEUES);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ONE CREDIT PER REQUEST
  task automatic test_single();
    int queue_list [$];
    longint window = 4096;
    real rate;

    watchdog_limit = 40000;
    all_queues(queue_list);
    setup_open(512, 8192, 0);
    setup_buckets(queue_list, 4096, 16384);

    // Queues are visited one bank after another, so that both lanes do not
    // wait behind the requests of one bank.
    active_queues.delete();
    for (int i = 0; i < QUEUES; i++) active_queues.push_back(16 * (i % 16) + i / 16);
    generator = GEN_SINGLE;
    step(800);

    window_credits = 0;
    window_on = 1;
    step(int'(window));
    window_on = 0;
    rate = real'(window_credits) / real'(window);
    $display("FIGURE credits_per_cycle_single %0.4f", rate);
    if (window_credits == 0) fail("no credits in the measured window");

    quiesce_and_check(96, 24);
  endtask

  // UNIFORM RANDOM REQUESTS
  task automatic test_uniform();
    int queue_list [$];
    longint window = 4096;
    longint start;
    longint all_ports = -1;
    longint credits_before;
    longint requests_before;
    longint offered_before [2];
    bit port_busy [PORTS];
    int busy;
    string ramp = "";
    real rate;

    watchdog_limit = 60000;
    all_queues(queue_list);
    setup_open(512, 8192, 0);
    setup_buckets(queue_list, 4096, 16384);
    generator = GEN_UNIFORM;

    // warm-up
    // Demand builds up only from the excess of requests over credits, so the
    // first few hundred cycles have few queues with demand. A queue takes a
    // credit about every 12 cycles at best and a port one in 16 cycles, so one
    // credit a cycle needs demand on at least 16 ports. Seeds 1 to 8 give about
    // 236 credits in the first 256 cycles and 254 to 256 in every block after.
    // The window opens 1024 cycles after every port has shown demand.
    start = cycle;
    credits_before = model.credits;
    while (cycle < start + 8192 && (all_ports < 0 || cycle < all_ports + 1024)) begin
      step(256);
      ramp = {ramp, $sformatf(" %0d", model.credits - credits_before)};
      credits_before = model.credits;
      foreach (port_busy[p]) port_busy[p] = 0;
      foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) port_busy[queue_list[i] / CLASSES] = 1;
      if (all_ports < 0 && port_busy.sum() with (int'(item)) == PORTS) all_ports = cycle;
    end
    busy = 0;
    foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
    $display("uniform: credits in each 256 cycles of the warm-up:%s", ramp);
    $display("uniform: every port has demand %0d cycles after the requests started", (all_ports < 0) ? -1 : all_ports - start);
    $display("uniform: %0d of %0d queues have demand as the window opens, %0d cycles after the requests started", busy, QUEUES, cycle - start);

    // measured window
    requests_before = accepted_requests[0] + accepted_requests[1];
    offered_before = lane_offered;
    window_credits = 0;
    window_on = 1;
    window_start = cycle;
    step(int'(window));
    window_on = 0;
    rate = real'(window_credits) / real'(window);
    $display("FIGURE credits_per_cycle_uniform %0.4f", rate);
    $display("FIGURE requests_per_cycle_uniform %0.4f", real'(accepted_requests[0] + accepted_requests[1] - requests_before) / real'(window));
    if (lane_offered[0] - offered_before[0] != window || lane_offered[1] - offered_before[1] != window) begin
      fail($sformatf("bench: lanes offered requests in %0d and %0d of %0d cycles, both must be busy throughout",
                     lane_offered[0] - offered_before[0], lane_offered[1] - offered_before[1], window));
    end
    if (window_credits < window) begin
      fail($sformatf("throughput: %0d credits in %0d cycles with uniform random requests and crd_ready high, one per cycle is required",
                     window_credits, window));
    end

    // Requests outpace credits, so the queues are stopped rather than drained.
    // The stop writes and 1800 reads take about 13000 cycles.
    quiesce_and_check(1024, QUEUES);
  endtask

  // STOP, UN-STOP AND PICK LATENCIES
  // A stopped queue earns nothing, so the trials below run from the tokens
  // on hand. An un-stopped stretch of two refill periods fills the bucket again.
  task automatic recharge(int q, int stop_depth);
    send_report(q, 0);
    step(2 * REFILL_CYCLES);
    send_report(q, stop_depth);
    wait_depth_idle();
    step(REFILL_CYCLES + 20);
  endtask

  task automatic test_stop_latency();
    int q0 = 43;
    int s0 = 9;
    int q1 = 91;
    int s1 = 13;
    int stop_depth = 60000;
    int hits;
    int exact;
    int late;
    longint start;
    int queue_list [$];
    int source_list [$];
    int bytes_list [$];

    watchdog_limit = 60000;
    setup_open(16'hffff, 16'hffff, 0);
    write_stop_threshold(0, 50000);
    write_bucket(q0, 16'hffff, 16'hffff);
    wait_depth_idle();
    step(300);
    send_report(q0, stop_depth);
    wait_depth_idle();
    for (int i = 0; i < 8; i++) send_request(i % 2, q0, s0, 65535);
    wait_lanes_idle();
    step(20);
    credit_logging = 1;

    // stop report swept across the pick cycle
    // The queue is alone in its port, so after an un-stop in cycle u it is
    // first picked in u+5 and credited in u+9, or up to six cycles later when
    // its own four-cycle refill falls in that window and the port pick then
    // needs its two registered stages again. The sweep runs twice, the second
    // pass shifted against the refill period, so every offset meets a free pick.
    // That slack is release 1.3's, and the sweep over every refill phase below
    // holds the first credit to u+9.
    hits = 0;
    exact = 0;
    for (int k = 0; k < 48; k++) begin
      longint u;
      longint a;
      longint first;
      if (k % 6 == 5) recharge(q0, stop_depth);
      u = cycle + 2;
      a = u + 7 + (k % 24);
      clear_log();
      send_depth_at(report_packet(q0, 0), u);
      send_depth_at(report_packet(q0, stop_depth), a);
      wait_until(a + 48);
      first = first_credit(q0, u + 1);
      if (first < u + 9 || first > u + 9 + REFILL_HOLD + 2) begin
        fail($sformatf("un-stop accepted in cycle %0d: first credit in cycle %0d, expected %0d to %0d", u, first, u + 9, u + 11 + REFILL_HOLD));
      end
      if (first == u + 9) exact++;
      if (logged_credits(q0, a + 6, a + 48) > 0) begin
        fail($sformatf("stop accepted in cycle %0d: credit in cycle %0d, none may follow cycle %0d",
                       a, first_credit(q0, a + 6), a + 5));
      end
      if (logged_credits(q0, a + 5, a + 5) > 0) hits++;
      wait_until(u + ((k == 23) ? 177 : 140));
    end
    $display("stop sweep: %0d of 48 trials had their last credit in cycle a+5, %0d un-stops credited in u+9", hits, exact);
    if (hits == 0) fail("no trial had a credit in cycle a+5 after a stop in cycle a");
    if (exact == 0) fail("no un-stop of a queue alone in its port was credited in cycle u+9");

    // stop and un-stop back to back
    hits = 0;
    for (int k = 0; k < 24; k++) begin
      longint u;
      longint a;
      if (k % 6 == 5) recharge(q0, stop_depth);
      u = cycle + 2;
      a = u + 7 + k;
      clear_log();
      send_depth_at(report_packet(q0, 0), u);
      send_depth_at(report_packet(q0, stop_depth), a);
      send_depth_at(report_packet(q0, 0), a + 1);
      wait_until(a + 40);
      if (first_credit(q0, u + 1) < u + 9 || first_credit(q0, u + 1) > u + 9 + REFILL_HOLD + 2) begin
        fail($sformatf("un-stop accepted in cycle %0d: first credit in cycle %0d, expected %0d to %0d", u, first_credit(q0, u + 1), u + 9, u + 11 + REFILL_HOLD));
      end
      if (logged_credits(q0, a + 7, a + 7) > 0) begin
        fail($sformatf("stop in cycle %0d and un-stop in cycle %0d: credit in cycle %0d means a pick in cycle %0d", a, a + 1, a + 7, a + 3));
      end
      if (logged_credits(q0, a + 8, a + 8) > 0) hits++;
      send_report(q0, stop_depth);
      wait_until(u + 140);
    end
    $display("stop then un-stop: %0d of 24 trials picked in cycle a+4", hits);
    if (hits == 0) fail("after a stop in cycle a and an un-stop in cycle a+1 the queue was never picked in cycle a+4");

    // un-stop and stop back to back: the stop closes picks from u+3, and a
    // queue alone in its port is picked no earlier than u+5, so no credit
    recharge(q0, stop_depth);
    for (int n = 0; n < 6; n++) begin
      longint u = cycle + 2;
      clear_log();
      send_depth_at(report_packet(q0, 0), u);
      send_depth_at(report_packet(q0, stop_depth), u + 1);
      wait_until(u + 64);
      if (logged_credits(q0, u + 1, u + 64) != 0) begin
        fail($sformatf("un-stop in cycle %0d and stop in cycle %0d: %0d credits, first in cycle %0d, expected none",
                       u, u + 1, logged_credits(q0, u + 1, u + 64), first_credit(q0, u + 1)));
      end
      wait_until(u + 140);
    end

    // un-stop in every cycle of the refill period
    // A stop four cycles after the un-stop closes picks from u+6, so the queue
    // has the single pick in u+5 and its credit in u+9. The un-stops step
    // through all 128 phases of its refill, which must never delay that pick.
    watchdog_limit = cycle + 40000;
    for (int n = 0; n < 4; n++) send_request(n % 2, q0, s0, 65535);
    wait_lanes_idle();
    recharge(q0, stop_depth);
    start = cycle;
    exact = 0;
    for (int k = 0; k < REFILL_CYCLES; k++) begin
      longint u;
      if (k % 16 == 15) recharge(q0, stop_depth);
      u = cycle + 2;
      u += ((start + k - u) % REFILL_CYCLES + REFILL_CYCLES) % REFILL_CYCLES;
      clear_log();
      send_depth_at(report_packet(q0, 0), u);
      send_depth_at(report_packet(q0, stop_depth), u + 4);
      wait_until(u + 48);
      if (logged_credits(q0, u + 1, u + 48) == 1 && first_credit(q0, u + 1) == u + 9) begin
        exact++;
      end else begin
        fail($sformatf("un-stop in cycle %0d and stop in cycle %0d (refill phase %0d): %0d credits, first in cycle %0d, expected one in cycle %0d",
                       u, u + 4, k, logged_credits(q0, u + 1, u + 48), first_credit(q0, u + 1), u + 9));
      end
    end
    $display("un-stop over the refill period: %0d of %0d phases credited in u+9 alone", exact, REFILL_CYCLES);

    // pick in the write cycle of zero tokens
    // A queue without gain has seven credits of allowance standing when it
    // is un-stopped in cycle u and tokens of zero are written in u+1. Its
    // picks, one every few cycles from u+5, meet the write cycle of the
    // refill that takes the write for some phases of u. Once the write has
    // finished the allowance is zero, so no credit may follow.
    watchdog_limit = cycle + 60000;
    write_bucket(q1, 0, 16'hffff);
    send_report(q1, stop_depth);
    wait_depth_idle();
    for (int n = 0; n < 4; n++) send_request(n % 2, q1, s1, 65535);
    wait_lanes_idle();
    start = cycle;
    late = 0;
    for (int k = 0; k < REFILL_CYCLES; k++) begin
      longint u;
      longint finished;
      int count;
      write_tokens(q1, 7 * CREDIT_BYTES);
      wait_depth_idle();
      u = cycle + 2;
      u += ((start + k - u) % REFILL_CYCLES + REFILL_CYCLES) % REFILL_CYCLES;
      clear_log();
      send_depth_at(report_packet(q1, 0), u);
      send_depth_at(write_packet(1, q1, random32() & 32'hff00_0000), u + 1);
      wait_depth_idle();
      finished = model.tokens_write_time[q1];
      step(64);
      count = logged_credits(q1, finished + PICK_TO_OUTPUT + 4, cycle);
      if (count > 0) begin
        late++;
        fail($sformatf("queue %0d un-stopped in cycle %0d: %0d credits from cycle %0d on, after zero tokens written in cycle %0d had finished in cycle %0d",
                       q1, u, count, first_credit(q1, finished + PICK_TO_OUTPUT + 4), u + 1, finished));
      end
      send_report(q1, stop_depth);
    end
    wait_depth_idle();
    $display("zero tokens written in the pick window: %0d phases, %0d with credits after the write finished", REFILL_CYCLES, late);

    // request to credit on an idle block
    queue_list = '{26, 100, 201, 130, 15, 255, 0, 77};
    source_list = '{4, 31, 0, 17, 9, 30, 1, 22};
    bytes_list = '{512, 1, 300, 512, 65, 512, 511, 2};
    foreach (queue_list[i]) write_bucket(queue_list[i], 16'hffff, 16'hffff);
    wait_depth_idle();
    step(300);
    foreach (queue_list[i]) begin
      longint a = cycle + 2;
      longint c;
      clear_log();
      send_request_at(i % 2, queue_list[i], source_list[i], bytes_list[i], a);
      wait_until(a + 48);
      c = first_credit(queue_list[i], a);
      if (c < 0 || c > a + 24) begin
        fail($sformatf("request accepted in cycle %0d for idle queue %0d: credit in cycle %0d, expected by cycle %0d", a, queue_list[i], c, a + 24));
      end else begin
        $display("request to credit: queue %0d lane %0d, %0d cycles", queue_list[i], i % 2, c - a);
      end
      if (logged_credits(queue_list[i], a, a + 48) != 1) begin
        fail($sformatf("request of %0d bytes to queue %0d gave %0d credits, expected one", bytes_list[i], queue_list[i],
                       logged_credits(queue_list[i], a, a + 48)));
      end
      step(8);
    end

    quiesce_and_check(16, 12);
  endtask

  // CONFIGURATION SPACE
  task automatic test_config();
    int listed [$];
    int unlisted [$];
    int probe [$];
    int bucket_queues [$];
    int state_queues [$];
    int depths [$];
    bit [31:0] value;
    int reads_before;

    watchdog_limit = 60000;
    for (int p = 0; p < PORTS; p++) listed.push_back('h000 + p);
    for (int k = 0; k < 4; k++) listed.push_back('h020 + k);
    for (int e = 0; e < PROFILE_ENTRIES; e++) listed.push_back('h040 + e);
    for (int p = 0; p < PROFILES; p++) listed.push_back('h080 + p);
    for (int k = 0; k < 16; k++) listed.push_back('h0A0 + k);
    unlisted = '{'h024, 'h03f, 'h060, 'h07f, 'h084, 'h09f, 'h0b0, 'h0ff, 'h100, 'h1fff,
                 'h1000, 'h1020, 'h1040, 'h1080, 'h10a0, 'h0800, 'h0400, 'h0200, 'h0120, 'h0c0,
                 'h0ef, 'h0f1, 'h0f8, 'h1f0, 'h10f0};

    // reset values
    read_status(0);
    read_config(0, BLOCK_ID_ADDRESS);
    foreach (listed[i]) read_config(0, listed[i]);
    foreach (unlisted[i]) read_config(0, unlisted[i]);
    probe = '{0, 1, 128, 255, 99};
    foreach (probe[i]) begin
      read_config(1, probe[i]);
      read_config(1, 'h100 | probe[i]);
      read_config(2, probe[i]);
      read_config(2, 'h100 | probe[i]);
      read_config(3, probe[i] * SOURCES + probe[i] % SOURCES);
      read_config(4, probe[i]);
    end
    wait_depth_idle();

    // every register with 32 random bits, which leaves the status clear
    foreach (listed[i]) write_config(0, listed[i], random32());
    read_status(0);
    foreach (listed[i]) read_config(0, listed[i]);
    wait_depth_idle();

    // block identification ignores writes
    value = random32();
    write_config(0, BLOCK_ID_ADDRESS, value);
    read_config(0, BLOCK_ID_ADDRESS);
    read_status(1);
    write_config(0, BLOCK_ID_ADDRESS, ~value);
    write_config(0, BLOCK_ID_ADDRESS, 32'd0);
    read_config(0, BLOCK_ID_ADDRESS);
    foreach (listed[i]) read_config(0, listed[i]);
    wait_depth_idle();

    // unlisted registers and spaces 5 to 7 hold nothing and alias nothing
    foreach (unlisted[i]) write_config(0, unlisted[i], random32());
    read_status(1);
    foreach (unlisted[i]) read_config(0, unlisted[i]);
    for (int space = 5; space < 8; space++) begin
      int addresses [$] = '{'h000, 'h020, 'h040, 'h0a0, 'h100, 'h1ff, 'h005, 'h1fff};
      foreach (addresses[i]) write_config(space, addresses[i], random32());
      foreach (addresses[i]) read_config(space, addresses[i]);
    end
    foreach (listed[i]) read_config(0, listed[i]);
    wait_depth_idle();

    // queue state
    state_queues = '{0, 5, 100, 255, 17, 128};
    foreach (state_queues[i]) write_state(state_queues[i], random_range(0, BANDS - 1), random32() % 2);
    foreach (state_queues[i]) read_config(4, state_queues[i]);
    write_config(4, 'h100 | 5, random32());
    write_config(4, 'h1fff, random32());
    read_config(4, 'h100 | 5);
    read_config(4, 'h1fff);
    read_config(4, 5);
    read_config(4, 255);
    wait_depth_idle();

    // class bucket words, both halves
    bucket_queues = '{0, 1, 127, 128, 255, 77};
    foreach (bucket_queues[i]) begin
      write_bucket(bucket_queues[i], random32() % 65536, random32() % 65536);
      write_config(1, bucket_queues[i], random32());
      read_config(1, bucket_queues[i]);
      read_config(1, 'h100 | bucket_queues[i]);
    end
    wait_depth_idle();
    foreach (bucket_queues[i]) read_config(1, bucket_queues[i]);
    write_config(1, 'h200 | bucket_queues[0], random32());
    write_config(1, 'h300 | bucket_queues[1], random32());
    write_config(1, 'h1fff, random32());
    read_config(1, 'h200 | bucket_queues[0]);
    read_config(1, 'h300 | bucket_queues[1]);
    read_config(1, 'h1fff);
    read_config(1, 'h100 | bucket_queues[1]);
    read_config(1, 'h100 | bucket_queues[4]);
    wait_depth_idle();

    // depth reports against a known profile
    write_profile(2, 1000, 16);
    write_stop_threshold(2, 5000);
    select_profile(37, 2);
    wait_depth_idle();
    depths = '{0, 999, 1000, 3500, 4999, 5000, 7000, 16777215, 2500};
    foreach (depths[i]) begin
      send_report(37, depths[i]);
      read_config(4, 37);
    end
    wait_depth_idle();

    // accepted and dropped packets change nothing
    value = random32();
    begin
      bit [63:0] packet = write_packet(0, 'h020, value);
      packet[63:62] = 2'd3;
      send_depth(packet);
      packet = report_packet(37, 9000);
      packet[63:62] = 2'd3;
      send_depth(packet);
      packet = write_packet(4, 37, 32'h1f);
      packet[63:62] = 2'd3;
      send_depth(packet);
    end
    read_config(0, 'h020);
    read_config(4, 37);
    wait_depth_idle();

    // demand words and balances are read-only
    write_state(10, 0, 1);
    wait_depth_idle();
    send_request(0, 10, 3, 1000);
    send_request(1, 10, 4, 65535);
    send_request(0, 10, 31, 7);
    send_request(1, 10, 4, 65535);
    wait_lanes_idle();
    step(QUIET_REQUEST + 8);
    reads_before = model.exact_reads;
    read_config(3, 10 * SOURCES + 3);
    read_config(3, 10 * SOURCES + 4);
    read_config(3, 10 * SOURCES + 31);
    read_config(3, 10 * SOURCES + 0);
    read_config(2, 10);
    read_config(2, 'h100 | 10);
    write_config(2, 10, random32());
    write_config(2, 'h100 | 10, random32());
    write_config(3, 10 * SOURCES + 3, random32());
    write_config(3, 10 * SOURCES + 5, random32());
    read_config(3, 10 * SOURCES + 3);
    read_config(3, 10 * SOURCES + 5);
    read_config(2, 10);
    read_config(2, 'h100 | 10);
    read_config(2, 'h200 | 10);
    read_config(2, 'h1fff);
    wait_depth_idle();
    if (model.exact_reads - reads_before != 12) begin
      fail($sformatf("only %0d of 12 balance and demand reads were judged", model.exact_reads - reads_before));
    end

    // registers once more after all of the above
    foreach (listed[i]) read_config(0, listed[i]);
    read_config(0, BLOCK_ID_ADDRESS);
    wait_depth_idle();

    test_status(listed, unlisted);
  endtask

  // CONFIGURATION STATUS
  // Register 0x0F4: every case that sets the bit, each listed kind of write
  // that must not set it nor clear it, clear by a write of one, clear and set
  // in consecutive packets, and reads that must leave it as it is.
  task automatic status_sets(int space, int address);
    clear_status();
    read_status(0);
    write_config(space, address, random32());
    read_status(1);
  endtask

  task automatic status_keeps(int space, int address, bit [31:0] data);
    clear_status();
    write_config(space, address, data);
    read_status(0);
    ignored_write();
    write_config(space, address, data);
    read_status(1);
  endtask

  task automatic test_status(int listed [$], int unlisted [$]);
    int space1 [$] = '{'h200, 'h2ff, 'h300 | 1, 'h400, 'h500 | 9, 'h800, 'h1000, 'h1100 | 255, 'h1e00, 'h1fff};
    int space4 [$] = '{'h100, 'h100 | 5, 'h1ff, 'h200, 'h400, 'h800, 'h1000, 'h1fff, 'h0300 | 17};
    int others [$] = '{'h000, 'h00a, 'h0f4, 'h100 | 10, 'h1ff, 'h0f0, 10 * SOURCES + 3, 'h1fff, 'h1000};
    int kinds [$] = '{'h000, 'h007, 'h01f, 'h020, 'h023, 'h040, 'h046, 'h040 + PROFILE_ENTRIES - 1,
                      'h080, 'h083, 'h0a0, 'h0a9, 'h0af};
    int probes [$] = '{'h00a, 'h0f4, 'h100 | 10, 'h200 | 7, 'h1fff};
    longint start = cycle;

    // space 0: every unlisted address, entries at and above PROFILE_ENTRIES,
    // the identification and places that alias 0x0F4 in upper bits
    unlisted.push_back('h040 + PROFILE_ENTRIES);
    unlisted.push_back('h040 + PROFILE_ENTRIES + 1);
    unlisted.push_back('h07e);
    unlisted.push_back('h0f3);
    unlisted.push_back('h0f5);
    unlisted.push_back('h0f6);
    unlisted.push_back('h1f4);
    unlisted.push_back('h10f4);
    unlisted.push_back('h08f4);
    unlisted.push_back('h04f4);
    unlisted.push_back(BLOCK_ID_ADDRESS);
    foreach (unlisted[i]) status_sets(0, unlisted[i]);
    wait_depth_idle();

    // space 1 with address bits 12:9 not zero, space 4 with bits 12:8 not zero
    foreach (space1[i]) status_sets(1, space1[i]);
    foreach (space4[i]) status_sets(4, space4[i]);
    wait_depth_idle();

    // every write to spaces 2, 3 and 5 to 7, at listed-looking addresses too
    foreach (others[i]) begin
      status_sets(2, others[i]);
      status_sets(3, others[i]);
      for (int space = 5; space < 8; space++) status_sets(space, others[i]);
    end
    wait_depth_idle();

    // listed writes of each kind neither set nor clear it: the first and last
    // of each register kind and some between, with random data and with zero
    foreach (kinds[i]) begin
      status_keeps(0, kinds[i], random32());
      if (i % 3 == 0) status_keeps(0, kinds[i], 32'd0);
    end
    wait_depth_idle();
    for (int n = 0; n < 3; n++) begin
      int q = (n < 2) ? 255 * n : random_range(0, QUEUES - 1);
      status_keeps(1, q, random32());
      status_keeps(1, 'h100 | q, random32());
      status_keeps(4, q, random32() & 32'hffff_ffe0);
    end
    wait_depth_idle();

    // writes to 0x0F4 itself: bit 0 low changes nothing, a write never sets it
    status_keeps(0, STATUS_ADDRESS, 32'd0);
    status_keeps(0, STATUS_ADDRESS, 32'hffff_fffe);
    status_keeps(0, STATUS_ADDRESS, random32() & 32'hffff_fffe);
    clear_status();
    clear_status();
    read_status(0);
    write_config(0, STATUS_ADDRESS, 32'd1);
    read_status(0);
    wait_depth_idle();

    // a clear and an ignored write in consecutive packets, both ways
    for (int n = 0; n < 4; n++) begin
      ignored_write();
      read_status(1);
      clear_status();
      ignored_write();
      read_status(1);
      ignored_write();
      clear_status();
      read_status(0);
      clear_status();
      write_config(0, 'h0F0, random32());
      clear_status();
      read_status(0);
    end
    wait_depth_idle();

    // reads never change it: every listed and unlisted register, every space
    for (int set = 0; set < 2; set++) begin
      clear_status();
      if (set) ignored_write();
      read_status(set);
      foreach (unlisted[i]) read_config(0, unlisted[i]);
      read_status(set);
      foreach (listed[i]) read_config(0, listed[i]);
      read_status(set);
      read_status(set);
      for (int space = 1; space < 8; space++) begin
        foreach (probes[i]) read_config(space, probes[i]);
        read_status(set);
      end
      wait_depth_idle();
    end

    // packets that are no configuration write: reports and dropped packets
    clear_status();
    send_report(37, 2500);
    begin
      bit [63:0] packet = write_packet(5, 'h020, random32());
      packet[63:62] = 2'd3;
      send_depth(packet);
      packet = write_packet(0, 'h0F0, random32());
      packet[63:62] = 2'd3;
      send_depth(packet);
      packet = write_packet(0, STATUS_ADDRESS, 32'hffff_ffff);
      packet[63:62] = 2'd3;
      send_depth(packet);
    end
    read_status(0);
    ignored_write();
    begin
      bit [63:0] packet = write_packet(0, STATUS_ADDRESS, 32'hffff_ffff);
      packet[63:62] = 2'd3;
      send_depth(packet);
    end
    send_report(37, 0);
    read_status(1);
    wait_depth_idle();

    // everything listed still holds what the listed writes left
    foreach (listed[i]) read_config(0, listed[i]);
    wait_depth_idle();
    $display("configuration status: %0d cycles for the status cases", cycle - start);
  endtask

  // RESET
  // Queues 0 to 63 run random traffic. Queues 64 to 79 get a band and a stop
  // bit, so that a register left out of reset shows in the readback.
  task automatic start_reset_traffic(int queue_list [$]);
    setup_open(2048, 16384, -2);
    setup_buckets(queue_list, 4096, 16384);
    for (int q = 64; q < 80; q++) write_state(q, 1 + q % 7, q % 2);
    clear_counts();
    active_queues = queue_list;
    generator_threshold = 8192;
    generator_min_bytes = 256;
    generator_max_bytes = 4096;
    spill_percent = 0;
    generator = GEN_RANDOM;
  endtask

  // After a reset every word that was in use before must read zero. The
  // configuration status reads status, which is zero unless an ignored write
  // has been sent since the reset.
  task automatic check_cleared(bit status = 0);
    int listed [$] = '{'h000, 'h007, 'h01f, 'h020, 'h023, 'h040, 'h040 + PROFILE_ENTRIES - 1, 'h080, 'h083, 'h0a0, 'h0af, 'h0f0};
    int read_queues = 0;
    read_status(status);
    foreach (listed[i]) read_config(0, listed[i]);
    for (int q = 64; q < 80; q += 3) read_config(4, q);
    for (int q = 0; q < 64 && read_queues < 6; q++) begin
      if (queue_credits[q] > 0) begin
        read_config(1, q);
        read_config(1, 'h100 | q);
        read_config(2, q);
        read_config(2, 'h100 | q);
        read_config(4, q);
        read_queues++;
      end
    end
    wait_depth_idle();
    if (read_queues == 0) fail("bench: no queue had credits before the reset");
  endtask

  task automatic test_reset();
    int queue_list [$];
    bit [31:0] value;

    watchdog_limit = 60000;
    for (int q = 0; q < 64; q++) queue_list.push_back(q);

    // packets and requests waiting through reset are taken in the first ready cycle
    reset_hold = 6;
    step(2);
    value = random32();
    write_config(0, 'h021, value);
    read_config(0, 'h021);
    send_request(0, 3, 4, 700);
    send_request(1, 3, 5, 900);
    step(6);
    wait_ready_after_reset();
    wait_lanes_idle();
    if (last_lane_accept[0] != rise_cycle[1] || last_lane_accept[1] != rise_cycle[2]) begin
      fail($sformatf("requests waiting through reset accepted in cycles %0d and %0d, readies rose in cycles %0d and %0d",
                     last_lane_accept[0], last_lane_accept[1], rise_cycle[1], rise_cycle[2]));
    end
    wait_depth_idle();
    step(QUIET_REQUEST + 8);
    read_config(3, 3 * SOURCES + 4);
    read_config(3, 3 * SOURCES + 5);
    read_config(2, 3);
    wait_depth_idle();

    // reset of minimum length in mid-traffic, with reads in flight
    // The configuration status is set during the traffic, and only the reset
    // clears it.
    start_reset_traffic(queue_list);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    step(300);
    ignored_write();
    read_status(1);
    step(400);
    read_config(1, 'h100 | 3);
    read_config(0, 'h020);
    step(random_range(1, 6));
    generator = GEN_NONE;
    send_request(0, 9, 1, 4000);
    send_request(1, 10, 2, 4000);
    apply_reset(4);
    ready_mode = READY_HIGH;
    step(QUIET_REQUEST + 8);
    check_cleared();
    quiesce_and_check(64, 16);

    // reset while the output is stalled and full
    // The identification read is queued while rst_n is low, with the depth
    // channel otherwise idle, so it must be taken in the cycle the ready rises.
    start_reset_traffic(queue_list);
    step(300);
    ignored_write();
    ready_mode = READY_LOW;
    step(200);
    generator = GEN_NONE;
    reset_hold = 5;
    step(2);
    read_config(0, BLOCK_ID_ADDRESS);
    read_status(0);
    step(4);
    wait_ready_after_reset();
    resets_seen++;
    if (last_depth_accept != rise_cycle[0]) begin
      fail($sformatf("identification read waiting through reset accepted in cycle %0d, depth_ready rose in cycle %0d",
                     last_depth_accept, rise_cycle[0]));
    end
    ready_mode = READY_HIGH;
    step(QUIET_REQUEST + 8);
    check_cleared();
    quiesce_and_check(64, 16);

    // resets of random length at random points, with the configuration
    // status set before them
    // The first is followed by a read of 0x0F4 that waits through the reset
    // and is taken in the cycle depth_ready rises, the second by an ignored
    // write taken then and a read of 0x0F4.
    for (int n = 0; n < 2; n++) begin
      int length;
      start_reset_traffic(queue_list);
      ready_mode = READY_SPELLS;
      step(random_range(200, 800));
      ignored_write();
      read_status(1);
      wait_depth_idle();
      step(random_range(0, 40));
      if (chance(50)) write_bucket(random_range(0, 63), 1024, 8192);
      else ignored_write();
      step(random_range(0, 3));
      generator = GEN_NONE;
      length = random_range(4, 9);
      reset_hold = length;
      step(2);
      if (n == 0) begin
        read_status(0);
      end else begin
        ignored_write();
        read_status(1);
      end
      step(length - 1);
      wait_ready_after_reset();
      resets_seen++;
      if (first_accept_after_release != rise_cycle[0]) begin
        fail($sformatf("%s waiting through reset accepted in cycle %0d, depth_ready rose in cycle %0d",
                       (n == 0) ? "read of 0x0F4" : "ignored write", first_accept_after_release, rise_cycle[0]));
      end
      ready_mode = READY_HIGH;
      step(QUIET_REQUEST + 8);
      check_cleared(n);
      quiesce_and_check(48, 8);
    end
  endtask

  // OUTPUT STALLS
  task automatic test_output_stall();
    int queue_list [$];
    longint spell_end;

    watchdog_limit = 40000;
    for (int q = 0; q < 64; q++) queue_list.push_back(q);
    setup_open(4096, 16384, -3);
    setup_buckets(queue_list, 4096, 16384);
    active_queues = queue_list;
    generator_threshold = 8192;
    generator = GEN_WORKLOAD;

    ready_mode = READY_RANDOM;
    ready_percent = 70;
    step(1200);

    // long spell with reads in it
    ready_mode = READY_LOW;
    step(100);
    read_config(0, 'h021);
    read_config(3, 5 * SOURCES + source_of(5, 0));
    read_config(0, BLOCK_ID_ADDRESS);
    step(400);
    ready_mode = READY_HIGH;
    spell_end = cycle;
    wait_depth_idle();
    $display("long spell: read answers done %0d cycles after crd_ready rose", cycle - spell_end);

    // short spells
    ready_mode = READY_SPELLS;
    spell_low_min = 1;
    spell_low_max = 5;
    spell_high_min = 1;
    spell_high_max = 20;
    for (int n = 0; n < 16; n++) begin
      step(120);
      read_config(0, 'h040 + n);
      read_config(2, 'h100 | (n * 3));
    end

    // spell longer than the read limit
    ready_mode = READY_LOW;
    step(50);
    read_config(4, 7);
    read_config(0, 'h000);
    step(1100);
    ready_mode = READY_HIGH;
    wait_depth_idle();

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    step(800);
    ready_mode = READY_HIGH;
    quiesce_and_check(64, 16);
  endtask

  // ONE BALANCE BANK
  task automatic test_one_bank();
    int queue_list [$];
    int bank = (seed * 5) % 16;

    watchdog_limit = 40000;
    for (int q = 16 * bank; q < 16 * bank + 16; q++) queue_list.push_back(q);
    $display("one bank: queues %0d to %0d, ports %0d and %0d", 16 * bank, 16 * bank + 15, 2 * bank, 2 * bank + 1);
    setup_open(16'hffff, 16'hffff, -2);
    setup_buckets(queue_list, 16'hffff, 16'hffff);
    active_queues = queue_list;
    generator_threshold = 6144;
    generator_min_bytes = 512;
    generator_max_bytes = 1536;
    spill_percent = 0;
    large_percent = 0;
    generator = GEN_RANDOM;
    step(3000);
    generator = GEN_NONE;
    wait_lanes_idle();
    begin
      longint total = 0;
      longint credits_before = model.credits;
      longint start = cycle;
      foreach (queue_list[i]) total += model.queue_total(queue_list[i]);
      expect_drained(queue_list, 20000, "one bank");
      $display("one bank: %0d bytes of demand drained in %0d cycles, %0.3f credits per cycle",
               total, cycle - start, real'(model.credits - credits_before) / real'(cycle - start + 1));
    end
    quiesce_and_check(QUEUES * 2, 16);
  endtask

  // ONE BALANCE WORD
  task automatic test_same_word();
    int q = 200;
    int s = 6;
    longint start;
    longint accepted [2];
    longint taken_before = model.queue_out[q];
    real rate [2];

    watchdog_limit = 120000;
    setup_open(16'hffff, 16'hffff, 0);
    write_bucket(q, 16'hffff, 16'hffff);
    write_state(q, 0, 1);
    wait_depth_idle();

    // one lane on one balance, valid held high: a request a cycle
    fixed_word[0] = request_word(q, s, 65535);
    fixed_word[1] = request_word(q, s, 65535);
    fixed_on = '{1, 0};
    generator = GEN_FIXED;
    step(20);
    start = cycle;
    accepted = accepted_requests;
    step(1000);
    rate[0] = real'(accepted_requests[0] - accepted[0]) / real'(cycle - start);
    $display("one balance word, one lane: %0.3f requests per cycle", rate[0]);
    if (rate[0] < 0.9) begin
      fail($sformatf("requests of one lane to one balance word are serialised: %0.3f per cycle, about one expected", rate[0]));
    end

    // both lanes on one balance: the bank takes one a cycle, shared
    fixed_on = '{1, 1};
    step(20);
    start = cycle;
    accepted = accepted_requests;
    step(2000);
    for (int lane = 0; lane < 2; lane++) begin
      rate[lane] = real'(accepted_requests[lane] - accepted[lane]) / real'(cycle - start);
    end
    $display("one balance word: lane 0 takes %0.3f, lane 1 takes %0.3f requests per cycle", rate[0], rate[1]);
    if (rate[0] + rate[1] < 0.9 || rate[0] < 0.4 || rate[1] < 0.4) begin
      fail($sformatf("requests of both lanes to one balance word: %0.3f and %0.3f per cycle, about one in all and half each expected", rate[0], rate[1]));
    end

    // neighbour in the same word on the other lane
    fixed_word[1] = request_word(q, s ^ 1, 65535);
    step(1000);

    // saturate
    fixed_word[1] = request_word(q, s, 65535);
    while (model.balance[q * SOURCES + s] < BALANCE_LIMIT) step(64);
    step(100);
    fixed_on = '{0, 0};
    generator = GEN_NONE;
    wait_lanes_idle();
    step(QUIET_REQUEST + 8);
    read_config(3, q * SOURCES + s);
    read_config(3, q * SOURCES + (s ^ 1));
    read_config(2, q);
    wait_depth_idle();

    // debits from the limit
    write_state(q, 0, 0);
    step(600);
    write_state(q, 0, 1);
    wait_depth_idle();
    step(QUIET_REQUEST + 8);
    $display("one balance word: %0d credits taken from the limit", model.queue_out[q] - taken_before);
    if (model.queue_out[q] == taken_before) fail("no credits for the saturated queue once it ran");
    read_config(3, q * SOURCES + s);
    read_config(3, q * SOURCES + (s ^ 1));
    read_config(2, 'h100 | q);
    wait_depth_idle();

    // saturate again from below the limit
    send_request(0, q, s, 65535);
    send_request(1, q, s ^ 1, 65535);
    send_request(1, q, s, 65535);
    wait_lanes_idle();
    step(QUIET_REQUEST + 8);
    read_config(3, q * SOURCES + s);
    read_config(3, q * SOURCES + (s ^ 1));
    wait_depth_idle();
    if (model.balance[q * SOURCES + s] != BALANCE_LIMIT) fail("bench: balance not at the limit");
    quiesce_and_check(8, 4);
  endtask

  // ONE PORT PAIR AND FOUR PORTS
  // The one-word phase leaves queue 200 stopped with its balance at the limit.
  // Only the queues used here get a report, so that queue 200 stays stopped.
  task automatic test_pair_and_four();
    int pair_port = 4;
    int other_ports [4] = '{8, 12, 24, 28};
    int queue_list [$];
    int busy;
    longint window = 4096;
    longint start;
    longint pair_before [2];

    watchdog_limit = cycle + 30000;

    // Neighbours in the list are in different banks, so that the two lanes
    // do not queue up behind one bank.
    for (int c = 0; c < CLASSES; c++) begin
      queue_list.push_back(pair_port * CLASSES + c);
      queue_list.push_back(other_ports[0] * CLASSES + c);
      queue_list.push_back(other_ports[1] * CLASSES + c);
      queue_list.push_back((pair_port + 1) * CLASSES + c);
      queue_list.push_back(other_ports[2] * CLASSES + c);
      queue_list.push_back(other_ports[3] * CLASSES + c);
    end

    // half a credit a cycle on every port
    for (int p = 0; p < PORTS; p++) write_port(p, 16 * CREDIT_BYTES / 2, 16'hffff);
    write_weights_random(3);
    foreach (queue_list[i]) send_report(queue_list[i], 0);
    setup_buckets(queue_list, 4096, 16384);

    // warm-up
    active_queues = queue_list;
    generator_threshold = 6144;
    generator_min_bytes = 512;
    generator_max_bytes = 8192;
    generator = GEN_WORKLOAD;
    start = cycle;
    busy = 0;
    while (busy < queue_list.size() && cycle < start + 8000) begin
      step(64);
      busy = 0;
      foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
    end
    step(2048);

    // measured window
    foreach (pair_before[k]) pair_before[k] = model.port_out[pair_port + k];
    window_credits = 0;
    window_on = 1;
    window_start = cycle;
    step(int'(window));
    window_on = 0;
    busy = 0;
    foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
    $display("banks: pair-and-four phase, %0d credits in %0d cycles, ports %0d and %0d took %0d and %0d, %0d of %0d queues with demand at the end",
             window_credits, window, pair_port, pair_port + 1, model.port_out[pair_port] - pair_before[0],
             model.port_out[pair_port + 1] - pair_before[1], busy, queue_list.size());
    if (window_credits < window) begin
      fail($sformatf("throughput: %0d credits in %0d cycles with ports 4, 5, 8, 12, 24 and 28 backlogged at half a credit a cycle, one per cycle is required",
                     window_credits, window));
    end

    // The limits take in every nonzero balance (those of the 48 queues and two
    // of queue 200) and the 66 queues that the run has used.
    quiesce_and_check(256, 72);
  endtask

  // ONE PORT PAIR NEXT IN THE PORT ORDER
  // Ports 0 and 1 follow each other in the port order while port 16 idles,
  // so the turn after a pick of port 0 that fills the pair's fourth place
  // goes to port 1. The four other ports keep the pair's share of turns above
  // what its four places allow. Three of them are in the north half with the
  // pair: with both halves loaded alike the turns settle into a pattern that
  // seldom meets the case, and one half alone stays below one credit a cycle
  // even without a shared pair.
  task automatic test_pair_adjacent();
    int pair_port = 0;
    int other_ports [4] = '{7, 13, 15, 21};
    int queue_list [$];
    int busy;
    int lost = 0;
    int short_cycles = 0;
    longint window = 4096;
    longint start;
    longint pair_before [2];
    longint pair_credits [2];
    real share [2];

    watchdog_limit = cycle + 30000;
    for (int c = 0; c < CLASSES; c++) begin
      queue_list.push_back(pair_port * CLASSES + c);
      queue_list.push_back(other_ports[0] * CLASSES + c);
      queue_list.push_back(other_ports[1] * CLASSES + c);
      queue_list.push_back((pair_port + 1) * CLASSES + c);
      queue_list.push_back(other_ports[2] * CLASSES + c);
      queue_list.push_back(other_ports[3] * CLASSES + c);
    end

    // half a credit a cycle on every port
    for (int p = 0; p < PORTS; p++) write_port(p, 16 * CREDIT_BYTES / 2, 16'hffff);
    foreach (queue_list[i]) send_report(queue_list[i], 0);
    setup_buckets(queue_list, 4096, 16384);

    // warm-up
    active_queues = queue_list;
    generator_threshold = 6144;
    generator_min_bytes = 512;
    generator_max_bytes = 8192;
    generator = GEN_WORKLOAD;
    start = cycle;
    busy = 0;
    while (busy < queue_list.size() && cycle < start + 8000) begin
      step(64);
      busy = 0;
      foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
    end
    step(2048);

    // measured window
    // A cycle without a credit while every queue of the phase has demand is a
    // port turn that picked nothing.
    foreach (pair_before[k]) pair_before[k] = model.port_out[pair_port + k];
    window_credits = 0;
    window_on = 1;
    window_start = cycle;
    for (longint n = 0; n < window; n++) begin
      longint credits_before = window_credits;
      bit backlogged = 1;
      step(1);
      foreach (queue_list[i]) if (!model.queue_has_demand(queue_list[i])) backlogged = 0;
      if (!backlogged) short_cycles++;
      else if (window_credits == credits_before) lost++;
    end
    window_on = 0;
    foreach (pair_credits[k]) pair_credits[k] = model.port_out[pair_port + k] - pair_before[k];
    foreach (share[k]) share[k] = (pair_credits[0] + pair_credits[1] > 0) ? 100.0 * pair_credits[k] / (pair_credits[0] + pair_credits[1]) : 0.0;
    busy = 0;
    foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
    $display("banks: adjacent-pair phase, %0d credits in %0d cycles, %0d cycles without a credit while every queue was backlogged, %0d cycles with a queue out of demand",
             window_credits, window, lost, short_cycles);
    $display("banks: adjacent-pair phase, ports %0d and %0d took %0d and %0d credits (%0.1f%% and %0.1f%% of the pair), %0d of %0d queues with demand at the end",
             pair_port, pair_port + 1, pair_credits[0], pair_credits[1], share[0], share[1], busy, queue_list.size());
    if (window_credits < window) begin
      fail($sformatf("throughput: %0d credits in %0d cycles with ports %0d, %0d, %0d, %0d, %0d and %0d backlogged and port %0d idle, one per cycle is required",
                     window_credits, window, pair_port, pair_port + 1, other_ports[0], other_ports[1], other_ports[2], other_ports[3],
                     pair_port + 16));
    end
    foreach (share[k]) begin
      if (share[k] < 45.0 || share[k] > 55.0) begin
        fail($sformatf("port pair %0d and %0d at its limit: port %0d took %0d of the pair's %0d credits (%0.1f%%), 45%% to 55%% required",
                       pair_port, pair_port + 1, pair_port + k, pair_credits[k], pair_credits[0] + pair_credits[1], share[k]));
      end
    end

    // The limits take in every nonzero balance (those of the 96 queues of
    // both pair phases and two of queue 200) and the 113 queues that the run
    // has used.
    quiesce_and_check(400, 120);
  endtask

  // FRESH START OF ONE HALF
  // Every queue of the list starts from idle at once, without a ramp: the
  // generator sends to all of them from the same cycle. Until the half has
  // run for 2048 cycles after every queue has demand, the round-robin check
  // takes FRESH_SETTLE as its margin, and each queue's first pick must come
  // within first_pick_bound cycles of its first request.
  task automatic fresh_start(int queue_list [$], int rate, string what);
    longint start;
    longint bound = first_pick_bound(rate);
    int busy;
    int worst = -1;
    int worst_queue = -1;
    int unseen;

    foreach (queue_list[i]) begin
      if (model.queue_has_demand(queue_list[i])) fail($sformatf("bench: %s, queue %0d has demand before the start", what, queue_list[i]));
    end
    model.first_clear();
    model.settle_clear();
    model.set_settle = FRESH_SETTLE;
    active_queues = queue_list;
    generator_threshold = 6144;
    generator_min_bytes = 512;
    generator_max_bytes = 8192;
    generator = GEN_WORKLOAD;
    start = cycle;
    busy = 0;
    while (busy < queue_list.size() && cycle < start + 8000) begin
      step(64);
      busy = 0;
      foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
    end
    step(2048);
    unseen = int'(model.settle_needed);
    model.set_settle = SET_SETTLE;

    foreach (queue_list[i]) begin
      int q = queue_list[i];
      longint wait_cycles = model.first_pick[q] - model.first_request[q];
      if (model.first_request[q] < 0) begin
        fail($sformatf("bench: %s, queue %0d got no request", what, q));
      end else if (model.first_pick[q] < 0) begin
        fail($sformatf("%s: queue %0d not picked in the %0d cycles after its first request in cycle %0d, at most %0d allowed",
                       what, q, cycle - model.first_request[q], model.first_request[q], bound));
      end else begin
        if (wait_cycles > worst) begin
          worst = int'(wait_cycles);
          worst_queue = q;
        end
        if (wait_cycles > bound) begin
          fail($sformatf("%s: queue %0d first requested in cycle %0d and first picked in cycle %0d at the earliest, %0d cycles, at most %0d allowed",
                         what, q, model.first_request[q], model.first_pick[q], wait_cycles, bound));
        end
      end
    end
    $display("banks: %s, longest wait from a queue's first request to its first pick %0d cycles (queue %0d), bound %0d; longest that a request went unseen by the picks of its queue %0d cycles, margin %0d",
             what, worst, worst_queue, bound, unseen, FRESH_SETTLE);
  endtask

  // Longest class wait since the last service_clear(), in port turns and in
  // cycles. The model fails a wait over the bound as it happens; a stretch in
  // which it could judge none fails here.
  function automatic void report_service(string what, int rate);
    $display("banks: %s, longest class wait %0d turns of its port (queue %0d) and %0d cycles (queue %0d), bound %0d cycles, %0d waits judged",
             what, model.service_turns_max, model.service_turns_queue, model.service_wait_max, model.service_wait_queue,
             class_wait_bound(rate), model.service_judged);
    if (model.service_judged == 0) fail($sformatf("bench: %s, no class wait could be judged", what));
  endfunction

  // ONE HALF AT PORT RATE
  // Every queue of ports 0 to 15 is kept backlogged with the south half idle,
  // so every completion goes through the north demand write port. The ports
  // run at 16 bytes a cycle (100G with the fabric speedup), then at 28 bytes
  // a cycle, which is 0.875 credits a cycle for the half, then at 4 bytes a
  // cycle. Each rate drains the half at that rate, idles, and then starts all
  // 128 queues together.
  task automatic test_half_ports();
    int rates [3] = '{256, 448, 64};
    int port_depth = 4096;
    int queue_list [$];
    int short_cycles;
    longint window = 16384;
    longint port_before [PORTS / 2];
    longint port_credits [PORTS / 2];
    longint known_before;
    real expected;
    string figures;

    watchdog_limit = cycle + 250000;

    // neighbours in different banks
    for (int i = 0; i < QUEUES / 2; i++) queue_list.push_back(16 * (i % 8) + i / 8);

    for (int p = 0; p < PORTS; p++) write_port(p, rates[0], port_depth);
    foreach (queue_list[i]) send_report(queue_list[i], 0);
    setup_buckets(queue_list, 4096, 16384);
    model.service_start(cycle);

    foreach (rates[k]) begin
      longint drain_cycles = 0;
      longint idle_cycles;

      // Drain what the earlier phases left at this rate, then idle until the
      // port buckets and class tokens are full.
      generator = GEN_NONE;
      wait_lanes_idle();
      wait_depth_idle();
      for (int p = 0; p < PORTS / 2; p++) write_port(p, rates[k], port_depth);
      wait_depth_idle();
      model.service_clear();
      for (int p = 0; p < PORTS / 2; p++) begin
        longint credits = CLASSES;
        longint needed;
        for (int c = 0; c < CLASSES; c++) credits += model.queue_total(p * CLASSES + c) / CREDIT_BYTES;
        needed = credits * 16 * CREDIT_BYTES / rates[k];
        if (needed > drain_cycles) drain_cycles = needed;
      end
      begin
        longint start = cycle;
        expect_drained(queue_list, int'(drain_cycles * 5 / 4 + 2000), $sformatf("one half drained at %0d/16 B a cycle", rates[k]));
        $display("banks: one half drained at %0d/16 B a cycle per port in %0d cycles, %0d expected from the demand", rates[k], cycle - start, drain_cycles);
      end
      idle_cycles = (port_depth + 2 * CREDIT_BYTES) * 16 / rates[k];
      if (idle_cycles < 4 * REFILL_CYCLES) idle_cycles = 4 * REFILL_CYCLES;
      step(int'(idle_cycles) + 88);
      fresh_start(queue_list, rates[k], $sformatf("fresh start of the 128 queues of ports 0 to 15 at %0d/16 B a cycle per port", rates[k]));
      report_service($sformatf("one half at %0d/16 B a cycle per port, drain and fresh start", rates[k]), rates[k]);

      // measured window
      foreach (port_before[p]) port_before[p] = model.port_out[p];
      known_before = model.class_known;
      model.settle_clear();
      model.service_clear();
      short_cycles = 0;
      window_credits = 0;
      window_on = 1;
      window_start = cycle;
      for (longint n = 0; n < window; n++) begin
        bit backlogged = 1;
        step(1);
        foreach (queue_list[i]) if (!model.queue_has_demand(queue_list[i])) backlogged = 0;
        if (!backlogged) short_cycles++;
      end
      window_on = 0;

      // every port against its rate, 1% short at most
      expected = real'(rates[k]) * window / (16 * CREDIT_BYTES);
      figures = "";
      foreach (port_credits[p]) begin
        port_credits[p] = model.port_out[p] - port_before[p];
        figures = {figures, $sformatf(" %0d", port_credits[p])};
      end
      $display("banks: one half at %0d/16 B a cycle per port, %0d credits in %0d cycles (%0.4f a cycle), %0.0f expected per port, ports 0 to 15 took%s",
               rates[k], window_credits, window, real'(window_credits) / real'(window), expected, figures);
      $display("banks: one half at %0d/16 B a cycle per port, longest that a request went unseen by the picks of its queue in the window %0d cycles, margin %0d",
               rates[k], model.settle_needed, SET_SETTLE);
      report_service($sformatf("one half at %0d/16 B a cycle per port, window", rates[k]), rates[k]);
      if (model.class_known == known_before) fail($sformatf("bench: one half at %0d/16 B a cycle per port, the class order could not be judged in the window", rates[k]));
      if (short_cycles > 0) begin
        fail($sformatf("bench: a queue of ports 0 to 15 was out of demand in %0d of %0d cycles, all must stay backlogged", short_cycles, window));
      end
      foreach (port_credits[p]) begin
        if (port_credits[p] < 0.99 * expected) begin
          fail($sformatf("port rate: port %0d took %0d credits in %0d cycles at %0d/16 B a cycle with ports 0 to 15 backlogged, %0.0f expected and at least %0.0f required",
                         p, port_credits[p], window, rates[k], expected, 0.99 * expected));
        end
      end
    end
    model.service_stop();
    read_stream(queue_list, port_depth);

    // The limits take in every nonzero balance of the run (about 870) and the
    // 153 queues that it has used.
    quiesce_and_check(900, 160);
  endtask

  // DEMAND-WORD READS UNDER LOAD
  // Class wait bound for reads of demand words of the half accepted at least
  // period cycles apart (interface, "Class service"), 0 for no reads and -1
  // where the interface gives none.
  function automatic longint stream_wait_bound(longint rate, longint period);
    longint earn = (longint'(CLASSES + 1) * CREDIT_BYTES * 16 + rate - 1) / rate;
    if (period == 0) return class_wait_bound(rate);
    if (period <= READ_TURN_CYCLES) return -1;
    return ((earn + CLASSES * TURN_CYCLES + READ_TURN_CYCLES) * period + period - READ_TURN_CYCLES - 1) / (period - READ_TURN_CYCLES);
  endfunction

  // Called before the model takes the credit, while the class state that the
  // model's service check uses still stands.
  function automatic void stream_credit(int q);
    int p = q / CLASSES;
    longint previous = model.last_credit[q] - PICK_TO_OUTPUT;
    longint earliest = cycle - PICK_TO_OUTPUT - model.delay_now();
    longint rate = model.port_reg[p][15:0];
    longint wait_cycles = earliest - (previous + BUSY_MARGIN);
    longint bound = stream_wait_bound(rate, stream_period);

    if (stream_port_last[p] >= stream_start && cycle - stream_port_last[p] > stream_gap_max) begin
      stream_gap_max = cycle - stream_port_last[p];
      stream_gap_port = p;
    end
    stream_port_last[p] = cycle;
    if (model.service_turns[q] > stream_turns_max) stream_turns_max = model.service_turns[q];

    if (model.class_state(q, earliest) != ecs_model::CLASS_READY || model.service_broken[q]) return;
    if (previous < stream_start || model.port_change[p] + CHANGE_MARGIN > previous || rate == 0) return;
    stream_judged++;
    if (wait_cycles > stream_wait_max) begin
      stream_wait_max = wait_cycles;
      stream_wait_queue = q;
    end
    if (bound >= 0 && wait_cycles > bound) begin
      fail($sformatf("demand-word reads %0d cycles apart: queue %0d (port %0d class %0d) kept the pick conditions from cycle %0d and was picked in cycle %0d at the earliest, %0d cycles and %0d turns of its port later, at most %0d allowed at rate %0d",
                     stream_period, q, p, q % CLASSES, previous + BUSY_MARGIN, earliest, wait_cycles,
                     model.service_turns[q], bound, rate));
    end
  endfunction

  // Every queue of ports 0 to 15 stays backlogged at 28 B a cycle while reads
  // of their demand words are sent at a fixed spacing, 1 meaning back to back.
  // The bound is judged where the interface gives one, and every spacing
  // prints the port turn gap and the class wait.
  task automatic read_stream(int queue_list [$], int port_depth);
    int periods [7] = '{0, 256, 64, 48, 16, 4, 1};
    int rate = 448;
    longint window = 4096;
    longint exact_start = model.exact_reads;

    generator = GEN_WORKLOAD;
    active_queues = queue_list;
    for (int p = 0; p < PORTS / 2; p++) write_port(p, rate, port_depth);
    wait_depth_idle();
    step(512);

    foreach (periods[k]) begin
      longint next_read = cycle;
      longint accepted_last = last_depth_accept;
      longint gap_min = -1;
      int reads = 0;
      longint credits_before = 0;
      longint credits = 0;
      longint exact_before = model.exact_reads;
      longint skipped_before = model.skipped_reads;
      longint bound = stream_wait_bound(rate, periods[k]);
      string spacing = periods[k] == 0 ? "no demand-word reads" : periods[k] == 1 ? "demand-word reads back to back"
                                       : $sformatf("demand-word reads %0d cycles apart", periods[k]);

      for (int p = 0; p < PORTS / 2; p++) credits_before += model.port_out[p];
      stream_period = periods[k];
      stream_start = cycle;
      stream_gap_max = 0;
      stream_wait_max = 0;
      stream_wait_queue = -1;
      stream_turns_max = 0;
      stream_judged = 0;
      stream_on = 1;
      for (longint n = 0; n < window; n++) begin
        if (periods[k] > 0 && depth_fifo.size() == 0 && cycle >= next_read) begin
          read_config(2, random_range(0, 1) * 'h100 + random_range(0, QUEUES / 2 - 1));
          next_read = cycle + periods[k];
        end
        step(1);
        if (last_depth_accept != accepted_last) begin
          if (reads > 0 && (gap_min < 0 || last_depth_accept - accepted_last < gap_min)) gap_min = last_depth_accept - accepted_last;
          accepted_last = last_depth_accept;
          reads++;
        end
      end
      stream_on = 0;
      for (int p = 0; p < PORTS / 2; p++) credits += model.port_out[p];
      credits -= credits_before;
      wait_depth_idle();

      $display("banks: %0s, %0d reads (closest %0d cycles apart), %0d and %0d answers judged exactly and in range; %0d credits in %0d cycles (%0.4f a cycle); longest gap between credits of a port %0d cycles (port %0d); longest class wait %0d turns and %0d cycles (queue %0d), bound %0s, %0d waits judged",
               spacing, reads, gap_min, model.exact_reads - exact_before, model.skipped_reads - skipped_before,
               credits, window, real'(credits) / real'(window), stream_gap_max, stream_gap_port,
               stream_turns_max, stream_wait_max, stream_wait_queue, bound < 0 ? "none" : $sformatf("%0d cycles", bound), stream_judged);
      if (stream_judged == 0) fail($sformatf("bench: %0s, no class wait could be judged", spacing));
      if (bound >= 0 && gap_min >= 0 && gap_min < periods[k]) fail($sformatf("bench: demand-word reads planned %0d cycles apart were accepted %0d apart", periods[k], gap_min));
    end
    if (model.exact_reads == exact_start) fail("bench: no demand-word read of the stream could be judged exactly");
  endtask

  // BALANCE BANKS
  // The one-bank phase drains every queue it fills, so the one-word phase
  // starts with no demand anywhere.
  task automatic test_banks();
    test_one_bank();
    test_same_word();
    test_pair_and_four();
    test_pair_adjacent();
    test_half_ports();
  endtask

  // ORDER OF EVENTS ON ONE WORD
  task automatic test_order();
    int queue_list [$];
    int north [$];
    int south [$];
    longint latency;

    watchdog_limit = 60000;
    all_queues(queue_list);
    setup_open(16'hffff, 16'hffff, 0);
    setup_buckets(queue_list, 16'hffff, 16'hffff);
    credit_logging = 1;
    step(200);

    // request to credit on an idle queue
    latency = 0;
    for (int n = 0; n < 4; n++) begin
      longint a = cycle + 2;
      longint c;
      clear_log();
      send_request_at(n % 2, 17, 4, 512, a);
      wait_until(a + 48);
      c = first_credit(17, a);
      if (c < 0 || c > a + 24) fail($sformatf("request in cycle %0d to idle queue 17: credit in cycle %0d, expected by %0d", a, c, a + 24));
      else latency = c - a;
    end

    // set and clear of one demand bit in both orders
    for (int d = -10; d <= 14; d++) begin
      longint a = cycle + 16;
      longint b = a + latency + d;
      send_request_at(0, 17, 4, 512, a);
      send_request_at((d % 2 == 0 && b > a) ? 0 : 1, 17, 4, random_range(1, 600), b);
      wait_until(b + 80);
      if (model.balance[17 * SOURCES + 4] > 0) begin
        fail($sformatf("set %0d cycles after the credit of the clearing debit: balance %0d left without credit",
                       d, model.balance[17 * SOURCES + 4]));
      end
    end

    // a pending set while its demand word is read
    for (int d = -6; d <= 10; d++) begin
      longint a = cycle + 8;
      send_request_at(d % 2 == 0 ? 1 : 0, 66, 12, 512, a);
      send_depth_at(read_packet(2, (d % 2 == 0) ? 66 : ('h100 | 66)), a + d);
      wait_until(a + 220);
      wait_depth_idle();
      if (model.balance[66 * SOURCES + 12] > 0) fail($sformatf("read of the demand word %0d cycles after a request lost its set", d));
    end

    // first demand for every queue at once
    for (int round = 1; round <= 2; round++) begin
      for (int q = 0; q < QUEUES; q++) send_request(q % 2, q, source_of(q, round), CREDIT_BYTES * round);
      wait_lanes_idle();
      expect_drained(queue_list, 20000, $sformatf("first demand for every queue, round %0d", round));
    end

    // a request next to a source being debited
    send_request(0, 33, 10, 65535);
    wait_lanes_idle();
    step(40);
    for (int n = 0; n < 24; n++) begin
      int s = (n % 2 == 0) ? 11 : 9;
      send_request_at(n % 2, 33, s, 512, cycle + 2 + random_range(0, 13));
      step(2 * REFILL_CYCLES + 32);
      if (model.balance[33 * SOURCES + s] > 0) fail($sformatf("request to queue 33 source %0d beside a debited source lost its demand", s));
    end

    // completions piling up after an idle period with full port buckets
    // Each half starts from idle at once, so requests may go unseen for the
    // fresh-start settle of the interface.
    write_state(33, 0, 1);
    for (int p = 0; p < PORTS; p++) write_port(p, 256, 8192);
    wait_depth_idle();
    step(1200);
    model.set_settle = FRESH_SETTLE;
    for (int q = 0; q < 128; q++) begin
      if (q == 33) continue;
      north.push_back(q);
      send_request(q % 2, q, source_of(q, 3), random_range(512, 2048));
    end
    wait_lanes_idle();
    expect_drained(north, 20000, "north ports after idle");

    // the same for the south ports, with the requests sent to the eight banks
    // of the half in turn
    for (int i = 0; i < 128; i++) begin
      int q = 128 + 16 * (i % 8) + i / 8;
      south.push_back(q);
      send_request(i % 2, q, source_of(q, 3), random_range(512, 2048));
    end
    wait_lanes_idle();
    expect_drained(south, 20000, "south ports after idle");

    // south fresh starts beside a count of bank 8 requests
    // Each round sends one more request to a stopped queue of bank 8 and then
    // starts the queues of banks 9 to 15 together from idle, so that the
    // pending sets of the half fill up after every count modulo 16 of the
    // bank's updates. No set may be lost.
    watchdog_limit = cycle + 40000;
    write_state(143, 0, 1);
    wait_depth_idle();
    for (int round = 0; round < 16; round++) begin
      int burst [$];
      step(600);
      send_request(round % 2, 143, round % SOURCES, 1);
      wait_lanes_idle();
      step(64);
      for (int i = 0; i < 112; i++) begin
        int q = 144 + 16 * (i % 7) + i / 7;
        burst.push_back(q);
        send_request(i % 2, q, source_of(q, 4 + round), random_range(512, 2048));
      end
      wait_lanes_idle();
      expect_drained(burst, 20000, $sformatf("banks 9 to 15 after idle, round %0d", round));
    end
    model.set_settle = SET_SETTLE;

    quiesce_and_check(128, 32);
  endtask

  // SHAPING
  task automatic test_shaping();
    int queue_list [$];
    int port_queues [$];
    int burst_queues [$];
    int running [$];
    int q_low = 50;
    int q_mid = 58;
    int q_high = 66;
    int q_resume = 100;
    int q_merge = 120;
    int counts [QUEUES];
    int slow_port [2] = '{20, 24};
    int slow_rate [2] = '{819, 1229};
    longint port_credits [2];
    longint port_start;
    longint resume_stopped;
    longint start;

    watchdog_limit = 60000;
    credit_logging = 1;
    setup_open(16'hffff, 16'hffff, 0);

    // port buckets: two slow ports of their own rates, and a port that sits
    // idle with a full bucket
    foreach (slow_port[k]) write_port(slow_port[k], slow_rate[k], 2048);
    write_port(21, 16, 4096);
    for (int q = 0; q < QUEUES; q++) begin
      int p = q / CLASSES;
      if (p == slow_port[0] || p == slow_port[1]) port_queues.push_back(q);
      if (p == 21) burst_queues.push_back(q);
    end
    foreach (port_queues[i]) write_bucket(port_queues[i], 16'hffff, 16'hffff);
    foreach (burst_queues[i]) write_bucket(burst_queues[i], 16'hffff, 16'hffff);
    wait_depth_idle();
    foreach (port_queues[i]) begin
      for (int n = 0; n < 4; n++) send_request(n % 2, port_queues[i], (port_queues[i] + 3) % SOURCES, 65535);
    end
    wait_lanes_idle();
    step(2 * REFILL_CYCLES);
    foreach (slow_port[k]) port_credits[k] = model.port_out[slow_port[k]];
    port_start = cycle;

    // every bucket refilled within 128 cycles: one credit per four refills
    for (int q = 0; q < QUEUES; q++) begin
      int p = q / CLASSES;
      if (p != slow_port[0] && p != slow_port[1] && p != 21) queue_list.push_back(q);
    end
    setup_buckets(queue_list, 128, 512);
    foreach (queue_list[i]) send_request(i % 2, queue_list[i], queue_list[i] % SOURCES, 65535);
    wait_lanes_idle();
    step(6 * REFILL_CYCLES);
    clear_counts();
    step(24 * REFILL_CYCLES);
    foreach (queue_list[i]) begin
      expect_count($sformatf("queue %0d in 24 refill periods at 128 bytes a refill", queue_list[i]), queue_credits[queue_list[i]], 5, 7);
    end
    foreach (queue_list[i]) send_report(queue_list[i], 24'hffffff);
    wait_depth_idle();
    step(64);

    // bands and scales of profile 1 and 2
    for (int b = 0; b < BANDS; b++) write_entry(1 * BANDS + b, 1000 * b, 8 * (b + 1));
    for (int b = 0; b < BANDS; b++) write_entry(2 * BANDS + b, 1000 * b, 4 + 8 * b);
    write_stop_threshold(1, 100000);
    write_stop_threshold(2, 100000);
    select_profile(q_low, 1);
    select_profile(q_mid, 1);
    select_profile(q_high, 2);
    write_bucket(q_low, 512, 4096);
    write_bucket(q_mid, 512, 4096);
    write_bucket(q_high, 512, 4096);
    write_bucket(q_resume, 512, 16'hffff);
    write_bucket(q_merge, 512, 16'hffff);
    send_report(q_low, 500);
    send_report(q_mid, 2500);
    send_report(q_high, 3500);
    send_report(q_resume, 0);
    send_report(q_merge, 0);
    wait_depth_idle();
    running = '{q_low, q_mid, q_high, q_resume, q_merge};
    foreach (running[i]) begin
      for (int n = 0; n < 4; n++) send_request(n % 2, running[i], (running[i] + n) % SOURCES, 65535);
    end
    wait_lanes_idle();
    step(2 * REFILL_CYCLES);
    read_config(4, q_low);
    read_config(4, q_mid);
    read_config(4, q_high);
    wait_depth_idle();
    for (int q = 0; q < QUEUES; q++) counts[q] = model.queue_out[q];
    step(12 * REFILL_CYCLES);
    expect_rate("queue in band 0 at scale 8/16", int'(model.queue_out[q_low]) - counts[q_low], 12, 256);
    expect_rate("queue in band 2 at scale 24/16", int'(model.queue_out[q_mid]) - counts[q_mid], 12, 768);
    expect_rate("queue in band 3 at scale 28/16", int'(model.queue_out[q_high]) - counts[q_high], 12, 896);
    expect_rate("queue at 512 bytes a refill", int'(model.queue_out[q_resume]) - counts[q_resume], 12, 512);

    // stop q_resume for many refill periods
    send_report(q_resume, 24'hffffff);
    resume_stopped = cycle;

    // table writes act at the next report
    write_entry(1 * BANDS + 2, 2000, 40);
    write_entry(1 * BANDS + 3, 2600, 40);
    select_profile(q_high, 1);
    wait_depth_idle();
    send_report(q_low, 2500);
    send_report(q_mid, 2700);
    send_report(q_high, 500);
    read_config(4, q_low);
    read_config(4, q_mid);
    read_config(4, q_high);
    wait_depth_idle();
    step(2 * REFILL_CYCLES);
    for (int q = 0; q < QUEUES; q++) counts[q] = model.queue_out[q];
    step(12 * REFILL_CYCLES);
    expect_rate("queue after a scale write and a report (band 2, scale 40/16)", int'(model.queue_out[q_low]) - counts[q_low], 12, 1280);
    expect_rate("queue after a threshold write and a report (band 3, scale 40/16)", int'(model.queue_out[q_mid]) - counts[q_mid], 12, 1280);
    expect_rate("queue after a profile select write and a report (band 0, scale 8/16)", int'(model.queue_out[q_high]) - counts[q_high], 12, 256);

    // stop by threshold and by a queue-state write
    write_stop_threshold(1, 2600);
    wait_depth_idle();
    send_report(q_low, 2700);
    write_state(q_mid, 3, 1);
    wait_depth_idle();
    step(16);
    for (int q = 0; q < QUEUES; q++) counts[q] = model.queue_out[q];
    step(4 * REFILL_CYCLES);
    expect_count("queue stopped by a report over a new stop threshold", int'(model.queue_out[q_low]) - counts[q_low], 0, 0);
    expect_count("queue stopped by a queue-state write", int'(model.queue_out[q_mid]) - counts[q_mid], 0, 0);
    write_state(q_mid, 3, 0);
    wait_depth_idle();
    step(2 * REFILL_CYCLES);
    if (model.queue_out[q_mid] == counts[q_mid]) fail("queue un-stopped by a queue-state write took no credit");

    // class bucket write merged with refill: 512 to 1536 bytes a refill
    write_bucket(q_merge, 1536, 16'hffff);
    read_config(1, 'h100 | q_merge);
    wait_depth_idle();
    step(2 * REFILL_CYCLES);
    for (int q = 0; q < QUEUES; q++) counts[q] = model.queue_out[q];
    step(12 * REFILL_CYCLES);
    expect_rate("queue after a base rate write while running", int'(model.queue_out[q_merge]) - counts[q_merge], 12, 1536);

    // resume after more than twenty refill periods stopped
    if (cycle - resume_stopped < 20 * REFILL_CYCLES) fail($sformatf("bench: queue %0d stopped for only %0d cycles", q_resume, cycle - resume_stopped));
    start = cycle + 2;
    clear_log();
    send_depth_at(report_packet(q_resume, 0), start);
    step(4 * REFILL_CYCLES + 16);
    expect_count("queue in its first four refill periods after a long stop", logged_credits(q_resume, start, start + 4 * REFILL_CYCLES + 7), 2, 6);

    // allowance taken from the tokens as written
    write_bucket(q_merge, 0, 16'hffff);
    wait_depth_idle();
    start = cycle;
    while (cycle < start + 3000 && (cycle - last_queue_credit[q_merge]) < 2 * REFILL_CYCLES) step(16);
    clear_log();
    write_tokens(q_merge, 6000);
    read_config(1, q_merge);
    wait_depth_idle();
    start = cycle;
    step(4 * REFILL_CYCLES);
    begin
      longint first = first_credit(q_merge, 0);
      expect_count("credits from 6000 written tokens", logged_credits(q_merge, 0, cycle), 11, 11);
      if (first >= 0) expect_count("credits of the first refill after 6000 written tokens", logged_credits(q_merge, first, first + 120), 7, 7);
    end
    clear_log();
    write_tokens(q_merge, 1124);
    wait_depth_idle();
    step(3 * REFILL_CYCLES);
    expect_count("credits from 1124 written tokens", logged_credits(q_merge, 0, cycle), 2, 2);

    // slow ports over the whole run so far
    foreach (slow_port[k]) begin
      longint expected = ((cycle - port_start) * slow_rate[k]) / (16 * CREDIT_BYTES);
      expect_count($sformatf("port %0d at %0d/16 bytes a cycle over %0d cycles", slow_port[k], slow_rate[k], cycle - port_start),
                   int'(model.port_out[slow_port[k]] - port_credits[k]), int'(expected) - 8, int'(expected) + 7);
    end

    // idle port with a full bucket of 4096 bytes
    clear_log();
    start = cycle + 1;
    foreach (burst_queues[i]) send_request(i % 2, burst_queues[i], 7, 65535);
    wait_lanes_idle();
    wait_until(start + 150);
    begin
      int burst = 0;
      foreach (burst_queues[i]) burst += logged_credits(burst_queues[i], start, start + 150);
      expect_count("port 21 after idling with a full 4096-byte bucket", burst, 8, 10);
    end

    test_refill_window();
    quiesce_and_check(64, 32);
  endtask

  // CREDITS IN THE CYCLES OF A REFILL
  // One queue of each port runs without gain from written tokens, at port
  // rates that differ, so its picks drift over every cycle of its refill
  // period. 65535 tokens give exactly 127 credits wherever the picks fall.
  // Then tokens of zero are written while the allowance stands: after the
  // refill that takes the write, the queue takes nothing more.
  task automatic test_refill_window();
    int refill_queues [$];
    longint taken_before [QUEUES];
    longint finished [QUEUES];
    longint start;
    longint last_total;
    longint total;
    int rounds = 6;
    int late;

    watchdog_limit = cycle + 80000;
    // Writes wait for the queue's refill, so every other port comes first.
    for (int k = 0; k < PORTS; k++) begin
      int p = 16 * (k / 16) + 2 * (k % 8) + (k % 16) / 8;
      if (p == 20 || p == 21 || p == 24) continue;
      refill_queues.push_back(p * CLASSES + 3);
      write_port(p, 160 + 4 * p, 2048);
    end
    foreach (refill_queues[i]) send_report(refill_queues[i], 24'hffffff);
    foreach (refill_queues[i]) begin
      write_bucket(refill_queues[i], 0, 16'hffff);
      write_tokens(refill_queues[i], 65535);
    end
    foreach (refill_queues[i]) begin
      for (int n = 0; n < 4; n++) send_request(n % 2, refill_queues[i], (refill_queues[i] + 5 + n) % SOURCES, 65535);
    end
    wait_lanes_idle();
    wait_depth_idle();
    step(2 * REFILL_CYCLES);

    // 127 credits from 65535 tokens
    foreach (refill_queues[i]) taken_before[refill_queues[i]] = model.queue_out[refill_queues[i]];
    foreach (refill_queues[i]) send_report(refill_queues[i], 0);
    start = cycle;
    last_total = -1;
    total = 0;
    while (total != last_total && cycle < start + 20000) begin
      last_total = total;
      step(4 * REFILL_CYCLES);
      total = 0;
      foreach (refill_queues[i]) total += model.queue_out[refill_queues[i]];
    end
    foreach (refill_queues[i]) begin
      int q = refill_queues[i];
      expect_count($sformatf("queue %0d without gain from 65535 written tokens", q), int'(model.queue_out[q] - taken_before[q]), 127, 127);
    end
    $display("shaping: %0d queues took 127 credits each from written tokens in %0d cycles", refill_queues.size(), cycle - start);

    // zero tokens written while the allowance stands
    late = 0;
    for (int round = 0; round < rounds; round++) begin
      foreach (refill_queues[i]) write_tokens(refill_queues[i], 65535);
      wait_depth_idle();
      step(REFILL_CYCLES + 16);
      clear_log();
      foreach (refill_queues[i]) write_tokens(refill_queues[i], 0);
      wait_depth_idle();
      foreach (refill_queues[i]) finished[refill_queues[i]] = model.tokens_write_time[refill_queues[i]];
      step(4 * REFILL_CYCLES);
      foreach (refill_queues[i]) begin
        int q = refill_queues[i];
        int count = logged_credits(q, finished[q] + REFILL_CYCLES + PICK_TO_OUTPUT + 8, cycle);
        if (count > 0) begin
          late++;
          fail($sformatf("queue %0d took %0d credits from cycle %0d on, after zero tokens written (finished in cycle %0d) had been taken by a refill",
                         q, count, first_credit(q, finished[q] + REFILL_CYCLES + PICK_TO_OUTPUT + 8), finished[q]));
        end
      end
    end
    $display("shaping: zero tokens written %0d times while the allowance stood, %0d queues took credits after it", rounds * refill_queues.size(), late);
    foreach (refill_queues[i]) send_report(refill_queues[i], 24'hffffff);
    wait_depth_idle();
  endtask

  // RANDOM TRAFFIC
  task automatic random_config_action();
    int q = random_range(0, QUEUES - 1);
    case (random_range(0, 15))
      0, 1, 2, 3: send_report(q, chance(15) ? random_range(150000, 16777215) : random_range(0, 60000));
      4: write_port(random_range(0, PORTS - 1), random_range(64, 8192), random_range(1024, 65535));
      5: begin
        if (chance(10)) clear_status();
        else write_config(0, chance(10) ? BLOCK_ID_ADDRESS : random_range(0, 'h0ff), random32());
      end
      6: write_bucket(q, random_range(0, 8192), random_range(0, 32768));
      7: write_tokens(q, random_range(0, 20000));
      8: write_state(q, random_range(0, BANDS - 1), chance(30));
      9: write_config(random_range(2, 3), random_range(0, 'h1fff), random32());
      10: write_config(random_range(5, 7), random_range(0, 'h1fff), random32());
      11: read_config(random_range(0, 7), random_range(0, 'h1fff));
      12: read_config(0, chance(20) ? BLOCK_ID_ADDRESS : chance(25) ? STATUS_ADDRESS : random_range(0, 'h0ff));
      13: read_config(3, q * SOURCES + random_range(0, SOURCES - 1));
      14: read_config(2, random_range(0, 'h1ff));
      default: begin
        bit [63:0] packet = random64();
        packet[63:62] = 2'd3;
        send_depth(packet);
      end
    endcase
  endtask

  task automatic test_random();
    int queue_list [$];
    longint stop_at;

    watchdog_limit = 60000;
    // the configuration status reads zero after the first reset, from any start
    read_status(0);
    for (int p = 0; p < PORTS; p++) begin
      write_port(p, chance(30) ? random_range(64, 512) : random_range(1024, 8192), random_range(1024, 65535));
    end
    write_weights_random(7);
    for (int p = 0; p < PROFILES; p++) begin
      int threshold = 0;
      for (int b = 0; b < BANDS; b++) begin
        write_entry(p * BANDS + b, threshold, chance(10) ? 0 : random_range(4, 64));
        threshold += random_range(500, 8000);
      end
      write_stop_threshold(p, random_range(40000, 120000));
    end
    for (int k = 0; k < 16; k++) write_config(0, 'h0A0 + k, random32());
    for (int n = 0; n < 96; n++) queue_list.push_back(random_range(0, QUEUES - 1));
    foreach (queue_list[i]) write_bucket(queue_list[i], random_range(256, 8192), random_range(1024, 32768));
    wait_depth_idle();

    active_queues = queue_list;
    generator_threshold = 16384;
    generator_min_bytes = 64;
    generator_max_bytes = 4096;
    lane_gap_percent = 20;
    generator = GEN_RANDOM;

    stop_at = cycle + 10000;
    while (cycle < stop_at) begin
      case (((stop_at - cycle) / 1500) % 3)
        0: ready_mode = READY_HIGH;
        1: begin ready_mode = READY_RANDOM; ready_percent = 80; end
        default: ready_mode = READY_SPELLS;
      endcase
      if (depth_fifo.size() < 2) random_config_action();
      step(random_range(4, 30));
    end
    ready_mode = READY_HIGH;
    lane_gap_percent = 0;
    quiesce_and_check(400, 96);
  endtask

  // TEST SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stride=%d", bucket_stride));
    random_state = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int i = 0; i < 4; i++) void'(random32());
    $display("test %s seed %0d period %0.6f ns", test_name, seed, period_ns);

    // first reset
    // rst_n is low from time 0, so the rising edge half a period in is the
    // first reset cycle and the pin stays low for reset_cycles - 1 more.
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles < 4) begin
      fail($sformatf("bench: +reset_cycles=%0d is shorter than the 4 cycles rst_n must be held low", reset_cycles));
      finish_run();
    end
    reset_hold = reset_cycles - 1;

    // start state
    // Before the first rising edge every output still shows the state the
    // simulator gave the flops. All zero there means they were not randomised.
    // The design's assertions are held off until reset has acted, because
    // they are gated by its internal reset register, which starts random too.
    if ($test$plusargs("random_start")) begin
      $assertoff;
      #(period_ns / 4.0);
      if ((|{crd_data, crd_valid, depth_ready, req0_ready, req1_ready, scan_out}) !== 1'b1) begin
        fail("start state not random: crd_data, crd_valid, the readies and scan_out all read zero before the first clock edge, so the simulator did not randomise the flops");
      end else begin
        $display("random start: crd_data 0x%012h, crd_valid %b, readies %b%b%b, scan_out 0x%04h before the first clock edge",
                 crd_data, crd_valid, depth_ready, req0_ready, req1_ready, scan_out);
      end
    end

    step(reset_hold + 1);
    $asserton;
    wait_ready_after_reset();

    case (test_name)
      "workload":      test_workload();
      "single":        test_single();
      "uniform":       test_uniform();
      "stop_latency":  test_stop_latency();
      "config":        test_config();
      "reset":         test_reset();
      "output_stall":  test_output_stall();
      "banks":         test_banks();
      "order":         test_order();
      "shaping":       test_shaping();
      "random":        test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
