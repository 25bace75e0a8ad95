module rbe_rsp_pipe
  import rbe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_open,
  input  logic               dev_rsp_valid,
  output logic               dev_rsp_ready,
  input  logic [RSP_W-1:0]   dev_rsp_data,
  output logic               host_rsp_valid,
  input  logic               host_rsp_ready,
  output logic [RSP_W-1:0]   host_rsp_data,
  output logic               host_rsp_local,
  output logic               host_rsp_drop,
  output logic               lookup_valid,
  output logic [15:0]        lookup_tag,
  output logic               lookup_drs,
  input  logic               lookup_hit,
  input  logic               lookup_last,
  input  tag_entry_t         lookup_entry,
  input  logic               local_valid,
  input  logic               local_drs,
  input  logic               local_ndr,
  input  logic [3:0]         local_host,
  input  logic [15:0]        local_tag,
  output logic [3:0]         local_space,
  output logic               dec_valid,
  output logic [SLICE_W-1:0] dec_slice,
  output logic               ev_rsp_drop
);

endmodule
