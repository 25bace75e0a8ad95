module rbe_ring_node
  import rbe_pkg::*;
(
  input  logic              ring_clk,
  input  logic              core_clk,
  input  logic              ring_rst_n,
  input  logic              core_rst_ring_n,
  input  logic              core_rst_n,
  input  logic              ring_rst_core_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              reg_valid,
  output logic              reg_write,
  output logic [9:0]        reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic              reg_done,
  input  logic [31:0]       reg_rdata,
  input  logic              reg_error
);

endmodule
