module rbe_tag_tracker
  import rbe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [EPOCH_W-1:0] epoch,
  input  logic               alloc_valid,
  input  logic               alloc_rwd,
  input  tag_entry_t         alloc_entry,
  output logic [8:0]         alloc_index,
  output logic [8:0]         tags_free_req,
  output logic [7:0]         tags_free_rwd,
  input  logic               lookup_valid,
  input  logic [15:0]        lookup_tag,
  input  logic               lookup_drs,
  output logic               lookup_hit,
  output logic               lookup_last,
  output tag_entry_t         lookup_entry
);

endmodule
