module rbe_top
  import rbe_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,

  input  logic [PORTS-1:0]           host_req_valid,
  output logic [PORTS-1:0]           host_req_ready,
  input  logic [PORTS*REQ_W-1:0]     host_req_data,
  output logic [PORTS-1:0]           host_rsp_valid,
  input  logic [PORTS-1:0]           host_rsp_ready,
  output logic [PORTS*RSP_W-1:0]     host_rsp_data,
  output logic [PORTS-1:0]           host_rsp_local,
  output logic [PORTS-1:0]           host_rsp_drop,
  output logic [PORTS-1:0]           host_bisnp_valid,
  input  logic [PORTS-1:0]           host_bisnp_ready,
  output logic [PORTS*BISNP_W-1:0]   host_bisnp_data,
  input  logic [PORTS-1:0]           host_birsp_valid,
  output logic [PORTS-1:0]           host_birsp_ready,
  input  logic [PORTS*BIRSP_W-1:0]   host_birsp_data,

  output logic [PORTS-1:0]           dev_req_valid,
  input  logic [PORTS-1:0]           dev_req_ready,
  output logic [PORTS*REQ_W-1:0]     dev_req_data,
  output logic [PORTS-1:0]           dev_req_drop,
  input  logic [PORTS-1:0]           dev_rsp_valid,
  output logic [PORTS-1:0]           dev_rsp_ready,
  input  logic [PORTS*RSP_W-1:0]     dev_rsp_data,
  input  logic [PORTS-1:0]           dev_bisnp_valid,
  output logic [PORTS-1:0]           dev_bisnp_ready,
  input  logic [PORTS*BISNP_W-1:0]   dev_bisnp_data,
  output logic [PORTS-1:0]           dev_birsp_valid,
  input  logic [PORTS-1:0]           dev_birsp_ready,
  output logic [PORTS*BIRSP_W-1:0]   dev_birsp_data,
  output logic [PORTS-1:0]           dev_flush_req,
  input  logic [PORTS-1:0]           dev_flush_ack,

  input  logic                       ring_in_valid,
  input  logic [RING_W-1:0]          ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_W-1:0]          ring_out_data,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  output logic [ALL_SCAN_CHAINS-1:0] scan_out
);

endmodule
