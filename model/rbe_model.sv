package rbe_model;
  import rbe_pkg::*;

  // a snoop entry is taken within this many cycles of the BISnp transfer and retired
  // within this many cycles of its BIRsp, so a request inside the window may match or not
  localparam int BI_WINDOW = 4;

  typedef enum int {
    OUT_FORWARD,
    OUT_LOCAL
  } kind_e;

  typedef struct packed {
    logic        valid;
    logic [6:0]  slice;
    logic [16:0] dpa_offset;
  } map_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] host;
    logic [3:0] window;
  } owner_t;

  // one admissible outcome of a request; phase -1 holds in every phase of a move
  typedef struct {
    kind_e       kind;
    logic [45:0] address;
    logic        conflict;
    int          phase;
    bit          bi;
  } outcome_t;

  function automatic logic [7:0] table_index(req_hdr_t hdr);
    return {hdr.host, hdr.address[25:22]};
  endfunction

  function automatic bit is_bi_conflict(req_hdr_t hdr);
    return hdr.rwd && hdr.opcode == OP_BI_CONFLICT;
  endfunction

  function automatic bit tracked(req_hdr_t hdr);
    return expects_drs(hdr.rwd, hdr.opcode) || expects_ndr(hdr.rwd, hdr.opcode, hdr.snp_type);
  endfunction

  // device header of a forwarded request, tag aside
  function automatic req_hdr_t device_header(req_hdr_t hdr, logic [45:0] address, logic conflict);
    req_hdr_t dev;
    dev = hdr;
    dev.address = address;
    dev.conflict = conflict;
    dev.reserved = '0;
    return dev;
  endfunction

  // host header of a device response
  function automatic rsp_hdr_t restore_header(rsp_hdr_t dev, logic [15:0] host_tag, logic [3:0] host);
    rsp_hdr_t rsp;
    rsp = dev;
    rsp.tag = host_tag;
    rsp.host = host;
    rsp.error = 1'b0;
    return rsp;
  endfunction

  class rbe_move;
    int          device;
    logic [6:0]  slice;
    logic [3:0]  old_host;
    logic [3:0]  old_window;
    logic [3:0]  new_host;
    logic [3:0]  new_window;
    logic [16:0] new_offset;
    map_t        old_map;
    int          request_floor;
    int          snoop_floor;

    function logic [7:0] old_index();
      return {old_host, old_window};
    endfunction

    function logic [7:0] new_index();
      return {new_host, new_window};
    endfunction

    function map_t new_map();
      map_t m;
      m.valid = 1'b1;
      m.slice = slice;
      m.dpa_offset = new_offset;
      return m;
    endfunction
  endclass

  class rbe_snoop;
    int          port;
    bisnp_hdr_t  dev_hdr;
    longint      t_in;
    longint      t_out;
    longint      t_rsp;
    bit          no_owner;
    owner_t      owners[$];
    rbe_move     move;
    bit          forwarded;
    logic [3:0]  host;
    logic [3:0]  window;
    logic [4:0]  entry;
    logic [45:0] host_address;
    bit          retired;
    bit          answered;
    birsp_hdr_t  birsp;

    function new();
      t_in = -1;
      t_out = -1;
      t_rsp = -1;
    endfunction
  endclass

  class rbe_request;
    int          uid;
    int          port;
    req_hdr_t    hdr;
    longint      t_accept;
    bit          expect_drs;
    bit          expect_ndr;
    outcome_t    table_outcomes[$];
    rbe_move     move;

    // observed
    bit          resolved;
    kind_e       kind;
    bit          bi;
    bit          dev_seen;
    longint      t_dev;
    req_hdr_t    dev_hdr;
    int          phases[$];
    bit          phase_checked;
    int          drs_left;
    int          ndr_left;
    rsp_hdr_t    rsp_expect[$];
    int          device_left;
    bit          void_req;

    function bit local_allowed();
      foreach (table_outcomes[i])
        if (table_outcomes[i].kind == OUT_LOCAL)
          return 1;
      return 0;
    endfunction

    function bit host_done();
      return drs_left == 0 && ndr_left == 0 && rsp_expect.size() == 0;
    endfunction
  endclass

  class rbe_port_model;
    int          port;
    map_t        entries[256];
    owner_t      rmap[SLICES];
    logic [19:0] host_base;
    int          epoch;
    rbe_move     move;
    bit          batch_active;
    rbe_snoop    snoops[$];
    int          local_cpls;
    int          bi_matches;
    int          rsp_drops;
    int          birsp_drops;
    int          bi_no_owner;

    function new(int p);
      port = p;
      epoch = 0;
      clear();
    endfunction

    // core reset: tables, owners, moves, entries and counters
    function void clear();
      foreach (entries[i])
        entries[i] = '0;
      foreach (rmap[i])
        rmap[i] = '0;
      host_base = '0;
      move = null;
      batch_active = 0;
      snoops.delete();
      local_cpls = 0;
      bi_matches = 0;
      rsp_drops = 0;
      birsp_drops = 0;
      bi_no_owner = 0;
    endfunction

    function void load(logic [3:0] host, logic [3:0] window, logic [6:0] slice, logic [16:0] offset);
      entries[{host, window}] = {1'b1, slice, offset};
      rmap[slice] = {1'b1, host, window};
    endfunction

    function void start_move(rbe_move m);
      move = m;
      m.old_map = entries[m.old_index()];
      m.request_floor = 0;
      m.snoop_floor = 0;
      batch_active = 1;
    endfunction

    // batch done: the move is settled into the tables
    function void finish_move();
      batch_active = 0;
      if (move == null)
        return;
      entries[move.old_index()] = '0;
      entries[move.new_index()] = move.new_map();
      rmap[move.slice] = {1'b1, move.new_host, move.new_window};
      move = null;
    endfunction

    function outcome_t table_outcome(req_hdr_t hdr, map_t m, bit fenced, int phase);
      outcome_t o;
      o.phase = phase;
      o.conflict = 1'b0;
      o.bi = 0;
      o.address = '0;
      o.kind = OUT_LOCAL;
      if (m.valid && (!fenced || is_bi_conflict(hdr))) begin
        o.kind = OUT_FORWARD;
        o.address = {m.dpa_offset, m.slice, hdr.address[21:0]};
      end
      return o;
    endfunction

    // the three tables a request to either index of the move may read
    function void move_outcomes(rbe_request r, logic [7:0] index);
      map_t old_map;
      map_t new_map;
      bit   fenced;

      r.move = move;
      old_map = entries[index];
      new_map = index == move.new_index() ? move.new_map() : map_t'('0);
      fenced = old_map.valid && old_map.slice == move.slice;
      r.table_outcomes.delete();
      r.table_outcomes.push_back(table_outcome(r.hdr, old_map, 1'b0, 0));
      r.table_outcomes.push_back(table_outcome(r.hdr, old_map, fenced, 1));
      r.table_outcomes.push_back(table_outcome(r.hdr, new_map, 1'b0, 2));
    endfunction

    function bit in_move(logic [7:0] index);
      return batch_active && move != null && (index == move.old_index() || index == move.new_index());
    endfunction

    // table part of the prediction, fixed at acceptance
    function void accept(rbe_request r);
      logic [7:0] index;

      index = table_index(r.hdr);
      r.expect_drs = expects_drs(r.hdr.rwd, r.hdr.opcode);
      r.expect_ndr = expects_ndr(r.hdr.rwd, r.hdr.opcode, r.hdr.snp_type);
      r.table_outcomes.delete();
      if (in_move(index))
        move_outcomes(r, index);
      else
        r.table_outcomes.push_back(table_outcome(r.hdr, entries[index], 1'b0, -1));
    endfunction

    // A request that waits in the port for a tag while the batch starts reaches the
    // check stage late, and may read any table of the move.
    function void start_pending(rbe_request r);
      logic [7:0] index;

      index = table_index(r.hdr);
      if (!r.resolved && r.move == null && in_move(index))
        move_outcomes(r, index);
    endfunction

    // 2 the request must match a live entry, 1 it may, 0 it cannot; the compare falls
    // between acceptance and t_end, later than acceptance when the input is back-pressured
    function int bi_state(rbe_request r, longint t_end, output rbe_snoop hit);
      int  state;
      bit  same;
      longint t;

      state = 0;
      hit = null;
      t = r.t_accept;
      foreach (snoops[i]) begin
        rbe_snoop s = snoops[i];
        if (s.dev_hdr.address[21:0] != r.hdr.address[21:0])
          continue;
        if (s.no_owner || s.t_in > t_end)
          continue;
        if (s.retired && s.t_rsp < t - BI_WINDOW)
          continue;
        same = 0;
        if (s.forwarded)
          same = s.host == r.hdr.host && s.host_address == r.hdr.address;
        else
          foreach (s.owners[k])
            if (s.owners[k].host == r.hdr.host
                && {host_base, s.owners[k].window, s.dev_hdr.address[21:0]} == r.hdr.address)
              same = 1;
        if (!same)
          continue;
        if (s.forwarded && s.t_out <= t && (!s.retired || s.t_rsp >= t_end)) begin
          state = 2;
          hit = s;
        end else if (state == 0) begin
          state = 1;
          hit = s;
        end
      end
      return state;
    endfunction

    // every admissible outcome, evaluated once the snoop times around the request are known
    function void outcomes(rbe_request r, longint t_end, ref outcome_t list[$]);
      rbe_snoop s;
      int       state;
      outcome_t o;

      list.delete();
      state = bi_state(r, t_end, s);
      if (state != 0) begin
        o.kind = OUT_FORWARD;
        o.address = {s.dev_hdr.address[45:22], r.hdr.address[21:0]};
        o.conflict = 1'b1;
        o.phase = -1;
        o.bi = 1;
        list.push_back(o);
      end
      if (state != 2)
        foreach (r.table_outcomes[i])
          list.push_back(r.table_outcomes[i]);
    endfunction

    // owners a snoop to this slice may be sent to
    function void snoop_owners(rbe_snoop s);
      logic [6:0] slice;

      slice = s.dev_hdr.address[28:22];
      s.owners.delete();
      s.move = null;
      if (slice >= SLICES) begin
        s.no_owner = 1;
        return;
      end
      if (batch_active && move != null && move.slice == slice) begin
        s.move = move;
        if (rmap[slice].valid)
          s.owners.push_back(rmap[slice]);
        s.owners.push_back({1'b1, move.new_host, move.new_window});
      end else if (rmap[slice].valid) begin
        s.owners.push_back(rmap[slice]);
      end
      s.no_owner = s.owners.size() == 0;
    endfunction

    function logic [45:0] snoop_address(logic [3:0] window, logic [45:0] dpa);
      return {host_base, window, dpa[21:0]};
    endfunction

    // live entry named by a host BIRsp, or null when the BIRsp must be dropped
    function rbe_snoop birsp_target(birsp_hdr_t b);
      foreach (snoops[i]) begin
        rbe_snoop s = snoops[i];
        if (s.forwarded && !s.retired && s.entry == b.bi_tag[4:0]
            && s.host == b.bi_tag[11:8] && b.bi_tag[7:5] == epoch[2:0])
          return s;
      end
      return null;
    endfunction

    // drop records that no pending request can match any more
    function void prune(longint horizon);
      rbe_snoop keep[$];
      foreach (snoops[i])
        if (!snoops[i].answered || !(snoops[i].no_owner || (snoops[i].retired && snoops[i].t_rsp < horizon)))
          keep.push_back(snoops[i]);
      snoops = keep;
    endfunction
  endclass

endpackage
