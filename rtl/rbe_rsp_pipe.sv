module rbe_rsp_pipe
  import rbe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ready_rst_n,
  input  logic               port_open,
  input  logic               dev_rsp_valid,
  output logic               dev_rsp_ready,
  input  logic [RSP_W-1:0]   dev_rsp_data,
  output logic               host_rsp_valid,
  input  logic               host_rsp_ready,
  output logic [RSP_W-1:0]   host_rsp_data,
  output logic               host_rsp_local,
  output logic               host_rsp_drop,
  output logic               lookup_valid,
  output logic [15:0]        lookup_tag,
  output logic               lookup_drs,
  input  logic               lookup_hit,
  input  logic               lookup_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_entry_t         lookup_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               local_valid,
  input  logic               local_drs,
  input  logic               local_ndr,
  input  logic [3:0]         local_host,
  input  logic [15:0]        local_tag,
  output logic [3:0]         local_space,
  output logic               dec_valid,
  output logic [SLICE_W-1:0] dec_slice,
  output logic               ev_rsp_drop
);

  localparam int DEVICE_DEPTH = 5;
  localparam int DEVICE_CW = $clog2(DEVICE_DEPTH + 1);
  localparam int LOCAL_DEPTH = 8;
  localparam int LOCAL_CW = $clog2(LOCAL_DEPTH + 1);

  typedef struct packed {
    logic        drs;
    logic        ndr;
    logic [3:0]  host;
    logic [15:0] tag;
  } local_cpl_t;

  // edge 1: input register, drives the tag lookup
  logic     accept;
  logic     in_valid;
  rsp_hdr_t in_hdr;

  assign accept = dev_rsp_valid && dev_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept)
      in_hdr <= dev_rsp_data;
  end

  assign lookup_valid = in_valid;
  assign lookup_tag   = in_hdr.tag;
  assign lookup_drs   = in_hdr.drs;

  // edge 2: tag state known, entry at the memory outputs
  logic     restore_valid;
  rsp_hdr_t restore_hdr;
  rsp_hdr_t restored;
  logic     miss;
  logic     device_push;

  always_ff @(posedge clk) begin
    if (!rst_n)
      restore_valid <= 1'b0;
    else
      restore_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    restore_hdr <= in_hdr;
  end

  assign miss        = restore_valid && !lookup_hit;
  assign device_push = lookup_hit || (miss && restore_hdr.drs);

  // a drop beat keeps the device header, which the host side ignores
  always_comb begin
    restored = restore_hdr;
    if (lookup_hit) begin
      restored.tag   = lookup_entry.host_tag;
      restored.host  = lookup_entry.host;
      restored.error = 1'b0;
    end
  end

  // edge 3: slice decrement and drop event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid   <= 1'b0;
      ev_rsp_drop <= 1'b0;
    end else begin
      dec_valid   <= lookup_last && lookup_entry.counted;
      ev_rsp_drop <= miss;
    end
  end

  always_ff @(posedge clk) begin
    dec_slice <= lookup_entry.slice;
  end

  // both queues are sized by credit, so their own ready is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic device_in_ready;
  logic local_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // device response queue, its head loaded at edge 3
  logic                 device_head_valid;
  logic                 device_head_drop;
  rsp_hdr_t             device_head;
  logic [DEVICE_CW-1:0] device_count;
  logic                 device_pop;

  rbe_fifo #(
    .W     (RSP_W + 1),
    .DEPTH (DEVICE_DEPTH)
  ) u_device_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (device_push),
    .in_ready  (device_in_ready),
    .in_data   ({!lookup_hit, restored}),
    .out_valid (device_head_valid),
    .out_ready (device_pop),
    .out_data  ({device_head_drop, device_head}),
    .count     (device_count)
  );

  // every response between the port and the queue holds a place in it
  logic [DEVICE_CW:0] device_committed;

  assign device_committed = (DEVICE_CW + 1)'(device_count) + (DEVICE_CW + 1)'(restore_valid)
                          + (DEVICE_CW + 1)'(in_valid) + (DEVICE_CW + 1)'(accept);

  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      dev_rsp_ready <= 1'b0;
    else
      dev_rsp_ready <= port_open && device_committed < (DEVICE_CW + 1)'(DEVICE_DEPTH);
  end

  // local completion queue
  local_cpl_t          local_head;
  logic                local_head_valid;
  logic [LOCAL_CW-1:0] local_count;
  logic                local_pop;

  rbe_fifo #(
    .W     ($bits(local_cpl_t)),
    .DEPTH (LOCAL_DEPTH)
  ) u_local_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (local_valid),
    .in_ready  (local_in_ready),
    .in_data   ({local_drs, local_ndr, local_host, local_tag}),
    .out_valid (local_head_valid),
    .out_ready (local_pop),
    .out_data  (local_head),
    .count     (local_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      local_space <= 4'(LOCAL_DEPTH);
    else
      local_space <= 4'(LOCAL_DEPTH) - 4'(local_count) - 4'(local_valid) + 4'(local_pop);
  end

  // an entry expecting both completions sends its DRS first
  logic     local_drs_sent;
  logic     local_beat_drs;
  logic     local_beat_last;
  rsp_hdr_t local_beat;

  assign local_beat_drs  = local_head.drs && !local_drs_sent;
  assign local_beat_last = !local_beat_drs || !local_head.ndr;

  always_comb begin
    local_beat        = '0;
    local_beat.drs    = local_beat_drs;
    local_beat.opcode = local_beat_drs ? DRS_MEM_DATA : NDR_CMP;
    local_beat.tag    = local_head.tag;
    local_beat.poison = local_beat_drs;
    local_beat.host   = local_head.host;
    local_beat.error  = 1'b1;
  end

  // output register, round robin between the two queues
  logic output_load;
  logic pick_local;
  logic grant_local;
  logic grant_device;
  logic local_turn;

  assign output_load  = !host_rsp_valid || host_rsp_ready;
  assign pick_local   = local_head_valid && (!device_head_valid || local_turn);
  assign grant_local  = output_load && pick_local;
  assign grant_device = output_load && device_head_valid && !pick_local;
  assign device_pop   = grant_device;
  assign local_pop    = grant_local && local_beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_turn     <= 1'b0;
      local_drs_sent <= 1'b0;
    end else begin
      if (grant_local)
        local_turn <= 1'b0;
      else if (grant_device)
        local_turn <= 1'b1;
      if (grant_local)
        local_drs_sent <= !local_beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_local <= 1'b0;
      host_rsp_drop  <= 1'b0;
    end else if (output_load) begin
      host_rsp_valid <= grant_local || grant_device;
      host_rsp_local <= grant_local;
      host_rsp_drop  <= grant_device && device_head_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_local)
      host_rsp_data <= local_beat;
    else if (grant_device)
      host_rsp_data <= device_head;
  end

endmodule
