module rbe_tb;
  import rbe_pkg::*;
  import rbe_model::*;
  import rbe_bench_pkg::*;

  // core cycles from a reset pin edge until every port register follows it
  localparam int RESET_LAG = 12;
  localparam int QUIET_CYCLES = 120;
  // the ring domain acts from this ring_clk edge after ring_rst_n rises
  localparam int RING_RESET_EDGES = 6;

  // CXL 3.0 encodings written out, so that a wrong rbe_pkg constant cannot hide in both the design and the model
  localparam logic [3:0] CXL_REQ_MEM_WR_FWD  = 4'd4;
  localparam logic [3:0] CXL_REQ_RESERVED    = 4'd5;
  localparam logic [3:0] CXL_RWD_BI_CONFLICT = 4'd4;
  localparam logic [2:0] CXL_NDR_CMP         = 3'd0;
  localparam logic [2:0] CXL_NDR_BI_CONFLICT_ACK = 3'd4;

  // DPA offset of every move in the slice walk of +test=batch
  localparam logic [16:0] WALK_OFFSET = 17'h0_3A5C;

  // every bit of the slice number is 0 on some ports and 1 on others
  localparam logic [6:0] MOVING_SLICE [PORTS] = '{7'd1, 7'd6, 7'd19, 7'd25, 7'd10, 7'd12, 7'd21, 7'd30};
  localparam logic [6:0] OTHER_SLICE [PORTS]  = '{7'd20, 7'd9, 7'd30, 7'd2, 7'd17, 7'd8, 7'd14, 7'd5};

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // run control
  string  test;
  real    period_ns;
  real    ring_ns;
  int     seed;
  int     errors;
  int     shown;
  longint now;
  longint last_activity;

  // clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // ports
  logic [PORTS-1:0]           host_req_valid;
  logic [PORTS-1:0]           host_req_ready;
  logic [PORTS*REQ_W-1:0]     host_req_data;
  logic [PORTS-1:0]           host_rsp_valid;
  logic [PORTS-1:0]           host_rsp_ready;
  logic [PORTS*RSP_W-1:0]     host_rsp_data;
  logic [PORTS-1:0]           host_rsp_local;
  logic [PORTS-1:0]           host_rsp_drop;
  logic [PORTS-1:0]           host_bisnp_valid;
  logic [PORTS-1:0]           host_bisnp_ready;
  logic [PORTS*BISNP_W-1:0]   host_bisnp_data;
  logic [PORTS-1:0]           host_birsp_valid;
  logic [PORTS-1:0]           host_birsp_ready;
  logic [PORTS*BIRSP_W-1:0]   host_birsp_data;
  logic [PORTS-1:0]           dev_req_valid;
  logic [PORTS-1:0]           dev_req_ready;
  logic [PORTS*REQ_W-1:0]     dev_req_data;
  logic [PORTS-1:0]           dev_req_drop;
  logic [PORTS-1:0]           dev_rsp_valid;
  logic [PORTS-1:0]           dev_rsp_ready;
  logic [PORTS*RSP_W-1:0]     dev_rsp_data;
  logic [PORTS-1:0]           dev_bisnp_valid;
  logic [PORTS-1:0]           dev_bisnp_ready;
  logic [PORTS*BISNP_W-1:0]   dev_bisnp_data;
  logic [PORTS-1:0]           dev_birsp_valid;
  logic [PORTS-1:0]           dev_birsp_ready;
  logic [PORTS*BIRSP_W-1:0]   dev_birsp_data;
  logic [PORTS-1:0]           dev_flush_req;
  logic [PORTS-1:0]           dev_flush_ack;
  logic                       ring_in_valid;
  ring_frame_t                ring_in_frame;
  logic                       ring_out_valid;
  logic [RING_W-1:0]          ring_out_data;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  // header of each port's input channels
  req_hdr_t   hreq_hdr [PORTS];
  rsp_hdr_t   drsp_hdr [PORTS];
  bisnp_hdr_t dbisnp_hdr [PORTS];
  birsp_hdr_t hbirsp_hdr [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      host_req_data[p*REQ_W +: REQ_W] = hreq_hdr[p];
      dev_rsp_data[p*RSP_W +: RSP_W] = drsp_hdr[p];
      dev_bisnp_data[p*BISNP_W +: BISNP_W] = dbisnp_hdr[p];
      host_birsp_data[p*BIRSP_W +: BIRSP_W] = hbirsp_hdr[p];
    end
  end

  rbe_top dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_data    (host_rsp_data),
    .host_rsp_local   (host_rsp_local),
    .host_rsp_drop    (host_rsp_drop),
    .host_bisnp_valid (host_bisnp_valid),
    .host_bisnp_ready (host_bisnp_ready),
    .host_bisnp_data  (host_bisnp_data),
    .host_birsp_valid (host_birsp_valid),
    .host_birsp_ready (host_birsp_ready),
    .host_birsp_data  (host_birsp_data),
    .dev_req_valid    (dev_req_valid),
    .dev_req_ready    (dev_req_ready),
    .dev_req_data     (dev_req_data),
    .dev_req_drop     (dev_req_drop),
    .dev_rsp_valid    (dev_rsp_valid),
    .dev_rsp_ready    (dev_rsp_ready),
    .dev_rsp_data     (dev_rsp_data),
    .dev_bisnp_valid  (dev_bisnp_valid),
    .dev_bisnp_ready  (dev_bisnp_ready),
    .dev_bisnp_data   (dev_bisnp_data),
    .dev_birsp_valid  (dev_birsp_valid),
    .dev_birsp_ready  (dev_birsp_ready),
    .dev_birsp_data   (dev_birsp_data),
    .dev_flush_req    (dev_flush_req),
    .dev_flush_ack    (dev_flush_ack),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_frame),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // bench state

  rbe_port_model pm [PORTS];

  // port state after a core reset
  bit     closed [PORTS];
  bit     enable_sent [PORTS];
  bit     flush_done [PORTS];
  bit     flush_hold;
  int     flush_wait [PORTS];
  bit     flush_req_seen [PORTS];
  longint lag_until;
  longint first_ready [PORTS];
  longint first_accept [PORTS];

  // edges of a held core reset, counted from the fall of core_rst_n
  bit     reset_held;
  longint reset_at;
  bit     flood;
  bit     flooded;
  int     edge3_ready;
  int     held_edges;

  // channel drivers
  host_req_item hreq_q [PORTS][$];
  host_req_item hreq_cur [PORTS];
  bit           hreq_on [PORTS];
  dev_rsp_item  drsp_pool [PORTS][$];
  longint       drsp_due [PORTS];
  dev_rsp_item  drsp_cur [PORTS];
  bit           drsp_on [PORTS];
  bisnp_item    dbisnp_q [PORTS][$];
  bisnp_item    dbisnp_cur [PORTS];
  bit           dbisnp_on [PORTS];
  birsp_item    hbirsp_pool [PORTS][$];
  birsp_item    hbirsp_cur [PORTS];
  bit           hbirsp_on [PORTS];

  // output back-pressure, percent ready
  int rdy_dev_req [PORTS];
  int rdy_host_rsp [PORTS];
  int rdy_host_bisnp [PORTS];
  int rdy_dev_birsp [PORTS];
  bit hold_dev_req [PORTS];
  int gap_pct;

  // scoreboard
  rbe_request by_key [PORTS][int];
  rbe_request dev_order [PORTS][$];
  rbe_request phase_order [PORTS][$];
  rbe_request dev_live [PORTS][int];
  rbe_snoop   dev_snoops [PORTS][int];
  rbe_snoop   bisnp_expect [PORTS][$];
  bit         snoop_tag_busy [PORTS][int];
  bit         snoop_low_busy [PORTS][int];
  rsp_hdr_t   drop_expect [PORTS][$];
  int         req_data [PORTS][$];
  int         rsp_data [PORTS][$];
  longint     uid_accept [int];
  bit         uid_done [int];
  longint     uid_finish [int];
  int         dev_mem [PORTS][logic [45:0]];
  int         read_value [int];
  rbe_request uid_request [int];
  bit         watched [int];
  rsp_hdr_t   watch_rsp [int][$];
  bit         watch_local [int][$];
  int         next_uid;
  int         next_tag [PORTS][16];
  int         next_snoop_tag [PORTS];

  // traffic counts
  longint n_req [PORTS];
  longint n_rsp [PORTS];
  longint n_fwd [PORTS];
  longint n_bisnp [PORTS];
  longint n_birsp [PORTS];
  longint n_bi_fwd [PORTS];

  // device and host behaviour
  int dev_lat_min;
  int dev_lat_max;
  bit dev_hold [PORTS];
  bit hold_slice_on [PORTS];
  logic [6:0] hold_slice [PORTS];
  int snoop_lat_min;
  int snoop_lat_max;
  bit hold_snoops [PORTS];
  int hold_dev_tag [PORTS];
  int wb_pct;
  int bic_pct;

  // traffic generators, rates per thousand cycles
  int          gen_rate [PORTS];
  logic [3:0]  tgt_host [PORTS][$];
  logic [3:0]  tgt_window [PORTS][$];
  int          snp_rate [PORTS];
  logic [6:0]  snp_slice [PORTS][$];
  logic [16:0] snp_offset [PORTS][$];
  bit          virus_on;
  int          virus_count [PORTS];
  int          virus_birsp_count [PORTS];

  // BI entries forwarded to a host and not yet retired, sampled every cycle of a window
  int     bi_live_count [PORTS];
  bit     live_on;
  longint live_samples;
  longint live_sum [PORTS];
  int     live_min [PORTS];

  // latency
  bit lat_on;
  int lat_max [5];
  int lat_min [5];
  int lat_n [5];

  // mapping used by every run: entries A and B, an unmapped window U and a move target C
  logic [3:0]  host_a [PORTS];
  logic [3:0]  win_a [PORTS];
  logic [6:0]  slice_a [PORTS];
  logic [16:0] off_a [PORTS];
  logic [3:0]  host_b [PORTS];
  logic [3:0]  win_b [PORTS];
  logic [6:0]  slice_b [PORTS];
  logic [16:0] off_b [PORTS];
  logic [3:0]  win_u [PORTS];
  logic [3:0]  host_c [PORTS];
  logic [3:0]  win_c [PORTS];
  logic [16:0] off_c [PORTS];
  logic [6:0]  slice_none [PORTS];
  logic [19:0] base_of [PORTS];

  // generation as software sees it
  bit     generation;
  longint batch_sent;

  // reporting

  function automatic void fail(string msg);
    errors++;
    if (errors <= shown)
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

  // request generation

  function automatic logic [15:0] take_tag(int p, logic [3:0] host);
    logic [15:0] tag;
    do begin
      tag = 16'(next_tag[p][host]);
      next_tag[p][host]++;
    end while (by_key[p].exists({host, tag}));
    return tag;
  endfunction

  function automatic host_req_item make_req(int p, logic [3:0] host, logic [3:0] window, bit rwd,
                                            logic [3:0] opcode, logic [2:0] snp_type);
    host_req_item it;
    req_hdr_t h;
    it = new;
    h.rwd = rwd;
    h.opcode = opcode;
    h.snp_type = snp_type;
    h.meta_field = 2'($urandom);
    h.meta_value = 2'($urandom);
    h.tag = take_tag(p, host);
    h.address = {base_of[p], window, 22'($urandom)};
    if ($urandom_range(9) == 0)
      h.address[45:26] = 20'($urandom);
    h.host = host;
    h.traffic_class = 2'($urandom);
    h.poison = 1'($urandom);
    h.conflict = 1'($urandom);
    h.reserved = 6'($urandom);
    it.hdr = h;
    it.uid = ++next_uid;
    return it;
  endfunction

  function automatic host_req_item make_at(int p, logic [3:0] host, logic [45:0] address, bit rwd,
                                           logic [3:0] opcode);
    host_req_item it;
    it = make_req(p, host, address[25:22], rwd, opcode, 3'd0);
    it.hdr.address = address;
    return it;
  endfunction

  function automatic host_req_item random_req(int p);
    int k;
    int t;
    bit rwd;
    logic [3:0] opcode;
    logic [2:0] snp_type;
    logic [3:0] ops [13] = '{OP_MEM_INV, OP_MEM_RD, OP_MEM_RD, OP_MEM_RD, OP_MEM_RD_DATA, OP_MEM_RD_DATA,
                             OP_MEM_RD_FWD, OP_MEM_WR_FWD, CXL_REQ_RESERVED, OP_MEM_SPEC_RD, OP_MEM_INV_NT,
                             OP_MEM_CLN_EVCT, 4'd13};
    k = $urandom_range(99);
    rwd = k < 30;
    if (rwd)
      opcode = k < 21 ? OP_MEM_WR : (k < 26 ? OP_MEM_WR_PTL : (k < 28 ? OP_BI_CONFLICT : 4'($urandom)));
    else
      opcode = ops[$urandom_range(12)];
    if (!rwd && opcode == 4'd13)
      opcode = 4'($urandom);
    snp_type = 3'($urandom);
    if (opcode == OP_MEM_RD && $urandom_range(1) == 0)
      snp_type = 3'd0;
    t = $urandom_range(tgt_host[p].size() - 1);
    return make_req(p, tgt_host[p][t], tgt_window[p][t], rwd, opcode, snp_type);
  endfunction

  function automatic void send(int p, host_req_item it);
    hreq_q[p].push_back(it);
  endfunction

  function automatic bisnp_item make_snoop(int p, logic [6:0] slice, logic [16:0] offset, int line = -1);
    bisnp_item it;
    logic [21:0] low;
    logic [11:0] tag;
    it = new;
    if (line >= 0)
      low = 22'(line);
    else
      do
        low = 22'($urandom);
      while (snoop_low_busy[p].exists(low));
    do begin
      tag = 12'(next_snoop_tag[p]);
      next_snoop_tag[p]++;
    end while (snoop_tag_busy[p].exists(tag));
    snoop_low_busy[p][low] = 1;
    snoop_tag_busy[p][tag] = 1;
    it.hdr.opcode = 4'($urandom);
    it.hdr.bi_tag = tag;
    it.hdr.address = {offset, slice, low};
    it.hdr.reserved = '0;
    it.not_before = 0;
    return it;
  endfunction

  // scoreboard

  function automatic bit has_kind(ref outcome_t list[$], input kind_e kind);
    foreach (list[i])
      if (list[i].kind == kind)
        return 1;
    return 0;
  endfunction

  function automatic string describe(rbe_request r);
    return $sformatf("port %0d uid %0d host %0d tag %h rwd %0b op %0d addr %h accepted %0d",
                     r.port, r.uid, r.hdr.host, r.hdr.tag, r.hdr.rwd, r.hdr.opcode, r.hdr.address, r.t_accept);
  endfunction

  function automatic bit header_match(rbe_request r, outcome_t o, req_hdr_t got);
    req_hdr_t expect_hdr;
    expect_hdr = device_header(r.hdr, o.address, o.conflict);
    expect_hdr.tag = got.tag;
    if (got != expect_hdr)
      return 0;
    if (tracked(r.hdr))
      return got.tag[15:9] == 7'(pm[r.port].epoch) && got.tag[8] == r.hdr.rwd && !(r.hdr.rwd && got.tag[7]);
    return got.tag == r.hdr.tag;
  endfunction

  function automatic void advance_phase(int p);
    while (phase_order[p].size() > 0 && phase_order[p][0].resolved) begin
      rbe_request r = phase_order[p].pop_front();
      int chosen = 99;
      bit any = 0;
      if (r.move == null)
        continue;
      foreach (r.phases[i]) begin
        if (r.phases[i] < 0)
          any = 1;
        else if (r.phases[i] >= r.move.request_floor && r.phases[i] < chosen)
          chosen = r.phases[i];
      end
      if (any)
        continue;
      if (chosen == 99)
        fail($sformatf("outcome from before the rebind after one from later: %s phase floor %0d",
                       describe(r), r.move.request_floor));
      else
        r.move.request_floor = chosen;
    end
  endfunction

  function automatic void finish_check(rbe_request r);
    bit done;
    if (r.kind == OUT_FORWARD)
      done = r.resolved && r.host_done() && r.device_left == 0;
    else
      done = r.resolved && r.host_done() && (!r.hdr.rwd || r.dev_seen);
    if (done) begin
      by_key[r.port].delete({r.hdr.host, r.hdr.tag});
      uid_done[r.uid] = 1;
      uid_finish[r.uid] = now;
    end
  endfunction

  function automatic void resolve_local(rbe_request r, ref outcome_t list[$]);
    r.phases.delete();
    foreach (list[i])
      if (list[i].kind == OUT_LOCAL)
        r.phases.push_back(list[i].phase);
    if (r.phases.size() == 0)
      fail($sformatf("completed locally but expected forwarded: %s", describe(r)));
    r.resolved = 1;
    r.kind = OUT_LOCAL;
    r.drs_left = r.expect_drs;
    r.ndr_left = r.expect_ndr;
    pm[r.port].local_cpls++;
    advance_phase(r.port);
  endfunction

  function automatic void note_latency(rbe_request r, int kind);
    int cycles;
    if (!lat_on)
      return;
    cycles = int'(now - r.t_accept - 1);
    if (lat_n[kind] == 0 || cycles > lat_max[kind])
      lat_max[kind] = cycles;
    if (lat_n[kind] == 0 || cycles < lat_min[kind])
      lat_min[kind] = cycles;
    lat_n[kind]++;
  endfunction

  function automatic void check_req_data(int p, rbe_request r);
    int uid;
    if (req_data[p].size() == 0) begin
      fail($sformatf("port %0d: request data path empty at %s", p, describe(r)));
      return;
    end
    uid = req_data[p].pop_front();
    if (uid != r.uid)
      fail($sformatf("port %0d: request data beat of uid %0d taken by %s", p, uid, describe(r)));
  endfunction

  function automatic void add_rsp(int p, rbe_request r, bit drs, logic [2:0] opcode);
    dev_rsp_item it;
    it = new;
    it.hdr = rsp_hdr_t'($urandom);
    it.hdr.drs = drs;
    it.hdr.opcode = opcode;
    it.hdr.tag = r.dev_hdr.tag;
    it.request = r;
    it.not_before = now + $urandom_range(dev_lat_max, dev_lat_min);
    it.held = dev_hold[p] || (hold_slice_on[p] && r.dev_hdr.address[28:22] == hold_slice[p] && !r.bi);
    drsp_pool[p].push_back(it);
    drsp_due[p] = 0;
  endfunction

  // injected response that the port must drop
  function automatic void add_bad_rsp(int p, logic [15:0] tag, bit drs);
    dev_rsp_item it;
    it = new;
    it.hdr = rsp_hdr_t'($urandom);
    it.hdr.drs = drs;
    it.hdr.opcode = drs ? DRS_MEM_DATA : NDR_CMP;
    it.hdr.tag = tag;
    it.request = null;
    it.not_before = now;
    drsp_pool[p].push_back(it);
    drsp_due[p] = 0;
  endfunction

  function automatic void device_schedule(int p, rbe_request r);
    if (r.expect_drs)
      add_rsp(p, r, 1'b1, DRS_MEM_DATA);
    if (r.expect_ndr)
      add_rsp(p, r, 1'b0, is_bi_conflict(r.hdr) ? NDR_BI_CONFLICT_ACK : 3'($urandom_range(2)));
  endfunction

  // a new owner's request must not reach the device while an old owner's request to the slice is open
  function automatic void drain_check(int p, rbe_request r);
    bit only_new;
    only_new = r.phases.size() > 0;
    foreach (r.phases[i])
      if (r.phases[i] != 2)
        only_new = 0;
    if (!only_new)
      return;
    begin
      int tag;
      if (dev_live[p].first(tag))
        do begin
          rbe_request q = dev_live[p][tag];
          if (q != r && q.move == r.move && q.phases.size() == 1 && q.phases[0] == 0 && !q.bi
              && !is_bi_conflict(q.hdr))
            fail($sformatf("new owner forwarded before the slice drained: %s while open %s",
                           describe(r), describe(q)));
        end while (dev_live[p].next(tag));
    end
  endfunction

  function automatic void on_host_req(int p, host_req_item it);
    rbe_request r;
    r = new;
    r.uid = it.uid;
    r.port = p;
    r.hdr = it.hdr;
    r.t_accept = now;
    pm[p].accept(r);
    if (by_key[p].exists({r.hdr.host, r.hdr.tag}))
      fail($sformatf("bench reused a host tag: %s", describe(r)));
    by_key[p][{r.hdr.host, r.hdr.tag}] = r;
    dev_order[p].push_back(r);
    phase_order[p].push_back(r);
    uid_accept[r.uid] = now;
    if (first_accept[p] < 0)
      first_accept[p] = now;
    uid_request[r.uid] = r;
    if (r.hdr.rwd)
      req_data[p].push_back(r.uid);
    n_req[p]++;
  endfunction

  function automatic void on_dev_req(int p, req_hdr_t got, bit drop);
    outcome_t   list[$];
    rbe_request r;
    int         phases[$];
    bit         bi;
    forever begin
      if (dev_order[p].size() == 0) begin
        fail($sformatf("port %0d: device beat with no request pending, drop %0b header %h", p, drop, got));
        return;
      end
      r = dev_order[p][0];
      if (r.resolved && r.kind == OUT_LOCAL && !r.hdr.rwd) begin
        void'(dev_order[p].pop_front());
        continue;
      end
      pm[p].outcomes(r, now, list);
      if (drop) begin
        if (r.hdr.rwd && (r.resolved ? r.kind == OUT_LOCAL : has_kind(list, OUT_LOCAL))) begin
          void'(dev_order[p].pop_front());
          if (got != r.hdr)
            fail($sformatf("drop beat %h does not carry the host header of %s", got, describe(r)));
          r.dev_seen = 1;
          r.t_dev = now;
          check_req_data(p, r);
          note_latency(r, 4);
          if (!r.resolved)
            resolve_local(r, list);
          finish_check(r);
          return;
        end
      end else if (!r.resolved) begin
        phases.delete();
        bi = 0;
        foreach (list[i])
          if (list[i].kind == OUT_FORWARD && header_match(r, list[i], got)) begin
            phases.push_back(list[i].phase);
            if (list[i].bi)
              bi = 1;
          end
        if (phases.size() > 0) begin
          void'(dev_order[p].pop_front());
          r.resolved = 1;
          r.kind = OUT_FORWARD;
          r.bi = bi;
          r.phases = phases;
          r.dev_seen = 1;
          r.t_dev = now;
          r.dev_hdr = got;
          n_fwd[p]++;

          // device memory keeps the uid of the last write to each line
          if (r.hdr.rwd)
            dev_mem[p][got.address] = r.uid;
          else if (r.expect_drs)
            read_value[r.uid] = dev_mem[p].exists(got.address) ? dev_mem[p][got.address] : 0;
          if (bi) begin
            pm[p].bi_matches++;
            n_bi_fwd[p]++;
          end
          if (r.hdr.rwd)
            check_req_data(p, r);
          if (!tracked(r.hdr))
            note_latency(r, 1);
          else if (is_bi_conflict(r.hdr))
            note_latency(r, 3);
          else
            note_latency(r, r.hdr.rwd ? 2 : 0);
          if (tracked(r.hdr)) begin
            if (dev_live[p].exists(got.tag))
              fail($sformatf("device tag %h given twice: %s", got.tag, describe(r)));
            dev_live[p][got.tag] = r;
            r.drs_left = r.expect_drs;
            r.ndr_left = r.expect_ndr;
            r.device_left = r.expect_drs + r.expect_ndr;
            device_schedule(p, r);
            drain_check(p, r);
          end
          finish_check(r);
          advance_phase(p);
          return;
        end
      end
      if (!r.hdr.rwd && !r.resolved && has_kind(list, OUT_LOCAL)) begin
        void'(dev_order[p].pop_front());
        resolve_local(r, list);
        finish_check(r);
        continue;
      end
      begin
        string options = "";
        foreach (list[i])
          options = {options, $sformatf(" [%s addr %h conflict %0b phase %0d]",
                                        list[i].kind == OUT_FORWARD ? "forward" : "local",
                                        list[i].address, list[i].conflict, list[i].phase)};
        for (int i = 0; i < pm[p].snoops.size(); i++)
          if (pm[p].snoops[i].dev_hdr.address[21:0] == r.hdr.address[21:0])
            options = {options, $sformatf(" [snoop tag %h entry %0d host %0d in %0d out %0d birsp %0d retired %0b]",
                                          pm[p].snoops[i].dev_hdr.bi_tag, pm[p].snoops[i].entry,
                                          pm[p].snoops[i].host, pm[p].snoops[i].t_in, pm[p].snoops[i].t_out,
                                          pm[p].snoops[i].t_rsp, pm[p].snoops[i].retired)};
        fail($sformatf("device beat (drop %0b, addr %h, tag %h, conflict %0b) does not match %s; allowed:%s",
                       drop, got.address, got.tag, got.conflict, describe(r), options));
      end
      void'(dev_order[p].pop_front());
      if (r.hdr.rwd && req_data[p].size() > 0)
        void'(req_data[p].pop_front());
      return;
    end
  endfunction

  function automatic void on_dev_rsp(int p, dev_rsp_item it);
    rbe_request r;
    r = it.request;
    if (r == null || r.void_req || it.stale) begin
      pm[p].rsp_drops++;
      if (it.hdr.drs) begin
        drop_expect[p].push_back(it.hdr);
        rsp_data[p].push_back(-1);
      end
      return;
    end
    r.rsp_expect.push_back(restore_header(it.hdr, r.hdr.tag, r.hdr.host));
    if (it.hdr.drs) begin
      r.drs_left--;
      rsp_data[p].push_back(r.uid);
    end else begin
      r.ndr_left--;
    end
    r.device_left--;
    if (r.device_left == 0)
      dev_live[p].delete(r.dev_hdr.tag);
  endfunction

  function automatic void on_host_rsp(int p, rsp_hdr_t got, bit is_local, bit drop);
    rbe_request r;
    outcome_t   list[$];
    int         uid;
    int         found;
    n_rsp[p]++;
    if (drop) begin
      if (is_local)
        fail($sformatf("port %0d: response beat marked both local and drop", p));
      if (drop_expect[p].size() == 0)
        fail($sformatf("port %0d: unexpected drop beat %h", p, got));
      else if (drop_expect[p].pop_front() != got)
        fail($sformatf("port %0d: drop beat %h does not carry the dropped response's header", p, got));
      if (rsp_data[p].size() == 0)
        fail($sformatf("port %0d: drop beat with no response data", p));
      else if (rsp_data[p].pop_front() != -1)
        fail($sformatf("port %0d: drop beat discarded the data of a live response", p));
      return;
    end
    if (!by_key[p].exists({got.host, got.tag})) begin
      fail($sformatf("port %0d: response for no open request: host %0d tag %h local %0b drs %0b",
                     p, got.host, got.tag, is_local, got.drs));
      return;
    end
    r = by_key[p][{got.host, got.tag}];
    if (watched.exists(r.uid)) begin
      watch_rsp[r.uid].push_back(got);
      watch_local[r.uid].push_back(is_local);
    end
    if (is_local) begin
      if (!r.resolved) begin
        pm[p].outcomes(r, now, list);
        resolve_local(r, list);
      end else if (r.kind != OUT_LOCAL) begin
        fail($sformatf("local completion for a forwarded request: %s", describe(r)));
        return;
      end
      if (!got.error || got.dev_load != 0 || got.opcode != 0 || (got.drs && !got.poison))
        fail($sformatf("local completion fields wrong (%h): %s", got, describe(r)));
      if (got.drs) begin
        if (r.drs_left == 0)
          fail($sformatf("extra local DRS: %s", describe(r)));
        else
          r.drs_left--;
      end else begin
        if (r.ndr_left == 0)
          fail($sformatf("extra local NDR: %s", describe(r)));
        else
          r.ndr_left--;
      end
    end else begin
      if (!r.resolved || r.kind != OUT_FORWARD) begin
        fail($sformatf("device response for a request not forwarded: %s", describe(r)));
        return;
      end
      found = -1;
      foreach (r.rsp_expect[i])
        if (r.rsp_expect[i] == got && found < 0)
          found = i;
      if (found < 0) begin
        fail($sformatf("response %h does not match any sent by the device for %s", got, describe(r)));
        return;
      end
      r.rsp_expect.delete(found);
      if (got.drs) begin
        if (rsp_data[p].size() == 0) begin
          fail($sformatf("port %0d: DRS with no response data", p));
        end else begin
          uid = rsp_data[p].pop_front();
          if (uid != r.uid)
            fail($sformatf("DRS for uid %0d took the data of uid %0d", r.uid, uid));
        end
      end
    end
    finish_check(r);
  endfunction

  function automatic void host_answer(int p, rbe_snoop s, bisnp_hdr_t h);
    birsp_item    b;
    host_req_item it;
    int           k;
    b = new;
    b.hdr.opcode = 4'($urandom);
    b.hdr.bi_tag = h.bi_tag;
    b.hdr.low_addr = 2'($urandom);
    b.hdr.reserved = '0;
    b.not_before = now + $urandom_range(snoop_lat_max, snoop_lat_min);
    b.held = hold_snoops[p] || s.dev_hdr.bi_tag == hold_dev_tag[p];
    b.tag = h.bi_tag;
    k = s.dev_hdr.bi_tag == hold_dev_tag[p] ? 100 : $urandom_range(99);
    if (k < wb_pct) begin
      it = make_at(p, s.host, s.host_address, 1'b1, OP_MEM_WR);
      send(p, it);
      b.wait_uid = it.uid;
    end else if (k < wb_pct + bic_pct) begin
      it = make_at(p, s.host, s.host_address, 1'b1, OP_BI_CONFLICT);
      send(p, it);
      b.wait_uid = it.uid;
      b.wait_done = 1;
    end
    hbirsp_pool[p].push_back(b);
  endfunction

  function automatic void on_dev_bisnp(int p, bisnp_item it);
    rbe_snoop s;
    s = new;
    s.port = p;
    s.dev_hdr = it.hdr;
    s.t_in = now;
    pm[p].snoop_owners(s);
    pm[p].snoops.push_back(s);
    if (dev_snoops[p].exists(it.hdr.bi_tag))
      fail($sformatf("bench reused a device snoop tag %h", it.hdr.bi_tag));
    dev_snoops[p][it.hdr.bi_tag] = s;
    if (s.no_owner)
      pm[p].bi_no_owner++;
    else
      bisnp_expect[p].push_back(s);
  endfunction

  function automatic void on_host_bisnp(int p, bisnp_hdr_t h);
    rbe_snoop s;
    int       index;
    int       owner;
    index = -1;
    n_bisnp[p]++;
    for (int i = 0; i < bisnp_expect[p].size(); i++)
      if (index < 0 && bisnp_expect[p][i].dev_hdr.address[21:0] == h.address[21:0])
        index = i;
    if (index < 0) begin
      fail($sformatf("port %0d: snoop to the host that the device never sent: %h", p, h));
      return;
    end
    if (index != 0)
      fail($sformatf("port %0d: snoop to the host out of order (%0d older snoops waiting)", p, index));
    s = bisnp_expect[p][index];
    bisnp_expect[p].delete(index);
    owner = -1;
    foreach (s.owners[k])
      if (s.owners[k].host == h.bi_tag[11:8] && s.owners[k].window == h.address[25:22])
        owner = k;
    if (owner < 0)
      fail($sformatf("port %0d: snoop sent to host %0d window %0d, not an owner of slice %0d",
                     p, h.bi_tag[11:8], h.address[25:22], s.dev_hdr.address[28:22]));
    if (h.address != pm[p].snoop_address(h.address[25:22], s.dev_hdr.address) || h.opcode != s.dev_hdr.opcode
        || h.reserved != 0 || h.bi_tag[7:5] != 3'(pm[p].epoch))
      fail($sformatf("port %0d: snoop header %h wrong for device snoop %h", p, h, s.dev_hdr));
    for (int i = 0; i < pm[p].snoops.size(); i++)
      if (pm[p].snoops[i].forwarded && !pm[p].snoops[i].retired && pm[p].snoops[i].entry == h.bi_tag[4:0])
        fail($sformatf("port %0d: BI entry %0d given while live", p, h.bi_tag[4:0]));
    if (s.move != null && owner >= 0) begin
      int phase = (s.owners.size() == 2 && owner == 1) ? 2 : 0;
      if (phase < s.move.snoop_floor)
        fail($sformatf("port %0d: snoop to the old owner after one to the new owner", p));
      else
        s.move.snoop_floor = phase;
    end
    s.forwarded = 1;
    bi_live_count[p]++;
    s.host = h.bi_tag[11:8];
    s.window = h.address[25:22];
    s.entry = h.bi_tag[4:0];
    s.host_address = h.address;
    s.t_out = now;
    host_answer(p, s, h);
  endfunction

  function automatic void on_host_birsp(int p, birsp_item b);
    rbe_snoop s;
    s = pm[p].birsp_target(b.hdr);
    n_birsp[p]++;
    if (s == null) begin
      pm[p].birsp_drops++;
      return;
    end
    bi_live_count[p]--;
    s.retired = 1;
    s.t_rsp = now;
    s.birsp = b.hdr;
  endfunction

  function automatic void on_dev_birsp(int p, birsp_hdr_t h);
    rbe_snoop s;
    if (!dev_snoops[p].exists(h.bi_tag)) begin
      fail($sformatf("port %0d: BIRsp to the device for no open snoop: %h", p, h));
      return;
    end
    s = dev_snoops[p][h.bi_tag];
    if (s.no_owner) begin
      if (h.opcode != BIRSP_I || h.reserved != 0)
        fail($sformatf("port %0d: local answer to an unowned snoop is %h", p, h));
    end else if (!s.retired) begin
      fail($sformatf("port %0d: BIRsp to the device before the host answered: %h", p, h));
    end else if (h.opcode != s.birsp.opcode || h.low_addr != s.birsp.low_addr || h.reserved != 0) begin
      fail($sformatf("port %0d: BIRsp to the device %h, host sent %h", p, h, s.birsp));
    end
    s.answered = 1;
    dev_snoops[p].delete(h.bi_tag);
    snoop_tag_busy[p].delete(h.bi_tag);
    snoop_low_busy[p].delete(s.dev_hdr.address[21:0]);
  endfunction

  // per-cycle channel handling; every transfer is judged on the pre-edge values

  function automatic bit birsp_ready_to_send(birsp_item b);
    if (b.held || now < b.not_before)
      return 0;
    if (b.wait_uid == 0)
      return 1;
    if (b.wait_done)
      return uid_done.exists(b.wait_uid);
    return uid_accept.exists(b.wait_uid) && now >= uid_accept[b.wait_uid] + 6;
  endfunction

  always @(posedge core_clk) begin
    bit          ignore;
    bit          strict;
    int          pick;
    dev_rsp_item pending;
    now++;
    if (live_on)
      live_samples++;
    if (reset_held && now - reset_at >= 4)
      held_edges++;
    for (int p = 0; p < PORTS; p++) begin
      closed[p] = !(enable_sent[p] && flush_done[p]);
      ignore = now <= lag_until;
      strict = closed[p] && !ignore;

      // input readies from the fourth edge after core_rst_n falls
      if (reset_held && now - reset_at == 3)
        edge3_ready += int'(host_req_ready[p]) + int'(host_birsp_ready[p]) + int'(dev_rsp_ready[p])
                       + int'(dev_bisnp_ready[p]);
      if (reset_held && now - reset_at >= 4
          && (host_req_ready[p] || host_birsp_ready[p] || dev_rsp_ready[p] || dev_bisnp_ready[p]))
        fail($sformatf("port %0d ready on edge %0d of a held core reset (req %0b birsp %0b rsp %0b bisnp %0b)", p,
                       now - reset_at, host_req_ready[p], host_birsp_ready[p], dev_rsp_ready[p],
                       dev_bisnp_ready[p]));

      // closed port
      if (strict) begin
        if (host_req_ready[p] || host_birsp_ready[p] || dev_rsp_ready[p] || dev_bisnp_ready[p])
          fail($sformatf("port %0d ready while closed (req %0b birsp %0b rsp %0b bisnp %0b)", p,
                         host_req_ready[p], host_birsp_ready[p], dev_rsp_ready[p], dev_bisnp_ready[p]));
        if (host_rsp_valid[p] || host_bisnp_valid[p] || dev_req_valid[p] || dev_birsp_valid[p])
          fail($sformatf("port %0d valid while closed (rsp %0b bisnp %0b req %0b birsp %0b)", p,
                         host_rsp_valid[p], host_bisnp_valid[p], dev_req_valid[p], dev_birsp_valid[p]));
      end
      if (!ignore && !closed[p] && first_ready[p] < 0 && host_req_ready[p])
        first_ready[p] = now;

      // transfers
      if (hreq_on[p] && host_req_ready[p]) begin
        if (!ignore)
          on_host_req(p, hreq_cur[p]);
        hreq_on[p] = 0;
        last_activity = now;
      end
      if (host_rsp_valid[p] && host_rsp_ready[p]) begin
        if (!ignore)
          on_host_rsp(p, rsp_hdr_t'(host_rsp_data[p*RSP_W +: RSP_W]), host_rsp_local[p], host_rsp_drop[p]);
        last_activity = now;
      end
      if (host_bisnp_valid[p] && host_bisnp_ready[p]) begin
        if (!ignore)
          on_host_bisnp(p, bisnp_hdr_t'(host_bisnp_data[p*BISNP_W +: BISNP_W]));
        last_activity = now;
      end
      if (hbirsp_on[p] && host_birsp_ready[p]) begin
        if (!ignore)
          on_host_birsp(p, hbirsp_cur[p]);
        hbirsp_on[p] = 0;
        last_activity = now;
      end
      if (dev_req_valid[p] && dev_req_ready[p]) begin
        if (!ignore)
          on_dev_req(p, req_hdr_t'(dev_req_data[p*REQ_W +: REQ_W]), dev_req_drop[p]);
        last_activity = now;
      end
      if (drsp_on[p] && dev_rsp_ready[p]) begin
        if (!ignore)
          on_dev_rsp(p, drsp_cur[p]);
        drsp_on[p] = 0;
        last_activity = now;
      end
      if (dbisnp_on[p] && dev_bisnp_ready[p]) begin
        if (!ignore)
          on_dev_bisnp(p, dbisnp_cur[p]);
        dbisnp_on[p] = 0;
        last_activity = now;
      end
      if (dev_birsp_valid[p] && dev_birsp_ready[p]) begin
        if (!ignore)
          on_dev_birsp(p, birsp_hdr_t'(dev_birsp_data[p*BIRSP_W +: BIRSP_W]));
        last_activity = now;
      end
      if (live_on) begin
        live_sum[p] += bi_live_count[p];
        if (bi_live_count[p] < live_min[p])
          live_min[p] = bi_live_count[p];
      end

      // generators
      if (virus_on)
        virus_step(p);
      else if (gen_rate[p] > 0 && hreq_q[p].size() < 2 && $urandom_range(999) < gen_rate[p])
        send(p, random_req(p));
      if (snp_rate[p] > 0 && dbisnp_q[p].size() < 2 && snp_slice[p].size() > 0
          && $urandom_range(999) < snp_rate[p]) begin
        pick = $urandom_range(snp_slice[p].size() - 1);
        dbisnp_q[p].push_back(make_snoop(p, snp_slice[p][pick], snp_offset[p][pick]));
      end

      // snoop records older than every open request
      if (now % 64 == 0)
        pm[p].prune((phase_order[p].size() > 0 ? phase_order[p][0].t_accept : now) - 2 * BI_WINDOW);

      // input channels
      if (!hreq_on[p] && hreq_q[p].size() > 0 && (virus_on || $urandom_range(99) >= gap_pct)) begin
        hreq_cur[p] = hreq_q[p].pop_front();
        hreq_on[p] = 1;
      end
      // The pool is scanned again only when its earliest free response falls due. Every change
      // to the pool sets drsp_due back to zero.
      if (!drsp_on[p] && (virus_on || $urandom_range(99) >= gap_pct) && now >= drsp_due[p]) begin
        drsp_due[p] = NEVER;
        for (int i = 0; i < drsp_pool[p].size(); i++) begin
          pending = drsp_pool[p][i];
          if (pending.held)
            continue;
          if (pending.not_before <= now) begin
            drsp_cur[p] = pending;
            drsp_pool[p].delete(i);
            drsp_on[p] = 1;
            drsp_due[p] = 0;
            break;
          end
          if (pending.not_before < drsp_due[p])
            drsp_due[p] = pending.not_before;
        end
      end
      if (!dbisnp_on[p] && dbisnp_q[p].size() > 0 && (virus_on || $urandom_range(99) >= gap_pct)) begin
        dbisnp_cur[p] = dbisnp_q[p].pop_front();
        dbisnp_on[p] = 1;
      end
      if (!hbirsp_on[p] && (virus_on || $urandom_range(99) >= gap_pct)) begin
        for (int i = 0; i < hbirsp_pool[p].size(); i++)
          if (!hbirsp_on[p] && birsp_ready_to_send(hbirsp_pool[p][i])) begin
            hbirsp_cur[p] = hbirsp_pool[p][i];
            hbirsp_pool[p].delete(i);
            hbirsp_on[p] = 1;
            break;
          end
        if (!hbirsp_on[p] && virus_on) begin
          hbirsp_cur[p] = virus_birsp(p);
          hbirsp_on[p] = 1;
        end
      end
      host_req_valid[p] <= hreq_on[p] || flood;
      if (hreq_on[p])
        hreq_hdr[p] <= hreq_cur[p].hdr;
      dev_rsp_valid[p] <= drsp_on[p] || flood;
      if (drsp_on[p])
        drsp_hdr[p] <= drsp_cur[p].hdr;
      dev_bisnp_valid[p] <= dbisnp_on[p] || flood;
      if (dbisnp_on[p])
        dbisnp_hdr[p] <= dbisnp_cur[p].hdr;
      host_birsp_valid[p] <= hbirsp_on[p] || flood;
      if (hbirsp_on[p])
        hbirsp_hdr[p] <= hbirsp_cur[p].hdr;

      // output channels
      dev_req_ready[p] <= !hold_dev_req[p] && $urandom_range(99) < rdy_dev_req[p];
      host_rsp_ready[p] <= $urandom_range(99) < rdy_host_rsp[p];
      host_bisnp_ready[p] <= $urandom_range(99) < rdy_host_bisnp[p];
      dev_birsp_ready[p] <= $urandom_range(99) < rdy_dev_birsp[p];

      // data-path flush handshake
      if (!ignore) begin
        if (flush_req_seen[p] && !dev_flush_req[p] && !dev_flush_ack[p])
          fail($sformatf("port %0d withdrew dev_flush_req before the acknowledge", p));
        flush_req_seen[p] = dev_flush_req[p];
        if (dev_flush_req[p] && !dev_flush_ack[p]) begin
          if (flush_wait[p] > 0)
            flush_wait[p]--;
          else if (!flush_hold) begin
            dev_flush_ack[p] <= 1'b1;
            req_data[p].delete();
            rsp_data[p].delete();
            flush_done[p] = 1;
          end
        end else if (!dev_flush_req[p] && dev_flush_ack[p]) begin
          dev_flush_ack[p] <= 1'b0;
          flush_wait[p] = $urandom_range(20, 3);
        end
      end
    end
  end

  // power-virus stimulus: one request per port per cycle, alternating patterns

  function automatic void virus_step(int p);
    host_req_item it;
    bit odd;
    if (hreq_q[p].size() >= 2)
      return;
    odd = virus_count[p][0];
    it = new;
    it.uid = ++next_uid;
    it.hdr = '0;
    it.hdr.rwd = odd;
    it.hdr.opcode = odd ? OP_MEM_WR : OP_MEM_RD_DATA;
    it.hdr.host = odd ? 4'hA : 4'h5;
    it.hdr.tag = odd ? ~16'(virus_count[p]) : 16'(virus_count[p]);
    it.hdr.address = odd ? {20'hAAAAA, 4'hA, 22'h2AAAAA} : {20'h55555, 4'h5, 22'h155555};
    it.hdr.address[3:0] = 4'(virus_count[p] >> 1);
    it.hdr.meta_field = odd ? 2'b10 : 2'b01;
    it.hdr.meta_value = odd ? 2'b01 : 2'b10;
    it.hdr.traffic_class = odd ? 2'b10 : 2'b01;
    virus_count[p]++;
    hreq_q[p].push_back(it);
  endfunction

  // stale-epoch BIRsp, sent when no host answer is due. The port reads the payload memory
  // for it and then drops it, which keeps that memory busy while every entry is held.
  function automatic birsp_item virus_birsp(int p);
    birsp_item b;
    bit odd;
    odd = virus_birsp_count[p][0];
    b = new;
    b.hdr.opcode = odd ? 4'hA : 4'h5;
    b.hdr.bi_tag = odd ? 12'hAAA : 12'h555;
    if (b.hdr.bi_tag[7:5] == 3'(pm[p].epoch))
      b.hdr.bi_tag[7:5] = ~b.hdr.bi_tag[7:5];
    b.hdr.low_addr = odd ? 2'b10 : 2'b01;
    b.hdr.reserved = '0;
    b.not_before = 0;
    virus_birsp_count[p]++;
    return b;
  endfunction

  // register ring

  bit          ring_lock;
  bit          ring_abort;
  bit          ring_got;
  int          ring_pending;
  ring_frame_t ring_last;

  // the ring registers may hold their power-up state until the ring reset has reached them
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_out_valid === 1'b1) begin
      if (ring_pending == 0) begin
        fail($sformatf("ring frame out with none on the ring: %h", ring_out_data));
      end else begin
        ring_pending--;
        ring_last = ring_out_data;
        ring_got = 1;
      end
    end
  end

  function automatic void ring_sent(ring_frame_t f);
    ring_pending++;
    ring_got = 0;
    if (f.write && f.node >= 1 && f.node <= PORTS && f.addr == 0 && f.data[0])
      enable_sent[f.node - 1] = 1;
  endfunction

  task automatic ring_wait(ring_frame_t f, output logic [1:0] status, output logic [31:0] data, output bit lost);
    int waited;
    waited = 0;
    while (!ring_got && !ring_abort && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    lost = !ring_got;
    status = ring_last.status;
    data = ring_last.data;
    if (lost && !ring_abort)
      fail($sformatf("ring frame to node %0d address %h never came back", f.node, f.addr));
    if (!lost && (ring_last.write != f.write || ring_last.addr != f.addr))
      fail($sformatf("ring frame came back changed: sent %h got %h", f, ring_last));
  endtask

  task automatic ring_access(bit write, int node, int addr, logic [31:0] wdata,
                             output logic [1:0] status, output logic [31:0] rdata, output bit lost);
    ring_frame_t f;
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1;
    f = make_frame(write, node, addr, wdata);
    @(negedge ring_clk);
    ring_abort = 0;
    ring_in_valid = 1'b1;
    ring_in_frame = f;
    ring_sent(f);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_wait(f, status, rdata, lost);
    ring_lock = 0;
  endtask

  // access left running while the test goes on
  bit          background_done;
  logic [1:0]  background_status;
  logic [31:0] background_data;
  bit          background_lost;

  task automatic background_read(int node, int addr);
    ring_access(1'b0, node, addr, 32'h0, background_status, background_data, background_lost);
    background_done = 1;
  endtask

  task automatic background_write(int node, int addr, logic [31:0] data);
    ring_access(1'b1, node, addr, data, background_status, background_data, background_lost);
    background_done = 1;
  endtask

  task automatic ring_write(int node, int addr, logic [31:0] data, logic [1:0] expect_status = RING_DONE);
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          lost;
    ring_access(1'b1, node, addr, data, status, rdata, lost);
    if (!lost && status != expect_status)
      fail($sformatf("ring write node %0d address %h: status %0d, expected %0d", node, addr, status, expect_status));
  endtask

  task automatic ring_read(int node, int addr, output logic [31:0] data, input logic [1:0] expect_status = RING_DONE);
    logic [1:0] status;
    bit         lost;
    ring_access(1'b0, node, addr, 32'h0, status, data, lost);
    if (!lost && status != expect_status)
      fail($sformatf("ring read node %0d address %h: status %0d, expected %0d", node, addr, status, expect_status));
  endtask

  // setup

  task automatic cycles(int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  function automatic void reset_bench_state();
    for (int p = 0; p < PORTS; p++) begin
      begin
        int key;
        if (by_key[p].first(key))
          do
            by_key[p][key].void_req = 1;
          while (by_key[p].next(key));
      end
      by_key[p].delete();
      dev_order[p].delete();
      phase_order[p].delete();
      dev_live[p].delete();
      dev_snoops[p].delete();
      bisnp_expect[p].delete();
      snoop_tag_busy[p].delete();
      snoop_low_busy[p].delete();
      if (dbisnp_on[p]) begin
        snoop_tag_busy[p][dbisnp_cur[p].hdr.bi_tag] = 1;
        snoop_low_busy[p][dbisnp_cur[p].hdr.address[21:0]] = 1;
      end
      dbisnp_q[p].delete();
      hreq_q[p].delete();
      for (int i = 0; i < drsp_pool[p].size(); i++) begin
        drsp_pool[p][i].stale = 1;
        drsp_pool[p][i].held = 1;
      end
      if (drsp_on[p])
        drsp_cur[p].stale = 1;
      for (int i = 0; i < hbirsp_pool[p].size(); i++)
        hbirsp_pool[p][i].wait_uid = 0;
      pm[p].clear();
      bi_live_count[p] = 0;
      gen_rate[p] = 0;
      snp_rate[p] = 0;
      enable_sent[p] = 0;
      flush_done[p] = 0;
      first_ready[p] = -1;
      first_accept[p] = -1;
      hold_slice_on[p] = 0;
      dev_hold[p] = 0;
    end
  endfunction

  // With flood set, every input valid is high from the first edge of the reset to its release,
  // carrying stale headers that the reset discards.
  task automatic core_reset_assert(bit flood_inputs = 0);
    if (flood_inputs) begin
      @(negedge core_clk);
      flood = 1;
    end
    flooded = flood_inputs;
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    reset_at = now;
    reset_held = 1;
    edge3_ready = 0;
    held_edges = 0;
    lag_until = now + RESET_LAG;
    reset_bench_state();
    for (int p = 0; p < PORTS; p++)
      pm[p].epoch = (pm[p].epoch + 1) % 128;
    generation = 0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    flood = 0;
    core_rst_n = 1'b1;
    reset_held = 0;
    $display("core reset: %0d input readies high on edge 3, readies checked low on %0d edges from edge 4%s",
             edge3_ready, held_edges, flooded ? string'(", every input valid high") : string'(""));
    if (flooded && edge3_ready == 0)
      fail("no input ready high on the third edge of the core reset, so the later edges tell nothing");
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lag_until = 110;
    cycles(100);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // both resets zero the epoch and the end of the core reset advances it
    for (int p = 0; p < PORTS; p++)
      pm[p].epoch = 1;
    repeat (10)
      @(posedge ring_clk);
  endtask

  // the ring side answers ERROR until it sees the core reset released
  task automatic wait_clear();
    logic [1:0]  status;
    logic [31:0] value;
    bit          lost;
    int          tries;
    tries = 0;
    do begin
      ring_access(1'b0, 1, 12'h001, 32'h0, status, value, lost);
      tries++;
    end while (!(status == RING_DONE && value[1]) && tries < 10);
    if (status != RING_DONE || !value[1])
      fail($sformatf("clear sequence never reported done (status %0d, PORT_STATUS %h)", status, value));
  endtask

  logic [31:0] load_a_value;
  logic [31:0] load_b_value;

  task automatic load(int p, logic [3:0] host, logic [3:0] window, logic [6:0] slice, logic [16:0] offset);
    load_a_value = {13'h0, slice, 1'b1, window, host, 3'(p)};
    load_b_value = {15'h0, offset};
    ring_write(0, 12'h040, load_a_value);
    ring_write(0, 12'h041, load_b_value);
    pm[p].load(host, window, slice, offset);
  endtask

  task automatic set_base(int p);
    ring_write(p + 1, 12'h002, {12'h0, base_of[p]});
    pm[p].host_base = base_of[p];
  endtask

  task automatic wait_open(int p);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ring_read(p + 1, 12'h001, status);
      tries++;
    end while (!status[0] && tries < 10);
    if (!status[0] || !status[1] || !status[2] || status[4] != generation || status[11:5] != 7'(pm[p].epoch))
      fail($sformatf("port %0d status %h after enable, generation %0d epoch %0d expected", p, status,
                     generation, pm[p].epoch));
  endtask

  // spare owners on hosts 14 and 15, which port 0's traffic never uses
  function automatic logic [3:0] spare_host(int k);
    return 4'(14 + k / 16);
  endfunction

  function automatic logic [3:0] spare_window(int k);
    return 4'(k % 16);
  endfunction

  // reset, then tables, base and enable for each port of the mask, and an owner for every
  // slice of each port of the spread mask
  task automatic setup(int mask, bit with_b, bit with_base, int spread = 0, bit read_status = 1);
    power_on();
    wait_clear();
    bring_up(mask, with_b, with_base, spread, read_status);
  endtask

  // PORT_STATUS after the power-on setup reads the same in every run. The long runs that clear
  // read_status leave it to +test=backpressure and start their traffic once the enables are back.
  task automatic bring_up(int mask, bit with_b, bit with_base, int spread = 0, bit read_status = 1);
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p])
        continue;
      if (with_base)
        set_base(p);
      load(p, host_a[p], win_a[p], slice_a[p], off_a[p]);
      if (with_b)
        load(p, host_b[p], win_b[p], slice_b[p], off_b[p]);
      if (spread[p])
        for (int k = 0; k < SLICES; k++)
          if (!pm[p].rmap[k].valid)
            load(p, spare_host(k), spare_window(k), 7'(k), 17'h2000 + 17'(k));
      ring_write(p + 1, 12'h000, 32'h1);
    end
    for (int p = 0; p < PORTS; p++)
      if (mask[p] && read_status)
        wait_open(p);
  endtask

  function automatic void targets(int p, bit a, bit b, bit u, bit c);
    tgt_host[p].delete();
    tgt_window[p].delete();
    if (a) begin
      tgt_host[p].push_back(host_a[p]);
      tgt_window[p].push_back(win_a[p]);
    end
    if (b) begin
      tgt_host[p].push_back(host_b[p]);
      tgt_window[p].push_back(win_b[p]);
    end
    if (u) begin
      tgt_host[p].push_back(host_a[p]);
      tgt_window[p].push_back(win_u[p]);
    end
    if (c) begin
      tgt_host[p].push_back(host_c[p]);
      tgt_window[p].push_back(win_c[p]);
    end
  endfunction

  function automatic void back_pressure(int p, int lo, int hi);
    rdy_dev_req[p] = $urandom_range(hi, lo);
    rdy_host_rsp[p] = $urandom_range(hi, lo);
    rdy_host_bisnp[p] = $urandom_range(hi, lo);
    rdy_dev_birsp[p] = $urandom_range(hi, lo);
  endfunction

  function automatic void snoop_slices(int p, bit a, bit b, bit none);
    snp_slice[p].delete();
    snp_offset[p].delete();
    if (a) begin
      snp_slice[p].push_back(slice_a[p]);
      snp_offset[p].push_back(off_a[p]);
    end
    if (b) begin
      snp_slice[p].push_back(slice_b[p]);
      snp_offset[p].push_back(off_b[p]);
    end
    if (none) begin
      snp_slice[p].push_back(slice_none[p]);
      snp_offset[p].push_back(17'h0);
    end
  endfunction

  function automatic rbe_move make_move(int p);
    rbe_move m;
    m = new;
    m.device = p;
    m.slice = slice_a[p];
    m.old_host = host_a[p];
    m.old_window = win_a[p];
    m.new_host = host_c[p];
    m.new_window = win_c[p];
    m.new_offset = off_c[p];
    return m;
  endfunction

  task automatic write_move_a(rbe_move m, bit valid);
    ring_write(0, 12'h010 + 2 * m.device,
               {8'h0, m.new_window, m.new_host, m.old_window, m.old_host, m.slice, valid});
  endtask

  task automatic write_move(rbe_move m, bit valid);
    write_move_a(m, valid);
    ring_write(0, 12'h011 + 2 * m.device, {15'h0, m.new_offset});
  endtask

  // start a batch of the given moves and wait for done; holds may be released by the caller meanwhile
  task automatic start_batch(rbe_move moves[$]);
    foreach (moves[i]) begin
      pm[moves[i].device].start_move(moves[i]);
      foreach (dev_order[moves[i].device][k])
        pm[moves[i].device].start_pending(dev_order[moves[i].device][k]);
    end
    batch_sent = now;
    ring_write(0, 12'h000, 32'h1);
  endtask

  task automatic wait_batch(rbe_move moves[$], int limit = 15000, bit read_generation = 1);
    logic [31:0] status;
    longint start;
    start = now;
    do
      ring_read(0, 12'h000, status);
    while (status[0] && now - start < limit);
    $display("batch of %0d moves seen done %0d cycles after the start was sent", moves.size(), now - batch_sent);
    if (status != 32'h2)
      fail($sformatf("batch status %h, expected done", status));
    foreach (moves[i])
      pm[moves[i].device].finish_move();
    generation = !generation;
    if (!read_generation)
      return;
    ring_read(0, 12'h001, status);
    if (status[0] != generation)
      fail($sformatf("GENERATION reads %0d, expected %0d", status[0], generation));
  endtask

  // drain and final checks

  function automatic bit inputs_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (hreq_on[p] || hreq_q[p].size() > 0 || dbisnp_on[p] || dbisnp_q[p].size() > 0 || drsp_on[p] || hbirsp_on[p])
        return 0;
      for (int i = 0; i < drsp_pool[p].size(); i++)
        if (!drsp_pool[p][i].held)
          return 0;
      for (int i = 0; i < hbirsp_pool[p].size(); i++)
        if (!hbirsp_pool[p][i].held)
          return 0;
    end
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = now;
    while (!(inputs_idle() && now - last_activity > QUIET_CYCLES) && now - start < limit)
      cycles(1);
    if (now - start >= limit)
      fail("traffic did not settle");
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      gen_rate[p] = 0;
      snp_rate[p] = 0;
    end
    virus_on = 0;
  endtask

  task automatic drain();
    outcome_t list[$];
    stop_traffic();
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      while (dev_order[p].size() > 0) begin
        rbe_request r = dev_order[p].pop_front();
        if (r.resolved)
          continue;
        pm[p].outcomes(r, now, list);
        if (!r.hdr.rwd && has_kind(list, OUT_LOCAL)) begin
          resolve_local(r, list);
          finish_check(r);
        end else begin
          fail($sformatf("request never left the port: %s", describe(r)));
        end
      end
      advance_phase(p);
      if (phase_order[p].size() > 0)
        fail($sformatf("port %0d: %0d requests without an outcome", p, phase_order[p].size()));
      begin
        int key;
        if (by_key[p].first(key))
          do
            fail($sformatf("request not completed: %s (drs %0d ndr %0d device %0d)", describe(by_key[p][key]),
                           by_key[p][key].drs_left, by_key[p][key].ndr_left, by_key[p][key].device_left));
          while (by_key[p].next(key));
      end
      if (drop_expect[p].size() != 0)
        fail($sformatf("port %0d: %0d drop beats missing", p, drop_expect[p].size()));
      if (req_data[p].size() != 0 || rsp_data[p].size() != 0)
        fail($sformatf("port %0d: data path left with %0d request and %0d response beats", p,
                       req_data[p].size(), rsp_data[p].size()));
      if (drsp_pool[p].size() != 0 || hbirsp_pool[p].size() != 0)
        fail($sformatf("port %0d: %0d device responses and %0d BIRsps never sent", p,
                       drsp_pool[p].size(), hbirsp_pool[p].size()));
      if (bisnp_expect[p].size() != 0 || dev_snoops[p].size() != 0)
        fail($sformatf("port %0d: %0d snoops never reached the host, %0d never answered", p,
                       bisnp_expect[p].size(), dev_snoops[p].size()));
      pm[p].prune(now);
    end
  endtask

  task automatic check_counters(int p);
    logic [31:0] value;
    int expect_value [5];
    string names [5] = '{"RSP_DROPS", "BIRSP_DROPS", "BI_MATCHES", "BI_NO_OWNER", "LOCAL_CPLS"};
    expect_value = '{pm[p].rsp_drops, pm[p].birsp_drops, pm[p].bi_matches, pm[p].bi_no_owner, pm[p].local_cpls};
    for (int i = 0; i < 5; i++) begin
      ring_read(p + 1, 12'h003 + i, value);
      if (value[15:0] != 16'(expect_value[i] > 65535 ? 65535 : expect_value[i]))
        fail($sformatf("port %0d %s reads %0d, expected %0d", p, names[i], value[15:0], expect_value[i]));
    end
    ring_read(p + 1, 12'h008, value);
    if (value != 0)
      fail($sformatf("port %0d BI_LIVE reads %h after the drain", p, value));
    $display("port %0d: requests %0d forwarded %0d (BI %0d) local %0d, snoops %0d BIRsps %0d, drops rsp %0d birsp %0d, no owner %0d",
             p, n_req[p], n_fwd[p], n_bi_fwd[p], pm[p].local_cpls, n_bisnp[p], n_birsp[p], pm[p].rsp_drops,
             pm[p].birsp_drops, pm[p].bi_no_owner);
  endtask

  // Any write clears an event counter. The next check_counters shows each clear, so none is read back here.
  task automatic clear_counters(int p);
    for (int i = 0; i < 5; i++)
      ring_write(p + 1, 12'h003 + i, 32'h1);
    pm[p].rsp_drops = 0;
    pm[p].birsp_drops = 0;
    pm[p].bi_matches = 0;
    pm[p].bi_no_owner = 0;
    pm[p].local_cpls = 0;
  endtask

  task automatic check_move_registers(rbe_move moves[$], bit valid);
    logic [31:0] value;
    foreach (moves[i]) begin
      rbe_move m = moves[i];
      ring_read(0, 12'h010 + 2 * m.device, value);
      if (value != {8'h0, m.new_window, m.new_host, m.old_window, m.old_host, m.slice, valid})
        fail($sformatf("MOVE_A(%0d) reads %h", m.device, value));
      ring_read(0, 12'h011 + 2 * m.device, value);
      if (value != {15'h0, m.new_offset})
        fail($sformatf("MOVE_B(%0d) reads %h, expected %h", m.device, value, m.new_offset));
    end
  endtask

  task automatic wait_uid_done(int uid, int limit = 3000);
    longint start;
    start = now;
    while (!uid_done.exists(uid) && now - start < limit)
      cycles(1);
    if (!uid_done.exists(uid))
      fail($sformatf("request uid %0d never completed", uid));
  endtask

  task automatic wait_resolved(int uid, int limit = 3000);
    longint start;
    start = now;
    while (!(uid_request.exists(uid) && uid_request[uid].resolved) && now - start < limit)
      cycles(1);
    if (!(uid_request.exists(uid) && uid_request[uid].resolved))
      fail($sformatf("request uid %0d has no outcome", uid));
  endtask

  // literal opcode checks

  function automatic host_req_item watch(host_req_item it);
    watched[it.uid] = 1;
    return it;
  endfunction

  function automatic int host_beats(int uid);
    return watch_rsp.exists(uid) ? watch_rsp[uid].size() : 0;
  endfunction

  // RwD opcode 4 forwarded with an RwD tag and answered by one BIConflictAck from the device
  function automatic void check_conflict_ack(int uid, string where);
    rbe_request r;
    if (!uid_request.exists(uid) || !uid_done.exists(uid)) begin
      fail($sformatf("%s: RwD opcode 4 (BIConflict) uid %0d never completed", where, uid));
      return;
    end
    r = uid_request[uid];
    if (r.kind != OUT_FORWARD)
      fail($sformatf("%s: RwD opcode 4 (BIConflict) completed locally: %s", where, describe(r)));
    else if (!r.dev_hdr.rwd || r.dev_hdr.opcode != CXL_RWD_BI_CONFLICT || r.dev_hdr.tag[8:7] != 2'b10
             || r.dev_hdr.tag[15:9] != 7'(pm[r.port].epoch))
      fail($sformatf("%s: RwD opcode 4 (BIConflict) left as %h, not with an RwD tag: %s", where, r.dev_hdr,
                     describe(r)));
    if (host_beats(uid) != 1 || watch_local[uid][0] || watch_rsp[uid][0].drs
        || watch_rsp[uid][0].opcode != CXL_NDR_BI_CONFLICT_ACK)
      fail($sformatf("%s: RwD opcode 4 (BIConflict) not answered by one BIConflictAck (%0d beats): %s", where,
                     host_beats(uid), describe(r)));
  endfunction

  // Req opcode 4 forwarded with the host tag unchanged, or discarded when local, and never completed
  function automatic void check_write_forward(int uid, bit forwarded, string where);
    rbe_request r;
    if (!uid_request.exists(uid) || !uid_request[uid].resolved) begin
      fail($sformatf("%s: Req opcode 4 (MemWrFwd) uid %0d has no outcome", where, uid));
      return;
    end
    r = uid_request[uid];
    if (forwarded && (r.kind != OUT_FORWARD || r.dev_hdr.tag != r.hdr.tag || r.dev_hdr.rwd
                      || r.dev_hdr.opcode != CXL_REQ_MEM_WR_FWD))
      fail($sformatf("%s: Req opcode 4 (MemWrFwd) not forwarded with its host tag (device header %h): %s", where,
                     r.dev_hdr, describe(r)));
    if (!forwarded && r.kind != OUT_LOCAL)
      fail($sformatf("%s: Req opcode 4 (MemWrFwd) forwarded: %s", where, describe(r)));
    if (host_beats(uid) != 0)
      fail($sformatf("%s: Req opcode 4 (MemWrFwd) sent %0d responses to the host: %s", where, host_beats(uid),
                     describe(r)));
  endfunction

  // Req opcode 5 forwarded with a Req tag and completed by one NDR from the device
  function automatic void check_reserved(int uid, string where);
    rbe_request r;
    if (!uid_request.exists(uid) || !uid_done.exists(uid)) begin
      fail($sformatf("%s: Req opcode 5 (reserved) uid %0d never completed", where, uid));
      return;
    end
    r = uid_request[uid];
    if (r.kind != OUT_FORWARD || r.dev_hdr.tag[8] || r.dev_hdr.tag[15:9] != 7'(pm[r.port].epoch))
      fail($sformatf("%s: Req opcode 5 (reserved) left as %h, not with a Req tag: %s", where, r.dev_hdr,
                     describe(r)));
    if (host_beats(uid) != 1 || watch_local[uid][0] || watch_rsp[uid][0].drs)
      fail($sformatf("%s: Req opcode 5 (reserved) not completed by one NDR (%0d beats): %s", where,
                     host_beats(uid), describe(r)));
  endfunction

  // RwD opcode 4 to an invalid window: one local Cmp with error, and a drop beat
  function automatic void check_local_conflict(int uid, string where);
    rbe_request r;
    if (!uid_request.exists(uid) || !uid_done.exists(uid)) begin
      fail($sformatf("%s: local RwD opcode 4 (BIConflict) uid %0d never completed", where, uid));
      return;
    end
    r = uid_request[uid];
    if (r.kind != OUT_LOCAL || !r.dev_seen)
      fail($sformatf("%s: RwD opcode 4 (BIConflict) to an invalid window without a local completion and drop beat: %s",
                     where, describe(r)));
    if (host_beats(uid) != 1 || !watch_local[uid][0] || watch_rsp[uid][0].drs
        || watch_rsp[uid][0].opcode != CXL_NDR_CMP || !watch_rsp[uid][0].error)
      fail($sformatf("%s: RwD opcode 4 (BIConflict) to an invalid window not ended by one local Cmp with error: %s",
                     where, describe(r)));
  endfunction

  function automatic void release_rsp(int p, int count, int kind);
    // kind 0 any, 1 Req tags, 2 RwD tags
    for (int i = 0; i < drsp_pool[p].size(); i++) begin
      dev_rsp_item it = drsp_pool[p][i];
      if (count == 0)
        break;
      if (!it.held || it.request == null)
        continue;
      if (kind == 1 && it.request.hdr.rwd || kind == 2 && !it.request.hdr.rwd)
        continue;
      it.held = 0;
      it.not_before = now;
      drsp_due[p] = 0;
      count--;
    end
  endfunction

  function automatic void release_all(int p);
    dev_hold[p] = 0;
    hold_slice_on[p] = 0;
    for (int i = 0; i < drsp_pool[p].size(); i++) begin
      if (drsp_pool[p][i].held)
        drsp_pool[p][i].not_before = now + $urandom_range(dev_lat_max, dev_lat_min);
      drsp_pool[p][i].held = 0;
    end
    drsp_due[p] = 0;
  endfunction

  function automatic void release_snoops(int p);
    hold_snoops[p] = 0;
    for (int i = 0; i < hbirsp_pool[p].size(); i++)
      hbirsp_pool[p][i].held = 0;
  endfunction

  // runs

  task automatic send_wait(int p, host_req_item it);
    send(p, it);
    wait_uid_done(it.uid);
    cycles(12);
  endtask

  task automatic test_latency();
    int worst;
    string names [5] = '{"Req with tag", "Req without tag", "RwD", "BIConflict", "local RwD drop beat"};
    setup(8'h01, 1'b1, 1'b0);
    dev_lat_min = 6;
    dev_lat_max = 6;
    lat_on = 1;
    for (int rep = 0; rep < 3; rep++) begin
      send_wait(0, make_req(0, host_a[0], win_a[0], 1'b0, OP_MEM_RD, 3'd0));
      send_wait(0, make_req(0, host_a[0], win_a[0], 1'b0, OP_MEM_RD, 3'd2));
      send_wait(0, make_req(0, host_b[0], win_b[0], 1'b0, OP_MEM_INV, 3'd0));
      send_wait(0, make_req(0, host_a[0], win_a[0], 1'b0, OP_MEM_SPEC_RD, 3'd0));
      send_wait(0, make_req(0, host_b[0], win_b[0], 1'b1, OP_MEM_WR, 3'd0));
      send_wait(0, make_req(0, host_a[0], win_a[0], 1'b1, OP_BI_CONFLICT, 3'd0));
      send_wait(0, make_req(0, host_a[0], win_u[0], 1'b1, OP_MEM_WR_PTL, 3'd0));
      cycles(rep * 7);
    end
    lat_on = 0;
    drain();
    check_counters(0);
    worst = 0;
    for (int k = 0; k < 5; k++) begin
      if (lat_n[k] == 0)
        fail($sformatf("no latency sample for %s", names[k]));
      else
        $display("latency %s: %0d to %0d cycles over %0d requests", names[k], lat_min[k], lat_max[k], lat_n[k]);
      if (lat_max[k] > worst)
        worst = lat_max[k];
      if (lat_min[k] != lat_max[k])
        fail($sformatf("uncontended latency of %s varies", names[k]));
    end
    $display("FIGURE request_latency_cycles %0d", worst);
    if (worst > 8)
      fail($sformatf("uncontended request latency %0d cycles exceeds 8", worst));
  endtask

  task automatic test_opcodes();
    host_req_item write_forward [$];
    host_req_item read;
    host_req_item reserved;
    host_req_item local_forward;
    host_req_item local_conflict;
    host_req_item conflict;
    setup(8'h03, 1'b1, 1'b0);
    dev_lat_min = 2;
    dev_lat_max = 50;
    for (int p = 0; p < 2; p++)
      back_pressure(p, 60, 100);
    gap_pct = 20;
    for (int op = 0; op < 16; op++)
      for (int p = 0; p < 2; p++) begin
        send(p, make_req(p, host_a[p], win_a[p], 1'b0, 4'(op), 3'd0));
        send(p, make_req(p, host_b[p], win_b[p], 1'b0, 4'(op), 3'($urandom_range(7, 1))));
        send(p, make_req(p, host_a[p], win_u[p], 1'b0, 4'(op), 3'd0));
        send(p, make_req(p, host_a[p], win_u[p], 1'b0, 4'(op), 3'($urandom_range(7, 1))));
        send(p, make_req(p, host_b[p], win_b[p], 1'b1, 4'(op), 3'($urandom)));
        send(p, make_req(p, host_a[p], win_u[p], 1'b1, 4'(op), 3'($urandom)));
      end
    drain();
    check_counters(0);
    check_counters(1);

    // CXL 3.0 encodings on port 0. The device holds every response, so MemWrFwds that took
    // tags would empty the Req pool and hold back the read behind them.
    dev_hold[0] = 1;
    for (int i = 0; i < REQ_TAGS + 44; i++) begin
      write_forward.push_back(watch(make_req(0, host_a[0], win_a[0], 1'b0, CXL_REQ_MEM_WR_FWD, 3'($urandom))));
      send(0, write_forward[i]);
    end
    read = make_req(0, host_b[0], win_b[0], 1'b0, OP_MEM_RD_DATA, 3'd0);
    send(0, read);
    reserved = watch(make_req(0, host_b[0], win_b[0], 1'b0, CXL_REQ_RESERVED, 3'($urandom)));
    send(0, reserved);
    conflict = watch(make_req(0, host_a[0], win_a[0], 1'b1, CXL_RWD_BI_CONFLICT, 3'd0));
    send(0, conflict);
    local_forward = watch(make_req(0, host_a[0], win_u[0], 1'b0, CXL_REQ_MEM_WR_FWD, 3'd0));
    send(0, local_forward);
    local_conflict = watch(make_req(0, host_a[0], win_u[0], 1'b1, CXL_RWD_BI_CONFLICT, 3'd0));
    send(0, local_conflict);
    wait_resolved(local_conflict.uid, 4 * REQ_TAGS + 400);
    if (!uid_request.exists(read.uid) || !uid_request[read.uid].resolved)
      fail($sformatf("a tracked read waited behind %0d Req opcode 4 (MemWrFwd) with the device holding its responses",
                     write_forward.size()));
    release_all(0);
    drain();
    foreach (write_forward[i])
      check_write_forward(write_forward[i].uid, 1'b1, "opcodes");
    check_write_forward(local_forward.uid, 1'b0, "opcodes, invalid window");
    check_reserved(reserved.uid, "opcodes");
    check_conflict_ack(conflict.uid, "opcodes");
    check_local_conflict(local_conflict.uid, "opcodes");
    check_counters(0);
  endtask

  task automatic test_backpressure();
    setup(8'hFF, 1'b1, 1'b1);
    dev_lat_min = 2;
    dev_lat_max = 70;
    snoop_lat_min = 2;
    snoop_lat_max = 60;
    wb_pct = 25;
    bic_pct = 10;
    gap_pct = 25;
    for (int p = 0; p < PORTS; p++) begin
      back_pressure(p, 30, 95);
      targets(p, 1, 1, 1, 0);
      gen_rate[p] = 900;
      snoop_slices(p, 1, 1, p % 3 == 0);
      snp_rate[p] = 60;
    end
    cycles(5000);
    drain();
    for (int p = 0; p < PORTS; p++)
      if (n_req[p] < 500 || n_rsp[p] < 500)
        fail($sformatf("port %0d carried too little traffic (%0d requests)", p, n_req[p]));
    for (int p = 0; p < PORTS; p += 3)
      check_counters(p);
  endtask

  // every tag of both pools taken on every port, the device holding the responses
  task automatic fill_pools(logic [2:0] snp_type);
    for (int p = 0; p < PORTS; p++) begin
      dev_hold[p] = 1;
      for (int i = 0; i < RWD_TAGS; i++)
        send(p, make_req(p, host_b[p], win_b[p], 1'b1, OP_MEM_WR, 3'd0));
      for (int i = 0; i < REQ_TAGS; i++)
        send(p, make_req(p, host_a[p], win_a[p], 1'b0, snp_type == 0 ? OP_MEM_RD_DATA : OP_MEM_RD, snp_type));
    end
    cycles(REQ_TAGS + RWD_TAGS + 100);
    for (int p = 0; p < PORTS; p++)
      if (dev_live[p].size() != REQ_TAGS + RWD_TAGS)
        fail($sformatf("port %0d: %0d device tags outstanding, expected %0d", p, dev_live[p].size(),
                       REQ_TAGS + RWD_TAGS));
  endtask

  task automatic test_tag_exhaustion();
    longint       forwarded [PORTS];
    host_req_item waiting [PORTS];
    setup(8'hFF, 1'b1, 1'b0, 0, 1'b0);

    // Every Req tag waits for both a DRS and an NDR, so that a tag that either kind fails to
    // free is missing when the pools fill again.
    fill_pools(3'd1);

    // no tag needed
    for (int p = 0; p < PORTS; p++) begin
      forwarded[p] = n_fwd[p];
      send(p, make_req(p, host_a[p], win_a[p], 1'b0, OP_MEM_SPEC_RD, 3'd0));
    end
    cycles(60);
    for (int p = 0; p < PORTS; p++)
      if (n_fwd[p] != forwarded[p] + 1)
        fail($sformatf("port %0d: MemSpecRd held while only the tag pools were empty", p));

    // Req pool empty
    for (int p = 0; p < PORTS; p++) begin
      forwarded[p] = n_fwd[p];
      waiting[p] = make_req(p, host_a[p], win_a[p], 1'b0, OP_MEM_INV, 3'd0);
      send(p, waiting[p]);
    end
    cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      if (n_fwd[p] != forwarded[p])
        fail($sformatf("port %0d: a Req passed with no Req tag free", p));
      release_rsp(p, 2, 1);
    end
    for (int p = 0; p < PORTS; p++)
      wait_resolved(waiting[p].uid, 300);

    // RwD pool empty
    for (int p = 0; p < PORTS; p++) begin
      forwarded[p] = n_fwd[p];
      waiting[p] = make_req(p, host_b[p], win_b[p], 1'b1, OP_MEM_WR_PTL, 3'd0);
      send(p, waiting[p]);
    end
    cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      if (n_fwd[p] != forwarded[p])
        fail($sformatf("port %0d: an RwD passed with no RwD tag free", p));
      release_rsp(p, 1, 2);
    end
    for (int p = 0; p < PORTS; p++)
      wait_resolved(waiting[p].uid, 300);

    // Responses with every tag taken, newest first, so that the response to a tag comes before
    // those to the lower tags that differ from it in one bit.
    for (int p = 0; p < PORTS; p++) begin
      drsp_pool[p].reverse();
      release_all(p);
    end
    drain();

    // The pools fill again and the responses return oldest first, for the higher tags. The
    // counters are read once after both rounds, since nothing clears them in between.
    fill_pools(3'd0);
    for (int p = 0; p < PORTS; p++)
      release_all(p);
    drain();
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  // wait until the host has seen a snoop with the given device tag
  task automatic wait_snoop(int p, logic [11:0] tag, output rbe_snoop s);
    longint start;
    start = now;
    s = null;
    while (now - start < 2000) begin
      if (dev_snoops[p].exists(tag) && dev_snoops[p][tag].forwarded) begin
        s = dev_snoops[p][tag];
        return;
      end
      cycles(1);
    end
    fail($sformatf("port %0d: snoop %h never reached the host", p, tag));
  endtask

  function automatic birsp_item held_birsp(int p, logic [11:0] host_tag);
    for (int i = 0; i < hbirsp_pool[p].size(); i++)
      if (hbirsp_pool[p][i].tag == host_tag && hbirsp_pool[p][i].held)
        return hbirsp_pool[p][i];
    return null;
  endfunction

  int directed_running;

  task automatic bi_directed(int p);
    bisnp_item    sn;
    rbe_snoop     s;
    rbe_snoop     held [$];
    birsp_item    b;
    birsp_item    bad;
    host_req_item it;
    host_req_item later [$];
    logic [31:0]  value;
    logic [11:0]  tags [$];

    // snoop held by its owner, then requests racing it
    hold_snoops[p] = 1;
    sn = make_snoop(p, slice_a[p], off_a[p]);
    dbisnp_q[p].push_back(sn);
    wait_snoop(p, sn.hdr.bi_tag, s);
    ring_read(p + 1, 12'h008, value);
    if (s != null && value != 32'h1 << s.entry)
      fail($sformatf("port %0d: BI_LIVE reads %h with entry %0d live", p, value, s.entry));
    if (s != null) begin
      it = make_at(p, s.host, s.host_address, 1'b0, OP_MEM_RD);
      send(p, it);
      wait_resolved(it.uid);
      if (!uid_request[it.uid].bi)
        fail($sformatf("port %0d: a read racing its own snoop was not forwarded with the conflict bit", p));
      it = make_at(p, s.host, s.host_address, 1'b1, OP_MEM_WR);
      send(p, it);
      wait_resolved(it.uid);
      if (!uid_request[it.uid].bi)
        fail($sformatf("port %0d: a writeback to a snooped line was not forwarded with the conflict bit", p));

      // BIConflict while the BIRsp is held, then the BIRsp
      it = watch(make_at(p, s.host, s.host_address, 1'b1, CXL_RWD_BI_CONFLICT));
      send(p, it);
      wait_uid_done(it.uid);
      if (!uid_request[it.uid].bi)
        fail($sformatf("port %0d: BIConflict was not forwarded with the conflict bit", p));
      check_conflict_ack(it.uid, $sformatf("port %0d, snoop held", p));
      release_snoops(p);
    end
    cycles(100);

    // unowned slice
    dbisnp_q[p].push_back(make_snoop(p, slice_none[p], 17'h0));
    cycles(60);

    // offset of the snoop, not of the table
    hold_snoops[p] = 1;
    sn = make_snoop(p, slice_b[p], off_b[p] ^ 17'h1F0F0);
    dbisnp_q[p].push_back(sn);
    wait_snoop(p, sn.hdr.bi_tag, s);
    if (s != null) begin
      it = make_at(p, s.host, s.host_address, 1'b1, OP_MEM_WR);
      send(p, it);
      wait_resolved(it.uid);
      if (uid_request[it.uid].dev_hdr.address[45:29] != (off_b[p] ^ 17'h1F0F0))
        fail($sformatf("port %0d: writeback to a snooped line did not take the snoop's DPA offset", p));

      // wrong host, wrong epoch, then the right BIRsp
      b = held_birsp(p, {s.host, 3'(pm[p].epoch), s.entry});
      if (b == null) begin
        fail($sformatf("port %0d: no held BIRsp for the snoop", p));
        b = new;
      end
      bad = new;
      bad.hdr = b.hdr;
      bad.hdr.bi_tag[11:8] = b.hdr.bi_tag[11:8] ^ 4'h3;
      bad.not_before = now;
      hbirsp_pool[p].push_back(bad);
      bad = new;
      bad.hdr = b.hdr;
      bad.hdr.bi_tag[7:5] = b.hdr.bi_tag[7:5] + 3'd1;
      bad.not_before = now;
      hbirsp_pool[p].push_back(bad);
      cycles(40);
      ring_read(p + 1, 12'h008, value);
      if (value != 32'h1 << s.entry)
        fail($sformatf("port %0d: BI_LIVE reads %h after BIRsps with a wrong host and epoch", p, value));
      release_snoops(p);
      cycles(60);

      // stale tag once the entry is free
      bad = new;
      bad.hdr = b.hdr;
      bad.not_before = now;
      hbirsp_pool[p].push_back(bad);
      cycles(40);
    end

    // every event counter past 32: BIRsps to free entries, unowned snoops, local requests and stale responses
    for (int i = 0; i < 34; i++) begin
      bad = new;
      bad.hdr.opcode = 4'($urandom);
      bad.hdr.bi_tag = {host_a[p], 3'(pm[p].epoch), 5'(i)};
      bad.hdr.low_addr = 2'($urandom);
      bad.hdr.reserved = '0;
      bad.not_before = now;
      hbirsp_pool[p].push_back(bad);
      dbisnp_q[p].push_back(make_snoop(p, slice_none[p], 17'(i)));
      send(p, make_req(p, host_a[p], win_u[p], 1'($urandom), OP_MEM_RD_DATA, 3'd0));
      add_bad_rsp(p, {7'(pm[p].epoch + 1 + i % 3), 9'(i * 11)}, 1'(i));
    end
    cycles(150);

    // all entries live; one more snoop waits for a free entry
    hold_snoops[p] = 1;
    for (int i = 0; i <= BI_ENTRIES; i++) begin
      sn = make_snoop(p, i % 2 ? slice_a[p] : slice_b[p], i % 2 ? off_a[p] : off_b[p]);
      dbisnp_q[p].push_back(sn);
      tags.push_back(sn.hdr.bi_tag);
      cycles(2);
    end
    cycles(200);
    if (bisnp_expect[p].size() != 0 && n_bisnp[p] == 0)
      fail($sformatf("port %0d: no snoop reached the host", p));
    ring_read(p + 1, 12'h008, value);
    if (value != 32'hFFFF_FFFF)
      fail($sformatf("port %0d: BI_LIVE reads %h with every entry taken", p, value));
    if (!dev_snoops[p].exists(tags[BI_ENTRIES]) || dev_snoops[p][tags[BI_ENTRIES]].forwarded)
      fail($sformatf("port %0d: a snoop was taken with all entries live", p));

    // each owner reads its snooped line; a host that does not own an entry never matches it
    for (int i = 0; i < BI_ENTRIES; i++)
      if (dev_snoops[p].exists(tags[i]) && dev_snoops[p][tags[i]].forwarded) begin
        s = dev_snoops[p][tags[i]];
        held.push_back(s);
        send(p, make_at(p, s.host, s.host_address, 1'b0, OP_MEM_RD_DATA));
      end
    if (held.size() > 0) begin
      it = make_at(p, host_b[p] ^ 4'h1, held[0].host_address, 1'b0, OP_MEM_RD_DATA);
      send(p, it);
      wait_resolved(it.uid);
      if (uid_request.exists(it.uid) && uid_request[it.uid].bi)
        fail($sformatf("port %0d: request from host %0d matched the BI entry of host %0d", p,
                       it.hdr.host, held[0].host));
    end
    cycles(100);

    for (int i = 0; i < hbirsp_pool[p].size(); i++)
      if (hbirsp_pool[p][i].held) begin
        hbirsp_pool[p][i].held = 0;
        break;
      end
    cycles(100);
    if (!(dev_snoops[p].exists(tags[BI_ENTRIES]) && dev_snoops[p][tags[BI_ENTRIES]].forwarded))
      fail($sformatf("port %0d: the waiting snoop did not take the freed entry", p));
    release_snoops(p);
    cycles(100);

    // a retired entry matches no later request to its line
    foreach (held[i]) begin
      it = make_at(p, held[i].host, held[i].host_address, 1'($urandom), OP_MEM_RD_DATA);
      later.push_back(it);
      send(p, it);
    end
    foreach (later[i]) begin
      wait_resolved(later[i].uid);
      if (uid_request.exists(later[i].uid) && uid_request[later[i].uid].bi)
        fail($sformatf("port %0d: request to the line of retired BI entry %0d forwarded with the conflict bit",
                       p, held[i].entry));
    end
  endtask

  task automatic test_bi_snoop();
    setup(8'hFF, 1'b1, 1'b1, 0, 1'b0);
    dev_lat_min = 3;
    dev_lat_max = 40;
    snoop_lat_min = 3;
    snoop_lat_max = 30;
    wb_pct = 0;
    bic_pct = 0;
    directed_running = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      back_pressure(p, 50, 100);
      fork
        automatic int port = p;
        begin
          bi_directed(port);
          directed_running--;
        end
      join_none
    end
    while (directed_running > 0)
      cycles(1);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      if (pm[p].rsp_drops < 33 || pm[p].birsp_drops < 33 || pm[p].bi_matches < 33 || pm[p].bi_no_owner < 33
          || pm[p].local_cpls < 33)
        fail($sformatf("port %0d: an event counter stayed below 33", p));
      check_counters(p);
      clear_counters(p);
    end

    // random snoops with writebacks and BIConflicts on every port
    wb_pct = 30;
    bic_pct = 20;
    for (int p = 0; p < PORTS; p++) begin
      targets(p, 1, 1, 1, 0);
      gen_rate[p] = 400;
      snoop_slices(p, 1, 1, 1);
      snp_rate[p] = 100;
    end
    cycles(1500);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      if (pm[p].bi_no_owner == 0 || n_bi_fwd[p] < 40)
        fail($sformatf("port %0d: snoop cases not all exercised", p));
    end
  endtask

  // request to the old window seen completed locally: the fence is in effect
  task automatic wait_fence(int p, output longint fence_cycle);
    wait_fence_at(p, host_a[p], win_a[p], fence_cycle);
  endtask

  task automatic wait_fence_at(int p, logic [3:0] host, logic [3:0] window, output longint fence_cycle);
    host_req_item it;
    longint start;
    start = now;
    fence_cycle = -1;
    while (now - start < 4000) begin
      it = make_req(p, host, window, 1'b0, OP_MEM_RD_DATA, 3'd0);
      send(p, it);
      wait_resolved(it.uid, 500);
      if (uid_request.exists(it.uid) && uid_request[it.uid].resolved && uid_request[it.uid].kind == OUT_LOCAL) begin
        fence_cycle = now;
        return;
      end
    end
    fail($sformatf("port %0d: the fence never took effect", p));
  endtask

  // hold reads on every moving slice, release all ports but the last, and check that the
  // batch waits for the last port's drain before the flip
  task automatic release_drains(rbe_move moves[$], int last);
    logic [31:0] value;
    foreach (moves[i])
      if (moves[i].device != last)
        release_all(moves[i].device);
    cycles(250);
    ring_read(0, 12'h000, value);
    if (!value[0])
      fail($sformatf("batch done while port %0d still has reads open on its moving slice", last));
    ring_read(0, 12'h001, value);
    if (value[0] != generation)
      fail($sformatf("generation flipped while port %0d still has reads open on its moving slice", last));
    release_all(last);
  endtask

  task automatic test_rebind();
    rbe_move      moves [$];
    rbe_move      back [$];
    rbe_move      m;
    longint       fence_cycle;
    bisnp_item    sn;
    rbe_snoop     s;
    rbe_snoop     raced [PORTS];
    host_req_item written [PORTS];
    host_req_item queued [PORTS];
    host_req_item reads [PORTS];
    host_req_item it;
    birsp_item    b;
    logic [21:0]  line;
    logic [11:0]  moved_tag [PORTS];
    logic [11:0]  kept_tag [PORTS];
    longint       bi_before [PORTS];
    logic [31:0]  value;
    setup(8'hFF, 1'b1, 1'b1, 0, 1'b0);
    dev_lat_min = 4;
    dev_lat_max = 50;
    snoop_lat_min = 6;
    snoop_lat_max = 40;
    wb_pct = 35;
    bic_pct = 10;
    for (int p = 0; p < PORTS; p++) begin
      // the slice keeps its device memory, so the new owner reads what the old one wrote
      off_c[p] = off_a[p];
      targets(p, 1, 1, 1, 1);
      gen_rate[p] = 600;
      snoop_slices(p, 1, 1, 0);
      snp_rate[p] = 150;
      back_pressure(p, 80, 100);
      moves.push_back(make_move(p));
      write_move(moves[p], 1'b1);
    end
    gap_pct = 5;
    cycles(200);

    // the old owner writes back its modified line and sees the completion before the batch
    for (int p = 0; p < PORTS; p++) begin
      written[p] = make_at(p, host_a[p], {base_of[p], win_a[p], 22'($urandom)}, 1'b1, OP_MEM_WR);
      send(p, written[p]);
    end
    for (int p = 0; p < PORTS; p++)
      wait_uid_done(written[p].uid);

    // fence with the old owner's reads still open on the slice
    for (int p = 0; p < PORTS; p++) begin
      bi_before[p] = n_bi_fwd[p];
      hold_slice[p] = slice_a[p];
      hold_slice_on[p] = 1;
    end
    start_batch(moves);
    for (int p = 0; p < PORTS; p++)
      wait_fence(p, fence_cycle);

    // a write to line L waits at the old owner while the device snoops L after the fence; the
    // host answers only once the write has completed, which is after the flip
    for (int p = 0; p < PORTS; p++) begin
      snp_rate[p] = 0;
      hold_snoops[p] = 0;
    end
    cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      sn = make_snoop(p, slice_a[p], off_a[p]);
      line = sn.hdr.address[21:0];
      queued[p] = make_at(p, host_a[p], {base_of[p], win_a[p], line}, 1'b1, OP_MEM_WR);
      hold_dev_tag[p] = sn.hdr.bi_tag;
      dbisnp_q[p].push_back(sn);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_snoop(p, 12'(hold_dev_tag[p]), raced[p]);
      if (raced[p] == null)
        continue;
      if (raced[p].host != host_a[p] || raced[p].window != win_a[p])
        fail($sformatf("port %0d: snoop taken after the fence went to host %0d window %0d, not the old owner",
                       p, raced[p].host, raced[p].window));
      b = held_birsp(p, {raced[p].host, 3'(pm[p].epoch), raced[p].entry});
      if (b == null) begin
        fail($sformatf("port %0d: no BIRsp waiting for the snoop after the fence", p));
        continue;
      end
      b.wait_uid = queued[p].uid;
      b.wait_done = 1;
      b.held = 0;
      hold_dev_tag[p] = -1;
    end
    for (int p = 0; p < PORTS; p++)
      snp_rate[p] = 150;
    cycles(100);
    release_drains(moves, 0);
    wait_batch(moves);
    for (int p = 0; p < PORTS; p++)
      if (n_bi_fwd[p] == bi_before[p])
        fail($sformatf("port %0d: no snooped line was written back during the rebind", p));

    // the queued write reaches the device through the live entry, then the BIRsp follows
    for (int p = 0; p < PORTS; p++) begin
      if (raced[p] != null && raced[p].retired)
        fail($sformatf("port %0d: BIRsp sent before the host's own write to the line", p));
      send(p, queued[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_uid_done(queued[p].uid);
      if (!uid_request[queued[p].uid].bi || uid_request[queued[p].uid].dev_hdr.address[45:22] != {off_a[p], slice_a[p]})
        fail($sformatf("port %0d: the old owner's write after the flip did not reach the device with the entry's DPA", p));
    end
    for (int p = 0; p < PORTS; p++) begin
      longint start = now;
      while (raced[p] != null && !raced[p].answered && now - start < 1000)
        cycles(1);
      if (raced[p] != null && !(raced[p].answered && raced[p].t_rsp > uid_finish[queued[p].uid]))
        fail($sformatf("port %0d: BIRsp for the raced line not sent after the write completed", p));
    end

    // snoops after the flip go to the new owner, and the other slice keeps its owner
    for (int p = 0; p < PORTS; p++) begin
      sn = make_snoop(p, slice_a[p], off_a[p]);
      moved_tag[p] = sn.hdr.bi_tag;
      dbisnp_q[p].push_back(sn);
      sn = make_snoop(p, slice_b[p], off_b[p]);
      kept_tag[p] = sn.hdr.bi_tag;
      dbisnp_q[p].push_back(sn);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_snoop(p, moved_tag[p], s);
      if (s != null && (s.host != host_c[p] || s.window != win_c[p]))
        fail($sformatf("port %0d: snoop after the flip went to host %0d window %0d, not the new owner", p,
                       s.host, s.window));
      wait_snoop(p, kept_tag[p], s);
      if (s != null && (s.host != host_b[p] || s.window != win_b[p]))
        fail($sformatf("port %0d: snoop to slice %0d went to host %0d window %0d after another slice moved", p,
                       slice_b[p], s.host, s.window));
    end

    // the flip gives an owner to the moving slice alone
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < SLICES; k++)
        if (!pm[p].rmap[k].valid)
          dbisnp_q[p].push_back(make_snoop(p, 7'(k), 17'(k)));

    // the new owner reads the line written back before the batch
    for (int p = 0; p < PORTS; p++) begin
      reads[p] = make_at(p, host_c[p], {base_of[p], win_c[p], written[p].hdr.address[21:0]}, 1'b0, OP_MEM_RD_DATA);
      send(p, reads[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_uid_done(reads[p].uid);
      if (!read_value.exists(reads[p].uid) || read_value[reads[p].uid] != written[p].uid)
        fail($sformatf("port %0d: the new owner read a stale line (data of uid %0d, written by uid %0d)", p,
                       read_value.exists(reads[p].uid) ? read_value[reads[p].uid] : -1, written[p].uid));
    end
    cycles(200);

    // odd ports move the slice back while even ports hold their device requests
    for (int p = 0; p < PORTS; p++) begin
      targets(p, 1, 1, 0, 1);
      if (p % 2 == 0) begin
        write_move_a(moves[p], 1'b0);
        hold_dev_req[p] = 1;
        continue;
      end
      m = new;
      m.device = p;
      m.slice = slice_a[p];
      m.old_host = host_c[p];
      m.old_window = win_c[p];
      m.new_host = host_a[p];
      m.new_window = win_a[p];
      m.new_offset = off_a[p] ^ 17'h15A5A;
      write_move(m, 1'b1);
      back.push_back(m);
      hold_slice[p] = slice_a[p];
      hold_slice_on[p] = 1;
    end
    cycles(100);
    start_batch(back);
    cycles(100);
    release_drains(back, 7);
    wait_batch(back);
    cycles(50);
    for (int p = 0; p < PORTS; p += 2)
      hold_dev_req[p] = 0;
    for (int p = 1; p < PORTS; p += 2) begin
      sn = make_snoop(p, slice_a[p], off_a[p] ^ 17'h15A5A);
      moved_tag[p] = sn.hdr.bi_tag;
      dbisnp_q[p].push_back(sn);
    end
    for (int p = 1; p < PORTS; p += 2) begin
      wait_snoop(p, moved_tag[p], s);
      if (s != null && s.host != host_a[p])
        fail($sformatf("port %0d: snoop after the second flip went to host %0d", p, s.host));
    end
    cycles(400);
    drain();
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  // one batch moving a slice of one port to a new owner on hosts 12 and 13
  task automatic move_slice(int p, logic [6:0] slice);
    rbe_move      moves [$];
    rbe_move      m;
    owner_t       owner;
    bisnp_item    sn;
    rbe_snoop     s;
    host_req_item it;
    host_req_item conflict;
    host_req_item write_forward;
    host_req_item writeback;
    birsp_item    b;
    longint       fence_cycle;
    longint       start;
    logic [31:0]  value;
    owner = pm[p].rmap[slice];
    m = new;
    m.device = p;
    m.slice = slice;
    m.old_host = owner.host;
    m.old_window = owner.window;
    m.new_host = 4'(12 + slice / 16);
    m.new_window = 4'(slice % 16);
    m.new_offset = WALK_OFFSET;
    moves.push_back(m);
    write_move_a(m, 1'b1);

    // owner before the move; the host keeps its BIRsp, so the slice has a live BI entry at the fence
    sn = make_snoop(p, slice, pm[p].entries[m.old_index()].dpa_offset);
    hold_dev_tag[p] = sn.hdr.bi_tag;
    dbisnp_q[p].push_back(sn);
    wait_snoop(p, sn.hdr.bi_tag, s);

    // a read kept open at the device holds off the flip
    hold_slice[p] = slice;
    hold_slice_on[p] = 1;
    it = make_req(p, m.old_host, m.old_window, 1'b0, OP_MEM_RD_DATA, 3'd0);
    send(p, it);
    wait_resolved(it.uid);
    start_batch(moves);
    wait_fence_at(p, m.old_host, m.old_window, fence_cycle);

    // at the fence, RwD opcode 4 (BIConflict) passes and Req opcode 4 (MemWrFwd) is completed locally
    write_forward = watch(make_req(p, m.old_host, m.old_window, 1'b0, CXL_REQ_MEM_WR_FWD, 3'd0));
    conflict = watch(make_req(p, m.old_host, m.old_window, 1'b1, CXL_RWD_BI_CONFLICT, 3'd0));
    send(p, write_forward);
    send(p, conflict);
    wait_resolved(conflict.uid);
    if (uid_request.exists(conflict.uid) && uid_request[conflict.uid].resolved
        && uid_request[conflict.uid].kind != OUT_FORWARD)
      fail($sformatf("port %0d: RwD opcode 4 (BIConflict) to fenced slice %0d completed locally", p, slice));
    cycles(100);
    ring_read(0, 12'h000, value);
    if (!value[0])
      fail($sformatf("batch moving slice %0d of port %0d done with a read open on the slice", slice, p));
    release_all(p);

    // the drain ends, and the entry captured at the fence still holds off the flip (coord_flushed low)
    wait_uid_done(it.uid);
    wait_uid_done(conflict.uid);
    cycles(50);
    ring_read(0, 12'h000, value);
    if (!value[0])
      fail($sformatf("batch moving slice %0d of port %0d done with a snoop of the old owner unanswered", slice, p));

    // the old owner's write to the snooped line hits the captured entry and is counted against the
    // slice, so with its completion held at the device it holds off the flip after the BIRsp
    b = null;
    writeback = null;
    if (s != null) begin
      b = held_birsp(p, {s.host, 3'(pm[p].epoch), s.entry});
      if (b == null)
        fail($sformatf("port %0d: no BIRsp waiting for the snoop to slice %0d before its move", p, slice));
    end
    if (b != null) begin
      writeback = make_at(p, m.old_host, s.host_address, 1'b1, OP_MEM_WR);
      dev_hold[p] = 1;
      send(p, writeback);
      wait_resolved(writeback.uid);
      if (uid_request.exists(writeback.uid) && uid_request[writeback.uid].resolved
          && !(uid_request[writeback.uid].kind == OUT_FORWARD && uid_request[writeback.uid].bi))
        fail($sformatf("port %0d: the old owner's write to its snooped line of fenced slice %0d not forwarded through the entry",
                       p, slice));
      b.held = 0;
      start = now;
      while (!s.answered && now - start < 1000)
        cycles(1);
      if (!s.answered)
        fail($sformatf("port %0d: BIRsp for the snoop to slice %0d never reached the device", p, slice));
      cycles(50);
      ring_read(0, 12'h000, value);
      if (!value[0])
        fail($sformatf("batch moving slice %0d of port %0d done with the old owner's write to its snooped line open",
                       slice, p));
    end
    hold_dev_tag[p] = -1;
    release_all(p);
    wait_batch(moves, 15000, slice == SLICES - 1);
    if (writeback != null)
      wait_uid_done(writeback.uid);
    check_conflict_ack(conflict.uid, $sformatf("port %0d, slice %0d fenced", p, slice));
    check_write_forward(write_forward.uid, 1'b0, $sformatf("port %0d, slice %0d fenced", p, slice));

    // owner after the move
    sn = make_snoop(p, slice, m.new_offset);
    dbisnp_q[p].push_back(sn);
    wait_snoop(p, sn.hdr.bi_tag, s);
    if (s != null && (s.host != m.new_host || s.window != m.new_window))
      fail($sformatf("port %0d: snoop to slice %0d after its move went to host %0d window %0d", p, slice,
                     s.host, s.window));

    // the new owner's read reaches the slice at the walk's offset
    it = make_req(p, m.new_host, m.new_window, 1'b0, OP_MEM_RD_DATA, 3'd0);
    send(p, it);
    wait_resolved(it.uid);
    if (uid_request.exists(it.uid) && uid_request[it.uid].resolved && uid_request[it.uid].kind != OUT_FORWARD)
      fail($sformatf("port %0d: read of the new owner of slice %0d completed locally", p, slice));
  endtask

  task automatic test_batch();
    rbe_move      moves [$];
    logic [31:0]  value;
    owner_t       owners [SLICES];
    logic [16:0]  offsets [SLICES];
    host_req_item reads [$];
    int           walk_errors;
    setup(8'hFF, 1'b1, 1'b1, 8'h01, 1'b0);
    dev_lat_min = 4;
    dev_lat_max = 40;
    snoop_lat_min = 4;
    snoop_lat_max = 40;
    if (!$value$plusargs("wb=%d", wb_pct)) wb_pct = 25;
    if (!$value$plusargs("bic=%d", bic_pct)) bic_pct = 10;
    gap_pct = 10;
    for (int p = 0; p < PORTS; p++) begin
      moves.push_back(make_move(p));
      write_move(moves[p], 1'b1);
    end

    // top registers, with the MOVE registers read back after the batch
    ring_read(0, 12'h040, value);
    if (value != load_a_value)
      fail($sformatf("LOAD_A reads %h, expected %h", value, load_a_value));
    ring_read(0, 12'h041, value);
    if (value != load_b_value)
      fail($sformatf("LOAD_B reads %h, expected %h", value, load_b_value));
    ring_read(0, 12'h001, value);
    if (value != 32'(generation))
      fail($sformatf("GENERATION reads %h before the batch", value));
    ring_read(0, 12'h000, value);
    if (value != 0)
      fail($sformatf("BATCH_CTRL reads %h before the first batch", value));
    for (int p = 0; p < PORTS; p++) begin
      ring_read(p + 1, 12'h002, value);
      if (value != {12'h0, base_of[p]})
        fail($sformatf("port %0d HOST_BASE reads %h", p, value));
      ring_read(p + 1, 12'h000, value);
      if (value != 32'h1)
        fail($sformatf("port %0d PORT_CTRL reads %h", p, value));
    end
    for (int p = 0; p < PORTS; p++) begin
      targets(p, 1, 1, 0, 1);
      gen_rate[p] = 800;
      snoop_slices(p, 1, 1, 0);
      snp_rate[p] = 40;
      back_pressure(p, 60, 100);
    end
    cycles(300);
    start_batch(moves);
    wait_batch(moves);
    check_move_registers(moves, 1'b1);
    cycles(800);
    drain();
    check_counters(0);
    check_counters(7);

    // a core reset finds a read and an invalidate open on every slice of port 0
    for (int k = 0; k < SLICES; k++) begin
      owners[k] = pm[0].rmap[k];
      offsets[k] = pm[0].entries[{owners[k].host, owners[k].window}].dpa_offset;
    end
    dev_hold[0] = 1;
    for (int k = 0; k < SLICES; k++) begin
      reads.push_back(make_req(0, owners[k].host, owners[k].window, 1'b0, OP_MEM_RD_DATA, 3'd0));
      reads.push_back(make_req(0, owners[k].host, owners[k].window, 1'b0, OP_MEM_INV, 3'd0));
    end
    foreach (reads[i])
      send(0, reads[i]);
    foreach (reads[i])
      wait_resolved(reads[i].uid);
    core_reset_assert();
    cycles(20);
    core_reset_release();
    wait_clear();
    set_base(0);
    for (int k = 0; k < SLICES; k++)
      load(0, owners[k].host, owners[k].window, 7'(k), offsets[k]);
    ring_write(1, 12'h000, 32'h1);
    wait_open(0);
    release_all(0);

    // Back-to-back batches of port 0 alone then move each of its slices in turn. The walk stops
    // at its first error, because a batch that never ends refuses every later start. GENERATION
    // is read after the last batch only, and MOVE_B(0) is written once.
    walk_errors = errors;
    ring_write(0, 12'h011, {15'h0, WALK_OFFSET});
    for (int k = 0; k < SLICES && errors == walk_errors; k++)
      move_slice(0, 7'(k));
    drain();
    check_counters(0);
  endtask

  task automatic test_local();
    rbe_move      moves [$];
    longint       fence_cycle;
    host_req_item it;
    host_req_item fenced [$];
    rbe_request   r;
    logic [31:0]  value;
    int           p;
    logic [15:0]  tag;
    setup(8'h11, 1'b1, 1'b0);
    dev_lat_min = 2;
    dev_lat_max = 30;
    gap_pct = 15;

    // unmapped windows among device traffic on port 0
    p = 0;
    targets(p, 1, 0, 1, 0);
    back_pressure(p, 50, 100);
    gen_rate[p] = 800;
    cycles(1500);
    gen_rate[p] = 0;
    wait_quiet();

    // responses the port must drop, between live DRS
    dev_hold[p] = 1;
    for (int i = 0; i < 3; i++)
      send(p, make_req(p, host_a[p], win_a[p], 1'b0, OP_MEM_RD_DATA, 3'd0));
    it = make_req(p, host_a[p], win_a[p], 1'b0, OP_MEM_INV, 3'd0);
    send(p, it);
    cycles(40);
    r = uid_request[it.uid];
    release_rsp(p, 1, 1);
    tag = {7'(pm[p].epoch), 9'd200};
    while (dev_live[p].exists(tag))
      tag++;
    add_bad_rsp(p, tag, 1'b1);
    add_bad_rsp(p, tag, 1'b0);
    add_bad_rsp(p, {7'(pm[p].epoch + 1), 9'd3}, 1'b1);
    add_bad_rsp(p, {7'(pm[p].epoch + 5), 9'd300}, 1'b0);
    if (r != null && r.resolved)
      add_bad_rsp(p, r.dev_hdr.tag, 1'b1);
    cycles(30);
    release_all(p);
    gen_rate[p] = 800;

    // fenced slice on port 4: the drain is held open by the old owner's reads
    p = 4;
    targets(p, 1, 1, 0, 1);
    gen_rate[p] = 700;
    back_pressure(p, 60, 100);
    moves.push_back(make_move(p));
    write_move(moves[0], 1'b1);
    cycles(100);
    hold_slice[p] = slice_a[p];
    hold_slice_on[p] = 1;
    start_batch(moves);
    wait_fence(p, fence_cycle);
    for (int op = 0; op < 16; op++) begin
      fenced.push_back(make_req(p, host_a[p], win_a[p], 1'b0, 4'(op), 3'(op % 3)));
      fenced.push_back(make_req(p, host_a[p], win_a[p], 1'b1, 4'(op), 3'd0));
      fenced.push_back(make_req(p, host_c[p], win_c[p], 1'b0, 4'(op), 3'd0));
    end
    foreach (fenced[i])
      send(p, fenced[i]);
    foreach (fenced[i]) begin
      wait_resolved(fenced[i].uid);
      r = uid_request[fenced[i].uid];
      if (r == null)
        continue;
      if (is_bi_conflict(r.hdr) && r.hdr.host == host_a[p]) begin
        if (r.kind != OUT_FORWARD)
          fail($sformatf("BIConflict to a fenced slice was not forwarded: %s", describe(r)));
      end else if (r.kind != OUT_LOCAL) begin
        fail($sformatf("request forwarded while its slice was fenced: %s", describe(r)));
      end
    end
    ring_read(0, 12'h000, value);
    if (!value[0])
      fail($sformatf("batch not busy while the slice still has open requests (%h)", value));
    release_all(p);
    wait_batch(moves);
    cycles(500);
    drain();
    check_counters(0);
    check_counters(4);
  endtask

  // MOVE_A, MOVE_B, LOAD_A and LOAD_B of node 0
  task automatic check_top_cleared(string when);
    logic [31:0] value;
    for (int d = 0; d < PORTS; d++) begin
      ring_read(0, 12'h010 + 2 * d, value);
      if (value != 0)
        fail($sformatf("MOVE_A(%0d) reads %h %s", d, value, when));
      ring_read(0, 12'h011 + 2 * d, value);
      if (value != 0)
        fail($sformatf("MOVE_B(%0d) reads %h %s", d, value, when));
    end
    ring_read(0, 12'h040, value);
    if (value != 0)
      fail($sformatf("LOAD_A reads %h %s", value, when));
    ring_read(0, 12'h041, value);
    if (value != 0)
      fail($sformatf("LOAD_B reads %h %s", value, when));
  endtask

  task automatic test_core_reset();
    rbe_move      moves [$];
    logic [31:0]  value;
    logic [1:0]   status;
    logic [31:0]  data;
    bit           lost;
    host_req_item first;
    bisnp_item    sn;
    power_on();
    wait_clear();
    check_top_cleared("after the power-on reset");
    bring_up(8'h8F, 1'b1, 1'b1);

    // Top registers that the reset must clear. Devices 2 and 7 take the batch's moves below, and
    // LOAD_B names port 4, which stays closed, because a write to it issues the load.
    for (int d = 0; d < PORTS; d++)
      if (d != 2 && d != 7) begin
        ring_write(0, 12'h010 + 2 * d, 32'hFF_FFFE);
        ring_write(0, 12'h011 + 2 * d, 32'h1_FFFF);
      end
    load(4, host_a[4], win_a[4], slice_a[4], 17'h1_FFFF);
    ring_write(0, 12'h040, 32'h7_FFFF);
    ring_write(0, 12'h041, 32'h1_FFFF, RING_ERROR);

    dev_lat_min = 20;
    dev_lat_max = 90;
    snoop_lat_min = 5;
    snoop_lat_max = 40;
    wb_pct = 20;
    gap_pct = 10;
    for (int p = 0; p < 4; p++) begin
      targets(p, 1, 1, 1, 1);
      gen_rate[p] = 800;
      back_pressure(p, 60, 100);
    end
    for (int p = 0; p < 2; p++) begin
      snoop_slices(p, 1, 1, 1);
      snp_rate[p] = 100;
    end
    moves.push_back(make_move(2));
    moves.push_back(make_move(7));
    foreach (moves[i])
      write_move(moves[i], 1'b1);
    hold_slice[2] = slice_a[2];
    hold_slice_on[2] = 1;
    start_batch(moves);
    cycles(300);
    hold_snoops[0] = 1;
    cycles(200);
    ring_read(0, 12'h000, value);
    if (!value[0])
      fail("batch not busy before the reset");

    // reset in the middle of a ring access to a partition; the flush acknowledge waits
    flush_hold = 1;
    background_done = 0;
    fork
      background_read(4, 12'h001);
    join_none
    repeat (6)
      @(posedge ring_clk);
    core_reset_assert(1'b1);
    wait (background_done);
    if (background_lost || !(background_status == RING_DONE || background_status == RING_ERROR))
      fail($sformatf("ring access across the core reset ended with status %0d", background_status));
    ring_read(2, 12'h001, value, RING_ERROR);
    ring_read(0, 12'h000, value, RING_ERROR);
    cycles(100);
    core_reset_release();
    wait_clear();

    ring_read(0, 12'h000, value);
    if (value[2:0] != 3'b100)
      fail($sformatf("BATCH_CTRL reads %h after a reset during the batch, aborted expected", value));
    ring_write(0, 12'h000, 32'h4);
    ring_read(0, 12'h000, value);
    if (value[2])
      fail("BATCH_CTRL aborted did not clear");
    ring_read(0, 12'h001, value);
    if (value[0] != 1'b0)
      fail("GENERATION not cleared by the core reset");
    check_top_cleared("after the core reset");

    // reload while closed; a request waits at port 0 for the port to open
    for (int p = 0; p < 4; p++) begin
      set_base(p);
      load(p, host_a[p], win_a[p], slice_a[p], off_a[p]);
      load(p, host_b[p], win_b[p], slice_b[p], off_b[p]);
    end
    set_base(7);
    load(7, host_b[7], win_b[7], slice_b[7], off_b[7]);
    first = make_req(0, host_a[0], win_a[0], 1'b0, OP_MEM_RD, 3'd1);
    send(0, first);
    for (int p = 0; p < 4; p++)
      ring_write(p + 1, 12'h000, 32'h1);
    ring_write(8, 12'h000, 32'h1);
    cycles(150);
    for (int p = 0; p < 4; p++)
      if (!dev_flush_req[p])
        fail($sformatf("port %0d: dev_flush_req not held after the core reset", p));
    flush_hold = 0;
    for (int p = 0; p < 4; p++)
      wait_open(p);
    wait_open(7);

    // the slice fenced at the reset and not loaded again has no owner
    sn = make_snoop(7, slice_a[7], off_a[7]);
    dbisnp_q[7].push_back(sn);
    cycles(60);
    if (dev_snoops[7].exists(sn.hdr.bi_tag) || pm[7].bi_no_owner != 1)
      fail("port 7: snoop to a slice not loaded since the core reset was not answered as unowned");
    if (first_accept[0] < 0 || first_accept[0] != first_ready[0])
      fail("the request waiting at the closed port was not taken in the first open cycle");

    // stale device responses and BIRsps from before the reset
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < drsp_pool[p].size(); i++) begin
        drsp_pool[p][i].held = 0;
        drsp_pool[p][i].not_before = now + $urandom_range(60, 1);
      end
      drsp_due[p] = 0;
      release_snoops(p);
    end
    for (int p = 0; p < 4; p++) begin
      targets(p, 1, 1, 1, 0);
      gen_rate[p] = 700;
    end
    for (int p = 0; p < 2; p++)
      snp_rate[p] = 100;
    cycles(1200);
    drain();
    for (int p = 0; p < 4; p++)
      check_counters(p);
    check_counters(7);
    if (pm[0].rsp_drops == 0 || pm[0].birsp_drops == 0)
      fail("no stale response or BIRsp crossed the reset");
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [1:0]  status;
    logic [31:0] data;
    bit          lost;
    longint      accepted;
    ring_frame_t f;
    setup(8'hA1, 1'b1, 1'b0);
    gap_pct = 10;
    foreach (gen_rate[p])
      if (p == 0 || p == 5 || p == 7) begin
        targets(p, 1, 1, 1, 0);
        gen_rate[p] = 800;
        back_pressure(p, 60, 100);
      end
    cycles(300);

    // reset lands while a write to port 7 is on the ring
    background_done = 0;
    fork
      background_write(8, 12'h002, 32'h0000_1234);
    join_none
    repeat (5)
      @(posedge ring_clk);
    #(ring_ns / 3.0);
    ring_rst_n = 1'b0;
    ring_abort = 1;
    ring_pending = 0;
    accepted = n_req[0] + n_req[5] + n_req[7];
    wait (background_done);
    repeat (6)
      @(posedge ring_clk);

    // release, then send a frame for the first ring edge out of reset
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1;
    f = make_frame(1'b1, 8, 12'h002, 32'h0000_5678);
    @(negedge ring_clk);
    if (n_req[0] + n_req[5] + n_req[7] == accepted)
      fail("traffic stopped during the ring reset");
    ring_rst_n = 1'b1;
    ring_abort = 0;
    repeat (RING_RESET_EDGES - 1)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_frame = f;
    ring_sent(f);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_wait(f, status, data, lost);
    ring_lock = 0;
    if (status != RING_DONE)
      fail($sformatf("first ring access after the ring reset ended with status %0d", status));
    ring_read(8, 12'h002, value);
    if (value != 32'h0000_5678)
      fail($sformatf("HOST_BASE reads %h, the write after the ring reset was lost or repeated", value));
    ring_write(8, 12'h002, 32'h0000_9ABC);
    ring_read(8, 12'h002, value);
    if (value != 32'h0000_9ABC)
      fail($sformatf("HOST_BASE reads %h after a second write", value));
    ring_read(8, 12'h000, value);
    if (value[0] != 1'b1)
      fail("PORT_CTRL lost its value in a ring reset");
    ring_read(1, 12'h001, value);
    if (!value[0])
      fail("port 0 closed by a ring reset");
    ring_read(12, 12'h001, value, RING_PENDING);
    cycles(500);
    drain();
    check_counters(0);
    check_counters(7);
  endtask

  task automatic test_power_virus();
    rbe_move moves [$];
    longint  window_start;
    longint  req_start [PORTS];
    longint  rsp_start [PORTS];
    longint  snoop_start [PORTS];
    longint  total_req;
    longint  total_rsp;
    longint  total_snoop;
    longint  length;
    longint  idle_start;
    longint  enabled_start;
    longint  idle_macro;
    longint  enabled_macro;
    longint  fill_start;
    realtime window_start_ns;
    realtime window_end_ns;
    bit      full;
    int      lowest;
    logic [31:0] live [PORTS];
    logic [31:0] during;
    power_on();
    wait_clear();
    for (int p = 0; p < PORTS; p++) begin
      // unused slices 21 and 10 carry the alternating traffic; the moving slice carries none
      pm[p].host_base = '0;
      host_a[p] = 4'h3;
      win_a[p] = 4'h3;
      slice_a[p] = 7'h03;
      off_a[p] = 17'h0AAAA;
      host_c[p] = 4'hC;
      win_c[p] = 4'hC;
      off_c[p] = 17'h15555;
      load(p, 4'h5, 4'h5, 7'h15, 17'h15555);
      load(p, 4'hA, 4'hA, 7'h0A, 17'h0AAAA);
      load(p, host_a[p], win_a[p], slice_a[p], off_a[p]);
      ring_write(p + 1, 12'h000, 32'h1);
      moves.push_back(make_move(p));
      snp_slice[p].delete();
      snp_offset[p].delete();
      snp_slice[p].push_back(7'h15);
      snp_offset[p].push_back(17'h15555);
      snp_slice[p].push_back(7'h0A);
      snp_offset[p].push_back(17'h0AAAA);
    end
    for (int p = 0; p < PORTS; p++)
      wait_open(p);
    foreach (moves[i])
      write_move(moves[i], 1'b1);
    dev_lat_min = 14;
    dev_lat_max = 14;
    snoop_lat_min = 25;
    snoop_lat_max = 25;
    gap_pct = 0;
    virus_on = 1;
    lat_on = 1;
    for (int p = 0; p < PORTS; p++)
      snp_rate[p] = 1000;
    cycles(200);

    // hosts hold every BIRsp from here to the end of the window, and the trackers fill and
    // stay full. A tracker that turns over one snoop a cycle keeps only 30 entries, because a
    // retired entry is taken again two edges later at the earliest.
    for (int p = 0; p < PORTS; p++)
      hold_snoops[p] = 1;
    fill_start = now;
    do begin
      cycles(1);
      full = 1;
      for (int p = 0; p < PORTS; p++)
        if (bi_live_count[p] != BI_ENTRIES)
          full = 0;
    end while (!full && now - fill_start < 1000);
    if (full)
      $display("BI trackers full %0d cycles after the hosts began to hold their BIRsps", now - fill_start);
    else
      fail("BI trackers not full 1000 cycles after the hosts began to hold their BIRsps");
    for (int p = 0; p < PORTS; p++) begin
      ring_read(p + 1, 12'h008, live[p]);
      if (live[p] != '1)
        fail($sformatf("port %0d BI_LIVE reads %h before the window", p, live[p]));
    end

    window_start = now;
    window_start_ns = $realtime;
    idle_start = rbe_macro_activity::idle_cycles;
    enabled_start = rbe_macro_activity::enabled_cycles;
    for (int p = 0; p < PORTS; p++) begin
      req_start[p] = n_req[p];
      rsp_start[p] = n_rsp[p];
      snoop_start[p] = n_birsp[p];
      live_sum[p] = 0;
      live_min[p] = BI_ENTRIES + 1;
    end
    live_samples = 0;
    live_on = 1;
    start_batch(moves);
    ring_read(1, 12'h008, during);
    wait_batch(moves);
    cycles(400);
    live_on = 0;
    length = now - window_start;
    window_end_ns = $realtime;
    idle_macro = rbe_macro_activity::idle_cycles - idle_start;
    enabled_macro = rbe_macro_activity::enabled_cycles - enabled_start;
    total_req = 0;
    total_rsp = 0;
    total_snoop = 0;
    for (int p = 0; p < PORTS; p++) begin
      total_req += n_req[p] - req_start[p];
      total_rsp += n_rsp[p] - rsp_start[p];
      total_snoop += n_birsp[p] - snoop_start[p];
    end
    for (int p = 0; p < PORTS; p++)
      ring_read(p + 1, 12'h008, live[p]);
    for (int p = 0; p < PORTS; p++)
      release_snoops(p);
    lat_on = 0;
    drain();
    $display("power virus window: %0d cycles from the batch start", length);
    $display("FIGURE virus_window_start_ns %0.3f", window_start_ns);
    $display("FIGURE virus_window_end_ns %0.3f", window_end_ns);
    $display("FIGURE requests_per_port_cycle %0.4f", real'(total_req) / real'(PORTS * length));
    $display("FIGURE responses_per_port_cycle %0.4f", real'(total_rsp) / real'(PORTS * length));
    $display("FIGURE request_latency_cycles %0d", lat_max[0] > lat_max[2] ? lat_max[0] : lat_max[2]);
    $display("FIGURE birsps_per_port_cycle %0.4f", real'(total_snoop) / real'(PORTS * length));

    // live entries as the ports show them, never more than the trackers hold
    lowest = BI_ENTRIES;
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE bi_live_min_port%0d %0d", p, live_min[p]);
      $display("FIGURE bi_live_mean_port%0d %0.3f", p, real'(live_sum[p]) / real'(live_samples));
      if (live_min[p] < lowest)
        lowest = live_min[p];
      if (live[p] != '1)
        fail($sformatf("port %0d BI_LIVE reads %h at the end of the window", p, live[p]));
    end
    $display("port 0 BI_LIVE %h (%0d entries) during the batch", during, $countones(during));
    if (during != '1)
      fail($sformatf("port 0 BI_LIVE reads %h during the batch", during));
    if (live_samples != length)
      fail($sformatf("BI entries sampled in %0d of the %0d window cycles", live_samples, length));
    if (lowest < BI_ENTRIES)
      fail($sformatf("BI entries not kept live in the power virus: %0d of %0d at the lowest", lowest, BI_ENTRIES));
    $display("SRAM macros: %0d enabled and %0d idle macro cycles in the window", enabled_macro, idle_macro);
    if (idle_macro != 0 || enabled_macro < 48 * (length - 1))
      fail("an SRAM macro was idle in the power-virus window");
    if (real'(total_req) / real'(PORTS * length) < 0.99 || real'(total_rsp) / real'(PORTS * length) < 0.99)
      fail("power virus below one request and one response per port cycle");
  endtask

  // main

  // watchdog
  initial begin
    #1;
    while (now < 200000)
      cycles(1000);
    fail("watchdog: run still busy after 200000 core cycles");
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "latency";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("ring_ns=%f", ring_ns))
      ring_ns = 10.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("shown=%d", shown))
      shown = 40;
    void'($urandom(seed));

    errors = 0;
    now = 0;
    last_activity = 0;
    next_uid = 0;
    generation = 0;
    flush_hold = 0;
    reset_held = 0;
    flood = 0;
    flooded = 0;
    gap_pct = 0;
    virus_on = 0;
    live_on = 0;
    lat_on = 0;
    dev_lat_min = 4;
    dev_lat_max = 40;
    snoop_lat_min = 4;
    snoop_lat_max = 40;
    wb_pct = 0;
    bic_pct = 0;
    ring_lock = 0;
    ring_abort = 0;
    ring_got = 0;
    ring_pending = 0;
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
    lag_until = 40;
    for (int k = 0; k < 5; k++)
      lat_n[k] = 0;
    for (int p = 0; p < PORTS; p++) begin
      pm[p] = new(p);
      host_a[p] = 4'(p);
      win_a[p] = 4'(p + 1);
      slice_a[p] = MOVING_SLICE[p];
      off_a[p] = 17'h100 + 17'(p);
      host_b[p] = 4'(p + 8);
      win_b[p] = 4'(p + 5);
      slice_b[p] = OTHER_SLICE[p];
      off_b[p] = 17'h1A0 + 17'(p);
      win_u[p] = 4'(p + 9);
      host_c[p] = 4'((p + 3) % 8 + 8);
      win_c[p] = 4'(p + 13);
      off_c[p] = 17'h0C40 + 17'(p);
      slice_none[p] = 7'(31 - p);
      base_of[p] = 20'h3C0A0 + 20'(p * 17);
      rdy_dev_req[p] = 100;
      rdy_host_rsp[p] = 100;
      rdy_host_bisnp[p] = 100;
      rdy_dev_birsp[p] = 100;
      hold_dev_req[p] = 0;
      gen_rate[p] = 0;
      snp_rate[p] = 0;
      hreq_on[p] = 0;
      drsp_on[p] = 0;
      dbisnp_on[p] = 0;
      hbirsp_on[p] = 0;
      enable_sent[p] = 0;
      flush_done[p] = 0;
      flush_wait[p] = 5;
      flush_req_seen[p] = 0;
      first_ready[p] = -1;
      drsp_due[p] = 0;
      next_snoop_tag[p] = 0;
      virus_count[p] = 0;
      virus_birsp_count[p] = 0;
      bi_live_count[p] = 0;
      dev_hold[p] = 0;
      hold_slice_on[p] = 0;
      hold_snoops[p] = 0;
      hold_dev_tag[p] = -1;
      first_accept[p] = -1;
      n_req[p] = 0;
      n_rsp[p] = 0;
      n_fwd[p] = 0;
      n_bisnp[p] = 0;
      n_birsp[p] = 0;
      n_bi_fwd[p] = 0;
      for (int h = 0; h < 16; h++)
        next_tag[p][h] = $urandom_range(16'hFFFF) & 16'hF000;
    end
    host_req_valid = '0;
    dev_rsp_valid = '0;
    dev_bisnp_valid = '0;
    host_birsp_valid = '0;
    dev_req_ready = '0;
    host_rsp_ready = '0;
    host_bisnp_ready = '0;
    dev_birsp_ready = '0;
    dev_flush_ack = '0;
    for (int p = 0; p < PORTS; p++) begin
      hreq_hdr[p] = '0;
      drsp_hdr[p] = '0;
      dbisnp_hdr[p] = '0;
      hbirsp_hdr[p] = '0;
    end

    case (test)
      "latency":        test_latency();
      "opcodes":        test_opcodes();
      "backpressure":   test_backpressure();
      "tag_exhaustion": test_tag_exhaustion();
      "bi_snoop":       test_bi_snoop();
      "rebind":         test_rebind();
      "batch":          test_batch();
      "local":          test_local();
      "core_reset":     test_core_reset();
      "ring_reset":     test_ring_reset();
      "power_virus":    test_power_virus();
      default:          fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
