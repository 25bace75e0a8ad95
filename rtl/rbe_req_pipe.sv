module rbe_req_pipe
  import rbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready_rst_n,
  input  logic                  test_mode,
  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic [REQ_W-1:0]      host_req_data,
  output logic                  dev_req_valid,
  input  logic                  dev_req_ready,
  output logic [REQ_W-1:0]      dev_req_data,
  output logic                  dev_req_drop,
  input  logic                  port_open,
  input  logic                  gen,
  input  logic [SLICES-1:0]     fence,
  input  logic [SLICES-1:0]     fence_old,
  input  logic                  tbl_wr_valid,
  input  logic                  tbl_wr_both,
  input  logic [7:0]            tbl_wr_index,
  input  dec_entry_t            tbl_wr_entry,
  output logic                  cmp_valid,
  output logic [3:0]            cmp_host,
  output logic [45:0]           cmp_addr,
  input  logic                  bi_hit,
  input  logic [SLICE_W-1:0]    bi_hit_slice,
  input  logic [16:0]           bi_hit_dpa_offset,
  input  logic                  bi_hit_masked,
  output logic                  alloc_valid,
  output logic                  alloc_rwd,
  output tag_entry_t            alloc_entry,
  input  logic [8:0]            alloc_index,
  input  logic [8:0]            tags_free_req,
  input  logic [7:0]            tags_free_rwd,
  output logic                  local_valid,
  output logic                  local_drs,
  output logic                  local_ndr,
  output logic [3:0]            local_host,
  output logic [15:0]           local_tag,
  input  logic [3:0]            local_space,
  output logic                  inc_valid,
  output logic [SLICE_W-1:0]    inc_slice,
  input  logic [EPOCH_W-1:0]    epoch,
  output logic                  old_gen_busy,
  output logic                  ev_bi_match,
  output logic                  ev_local_cpl
);

  // Seven entries let one request per cycle flow when the device is ready: the
  // head, the requests between edges 2 and 4, the one entering now and the next.
  localparam int QUEUE_DEPTH = 7;
  localparam int QUEUE_CW = $clog2(QUEUE_DEPTH + 1);

  req_hdr_t in_hdr;
  logic     accept;
  logic     in_drs;
  logic     in_ndr;

  req_hdr_t skid_hdr;
  logic     skid_valid;
  logic     skid_drs;
  logic     skid_ndr;

  req_hdr_t s1_hdr;
  logic     s1_valid;
  logic     s1_drs;
  logic     s1_ndr;
  logic     s1_go;
  logic     s1_load;

  req_hdr_t s2_hdr;
  logic     s2_valid;
  logic     s2_drs;
  logic     s2_ndr;
  logic     s2_gen;

  req_hdr_t           s3_hdr;
  logic               s3_valid;
  logic               s3_drs;
  logic               s3_ndr;
  logic               s3_gen;
  logic               s3_hit;
  logic               s3_hit_masked;
  logic [SLICE_W-1:0] s3_hit_slice;
  logic [16:0]        s3_hit_dpa;
  logic               s3_entry_valid [2];
  logic [SLICE_W-1:0] s3_entry_slice [2];
  logic [16:0]        s3_entry_dpa [2];

  req_hdr_t s4_hdr;
  logic     s4_push;
  logic     s4_drop;

  // only valid, slice and DPA offset of an entry are used
  /* verilator lint_off UNUSEDSIGNAL */
  dec_entry_t table_rdata [2];
  logic       queue_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] table_index;
  logic       table_write [2];
  logic       table_enable [2];

  logic                  entry_valid;
  logic [SLICE_W-1:0]    entry_slice;
  logic [16:0]           entry_dpa;
  logic [SLICES-1:0]     fence_view;
  logic [2**SLICE_W-1:0] fence_lookup;
  logic                  fenced_table [2];
  logic                  fenced;
  logic                  biconflict;
  logic                  tracked;
  logic                  counted;
  logic                  local_cpl;
  logic [SLICE_W-1:0]    fwd_slice;
  logic [16:0]           fwd_dpa;
  req_hdr_t              dev_hdr;

  logic [QUEUE_CW-1:0] queue_count;
  logic [3:0]          queue_need;
  logic [3:0]          local_need;
  logic [3:0]          req_tag_need;
  logic [3:0]          rwd_tag_need;
  logic                s1_tracked;
  logic                room;
  logic                skid_valid_next;

  // edge 1: partition input register, with a skid entry behind it
  assign in_hdr = req_hdr_t'(host_req_data);
  assign accept = host_req_valid && host_req_ready;
  assign in_drs = expects_drs(in_hdr.rwd, in_hdr.opcode);
  assign in_ndr = expects_ndr(in_hdr.rwd, in_hdr.opcode, in_hdr.snp_type);

  // The head waits only for room for itself, so a request of one tag pool is
  // never held back by the other pool running out.
  assign queue_need   = 4'(queue_count) + 4'(s2_valid) + 4'(s3_valid) + 4'(s4_push) + 4'd1;
  assign local_need   = 4'(s2_valid) + 4'(s3_valid) + 4'(local_valid) + 4'd1;
  assign s1_tracked   = s1_drs || s1_ndr;
  assign req_tag_need = 4'(s2_valid && !s2_hdr.rwd && (s2_drs || s2_ndr))
                        + 4'(s3_valid && !s3_hdr.rwd && (s3_drs || s3_ndr)) + 4'd1;
  assign rwd_tag_need = 4'(s2_valid && s2_hdr.rwd) + 4'(s3_valid && s3_hdr.rwd) + 4'd1;
  assign room = queue_need <= 4'(QUEUE_DEPTH)
                && local_need <= local_space
                && (!s1_tracked || (s1_hdr.rwd ? 8'(rwd_tag_need) <= tags_free_rwd
                                               : 9'(req_tag_need) <= tags_free_req));
  assign s1_go   = s1_valid && room;
  assign s1_load = !s1_valid || s1_go;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (s1_load)
      s1_valid <= skid_valid || accept;
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_hdr <= skid_valid ? skid_hdr : in_hdr;
      s1_drs <= skid_valid ? skid_drs : in_drs;
      s1_ndr <= skid_valid ? skid_ndr : in_ndr;
    end
  end

  // the skid entry takes a header that arrives while the head waits
  assign skid_valid_next = skid_valid ? !s1_load : accept && !s1_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_hdr <= in_hdr;
      skid_drs <= in_drs;
      skid_ndr <= in_ndr;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      host_req_ready <= 1'b0;
    else
      host_req_ready <= port_open && !skid_valid_next;
  end

  assign cmp_valid = s1_go;
  assign cmp_host  = s1_hdr.host;
  assign cmp_addr  = s1_hdr.address;

  // edge 2: both decoder tables read at {host, window}
  // a write takes the port of its table, which is never the one a request needs
  assign table_index    = {s1_hdr.host, s1_hdr.address[25:22]};
  assign table_write[0] = tbl_wr_valid && (tbl_wr_both || gen);
  assign table_write[1] = tbl_wr_valid && (tbl_wr_both || !gen);

  // both tables read on every request
  assign table_enable[0] = s1_go || table_write[0];
  assign table_enable[1] = s1_go || table_write[1];

  rbe_sram_256x64 u_table0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (table_enable[0]),
    .we        (table_write[0]),
    .addr      (table_write[0] ? tbl_wr_index : table_index),
    .wdata     (tbl_wr_entry),
    .rdata     (table_rdata[0])
  );

  rbe_sram_256x64 u_table1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (table_enable[1]),
    .we        (table_write[1]),
    .addr      (table_write[1] ? tbl_wr_index : table_index),
    .wdata     (tbl_wr_entry),
    .rdata     (table_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_go;
  end

  always_ff @(posedge clk) begin
    s2_hdr <= s1_hdr;
    s2_drs <= s1_drs;
    s2_ndr <= s1_ndr;
    s2_gen <= gen;
  end

  // edge 3: table data and BI match registered
  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_hdr       <= s2_hdr;
    s3_drs       <= s2_drs;
    s3_ndr       <= s2_ndr;
    s3_gen       <= s2_gen;
    s3_hit       <= bi_hit;
    s3_hit_masked <= bi_hit_masked;
    s3_hit_slice <= bi_hit_slice;
    s3_hit_dpa   <= bi_hit_dpa_offset;
    for (int t = 0; t < 2; t++) begin
      s3_entry_valid[t] <= table_rdata[t].valid;
      s3_entry_slice[t] <= table_rdata[t].slice;
      s3_entry_dpa[t]   <= table_rdata[t].dpa_offset;
    end
  end

  assign old_gen_busy = (s2_valid && s2_gen != gen) || (s3_valid && s3_gen != gen);

  // entry of the request's generation and its fence
  assign entry_valid = s3_entry_valid[s3_gen];
  assign entry_slice = s3_entry_slice[s3_gen];
  assign entry_dpa   = s3_entry_dpa[s3_gen];

  // Both tables' slices are looked up before the generation select, to keep
  // the select off the 64-to-1 index path. Slices beyond SLICES are not fenced.
  assign fence_view   = s3_gen == gen ? fence : fence_old;
  assign fence_lookup = (2**SLICE_W)'(fence_view);
  assign fenced_table[0] = fence_lookup[s3_entry_slice[0]];
  assign fenced_table[1] = fence_lookup[s3_entry_slice[1]];
  assign fenced          = fenced_table[s3_gen];

  // outcome
  assign biconflict = s3_hdr.rwd && s3_hdr.opcode == OP_BI_CONFLICT;
  assign tracked    = s3_drs || s3_ndr;
  assign counted    = !s3_hit || s3_hit_masked;
  assign local_cpl  = !s3_hit && (!entry_valid || (!biconflict && fenced));
  assign fwd_slice  = s3_hit ? s3_hit_slice : entry_slice;
  assign fwd_dpa    = s3_hit ? s3_hit_dpa : entry_dpa;

  // tag allocation, written by the tracker at edge 4
  assign alloc_valid = s3_valid && tracked && !local_cpl;
  assign alloc_rwd   = s3_hdr.rwd;

  always_comb begin
    alloc_entry            = '0;
    alloc_entry.counted    = counted;
    alloc_entry.expect_ndr = s3_ndr;
    alloc_entry.expect_drs = s3_drs;
    alloc_entry.slice      = fwd_slice;
    alloc_entry.host       = s3_hdr.host;
    alloc_entry.host_tag   = s3_hdr.tag;
  end

  // device-side header
  always_comb begin
    dev_hdr          = s3_hdr;
    dev_hdr.address  = {fwd_dpa, fwd_slice, s3_hdr.address[21:0]};
    dev_hdr.conflict = s3_hit;
    dev_hdr.reserved = '0;
    if (tracked)
      dev_hdr.tag = {epoch, alloc_index};
  end

  // edge 4: outcome registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_push      <= 1'b0;
      local_valid  <= 1'b0;
      inc_valid    <= 1'b0;
      ev_bi_match  <= 1'b0;
      ev_local_cpl <= 1'b0;
    end else begin
      s4_push      <= s3_valid && (!local_cpl || s3_hdr.rwd);
      local_valid  <= s3_valid && local_cpl && tracked;
      inc_valid    <= alloc_valid && counted;
      ev_bi_match  <= s3_valid && s3_hit;
      ev_local_cpl <= s3_valid && local_cpl;
    end
  end

  // a local RwD goes out as a drop beat carrying the host header
  always_ff @(posedge clk) begin
    s4_drop    <= local_cpl;
    s4_hdr     <= local_cpl ? s3_hdr : dev_hdr;
    local_drs  <= s3_drs;
    local_ndr  <= s3_ndr;
    local_host <= s3_hdr.host;
    local_tag  <= s3_hdr.tag;
    inc_slice  <= fwd_slice;
  end

  // edge 5: output queue, its head drives dev_req
  rbe_fifo #(
    .W     (REQ_W + 1),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s4_push),
    .in_ready  (queue_in_ready),
    .in_data   ({s4_drop, s4_hdr}),
    .out_valid (dev_req_valid),
    .out_ready (dev_req_ready),
    .out_data  ({dev_req_drop, dev_req_data}),
    .count     (queue_count)
  );

endmodule
