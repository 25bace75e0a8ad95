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

  localparam int TAGS = REQ_TAGS + RWD_TAGS;

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    first_of_16 = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i])
        first_of_16 = 4'(i);
    end
  endfunction

  // tag state
  logic [TAGS-1:0] allocated;
  logic [TAGS-1:0] wait_drs;
  logic [TAGS-1:0] wait_ndr;

  // free tag of each pool
  logic [7:0] req_free_tag;
  logic       req_free_valid;
  logic [6:0] rwd_free_tag;
  logic       rwd_free_valid;

  logic req_take;
  logic rwd_take;

  assign req_take    = alloc_valid && !alloc_rwd;
  assign rwd_take    = alloc_valid && alloc_rwd;
  assign alloc_index = alloc_rwd ? {2'b10, rwd_free_tag} : {1'b0, req_free_tag};

  // next free tag, chosen without the current one; alloc_valid only selects late
  logic [REQ_TAGS-1:0] req_candidates;
  logic [RWD_TAGS-1:0] rwd_candidates;
  logic [15:0]         req_group_any;
  logic [3:0]          req_group_first [16];
  logic [7:0]          rwd_group_any;
  logic [3:0]          rwd_group_first [8];
  logic [3:0]          req_group;
  logic [2:0]          rwd_group;
  logic [7:0]          req_pick;
  logic [6:0]          rwd_pick;

  always_comb begin
    req_candidates = ~allocated[REQ_TAGS-1:0];
    rwd_candidates = ~allocated[TAGS-1:REQ_TAGS];
    if (req_free_valid)
      req_candidates[req_free_tag] = 1'b0;
    if (rwd_free_valid)
      rwd_candidates[rwd_free_tag] = 1'b0;
  end

  for (genvar g = 0; g < 16; g++) begin : g_req_group
    assign req_group_any[g]   = |req_candidates[g*16 +: 16];
    assign req_group_first[g] = first_of_16(req_candidates[g*16 +: 16]);
  end

  for (genvar g = 0; g < 8; g++) begin : g_rwd_group
    assign rwd_group_any[g]   = |rwd_candidates[g*16 +: 16];
    assign rwd_group_first[g] = first_of_16(rwd_candidates[g*16 +: 16]);
  end

  assign req_group = first_of_16(req_group_any);
  assign rwd_group = 3'(first_of_16({8'b0, rwd_group_any}));
  assign req_pick  = {req_group, req_group_first[req_group]};
  assign rwd_pick  = {rwd_group, rwd_group_first[rwd_group]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_free_tag   <= '0;
      req_free_valid <= 1'b1;
    end else if (req_take || !req_free_valid) begin
      req_free_tag   <= req_pick;
      req_free_valid <= |req_group_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rwd_free_tag   <= '0;
      rwd_free_valid <= 1'b1;
    end else if (rwd_take || !rwd_free_valid) begin
      rwd_free_tag   <= rwd_pick;
      rwd_free_valid <= |rwd_group_any;
    end
  end

  // lookup against the state flops
  logic [8:0] lookup_index;
  logic       lookup_ok;
  logic       found_allocated;
  logic       found_wait_drs;
  logic       found_wait_ndr;
  logic       hit;
  logic       last;

  assign lookup_index = lookup_tag[8:0];
  assign lookup_ok    = lookup_valid && lookup_index[8:7] != 2'b11 && lookup_tag[15:9] == epoch;

  always_comb begin
    found_allocated = 1'b0;
    found_wait_drs  = 1'b0;
    found_wait_ndr  = 1'b0;
    if (lookup_index[8:7] != 2'b11) begin
      found_allocated = allocated[lookup_index];
      found_wait_drs  = wait_drs[lookup_index];
      found_wait_ndr  = wait_ndr[lookup_index];
    end
  end

  assign hit  = lookup_ok && found_allocated && (lookup_drs ? found_wait_drs : found_wait_ndr);
  assign last = hit && !(lookup_drs ? found_wait_ndr : found_wait_drs);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit  <= 1'b0;
      lookup_last <= 1'b0;
    end else begin
      lookup_hit  <= hit;
      lookup_last <= last;
    end
  end

  // state update, decided per tag so the wide mux stays off this path
  logic [TAGS-1:0] alloc_select;
  logic [TAGS-1:0] lookup_select;
  logic [TAGS-1:0] drs_clear;
  logic [TAGS-1:0] ndr_clear;
  logic [TAGS-1:0] release_select;

  for (genvar i = 0; i < REQ_TAGS; i++) begin : g_req_take
    assign alloc_select[i] = req_take && req_free_tag == 8'(i);
  end

  for (genvar i = 0; i < RWD_TAGS; i++) begin : g_rwd_take
    assign alloc_select[REQ_TAGS+i] = rwd_take && rwd_free_tag == 7'(i);
  end

  for (genvar i = 0; i < TAGS; i++) begin : g_tag
    assign lookup_select[i]  = lookup_ok && lookup_index == 9'(i);
    assign drs_clear[i]      = lookup_select[i] && lookup_drs && allocated[i] && wait_drs[i];
    assign ndr_clear[i]      = lookup_select[i] && !lookup_drs && allocated[i] && wait_ndr[i];
    assign release_select[i] = (drs_clear[i] && !wait_ndr[i]) || (ndr_clear[i] && !wait_drs[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      allocated <= '0;
    else
      allocated <= (allocated | alloc_select) & ~release_select;
  end

  always_ff @(posedge clk) begin
    wait_drs <= (wait_drs & ~drs_clear & ~alloc_select) | (alloc_select & {TAGS{alloc_entry.expect_drs}});
    wait_ndr <= (wait_ndr & ~ndr_clear & ~alloc_select) | (alloc_select & {TAGS{alloc_entry.expect_ndr}});
  end

  // entry memories, all read on every lookup
  logic [63:0] bank_rdata [3];
  logic [1:0]  bank_select;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    rbe_rf_128x64 u_rf (
      .clk       (clk),
      .test_mode (test_mode),
      .ren       (lookup_valid),
      .raddr     (lookup_tag[6:0]),
      .rdata     (bank_rdata[b]),
      .wen       (alloc_valid && alloc_index[8:7] == 2'(b)),
      .waddr     (alloc_index[6:0]),
      .wdata     (alloc_entry)
    );
  end

  always_ff @(posedge clk) begin
    bank_select <= lookup_tag[8:7];
  end

  always_comb begin
    if (bank_select[1])
      lookup_entry = bank_rdata[2];
    else if (bank_select[0])
      lookup_entry = bank_rdata[1];
    else
      lookup_entry = bank_rdata[0];
  end

  // free counts; a released tag is counted one edge after it clears, once the free-tag
  // register can offer it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_free_req <= 9'(REQ_TAGS);
      tags_free_rwd <= 8'(RWD_TAGS);
    end else begin
      tags_free_req <= tags_free_req - 9'(req_take) + 9'(lookup_last && !bank_select[1]);
      tags_free_rwd <= tags_free_rwd - 8'(rwd_take) + 8'(lookup_last && bank_select[1]);
    end
  end

endmodule
