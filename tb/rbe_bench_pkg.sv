package rbe_bench_pkg;
  import rbe_pkg::*;
  import rbe_model::*;

  class host_req_item;
    int       uid;
    req_hdr_t hdr;
  endclass

  // device response; request null for an injected response the port must drop
  class dev_rsp_item;
    rsp_hdr_t   hdr;
    rbe_request request;
    longint     not_before;
    bit         held;
    bit         stale;
  endclass

  class birsp_item;
    birsp_hdr_t hdr;
    longint     not_before;
    bit         held;
    int         wait_uid;
    bit         wait_done;
    int         tag;
  endclass

  class bisnp_item;
    bisnp_hdr_t hdr;
    longint     not_before;
  endclass

  // frame on the register ring
  function automatic ring_frame_t make_frame(bit write, int node, int addr, logic [31:0] data);
    ring_frame_t f;
    f.write = write;
    f.node = 4'(node);
    f.addr = 10'(addr);
    f.data = data;
    f.status = RING_PENDING;
    return f;
  endfunction

endpackage
