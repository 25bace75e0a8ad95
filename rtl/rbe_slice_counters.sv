module rbe_slice_counters
  import rbe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               inc_valid,
  input  logic [SLICE_W-1:0] inc_slice,
  input  logic               dec_valid,
  input  logic [SLICE_W-1:0] dec_slice,
  output logic [SLICES-1:0]  slice_idle
);

endmodule
