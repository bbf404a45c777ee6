// Scan shift check: every chain of the ecs netlist carries a known pattern from scan_in to scan_out.
`timescale 1ns / 1ps

module ecs_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;  // mode shift, 100 MHz

  logic              clk;
  logic              rst_n;
  logic              depth_valid;
  logic              depth_ready;
  logic [63:0]       depth_data;
  logic              req0_valid;
  logic              req0_ready;
  logic [47:0]       req0_data;
  logic              req1_valid;
  logic              req1_ready;
  logic [47:0]       req1_data;
  logic              crd_valid;
  logic              crd_ready;
  logic [47:0]       crd_data;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [31:0]       chain_table [CHAINS];  // bit 31 inverting, 30:0 flops
  int                length [CHAINS];
  bit                inverting [CHAINS];
  logic [15:0]       lfsr [CHAINS];
  bit                pattern [CHAINS][$];
  int                checked [CHAINS];
  int                wrong [CHAINS];
  int                longest;
  int                failed_chains;
  string             table_file;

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

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // CHAIN TABLE
  // Lengths and inversions come from the netlist's own chains, so that the
  // run checks what the layout built, bit by bit.
  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN no chain table, give +chains=FILE");
    end
    foreach (chain_table[chain]) chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    foreach (chain_table[chain]) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][30:0] == 0) begin
        $fatal(1, "SCAN chain %0d has no length in %s", chain, table_file);
      end
      length[chain] = chain_table[chain][30:0];
      inverting[chain] = chain_table[chain][31];
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT
  // Inputs change at the falling edge and scan_out is sampled there, before
  // the next bit goes in. The bit driven at falling edge n leaves chain c at
  // falling edge n + length[c], complemented where the chain inverts.
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    depth_valid = 1'b0;
    depth_data = '0;
    req0_valid = 1'b0;
    req0_data = '0;
    req1_valid = 1'b0;
    req1_data = '0;
    crd_ready = 1'b0;
    failed_chains = 0;
    foreach (lfsr[chain]) lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1f35);

    #1ps;
    for (int edge_index = 0; edge_index < 2 * longest + 4; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_index - length[chain];
        if (position >= 0 && position < pattern[chain].size()) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][position] ^ inverting[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("SCAN chain %0d bit %0d: scan_out %b, expected %b", chain, position,
                       scan_out[chain], pattern[chain][position] ^ inverting[chain]);
            end
          end
        end
        if (edge_index < longest + 4) begin
          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
          scan_in[chain] = lfsr[chain][0];
          pattern[chain].push_back(lfsr[chain][0]);
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || checked[chain] != pattern[chain].size()) begin
        failed_chains++;
        $error("SCAN chain %0d of %0d flops: %0d of %0d bits wrong", chain, length[chain],
               wrong[chain], checked[chain]);
      end else begin
        $display("SCAN chain %0d of %0d flops: %0d bits shifted through, %s", chain, length[chain],
                 checked[chain], inverting[chain] ? "inverting" : "not inverting");
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
