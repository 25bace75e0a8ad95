package rbe_pkg;

  // sizing
  localparam int SLICES = 32;
  localparam int SLICE_W = 7;
  localparam int PORTS = 8;
  localparam int HOSTS = 16;
  localparam int WINDOWS = 16;
  localparam int BI_ENTRIES = 32;
  localparam int REQ_TAGS = 256;
  localparam int RWD_TAGS = 128;
  localparam int EPOCH_W = 7;
  localparam int BI_EPOCH_W = 3;
  localparam int PORT_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int ALL_SCAN_CHAINS = TOP_SCAN_CHAINS + PORTS * PORT_SCAN_CHAINS;

  // channel widths
  localparam int REQ_W = 88;
  localparam int RSP_W = 32;
  localparam int BISNP_W = 64;
  localparam int BIRSP_W = 24;
  localparam int RING_W = 49;
  localparam int COORD_W = 48;

  // M2S Req and RwD header, host side and device side
  typedef struct packed {
    logic        rwd;
    logic [3:0]  opcode;
    logic [2:0]  snp_type;
    logic [1:0]  meta_field;
    logic [1:0]  meta_value;
    logic [15:0] tag;
    logic [45:0] address;
    logic [3:0]  host;
    logic [1:0]  traffic_class;
    logic        poison;
    logic        conflict;
    logic [5:0]  reserved;
  } req_hdr_t;

  // S2M NDR and DRS header
  typedef struct packed {
    logic        drs;
    logic [2:0]  opcode;
    logic [1:0]  meta_field;
    logic [1:0]  meta_value;
    logic [15:0] tag;
    logic        poison;
    logic [1:0]  dev_load;
    logic [3:0]  host;
    logic        error;
  } rsp_hdr_t;

  // S2M BISnp header; on the host side bi_tag is {host, epoch, entry}
  typedef struct packed {
    logic [3:0]  opcode;
    logic [11:0] bi_tag;
    logic [45:0] address;
    logic [1:0]  reserved;
  } bisnp_hdr_t;

  // M2S BIRsp header
  typedef struct packed {
    logic [3:0]  opcode;
    logic [11:0] bi_tag;
    logic [1:0]  low_addr;
    logic [5:0]  reserved;
  } birsp_hdr_t;

  // decoder table entry
  typedef struct packed {
    logic [37:0]        reserved;
    logic [16:0]        dpa_offset;
    logic [SLICE_W-1:0] slice;
    logic               generation;
    logic               valid;
  } dec_entry_t;

  // tag tracker entry
  typedef struct packed {
    logic [33:0]        reserved;
    logic               counted;
    logic               expect_ndr;
    logic               expect_drs;
    logic [SLICE_W-1:0] slice;
    logic [3:0]         host;
    logic [15:0]        host_tag;
  } tag_entry_t;

  // BI payload entry
  typedef struct packed {
    logic [29:0] reserved;
    logic [3:0]  opcode;
    logic [11:0] dev_tag;
  } bi_payload_t;

  // register-ring frame
  typedef struct packed {
    logic        write;
    logic [3:0]  node;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [1:0]  status;
  } ring_frame_t;

  localparam logic [1:0] RING_PENDING = 2'd0;
  localparam logic [1:0] RING_DONE = 2'd1;
  localparam logic [1:0] RING_ERROR = 2'd2;
  localparam logic [1:0] RING_BUSY = 2'd3;

  // coordinator command to a partition
  typedef struct packed {
    logic [2:0]         op;
    logic [3:0]         host;
    logic [3:0]         window;
    logic               entry_valid;
    logic [SLICE_W-1:0] slice;
    logic [16:0]        dpa_offset;
    logic [11:0]        reserved;
  } coord_cmd_t;

  localparam logic [2:0] CMD_LOAD = 3'd0;
  localparam logic [2:0] CMD_SHADOW = 3'd1;
  localparam logic [2:0] CMD_FENCE = 3'd2;
  localparam logic [2:0] CMD_ABORT = 3'd3;

  // M2S Req opcodes (CXL 3.0); 5 is reserved
  localparam logic [3:0] OP_MEM_INV = 4'd0;
  localparam logic [3:0] OP_MEM_RD = 4'd1;
  localparam logic [3:0] OP_MEM_RD_DATA = 4'd2;
  localparam logic [3:0] OP_MEM_RD_FWD = 4'd3;
  localparam logic [3:0] OP_MEM_WR_FWD = 4'd4;
  localparam logic [3:0] OP_MEM_SPEC_RD = 4'd8;
  localparam logic [3:0] OP_MEM_INV_NT = 4'd9;
  localparam logic [3:0] OP_MEM_CLN_EVCT = 4'd10;

  // M2S RwD opcodes (CXL 3.0)
  localparam logic [3:0] OP_MEM_WR = 4'd1;
  localparam logic [3:0] OP_MEM_WR_PTL = 4'd2;
  localparam logic [3:0] OP_BI_CONFLICT = 4'd4;

  // S2M NDR opcodes
  localparam logic [2:0] NDR_CMP = 3'd0;
  localparam logic [2:0] NDR_CMP_S = 3'd1;
  localparam logic [2:0] NDR_CMP_E = 3'd2;
  localparam logic [2:0] NDR_BI_CONFLICT_ACK = 3'd4;

  // S2M DRS opcodes
  localparam logic [2:0] DRS_MEM_DATA = 3'd0;

  // BIRsp opcodes
  localparam logic [3:0] BIRSP_I = 4'd0;

  function automatic logic expects_drs(input logic rwd, input logic [3:0] opcode);
    expects_drs = !rwd && (opcode == OP_MEM_RD || opcode == OP_MEM_RD_DATA);
  endfunction

  function automatic logic expects_ndr(input logic rwd, input logic [3:0] opcode, input logic [2:0] snp_type);
    if (rwd)
      expects_ndr = 1'b1;
    else if (opcode == OP_MEM_RD)
      expects_ndr = snp_type != 3'd0;
    else
      expects_ndr = !(opcode == OP_MEM_RD_DATA || opcode == OP_MEM_RD_FWD
                      || opcode == OP_MEM_WR_FWD || opcode == OP_MEM_SPEC_RD);
  endfunction

endpackage
