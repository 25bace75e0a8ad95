module rbe_rf_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // arrays keep their contents through scan test
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren & ~test_mode),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen & ~test_mode),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
