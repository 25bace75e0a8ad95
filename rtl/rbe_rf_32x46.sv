module rbe_rf_32x46 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  // arrays keep their contents through scan test
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren & ~test_mode),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen & ~test_mode),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
