// simulation model: a read returns the word as it was before a write in the same cycle
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  always @(posedge rclk) begin
    if (ren_in || wen_in)
      rbe_macro_activity::enabled_cycles = rbe_macro_activity::enabled_cycles + 1;
    else
      rbe_macro_activity::idle_cycles = rbe_macro_activity::idle_cycles + 1;
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
