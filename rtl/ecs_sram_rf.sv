// One-read one-write 128x64 register file with a bit write mask, each port clocked only in its access cycles.
module ecs_sram_rf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Each clock pin takes the same energy on every edge whatever its
  // port's enable, so each port's clock stops outside its own accesses.
  logic read_clk;
  logic write_clk;

  ecs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_en),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ecs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_en),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
