module rbe_port
  import rbe_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        ring_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_rst_n,
  input  logic                        core_rst_ring_n,
  input  logic                        ring_rst_core_n,

  input  logic                        host_req_valid,
  output logic                        host_req_ready,
  input  logic [REQ_W-1:0]            host_req_data,
  output logic                        host_rsp_valid,
  input  logic                        host_rsp_ready,
  output logic [RSP_W-1:0]            host_rsp_data,
  output logic                        host_rsp_local,
  output logic                        host_rsp_drop,
  output logic                        host_bisnp_valid,
  input  logic                        host_bisnp_ready,
  output logic [BISNP_W-1:0]          host_bisnp_data,
  input  logic                        host_birsp_valid,
  output logic                        host_birsp_ready,
  input  logic [BIRSP_W-1:0]          host_birsp_data,

  output logic                        dev_req_valid,
  input  logic                        dev_req_ready,
  output logic [REQ_W-1:0]            dev_req_data,
  output logic                        dev_req_drop,
  input  logic                        dev_rsp_valid,
  output logic                        dev_rsp_ready,
  input  logic [RSP_W-1:0]            dev_rsp_data,
  input  logic                        dev_bisnp_valid,
  output logic                        dev_bisnp_ready,
  input  logic [BISNP_W-1:0]          dev_bisnp_data,
  output logic                        dev_birsp_valid,
  input  logic                        dev_birsp_ready,
  output logic [BIRSP_W-1:0]          dev_birsp_data,
  output logic                        dev_flush_req,
  input  logic                        dev_flush_ack,

  input  logic                        coord_gen,
  input  logic                        coord_cmd_valid,
  input  logic [COORD_W-1:0]          coord_cmd_data,
  output logic                        coord_ack,
  output logic                        coord_drained,
  output logic                        coord_flushed,
  output logic                        coord_old_clear,
  output logic                        coord_open,

  input  logic                        ring_in_valid,
  input  logic [RING_W-1:0]           ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_W-1:0]           ring_out_data,

  // scan ports are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  // core-domain resets, registered at the pins. The input readies are cleared from the pin itself,
  // so that none is high on the first edge at which the logic behind it is in reset.
  logic                 core_reset_n;
  logic                 ring_reset_core_n;

  always_ff @(posedge core_clk) begin
    core_reset_n      <= core_rst_n;
    ring_reset_core_n <= ring_rst_core_n;
  end

  // port state
  logic                 port_open;
  logic                 gen;
  logic [SLICES-1:0]    fence;
  logic [SLICES-1:0]    fence_old;
  logic [19:0]          host_base;
  logic [EPOCH_W-1:0]   epoch;

  // table writes
  logic                 tbl_wr_valid;
  logic                 tbl_wr_both;
  logic [7:0]           tbl_wr_index;
  dec_entry_t           tbl_wr_entry;

  // reverse map lookup
  logic [SLICE_W-1:0]   rmap_slice;
  logic                 rmap_valid;
  logic [3:0]           rmap_host;
  logic [3:0]           rmap_window;

  // flush mask capture
  logic                 fence_capture;
  logic [SLICE_W-1:0]   fence_capture_slice;
  logic                 bi_flushed;
  logic [BI_ENTRIES-1:0] bi_live;

  // BI compare
  logic                 cmp_valid;
  logic [3:0]           cmp_host;
  logic [45:0]          cmp_addr;
  logic                 bi_hit;
  logic [SLICE_W-1:0]   bi_hit_slice;
  logic [16:0]          bi_hit_dpa_offset;
  logic                 bi_hit_masked;

  // tag allocation
  logic                 alloc_valid;
  logic                 alloc_rwd;
  tag_entry_t           alloc_entry;
  logic [8:0]           alloc_index;
  logic [8:0]           tags_free_req;
  logic [7:0]           tags_free_rwd;

  // response lookup
  logic                 lookup_valid;
  logic [15:0]          lookup_tag;
  logic                 lookup_drs;
  logic                 lookup_hit;
  logic                 lookup_last;
  tag_entry_t           lookup_entry;

  // local completions
  logic                 local_valid;
  logic                 local_drs;
  logic                 local_ndr;
  logic [3:0]           local_host;
  logic [15:0]          local_tag;
  logic [3:0]           local_space;

  // slice counters
  logic                 inc_valid;
  logic [SLICE_W-1:0]   inc_slice;
  logic                 dec_valid;
  logic [SLICE_W-1:0]   dec_slice;
  logic [SLICES-1:0]    slice_idle;

  // status and events
  logic                 old_gen_busy;
  logic                 ev_bi_match;
  logic                 ev_local_cpl;
  logic                 ev_rsp_drop;
  logic                 ev_birsp_drop;
  logic                 ev_bi_no_owner;

  // register bus from the ring node
  logic                 reg_valid;
  logic                 reg_write;
  logic [9:0]           reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_done;
  logic [31:0]          reg_rdata;
  logic                 reg_error;

  rbe_port_ctrl u_ctrl (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_core_n),
    .coord_gen           (coord_gen),
    .coord_cmd_valid     (coord_cmd_valid),
    .coord_cmd_data      (coord_cmd_data),
    .coord_ack           (coord_ack),
    .coord_drained       (coord_drained),
    .coord_flushed       (coord_flushed),
    .coord_old_clear     (coord_old_clear),
    .coord_open          (coord_open),
    .dev_flush_req       (dev_flush_req),
    .dev_flush_ack       (dev_flush_ack),
    .port_open           (port_open),
    .gen                 (gen),
    .fence               (fence),
    .fence_old           (fence_old),
    .host_base           (host_base),
    .epoch               (epoch),
    .tbl_wr_valid        (tbl_wr_valid),
    .tbl_wr_both         (tbl_wr_both),
    .tbl_wr_index        (tbl_wr_index),
    .tbl_wr_entry        (tbl_wr_entry),
    .rmap_slice          (rmap_slice),
    .rmap_valid          (rmap_valid),
    .rmap_host           (rmap_host),
    .rmap_window         (rmap_window),
    .fence_capture       (fence_capture),
    .fence_capture_slice (fence_capture_slice),
    .bi_flushed          (bi_flushed),
    .bi_live             (bi_live),
    .slice_idle          (slice_idle),
    .old_gen_busy        (old_gen_busy),
    .ev_bi_match         (ev_bi_match),
    .ev_local_cpl        (ev_local_cpl),
    .ev_rsp_drop         (ev_rsp_drop),
    .ev_birsp_drop       (ev_birsp_drop),
    .ev_bi_no_owner      (ev_bi_no_owner),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error)
  );

  rbe_req_pipe u_req (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .ready_rst_n       (core_rst_n),
    .test_mode         (test_mode),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_data     (host_req_data),
    .dev_req_valid     (dev_req_valid),
    .dev_req_ready     (dev_req_ready),
    .dev_req_data      (dev_req_data),
    .dev_req_drop      (dev_req_drop),
    .port_open         (port_open),
    .gen               (gen),
    .fence             (fence),
    .fence_old         (fence_old),
    .tbl_wr_valid      (tbl_wr_valid),
    .tbl_wr_both       (tbl_wr_both),
    .tbl_wr_index      (tbl_wr_index),
    .tbl_wr_entry      (tbl_wr_entry),
    .cmp_valid         (cmp_valid),
    .cmp_host          (cmp_host),
    .cmp_addr          (cmp_addr),
    .bi_hit            (bi_hit),
    .bi_hit_slice      (bi_hit_slice),
    .bi_hit_dpa_offset (bi_hit_dpa_offset),
    .bi_hit_masked     (bi_hit_masked),
    .alloc_valid       (alloc_valid),
    .alloc_rwd         (alloc_rwd),
    .alloc_entry       (alloc_entry),
    .alloc_index       (alloc_index),
    .tags_free_req     (tags_free_req),
    .tags_free_rwd     (tags_free_rwd),
    .local_valid       (local_valid),
    .local_drs         (local_drs),
    .local_ndr         (local_ndr),
    .local_host        (local_host),
    .local_tag         (local_tag),
    .local_space       (local_space),
    .inc_valid         (inc_valid),
    .inc_slice         (inc_slice),
    .epoch             (epoch),
    .old_gen_busy      (old_gen_busy),
    .ev_bi_match       (ev_bi_match),
    .ev_local_cpl      (ev_local_cpl)
  );

  rbe_bi_tracker u_bi (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .ready_rst_n         (core_rst_n),
    .test_mode           (test_mode),
    .port_open           (port_open),
    .host_base           (host_base),
    .epoch               (epoch[BI_EPOCH_W-1:0]),
    .dev_bisnp_valid     (dev_bisnp_valid),
    .dev_bisnp_ready     (dev_bisnp_ready),
    .dev_bisnp_data      (dev_bisnp_data),
    .host_bisnp_valid    (host_bisnp_valid),
    .host_bisnp_ready    (host_bisnp_ready),
    .host_bisnp_data     (host_bisnp_data),
    .host_birsp_valid    (host_birsp_valid),
    .host_birsp_ready    (host_birsp_ready),
    .host_birsp_data     (host_birsp_data),
    .dev_birsp_valid     (dev_birsp_valid),
    .dev_birsp_ready     (dev_birsp_ready),
    .dev_birsp_data      (dev_birsp_data),
    .rmap_slice          (rmap_slice),
    .rmap_valid          (rmap_valid),
    .rmap_host           (rmap_host),
    .rmap_window         (rmap_window),
    .cmp_valid           (cmp_valid),
    .cmp_host            (cmp_host),
    .cmp_addr            (cmp_addr),
    .bi_hit              (bi_hit),
    .bi_hit_slice        (bi_hit_slice),
    .bi_hit_dpa_offset   (bi_hit_dpa_offset),
    .bi_hit_masked       (bi_hit_masked),
    .fence_capture       (fence_capture),
    .fence_capture_slice (fence_capture_slice),
    .flushed             (bi_flushed),
    .live                (bi_live),
    .ev_birsp_drop       (ev_birsp_drop),
    .ev_bi_no_owner      (ev_bi_no_owner)
  );

  rbe_tag_tracker u_tags (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .epoch         (epoch),
    .alloc_valid   (alloc_valid),
    .alloc_rwd     (alloc_rwd),
    .alloc_entry   (alloc_entry),
    .alloc_index   (alloc_index),
    .tags_free_req (tags_free_req),
    .tags_free_rwd (tags_free_rwd),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_drs    (lookup_drs),
    .lookup_hit    (lookup_hit),
    .lookup_last   (lookup_last),
    .lookup_entry  (lookup_entry)
  );

  rbe_rsp_pipe u_rsp (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .ready_rst_n    (core_rst_n),
    .port_open      (port_open),
    .dev_rsp_valid  (dev_rsp_valid),
    .dev_rsp_ready  (dev_rsp_ready),
    .dev_rsp_data   (dev_rsp_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_local (host_rsp_local),
    .host_rsp_drop  (host_rsp_drop),
    .lookup_valid   (lookup_valid),
    .lookup_tag     (lookup_tag),
    .lookup_drs     (lookup_drs),
    .lookup_hit     (lookup_hit),
    .lookup_last    (lookup_last),
    .lookup_entry   (lookup_entry),
    .local_valid    (local_valid),
    .local_drs      (local_drs),
    .local_ndr      (local_ndr),
    .local_host     (local_host),
    .local_tag      (local_tag),
    .local_space    (local_space),
    .dec_valid      (dec_valid),
    .dec_slice      (dec_slice),
    .ev_rsp_drop    (ev_rsp_drop)
  );

  rbe_slice_counters u_counters (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .inc_valid  (inc_valid),
    .inc_slice  (inc_slice),
    .dec_valid  (dec_valid),
    .dec_slice  (dec_slice),
    .slice_idle (slice_idle)
  );

  rbe_ring_node u_ring (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .core_rst_n      (core_reset_n),
    .ring_rst_core_n (ring_reset_core_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  // stitched by the flow
  assign scan_out = '0;

endmodule
