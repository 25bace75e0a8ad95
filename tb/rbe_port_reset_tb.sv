module rbe_port_reset_tb;
  import rbe_pkg::*;

  localparam int RESETS = 3;
  localparam int HELD_CYCLES = 60;

  string  test;
  real    period_ns;
  real    ring_ns;
  int     errors;
  longint now;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic core_rst_ring_n;
  logic ring_rst_core_n;

  logic               host_req_valid;
  logic               host_req_ready;
  req_hdr_t           host_req_data;
  logic               host_rsp_valid;
  logic [RSP_W-1:0]   host_rsp_data;
  logic               host_rsp_local;
  logic               host_rsp_drop;
  logic               host_bisnp_valid;
  logic [BISNP_W-1:0] host_bisnp_data;
  logic               host_birsp_valid;
  logic               host_birsp_ready;
  birsp_hdr_t         host_birsp_data;
  logic               dev_req_valid;
  logic [REQ_W-1:0]   dev_req_data;
  logic               dev_req_drop;
  logic               dev_rsp_valid;
  logic               dev_rsp_ready;
  rsp_hdr_t           dev_rsp_data;
  logic               dev_bisnp_valid;
  logic               dev_bisnp_ready;
  bisnp_hdr_t         dev_bisnp_data;
  logic               dev_birsp_valid;
  logic [BIRSP_W-1:0] dev_birsp_data;
  logic               dev_flush_req;
  logic               dev_flush_ack;
  logic               coord_ack;
  logic               coord_drained;
  logic               coord_flushed;
  logic               coord_old_clear;
  logic               coord_open;
  logic               ring_in_valid;
  ring_frame_t        ring_in_frame;
  logic               ring_out_valid;
  ring_frame_t        ring_out_frame;
  logic [PORT_SCAN_CHAINS-1:0] scan_out;

  rbe_port dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .core_rst_ring_n  (core_rst_ring_n),
    .ring_rst_core_n  (ring_rst_core_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (1'b1),
    .host_rsp_data    (host_rsp_data),
    .host_rsp_local   (host_rsp_local),
    .host_rsp_drop    (host_rsp_drop),
    .host_bisnp_valid (host_bisnp_valid),
    .host_bisnp_ready (1'b1),
    .host_bisnp_data  (host_bisnp_data),
    .host_birsp_valid (host_birsp_valid),
    .host_birsp_ready (host_birsp_ready),
    .host_birsp_data  (host_birsp_data),
    .dev_req_valid    (dev_req_valid),
    .dev_req_ready    (1'b1),
    .dev_req_data     (dev_req_data),
    .dev_req_drop     (dev_req_drop),
    .dev_rsp_valid    (dev_rsp_valid),
    .dev_rsp_ready    (dev_rsp_ready),
    .dev_rsp_data     (dev_rsp_data),
    .dev_bisnp_valid  (dev_bisnp_valid),
    .dev_bisnp_ready  (dev_bisnp_ready),
    .dev_bisnp_data   (dev_bisnp_data),
    .dev_birsp_valid  (dev_birsp_valid),
    .dev_birsp_ready  (1'b1),
    .dev_birsp_data   (dev_birsp_data),
    .dev_flush_req    (dev_flush_req),
    .dev_flush_ack    (dev_flush_ack),
    .coord_gen        (1'b0),
    .coord_cmd_valid  (1'b0),
    .coord_cmd_data   ('0),
    .coord_ack        (coord_ack),
    .coord_drained    (coord_drained),
    .coord_flushed    (coord_flushed),
    .coord_old_clear  (coord_old_clear),
    .coord_open       (coord_open),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_frame),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_frame),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", now, msg);
  endfunction

  task automatic finish_bench();
    $display("run %s: %0d core cycles, %0.1f ns simulated", test, now, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // clocks

  initial begin
    real half;
    core_clk = 1'b0;
    #0.01;
    half = period_ns / 2.0;
    forever begin
      #(half) core_clk = 1'b1;
      #(period_ns - half) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.01;
    forever begin
      #(ring_ns / 2.0) ring_clk = 1'b1;
      #(ring_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // Input readies against the registered reset, which is the pin one edge late. The first two
  // edges are not judged, as the readies hold their power-up state until the reset reaches them.
  bit pin_sampled;
  bit closed;
  int first_edge_ready;
  int checked_edges;

  always @(posedge core_clk) begin
    now++;
    if (pin_sampled && !core_rst_n)
      first_edge_ready += int'(host_req_ready) + int'(host_birsp_ready) + int'(dev_rsp_ready)
                          + int'(dev_bisnp_ready);
    if (now > 2 && (!pin_sampled || closed)) begin
      checked_edges++;
      if (host_req_ready || host_birsp_ready || dev_rsp_ready || dev_bisnp_ready)
        fail($sformatf("input ready with the registered reset low or the port closed (req %0b birsp %0b rsp %0b bisnp %0b)",
                       host_req_ready, host_birsp_ready, dev_rsp_ready, dev_bisnp_ready));
    end
    pin_sampled = core_rst_n;
  end

  // data-path flush handshake
  always @(posedge core_clk) begin
    if (dev_flush_req && !dev_flush_ack)
      dev_flush_ack <= 1'b1;
    else if (!dev_flush_req && dev_flush_ack)
      dev_flush_ack <= 1'b0;
  end

  // register ring, one frame at a time
  task automatic ring_access(bit write, logic [9:0] addr, logic [31:0] data, output ring_frame_t got);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_frame = '{write: write, node: 4'd0, addr: addr, data: data, status: RING_PENDING};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    got = ring_out_frame;
    if (waited >= 100)
      fail($sformatf("ring frame to address %h never came back", addr));
  endtask

  // enable, then PORT_STATUS until open
  task automatic open_port();
    ring_frame_t got;
    int tries;
    tries = 0;
    do begin
      ring_access(1'b1, 10'h000, 32'h1, got);
      tries++;
    end while (got.status != RING_DONE && tries < 20);
    tries = 0;
    do begin
      ring_access(1'b0, 10'h001, 32'h0, got);
      tries++;
    end while (!(got.status == RING_DONE && got.data[0]) && tries < 40);
    if (got.status != RING_DONE || !got.data[0])
      fail($sformatf("port did not open (status %0d, PORT_STATUS %h)", got.status, got.data));
  endtask

  task automatic cycles(int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  // Every input channel offers a header that the closed tables complete at once: a MemInv
  // to an invalid window, a stale NDR, a snoop to a slice without an owner and a stale BIRsp.
  task automatic offer_traffic();
    host_req_data = '0;
    host_req_data.opcode = OP_MEM_INV;
    host_req_data.address = 46'h0001_2345_6789;
    dev_rsp_data = '0;
    dev_rsp_data.tag = 16'hFFFF;
    dev_bisnp_data = '0;
    dev_bisnp_data.address = {17'h0, 7'd31, 22'h2A_AAAA};
    host_birsp_data = '0;
    host_birsp_data.bi_tag = 12'hFFF;
    @(posedge core_clk);
    #(period_ns / 4.0);
    host_req_valid = 1'b1;
    dev_rsp_valid = 1'b1;
    dev_bisnp_valid = 1'b1;
    host_birsp_valid = 1'b1;
  endtask

  // core_rst_n changes a quarter cycle after an edge, as the top's last pipeline stage drives it
  task automatic core_reset();
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    first_edge_ready = 0;
    @(posedge ring_clk);
    #(ring_ns / 4.0);
    core_rst_ring_n = 1'b0;
    cycles(2);
    closed = 1;
    cycles(HELD_CYCLES);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(ring_ns / 4.0);
    core_rst_ring_n = 1'b1;
    if (first_edge_ready == 0)
      fail("no input ready high on the first edge of the reset, so the later edges tell nothing");
    $display("core reset: %0d input readies high on the edge that samples core_rst_n low", first_edge_ready);
  endtask

  // watchdog
  initial begin
    #1;
    while (now < 40000)
      cycles(1000);
    fail("watchdog: run still busy after 40000 core cycles");
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "reset_readies";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    ring_ns = 10.0;
    errors = 0;
    now = 0;
    pin_sampled = 0;
    closed = 1;
    checked_edges = 0;
    first_edge_ready = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_ring_n = 1'b0;
    ring_rst_core_n = 1'b0;
    host_req_valid = 1'b0;
    dev_rsp_valid = 1'b0;
    dev_bisnp_valid = 1'b0;
    host_birsp_valid = 1'b0;
    host_req_data = '0;
    dev_rsp_data = '0;
    dev_bisnp_data = '0;
    host_birsp_data = '0;
    dev_flush_ack = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_frame = '0;

    // power-on reset of both domains
    cycles(100);
    @(posedge ring_clk);
    #(ring_ns / 4.0);
    ring_rst_n = 1'b1;
    core_rst_ring_n = 1'b1;
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    ring_rst_core_n = 1'b1;

    for (int i = 0; i < RESETS; i++) begin
      cycles(300);
      closed = 0;
      open_port();
      offer_traffic();
      cycles(40 + 7 * i);
      core_reset();
      host_req_valid = 1'b0;
      dev_rsp_valid = 1'b0;
      dev_bisnp_valid = 1'b0;
      host_birsp_valid = 1'b0;
    end
    cycles(300);
    $display("readies checked low on %0d edges", checked_edges);
    finish_bench();
  end

endmodule
