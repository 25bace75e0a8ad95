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

  // partition side of the port registers
  logic [PORTS-1:0]         part_host_req_valid;
  logic [PORTS-1:0]         part_host_req_ready;
  logic [PORTS*REQ_W-1:0]   part_host_req_data;
  logic [PORTS-1:0]         part_host_rsp_valid;
  logic [PORTS-1:0]         part_host_rsp_ready;
  logic [PORTS*RSP_W-1:0]   part_host_rsp_data;
  logic [PORTS-1:0]         part_host_rsp_local;
  logic [PORTS-1:0]         part_host_rsp_drop;
  logic [PORTS-1:0]         part_host_bisnp_valid;
  logic [PORTS-1:0]         part_host_bisnp_ready;
  logic [PORTS*BISNP_W-1:0] part_host_bisnp_data;
  logic [PORTS-1:0]         part_host_birsp_valid;
  logic [PORTS-1:0]         part_host_birsp_ready;
  logic [PORTS*BIRSP_W-1:0] part_host_birsp_data;
  logic [PORTS-1:0]         part_dev_req_valid;
  logic [PORTS-1:0]         part_dev_req_ready;
  logic [PORTS*REQ_W-1:0]   part_dev_req_data;
  logic [PORTS-1:0]         part_dev_req_drop;
  logic [PORTS-1:0]         part_dev_rsp_valid;
  logic [PORTS-1:0]         part_dev_rsp_ready;
  logic [PORTS*RSP_W-1:0]   part_dev_rsp_data;
  logic [PORTS-1:0]         part_dev_bisnp_valid;
  logic [PORTS-1:0]         part_dev_bisnp_ready;
  logic [PORTS*BISNP_W-1:0] part_dev_bisnp_data;
  logic [PORTS-1:0]         part_dev_birsp_valid;
  logic [PORTS-1:0]         part_dev_birsp_ready;
  logic [PORTS*BIRSP_W-1:0] part_dev_birsp_data;
  logic [PORTS-1:0]         part_dev_flush_req;
  logic [PORTS-1:0]         part_dev_flush_ack;

  // coordinator interface
  logic [PORTS-1:0]         coord_gen;
  logic [PORTS-1:0]         coord_cmd_valid;
  logic [PORTS*COORD_W-1:0] coord_cmd_data;
  logic [PORTS-1:0]         coord_ack;
  logic [PORTS-1:0]         coord_drained;
  logic [PORTS-1:0]         coord_flushed;
  logic [PORTS-1:0]         coord_old_clear;
  logic [PORTS-1:0]         coord_open;

  // resets
  logic [PORTS:0]           core_reset_n;
  logic [PORTS-1:0]         core_ready_rst_n;
  logic                     ring_reset_n;
  logic                     core_reset_ring_n;
  logic [PORTS:0]           ring_reset_core_n;

  // register ring, node 0 then the partitions in order
  logic [PORTS:0]           ring_valid;
  logic [RING_W-1:0]        ring_data [PORTS+1];

  // node 0 register bus
  logic                     reg_valid;
  logic                     reg_write;
  logic [9:0]               reg_addr;
  logic [31:0]              reg_wdata;
  logic                     reg_done;
  logic [31:0]              reg_rdata;
  logic                     reg_error;

  logic [TOP_SCAN_CHAINS-1:0] scan_in_unused;

  rbe_reset_ctrl u_reset (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_async_n (core_rst_n),
    .ring_rst_async_n (ring_rst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_reset_n),
    .core_ready_rst_n (core_ready_rst_n),
    .ring_rst_core_n  (ring_reset_core_n),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n)
  );

  // port registers
  for (genvar p = 0; p < PORTS; p++) begin : g_port_regs
    rbe_skid_in #(.W(REQ_W)) u_host_req (
      .clk       (core_clk),
      .rst_n     (core_reset_n[p]),
      .ready_rst_n (core_ready_rst_n[p]),
      .in_valid  (host_req_valid[p]),
      .in_ready  (host_req_ready[p]),
      .in_data   (host_req_data[p*REQ_W +: REQ_W]),
      .out_valid (part_host_req_valid[p]),
      .out_ready (part_host_req_ready[p]),
      .out_data  (part_host_req_data[p*REQ_W +: REQ_W])
    );

    rbe_skid_out #(.W(RSP_W + 2)) u_host_rsp (
      .clk       (core_clk),
      .rst_n     (core_reset_n[p]),
      .in_valid  (part_host_rsp_valid[p]),
      .in_ready  (part_host_rsp_ready[p]),
      .in_data   ({part_host_rsp_local[p], part_host_rsp_drop[p], part_host_rsp_data[p*RSP_W +: RSP_W]}),
      .out_valid (host_rsp_valid[p]),
      .out_ready (host_rsp_ready[p]),
      .out_data  ({host_rsp_local[p], host_rsp_drop[p], host_rsp_data[p*RSP_W +: RSP_W]})
    );

    rbe_skid_out #(.W(BISNP_W)) u_host_bisnp (
      .clk       (core_clk),
      .rst_n     (core_reset_n[p]),
      .in_valid  (part_host_bisnp_valid[p]),
      .in_ready  (part_host_bisnp_ready[p]),
      .in_data   (part_host_bisnp_data[p*BISNP_W +: BISNP_W]),
      .out_valid (host_bisnp_valid[p]),
      .out_ready (host_bisnp_ready[p]),
      .out_data  (host_bisnp_data[p*BISNP_W +: BISNP_W])
    );

    rbe_skid_in #(.W(BIRSP_W)) u_host_birsp (
      .clk       (core_clk),
      .rst_n     (core_reset_n[p]),
      .ready_rst_n (core_ready_rst_n[p]),
      .in_valid  (host_birsp_valid[p]),
      .in_ready  (host_birsp_ready[p]),
      .in_data   (host_birsp_data[p*BIRSP_W +: BIRSP_W]),
      .out_valid (part_host_birsp_valid[p]),
      .out_ready (part_host_birsp_ready[p]),
      .out_data  (part_host_birsp_data[p*BIRSP_W +: BIRSP_W])
    );

    rbe_skid_out #(.W(REQ_W + 1)) u_dev_req (
      .clk       (core_clk),
      .rst_n     (core_reset_n[p]),
      .in_valid  (part_dev_req_valid[p]),
      .in_ready  (part_dev_req_ready[p]),
      .in_data   ({part_dev_req_drop[p], part_dev_req_data[p*REQ_W +: REQ_W]}),
      .out_valid (dev_req_valid[p]),
      .out_ready (dev_req_ready[p]),
      .out_data  ({dev_req_drop[p], dev_req_data[p*REQ_W +: REQ_W]})
    );

    rbe_skid_in #(.W(RSP_W)) u_dev_rsp (
      .clk       (core_clk),
      .rst_n     (core_reset_n[p]),
      .ready_rst_n (core_ready_rst_n[p]),
      .in_valid  (dev_rsp_valid[p]),
      .in_ready  (dev_rsp_ready[p]),
      .in_data   (dev_rsp_data[p*RSP_W +: RSP_W]),
      .out_valid (part_dev_rsp_valid[p]),
      .out_ready (part_dev_rsp_ready[p]),
      .out_data  (part_dev_rsp_data[p*RSP_W +: RSP_W])
    );

    rbe_skid_in #(.W(BISNP_W)) u_dev_bisnp (
      .clk       (core_clk),
      .rst_n     (core_reset_n[p]),
      .ready_rst_n (core_ready_rst_n[p]),
      .in_valid  (dev_bisnp_valid[p]),
      .in_ready  (dev_bisnp_ready[p]),
      .in_data   (dev_bisnp_data[p*BISNP_W +: BISNP_W]),
      .out_valid (part_dev_bisnp_valid[p]),
      .out_ready (part_dev_bisnp_ready[p]),
      .out_data  (part_dev_bisnp_data[p*BISNP_W +: BISNP_W])
    );

    rbe_skid_out #(.W(BIRSP_W)) u_dev_birsp (
      .clk       (core_clk),
      .rst_n     (core_reset_n[p]),
      .in_valid  (part_dev_birsp_valid[p]),
      .in_ready  (part_dev_birsp_ready[p]),
      .in_data   (part_dev_birsp_data[p*BIRSP_W +: BIRSP_W]),
      .out_valid (dev_birsp_valid[p]),
      .out_ready (dev_birsp_ready[p]),
      .out_data  (dev_birsp_data[p*BIRSP_W +: BIRSP_W])
    );
  end

  // flush handshake, one register each way
  always_ff @(posedge core_clk) begin
    dev_flush_req      <= part_dev_flush_req;
    part_dev_flush_ack <= dev_flush_ack;
  end

  rbe_ring_node u_ring (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_reset_n),
    .core_rst_ring_n (core_reset_ring_n),
    .core_rst_n      (core_reset_n[PORTS]),
    .ring_rst_core_n (ring_reset_core_n[PORTS]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  rbe_coordinator u_coord (
    .clk             (core_clk),
    .rst_n           (core_reset_n[PORTS]),
    .ring_rst_n      (ring_reset_core_n[PORTS]),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .coord_gen       (coord_gen),
    .coord_cmd_valid (coord_cmd_valid),
    .coord_cmd_data  (coord_cmd_data),
    .coord_ack       (coord_ack),
    .coord_drained   (coord_drained),
    .coord_flushed   (coord_flushed),
    .coord_old_clear (coord_old_clear),
    .coord_open      (coord_open)
  );

  rbe_port u_port0 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[0]),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n),
    .ring_rst_core_n  (ring_reset_core_n[0]),
    .host_req_valid   (part_host_req_valid[0]),
    .host_req_ready   (part_host_req_ready[0]),
    .host_req_data    (part_host_req_data[0*REQ_W +: REQ_W]),
    .host_rsp_valid   (part_host_rsp_valid[0]),
    .host_rsp_ready   (part_host_rsp_ready[0]),
    .host_rsp_data    (part_host_rsp_data[0*RSP_W +: RSP_W]),
    .host_rsp_local   (part_host_rsp_local[0]),
    .host_rsp_drop    (part_host_rsp_drop[0]),
    .host_bisnp_valid (part_host_bisnp_valid[0]),
    .host_bisnp_ready (part_host_bisnp_ready[0]),
    .host_bisnp_data  (part_host_bisnp_data[0*BISNP_W +: BISNP_W]),
    .host_birsp_valid (part_host_birsp_valid[0]),
    .host_birsp_ready (part_host_birsp_ready[0]),
    .host_birsp_data  (part_host_birsp_data[0*BIRSP_W +: BIRSP_W]),
    .dev_req_valid    (part_dev_req_valid[0]),
    .dev_req_ready    (part_dev_req_ready[0]),
    .dev_req_data     (part_dev_req_data[0*REQ_W +: REQ_W]),
    .dev_req_drop     (part_dev_req_drop[0]),
    .dev_rsp_valid    (part_dev_rsp_valid[0]),
    .dev_rsp_ready    (part_dev_rsp_ready[0]),
    .dev_rsp_data     (part_dev_rsp_data[0*RSP_W +: RSP_W]),
    .dev_bisnp_valid  (part_dev_bisnp_valid[0]),
    .dev_bisnp_ready  (part_dev_bisnp_ready[0]),
    .dev_bisnp_data   (part_dev_bisnp_data[0*BISNP_W +: BISNP_W]),
    .dev_birsp_valid  (part_dev_birsp_valid[0]),
    .dev_birsp_ready  (part_dev_birsp_ready[0]),
    .dev_birsp_data   (part_dev_birsp_data[0*BIRSP_W +: BIRSP_W]),
    .dev_flush_req    (part_dev_flush_req[0]),
    .dev_flush_ack    (part_dev_flush_ack[0]),
    .coord_gen        (coord_gen[0]),
    .coord_cmd_valid  (coord_cmd_valid[0]),
    .coord_cmd_data   (coord_cmd_data[0*COORD_W +: COORD_W]),
    .coord_ack        (coord_ack[0]),
    .coord_drained    (coord_drained[0]),
    .coord_flushed    (coord_flushed[0]),
    .coord_old_clear  (coord_old_clear[0]),
    .coord_open       (coord_open[0]),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_data     (ring_data[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_data    (ring_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  rbe_port u_port1 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[1]),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n),
    .ring_rst_core_n  (ring_reset_core_n[1]),
    .host_req_valid   (part_host_req_valid[1]),
    .host_req_ready   (part_host_req_ready[1]),
    .host_req_data    (part_host_req_data[1*REQ_W +: REQ_W]),
    .host_rsp_valid   (part_host_rsp_valid[1]),
    .host_rsp_ready   (part_host_rsp_ready[1]),
    .host_rsp_data    (part_host_rsp_data[1*RSP_W +: RSP_W]),
    .host_rsp_local   (part_host_rsp_local[1]),
    .host_rsp_drop    (part_host_rsp_drop[1]),
    .host_bisnp_valid (part_host_bisnp_valid[1]),
    .host_bisnp_ready (part_host_bisnp_ready[1]),
    .host_bisnp_data  (part_host_bisnp_data[1*BISNP_W +: BISNP_W]),
    .host_birsp_valid (part_host_birsp_valid[1]),
    .host_birsp_ready (part_host_birsp_ready[1]),
    .host_birsp_data  (part_host_birsp_data[1*BIRSP_W +: BIRSP_W]),
    .dev_req_valid    (part_dev_req_valid[1]),
    .dev_req_ready    (part_dev_req_ready[1]),
    .dev_req_data     (part_dev_req_data[1*REQ_W +: REQ_W]),
    .dev_req_drop     (part_dev_req_drop[1]),
    .dev_rsp_valid    (part_dev_rsp_valid[1]),
    .dev_rsp_ready    (part_dev_rsp_ready[1]),
    .dev_rsp_data     (part_dev_rsp_data[1*RSP_W +: RSP_W]),
    .dev_bisnp_valid  (part_dev_bisnp_valid[1]),
    .dev_bisnp_ready  (part_dev_bisnp_ready[1]),
    .dev_bisnp_data   (part_dev_bisnp_data[1*BISNP_W +: BISNP_W]),
    .dev_birsp_valid  (part_dev_birsp_valid[1]),
    .dev_birsp_ready  (part_dev_birsp_ready[1]),
    .dev_birsp_data   (part_dev_birsp_data[1*BIRSP_W +: BIRSP_W]),
    .dev_flush_req    (part_dev_flush_req[1]),
    .dev_flush_ack    (part_dev_flush_ack[1]),
    .coord_gen        (coord_gen[1]),
    .coord_cmd_valid  (coord_cmd_valid[1]),
    .coord_cmd_data   (coord_cmd_data[1*COORD_W +: COORD_W]),
    .coord_ack        (coord_ack[1]),
    .coord_drained    (coord_drained[1]),
    .coord_flushed    (coord_flushed[1]),
    .coord_old_clear  (coord_old_clear[1]),
    .coord_open       (coord_open[1]),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_data    (ring_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  rbe_port u_port2 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[2]),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n),
    .ring_rst_core_n  (ring_reset_core_n[2]),
    .host_req_valid   (part_host_req_valid[2]),
    .host_req_ready   (part_host_req_ready[2]),
    .host_req_data    (part_host_req_data[2*REQ_W +: REQ_W]),
    .host_rsp_valid   (part_host_rsp_valid[2]),
    .host_rsp_ready   (part_host_rsp_ready[2]),
    .host_rsp_data    (part_host_rsp_data[2*RSP_W +: RSP_W]),
    .host_rsp_local   (part_host_rsp_local[2]),
    .host_rsp_drop    (part_host_rsp_drop[2]),
    .host_bisnp_valid (part_host_bisnp_valid[2]),
    .host_bisnp_ready (part_host_bisnp_ready[2]),
    .host_bisnp_data  (part_host_bisnp_data[2*BISNP_W +: BISNP_W]),
    .host_birsp_valid (part_host_birsp_valid[2]),
    .host_birsp_ready (part_host_birsp_ready[2]),
    .host_birsp_data  (part_host_birsp_data[2*BIRSP_W +: BIRSP_W]),
    .dev_req_valid    (part_dev_req_valid[2]),
    .dev_req_ready    (part_dev_req_ready[2]),
    .dev_req_data     (part_dev_req_data[2*REQ_W +: REQ_W]),
    .dev_req_drop     (part_dev_req_drop[2]),
    .dev_rsp_valid    (part_dev_rsp_valid[2]),
    .dev_rsp_ready    (part_dev_rsp_ready[2]),
    .dev_rsp_data     (part_dev_rsp_data[2*RSP_W +: RSP_W]),
    .dev_bisnp_valid  (part_dev_bisnp_valid[2]),
    .dev_bisnp_ready  (part_dev_bisnp_ready[2]),
    .dev_bisnp_data   (part_dev_bisnp_data[2*BISNP_W +: BISNP_W]),
    .dev_birsp_valid  (part_dev_birsp_valid[2]),
    .dev_birsp_ready  (part_dev_birsp_ready[2]),
    .dev_birsp_data   (part_dev_birsp_data[2*BIRSP_W +: BIRSP_W]),
    .dev_flush_req    (part_dev_flush_req[2]),
    .dev_flush_ack    (part_dev_flush_ack[2]),
    .coord_gen        (coord_gen[2]),
    .coord_cmd_valid  (coord_cmd_valid[2]),
    .coord_cmd_data   (coord_cmd_data[2*COORD_W +: COORD_W]),
    .coord_ack        (coord_ack[2]),
    .coord_drained    (coord_drained[2]),
    .coord_flushed    (coord_flushed[2]),
    .coord_old_clear  (coord_old_clear[2]),
    .coord_open       (coord_open[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_data    (ring_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  rbe_port u_port3 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[3]),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n),
    .ring_rst_core_n  (ring_reset_core_n[3]),
    .host_req_valid   (part_host_req_valid[3]),
    .host_req_ready   (part_host_req_ready[3]),
    .host_req_data    (part_host_req_data[3*REQ_W +: REQ_W]),
    .host_rsp_valid   (part_host_rsp_valid[3]),
    .host_rsp_ready   (part_host_rsp_ready[3]),
    .host_rsp_data    (part_host_rsp_data[3*RSP_W +: RSP_W]),
    .host_rsp_local   (part_host_rsp_local[3]),
    .host_rsp_drop    (part_host_rsp_drop[3]),
    .host_bisnp_valid (part_host_bisnp_valid[3]),
    .host_bisnp_ready (part_host_bisnp_ready[3]),
    .host_bisnp_data  (part_host_bisnp_data[3*BISNP_W +: BISNP_W]),
    .host_birsp_valid (part_host_birsp_valid[3]),
    .host_birsp_ready (part_host_birsp_ready[3]),
    .host_birsp_data  (part_host_birsp_data[3*BIRSP_W +: BIRSP_W]),
    .dev_req_valid    (part_dev_req_valid[3]),
    .dev_req_ready    (part_dev_req_ready[3]),
    .dev_req_data     (part_dev_req_data[3*REQ_W +: REQ_W]),
    .dev_req_drop     (part_dev_req_drop[3]),
    .dev_rsp_valid    (part_dev_rsp_valid[3]),
    .dev_rsp_ready    (part_dev_rsp_ready[3]),
    .dev_rsp_data     (part_dev_rsp_data[3*RSP_W +: RSP_W]),
    .dev_bisnp_valid  (part_dev_bisnp_valid[3]),
    .dev_bisnp_ready  (part_dev_bisnp_ready[3]),
    .dev_bisnp_data   (part_dev_bisnp_data[3*BISNP_W +: BISNP_W]),
    .dev_birsp_valid  (part_dev_birsp_valid[3]),
    .dev_birsp_ready  (part_dev_birsp_ready[3]),
    .dev_birsp_data   (part_dev_birsp_data[3*BIRSP_W +: BIRSP_W]),
    .dev_flush_req    (part_dev_flush_req[3]),
    .dev_flush_ack    (part_dev_flush_ack[3]),
    .coord_gen        (coord_gen[3]),
    .coord_cmd_valid  (coord_cmd_valid[3]),
    .coord_cmd_data   (coord_cmd_data[3*COORD_W +: COORD_W]),
    .coord_ack        (coord_ack[3]),
    .coord_drained    (coord_drained[3]),
    .coord_flushed    (coord_flushed[3]),
    .coord_old_clear  (coord_old_clear[3]),
    .coord_open       (coord_open[3]),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_data    (ring_data[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  rbe_port u_port4 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[4]),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n),
    .ring_rst_core_n  (ring_reset_core_n[4]),
    .host_req_valid   (part_host_req_valid[4]),
    .host_req_ready   (part_host_req_ready[4]),
    .host_req_data    (part_host_req_data[4*REQ_W +: REQ_W]),
    .host_rsp_valid   (part_host_rsp_valid[4]),
    .host_rsp_ready   (part_host_rsp_ready[4]),
    .host_rsp_data    (part_host_rsp_data[4*RSP_W +: RSP_W]),
    .host_rsp_local   (part_host_rsp_local[4]),
    .host_rsp_drop    (part_host_rsp_drop[4]),
    .host_bisnp_valid (part_host_bisnp_valid[4]),
    .host_bisnp_ready (part_host_bisnp_ready[4]),
    .host_bisnp_data  (part_host_bisnp_data[4*BISNP_W +: BISNP_W]),
    .host_birsp_valid (part_host_birsp_valid[4]),
    .host_birsp_ready (part_host_birsp_ready[4]),
    .host_birsp_data  (part_host_birsp_data[4*BIRSP_W +: BIRSP_W]),
    .dev_req_valid    (part_dev_req_valid[4]),
    .dev_req_ready    (part_dev_req_ready[4]),
    .dev_req_data     (part_dev_req_data[4*REQ_W +: REQ_W]),
    .dev_req_drop     (part_dev_req_drop[4]),
    .dev_rsp_valid    (part_dev_rsp_valid[4]),
    .dev_rsp_ready    (part_dev_rsp_ready[4]),
    .dev_rsp_data     (part_dev_rsp_data[4*RSP_W +: RSP_W]),
    .dev_bisnp_valid  (part_dev_bisnp_valid[4]),
    .dev_bisnp_ready  (part_dev_bisnp_ready[4]),
    .dev_bisnp_data   (part_dev_bisnp_data[4*BISNP_W +: BISNP_W]),
    .dev_birsp_valid  (part_dev_birsp_valid[4]),
    .dev_birsp_ready  (part_dev_birsp_ready[4]),
    .dev_birsp_data   (part_dev_birsp_data[4*BIRSP_W +: BIRSP_W]),
    .dev_flush_req    (part_dev_flush_req[4]),
    .dev_flush_ack    (part_dev_flush_ack[4]),
    .coord_gen        (coord_gen[4]),
    .coord_cmd_valid  (coord_cmd_valid[4]),
    .coord_cmd_data   (coord_cmd_data[4*COORD_W +: COORD_W]),
    .coord_ack        (coord_ack[4]),
    .coord_drained    (coord_drained[4]),
    .coord_flushed    (coord_flushed[4]),
    .coord_old_clear  (coord_old_clear[4]),
    .coord_open       (coord_open[4]),
    .ring_in_valid    (ring_valid[4]),
    .ring_in_data     (ring_data[4]),
    .ring_out_valid   (ring_valid[5]),
    .ring_out_data    (ring_data[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  rbe_port u_port5 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[5]),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n),
    .ring_rst_core_n  (ring_reset_core_n[5]),
    .host_req_valid   (part_host_req_valid[5]),
    .host_req_ready   (part_host_req_ready[5]),
    .host_req_data    (part_host_req_data[5*REQ_W +: REQ_W]),
    .host_rsp_valid   (part_host_rsp_valid[5]),
    .host_rsp_ready   (part_host_rsp_ready[5]),
    .host_rsp_data    (part_host_rsp_data[5*RSP_W +: RSP_W]),
    .host_rsp_local   (part_host_rsp_local[5]),
    .host_rsp_drop    (part_host_rsp_drop[5]),
    .host_bisnp_valid (part_host_bisnp_valid[5]),
    .host_bisnp_ready (part_host_bisnp_ready[5]),
    .host_bisnp_data  (part_host_bisnp_data[5*BISNP_W +: BISNP_W]),
    .host_birsp_valid (part_host_birsp_valid[5]),
    .host_birsp_ready (part_host_birsp_ready[5]),
    .host_birsp_data  (part_host_birsp_data[5*BIRSP_W +: BIRSP_W]),
    .dev_req_valid    (part_dev_req_valid[5]),
    .dev_req_ready    (part_dev_req_ready[5]),
    .dev_req_data     (part_dev_req_data[5*REQ_W +: REQ_W]),
    .dev_req_drop     (part_dev_req_drop[5]),
    .dev_rsp_valid    (part_dev_rsp_valid[5]),
    .dev_rsp_ready    (part_dev_rsp_ready[5]),
    .dev_rsp_data     (part_dev_rsp_data[5*RSP_W +: RSP_W]),
    .dev_bisnp_valid  (part_dev_bisnp_valid[5]),
    .dev_bisnp_ready  (part_dev_bisnp_ready[5]),
    .dev_bisnp_data   (part_dev_bisnp_data[5*BISNP_W +: BISNP_W]),
    .dev_birsp_valid  (part_dev_birsp_valid[5]),
    .dev_birsp_ready  (part_dev_birsp_ready[5]),
    .dev_birsp_data   (part_dev_birsp_data[5*BIRSP_W +: BIRSP_W]),
    .dev_flush_req    (part_dev_flush_req[5]),
    .dev_flush_ack    (part_dev_flush_ack[5]),
    .coord_gen        (coord_gen[5]),
    .coord_cmd_valid  (coord_cmd_valid[5]),
    .coord_cmd_data   (coord_cmd_data[5*COORD_W +: COORD_W]),
    .coord_ack        (coord_ack[5]),
    .coord_drained    (coord_drained[5]),
    .coord_flushed    (coord_flushed[5]),
    .coord_old_clear  (coord_old_clear[5]),
    .coord_open       (coord_open[5]),
    .ring_in_valid    (ring_valid[5]),
    .ring_in_data     (ring_data[5]),
    .ring_out_valid   (ring_valid[6]),
    .ring_out_data    (ring_data[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  rbe_port u_port6 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[6]),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n),
    .ring_rst_core_n  (ring_reset_core_n[6]),
    .host_req_valid   (part_host_req_valid[6]),
    .host_req_ready   (part_host_req_ready[6]),
    .host_req_data    (part_host_req_data[6*REQ_W +: REQ_W]),
    .host_rsp_valid   (part_host_rsp_valid[6]),
    .host_rsp_ready   (part_host_rsp_ready[6]),
    .host_rsp_data    (part_host_rsp_data[6*RSP_W +: RSP_W]),
    .host_rsp_local   (part_host_rsp_local[6]),
    .host_rsp_drop    (part_host_rsp_drop[6]),
    .host_bisnp_valid (part_host_bisnp_valid[6]),
    .host_bisnp_ready (part_host_bisnp_ready[6]),
    .host_bisnp_data  (part_host_bisnp_data[6*BISNP_W +: BISNP_W]),
    .host_birsp_valid (part_host_birsp_valid[6]),
    .host_birsp_ready (part_host_birsp_ready[6]),
    .host_birsp_data  (part_host_birsp_data[6*BIRSP_W +: BIRSP_W]),
    .dev_req_valid    (part_dev_req_valid[6]),
    .dev_req_ready    (part_dev_req_ready[6]),
    .dev_req_data     (part_dev_req_data[6*REQ_W +: REQ_W]),
    .dev_req_drop     (part_dev_req_drop[6]),
    .dev_rsp_valid    (part_dev_rsp_valid[6]),
    .dev_rsp_ready    (part_dev_rsp_ready[6]),
    .dev_rsp_data     (part_dev_rsp_data[6*RSP_W +: RSP_W]),
    .dev_bisnp_valid  (part_dev_bisnp_valid[6]),
    .dev_bisnp_ready  (part_dev_bisnp_ready[6]),
    .dev_bisnp_data   (part_dev_bisnp_data[6*BISNP_W +: BISNP_W]),
    .dev_birsp_valid  (part_dev_birsp_valid[6]),
    .dev_birsp_ready  (part_dev_birsp_ready[6]),
    .dev_birsp_data   (part_dev_birsp_data[6*BIRSP_W +: BIRSP_W]),
    .dev_flush_req    (part_dev_flush_req[6]),
    .dev_flush_ack    (part_dev_flush_ack[6]),
    .coord_gen        (coord_gen[6]),
    .coord_cmd_valid  (coord_cmd_valid[6]),
    .coord_cmd_data   (coord_cmd_data[6*COORD_W +: COORD_W]),
    .coord_ack        (coord_ack[6]),
    .coord_drained    (coord_drained[6]),
    .coord_flushed    (coord_flushed[6]),
    .coord_old_clear  (coord_old_clear[6]),
    .coord_open       (coord_open[6]),
    .ring_in_valid    (ring_valid[6]),
    .ring_in_data     (ring_data[6]),
    .ring_out_valid   (ring_valid[7]),
    .ring_out_data    (ring_data[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  rbe_port u_port7 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[7]),
    .ring_rst_n       (ring_reset_n),
    .core_rst_ring_n  (core_reset_ring_n),
    .ring_rst_core_n  (ring_reset_core_n[7]),
    .host_req_valid   (part_host_req_valid[7]),
    .host_req_ready   (part_host_req_ready[7]),
    .host_req_data    (part_host_req_data[7*REQ_W +: REQ_W]),
    .host_rsp_valid   (part_host_rsp_valid[7]),
    .host_rsp_ready   (part_host_rsp_ready[7]),
    .host_rsp_data    (part_host_rsp_data[7*RSP_W +: RSP_W]),
    .host_rsp_local   (part_host_rsp_local[7]),
    .host_rsp_drop    (part_host_rsp_drop[7]),
    .host_bisnp_valid (part_host_bisnp_valid[7]),
    .host_bisnp_ready (part_host_bisnp_ready[7]),
    .host_bisnp_data  (part_host_bisnp_data[7*BISNP_W +: BISNP_W]),
    .host_birsp_valid (part_host_birsp_valid[7]),
    .host_birsp_ready (part_host_birsp_ready[7]),
    .host_birsp_data  (part_host_birsp_data[7*BIRSP_W +: BIRSP_W]),
    .dev_req_valid    (part_dev_req_valid[7]),
    .dev_req_ready    (part_dev_req_ready[7]),
    .dev_req_data     (part_dev_req_data[7*REQ_W +: REQ_W]),
    .dev_req_drop     (part_dev_req_drop[7]),
    .dev_rsp_valid    (part_dev_rsp_valid[7]),
    .dev_rsp_ready    (part_dev_rsp_ready[7]),
    .dev_rsp_data     (part_dev_rsp_data[7*RSP_W +: RSP_W]),
    .dev_bisnp_valid  (part_dev_bisnp_valid[7]),
    .dev_bisnp_ready  (part_dev_bisnp_ready[7]),
    .dev_bisnp_data   (part_dev_bisnp_data[7*BISNP_W +: BISNP_W]),
    .dev_birsp_valid  (part_dev_birsp_valid[7]),
    .dev_birsp_ready  (part_dev_birsp_ready[7]),
    .dev_birsp_data   (part_dev_birsp_data[7*BIRSP_W +: BIRSP_W]),
    .dev_flush_req    (part_dev_flush_req[7]),
    .dev_flush_ack    (part_dev_flush_ack[7]),
    .coord_gen        (coord_gen[7]),
    .coord_cmd_valid  (coord_cmd_valid[7]),
    .coord_cmd_data   (coord_cmd_data[7*COORD_W +: COORD_W]),
    .coord_ack        (coord_ack[7]),
    .coord_drained    (coord_drained[7]),
    .coord_flushed    (coord_flushed[7]),
    .coord_old_clear  (coord_old_clear[7]),
    .coord_open       (coord_open[7]),
    .ring_in_valid    (ring_valid[7]),
    .ring_in_data     (ring_data[7]),
    .ring_out_valid   (ring_valid[8]),
    .ring_out_data    (ring_data[8]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  // the return runs the length of the column, so it is registered at the pin
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_valid[PORTS];
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[PORTS];
  end

  // the top's own chains are stitched by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
  assign scan_in_unused = scan_in[TOP_SCAN_CHAINS-1:0];

endmodule
