module rbe_bi_tracker
  import rbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready_rst_n,
  input  logic                  test_mode,
  input  logic                  port_open,
  input  logic [19:0]           host_base,
  input  logic [BI_EPOCH_W-1:0] epoch,
  input  logic                  dev_bisnp_valid,
  output logic                  dev_bisnp_ready,
  input  logic [BISNP_W-1:0]    dev_bisnp_data,
  output logic                  host_bisnp_valid,
  input  logic                  host_bisnp_ready,
  output logic [BISNP_W-1:0]    host_bisnp_data,
  input  logic                  host_birsp_valid,
  output logic                  host_birsp_ready,
  input  logic [BIRSP_W-1:0]    host_birsp_data,
  output logic                  dev_birsp_valid,
  input  logic                  dev_birsp_ready,
  output logic [BIRSP_W-1:0]    dev_birsp_data,
  output logic [SLICE_W-1:0]    rmap_slice,
  input  logic                  rmap_valid,
  input  logic [3:0]            rmap_host,
  input  logic [3:0]            rmap_window,
  input  logic                  cmp_valid,
  input  logic [3:0]            cmp_host,
  input  logic [45:0]           cmp_addr,
  output logic                  bi_hit,
  output logic [SLICE_W-1:0]    bi_hit_slice,
  output logic [16:0]           bi_hit_dpa_offset,
  output logic                  bi_hit_masked,
  input  logic                  fence_capture,
  input  logic [SLICE_W-1:0]    fence_capture_slice,
  output logic                  flushed,
  output logic [BI_ENTRIES-1:0] live,
  output logic                  ev_birsp_drop,
  output logic                  ev_bi_no_owner
);

  localparam int HOST_DEPTH = 4;
  localparam int HOST_CW = $clog2(HOST_DEPTH + 1);
  localparam int ORPHAN_DEPTH = 4;
  localparam int ORPHAN_CW = $clog2(ORPHAN_DEPTH + 1);
  localparam int REPLY_DEPTH = 5;
  localparam int REPLY_CW = $clog2(REPLY_DEPTH + 1);
  localparam int ENTRY_W = $clog2(BI_ENTRIES);
  localparam int COUNT_W = $clog2(BI_ENTRIES + 1);

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    first_of_16 = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i])
        first_of_16 = 4'(i);
    end
  endfunction

  // entries
  logic [3:0]         owner        [BI_ENTRIES];
  logic [45:0]        line         [BI_ENTRIES];
  logic [SLICE_W-1:0] entry_slice  [BI_ENTRIES];
  logic [16:0]        entry_offset [BI_ENTRIES];

  // snoop input register
  logic       snoop_accept;
  logic       snoop_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  bisnp_hdr_t snoop;
  /* verilator lint_on UNUSEDSIGNAL */

  assign snoop_accept = dev_bisnp_valid && dev_bisnp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      snoop_valid <= 1'b0;
    else
      snoop_valid <= snoop_accept;
  end

  always_ff @(posedge clk) begin
    if (snoop_accept)
      snoop <= dev_bisnp_data;
  end

  // owner lookup
  logic        take;
  logic        orphan;
  logic [45:0] snoop_line;

  assign rmap_slice = snoop.address[28:22];
  assign take       = snoop_valid && rmap_valid;
  assign orphan     = snoop_valid && !rmap_valid;
  assign snoop_line = {host_base, rmap_window, snoop.address[21:0]};

  // free entry, chosen without the current one; take only selects late
  logic [ENTRY_W-1:0]    free_entry;
  logic                  free_valid;
  logic [BI_ENTRIES-1:0] candidates;
  logic [1:0]            half_any;
  logic [3:0]            half_first [2];
  logic [ENTRY_W-1:0]    pick;

  always_comb begin
    candidates = ~live;
    if (free_valid)
      candidates[free_entry] = 1'b0;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_any[h]   = |candidates[h*16 +: 16];
    assign half_first[h] = first_of_16(candidates[h*16 +: 16]);
  end

  assign pick = half_any[0] ? {1'b0, half_first[0]} : {1'b1, half_first[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entry <= '0;
      free_valid <= 1'b1;
    end else if (take || !free_valid) begin
      free_entry <= pick;
      free_valid <= |half_any;
    end
  end

  // host BIRsp input register
  logic       birsp_accept;
  logic       birsp_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  birsp_hdr_t birsp;
  /* verilator lint_on UNUSEDSIGNAL */

  assign birsp_accept = host_birsp_valid && host_birsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      birsp_valid <= 1'b0;
    else
      birsp_valid <= birsp_accept;
  end

  always_ff @(posedge clk) begin
    if (birsp_accept)
      birsp <= host_birsp_data;
  end

  // retire check, bi_tag is {host, epoch, entry}
  logic [ENTRY_W-1:0] birsp_entry;
  logic               retire;

  assign birsp_entry = birsp.bi_tag[ENTRY_W-1:0];
  assign retire      = birsp_valid && live[birsp_entry] && birsp.bi_tag[7:5] == epoch
                       && birsp.bi_tag[11:8] == owner[birsp_entry];

  // entry state
  logic [BI_ENTRIES-1:0] take_select;
  logic [BI_ENTRIES-1:0] retire_select;
  logic [BI_ENTRIES-1:0] capture_select;
  logic [BI_ENTRIES-1:0] entry_match;
  logic [BI_ENTRIES-1:0] match;
  logic [BI_ENTRIES-1:0] flush_mask;
  logic [BI_ENTRIES-1:0] flush_mask_next;

  for (genvar i = 0; i < BI_ENTRIES; i++) begin : g_entry
    assign take_select[i]    = take && free_entry == ENTRY_W'(i);
    assign retire_select[i]  = retire && birsp_entry == ENTRY_W'(i);
    assign capture_select[i] = fence_capture && live[i] && entry_slice[i] == fence_capture_slice;
    assign entry_match[i]    = live[i] && owner[i] == cmp_host && line[i] == cmp_addr;

    always_ff @(posedge clk) begin
      if (take_select[i]) begin
        owner[i]        <= rmap_host;
        line[i]         <= snoop_line;
        entry_slice[i]  <= snoop.address[28:22];
        entry_offset[i] <= snoop.address[45:29];
      end
    end
  end

  assign flush_mask_next = (flush_mask | capture_select) & ~retire_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live       <= '0;
      flush_mask <= '0;
      flushed    <= 1'b1;
    end else begin
      live       <= (live | take_select) & ~retire_select;
      flush_mask <= flush_mask_next;
      flushed    <= flush_mask_next == '0;
    end
  end

  // request compare, registered at edge 2 and reduced in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      match <= '0;
    else
      match <= cmp_valid ? entry_match : '0;
  end

  always_comb begin
    bi_hit_slice      = '0;
    bi_hit_dpa_offset = '0;
    for (int i = 0; i < BI_ENTRIES; i++) begin
      bi_hit_slice      = bi_hit_slice | (entry_slice[i] & {SLICE_W{match[i]}});
      bi_hit_dpa_offset = bi_hit_dpa_offset | (entry_offset[i] & {17{match[i]}});
    end
  end

  assign bi_hit = |match;

  // an owner request for a snoop taken after the fence does not hold off the flip
  assign bi_hit_masked = |(match & flush_mask);

  // snoop payload, written on allocation and read on every host BIRsp
  bi_payload_t snoop_payload;
  /* verilator lint_off UNUSEDSIGNAL */
  bi_payload_t reply_payload;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    snoop_payload         = '0;
    snoop_payload.opcode  = snoop.opcode;
    snoop_payload.dev_tag = snoop.bi_tag;
  end

  rbe_rf_32x46 u_payload (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (birsp_valid),
    .raddr     (birsp_entry),
    .rdata     (reply_payload),
    .wen       (take),
    .waddr     (free_entry),
    .wdata     (snoop_payload)
  );

  // host BISnp queue
  bisnp_hdr_t         host_snoop;
  logic [HOST_CW-1:0] host_count;

  always_comb begin
    host_snoop         = '0;
    host_snoop.opcode  = snoop.opcode;
    host_snoop.bi_tag  = {rmap_host, epoch, free_entry};
    host_snoop.address = snoop_line;
  end

  // queues are sized by credit, so their own ready is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic host_in_ready;
  logic orphan_in_ready;
  logic reply_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  rbe_fifo #(
    .W     (BISNP_W),
    .DEPTH (HOST_DEPTH)
  ) u_host_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take),
    .in_ready  (host_in_ready),
    .in_data   (host_snoop),
    .out_valid (host_bisnp_valid),
    .out_ready (host_bisnp_ready),
    .out_data  (host_bisnp_data),
    .count     (host_count)
  );

  // BIRspI for a snoop without owner
  birsp_hdr_t           orphan_reply;
  birsp_hdr_t           orphan_head;
  logic                 orphan_head_valid;
  logic                 orphan_pop;
  logic [ORPHAN_CW-1:0] orphan_count;

  always_comb begin
    orphan_reply        = '0;
    orphan_reply.opcode = BIRSP_I;
    orphan_reply.bi_tag = snoop.bi_tag;
  end

  rbe_fifo #(
    .W     (BIRSP_W),
    .DEPTH (ORPHAN_DEPTH)
  ) u_orphan_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (orphan),
    .in_ready  (orphan_in_ready),
    .in_data   (orphan_reply),
    .out_valid (orphan_head_valid),
    .out_ready (orphan_pop),
    .out_data  (orphan_head),
    .count     (orphan_count)
  );

  // host BIRsp forwarded with the device tag from the payload
  logic                reply_valid;
  logic [3:0]          reply_opcode;
  logic [1:0]          reply_low_addr;
  birsp_hdr_t          reply;
  birsp_hdr_t          reply_head;
  logic                reply_head_valid;
  logic                reply_pop;
  logic [REPLY_CW-1:0] reply_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reply_valid <= 1'b0;
    else
      reply_valid <= retire;
  end

  always_ff @(posedge clk) begin
    reply_opcode   <= birsp.opcode;
    reply_low_addr <= birsp.low_addr;
  end

  always_comb begin
    reply          = '0;
    reply.opcode   = reply_opcode;
    reply.bi_tag   = reply_payload.dev_tag;
    reply.low_addr = reply_low_addr;
  end

  rbe_fifo #(
    .W     (BIRSP_W),
    .DEPTH (REPLY_DEPTH)
  ) u_reply_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (reply_valid),
    .in_ready  (reply_in_ready),
    .in_data   (reply),
    .out_valid (reply_head_valid),
    .out_ready (reply_pop),
    .out_data  (reply_head),
    .count     (reply_count)
  );

  // dev_birsp output register, round robin between the two queues
  logic output_load;
  logic pick_orphan;
  logic grant_orphan;
  logic grant_reply;
  logic orphan_turn;

  assign output_load  = !dev_birsp_valid || dev_birsp_ready;
  assign pick_orphan  = orphan_head_valid && (!reply_head_valid || orphan_turn);
  assign grant_orphan = output_load && pick_orphan;
  assign grant_reply  = output_load && reply_head_valid && !pick_orphan;
  assign orphan_pop   = grant_orphan;
  assign reply_pop    = grant_reply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan_turn     <= 1'b0;
      dev_birsp_valid <= 1'b0;
    end else begin
      if (grant_orphan)
        orphan_turn <= 1'b0;
      else if (grant_reply)
        orphan_turn <= 1'b1;
      if (output_load)
        dev_birsp_valid <= grant_orphan || grant_reply;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_orphan)
      dev_birsp_data <= orphan_head;
    else if (grant_reply)
      dev_birsp_data <= reply_head;
  end

  // ready flops; every snoop or BIRsp already accepted holds a place, and an entry
  // retiring now counts as free so it can be taken again two edges later
  logic [COUNT_W-1:0]   free_count;
  logic [COUNT_W:0]     free_after;
  logic [1:0]           snoops_ahead;
  logic [HOST_CW:0]     host_committed;
  logic [ORPHAN_CW:0]   orphan_committed;
  logic [REPLY_CW:0]    reply_committed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_count <= COUNT_W'(BI_ENTRIES);
    else
      free_count <= free_count + COUNT_W'(retire) - COUNT_W'(take);
  end

  assign snoops_ahead     = 2'(snoop_valid) + 2'(snoop_accept);
  assign free_after       = (COUNT_W + 1)'(free_count) + (COUNT_W + 1)'(retire);
  assign host_committed   = (HOST_CW + 1)'(host_count) + (HOST_CW + 1)'(snoops_ahead);
  assign orphan_committed = (ORPHAN_CW + 1)'(orphan_count) + (ORPHAN_CW + 1)'(snoops_ahead);
  assign reply_committed  = (REPLY_CW + 1)'(reply_count) + (REPLY_CW + 1)'(reply_valid)
                          + (REPLY_CW + 1)'(birsp_valid) + (REPLY_CW + 1)'(birsp_accept);

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      dev_bisnp_ready  <= 1'b0;
      host_birsp_ready <= 1'b0;
    end else begin
      dev_bisnp_ready  <= port_open && free_after > (COUNT_W + 1)'(snoops_ahead)
                          && host_committed < (HOST_CW + 1)'(HOST_DEPTH)
                          && orphan_committed < (ORPHAN_CW + 1)'(ORPHAN_DEPTH);
      host_birsp_ready <= port_open && reply_committed < (REPLY_CW + 1)'(REPLY_DEPTH);
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_birsp_drop  <= 1'b0;
      ev_bi_no_owner <= 1'b0;
    end else begin
      ev_birsp_drop  <= birsp_valid && !retire;
      ev_bi_no_owner <= orphan;
    end
  end

endmodule
