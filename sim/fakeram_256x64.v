// Behavioural model of the single-port 256x64 memory macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // The macro drives its last read word while idle; a write cycle gives no read data.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 64'bx;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
