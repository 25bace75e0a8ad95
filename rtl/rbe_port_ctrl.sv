module rbe_port_ctrl
  import rbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic                  coord_gen,
  input  logic                  coord_cmd_valid,
  input  logic [COORD_W-1:0]    coord_cmd_data,
  output logic                  coord_ack,
  output logic                  coord_drained,
  output logic                  coord_flushed,
  output logic                  coord_old_clear,
  output logic                  coord_open,
  output logic                  dev_flush_req,
  input  logic                  dev_flush_ack,
  output logic                  port_open,
  output logic                  gen,
  output logic [SLICES-1:0]     fence,
  output logic [SLICES-1:0]     fence_old,
  output logic [19:0]           host_base,
  output logic [EPOCH_W-1:0]    epoch,
  output logic                  tbl_wr_valid,
  output logic                  tbl_wr_both,
  output logic [7:0]            tbl_wr_index,
  output dec_entry_t            tbl_wr_entry,
  input  logic [SLICE_W-1:0]    rmap_slice,
  output logic                  rmap_valid,
  output logic [3:0]            rmap_host,
  output logic [3:0]            rmap_window,
  output logic                  fence_capture,
  output logic [SLICE_W-1:0]    fence_capture_slice,
  input  logic                  bi_flushed,
  input  logic [BI_ENTRIES-1:0] bi_live,
  input  logic [SLICES-1:0]     slice_idle,
  input  logic                  old_gen_busy,
  input  logic                  ev_bi_match,
  input  logic                  ev_local_cpl,
  input  logic                  ev_rsp_drop,
  input  logic                  ev_birsp_drop,
  input  logic                  ev_bi_no_owner,
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_done,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error
);

  localparam logic [9:0] ADDR_PORT_CTRL   = 10'h000;
  localparam logic [9:0] ADDR_PORT_STATUS = 10'h001;
  localparam logic [9:0] ADDR_HOST_BASE   = 10'h002;
  localparam logic [9:0] ADDR_RSP_DROPS   = 10'h003;
  localparam logic [9:0] ADDR_BI_LIVE     = 10'h008;

  // RSP_DROPS to LOCAL_CPLS, in address order
  localparam int EVENTS = 5;

  // coordinator command, registered at the pin
  /* verilator lint_off UNUSEDSIGNAL */
  coord_cmd_t cmd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       cmd_valid;
  logic       cmd_load;
  logic       cmd_shadow;
  logic       cmd_fence;
  logic       cmd_abort;
  logic       cmd_write;
  logic       ack_pending;

  logic flip;

  // reverse map
  logic               rmap_owned [SLICES];
  logic [3:0]         rmap_host_table [SLICES];
  logic [3:0]         rmap_window_table [SLICES];

  // pending move, taken by the reverse map at the flip
  logic               pending_valid;
  logic [SLICE_W-1:0] pending_slice;
  logic [3:0]         pending_host;
  logic [3:0]         pending_window;
  logic               pending_owned;

  logic       in_reset;
  logic       clear_done;
  logic [7:0] clear_index;
  logic       flush_done;
  logic       enable;

  logic [15:0] event_count [EVENTS];
  logic        event_pulse [EVENTS];
  logic        reg_wr;
  logic [31:0] read_data;
  logic        read_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= coord_cmd_valid;
  end

  always_ff @(posedge clk) begin
    cmd <= coord_cmd_t'(coord_cmd_data);
  end

  assign cmd_load   = cmd_valid && cmd.op == CMD_LOAD;
  assign cmd_shadow = cmd_valid && cmd.op == CMD_SHADOW;
  assign cmd_fence  = cmd_valid && cmd.op == CMD_FENCE;
  assign cmd_abort  = cmd_valid && cmd.op == CMD_ABORT;
  assign cmd_write  = cmd_load || cmd_shadow;

  // every command takes effect on the edge after it is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
      coord_ack   <= 1'b0;
    end else begin
      ack_pending <= cmd_valid;
      coord_ack   <= ack_pending;
    end
  end

  // generation, captured in one flop at the pin
  logic gen_pin;

  always_ff @(posedge clk) begin
    gen_pin <= coord_gen;
    gen     <= gen_pin;
  end

  assign flip = gen_pin != gen;

  // fence bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n || flip || cmd_abort)
        fence[s] <= 1'b0;
      else if (cmd_fence && cmd.slice == SLICE_W'(s))
        fence[s] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fence_old <= '0;
    else if (flip)
      fence_old <= fence;
    else if (!old_gen_busy)
      fence_old <= '0;
  end

  assign fence_capture       = cmd_fence;
  assign fence_capture_slice = cmd.slice;

  always_ff @(posedge clk) begin
    if (!rst_n || flip || cmd_abort)
      pending_valid <= 1'b0;
    else if (cmd_fence)
      pending_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (cmd_fence) begin
      pending_slice  <= cmd.slice;
      pending_host   <= cmd.host;
      pending_window <= cmd.window;
      pending_owned  <= cmd.entry_valid;
    end
  end

  // reverse map, written by a load and by the flip
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n)
        rmap_owned[s] <= 1'b0;
      else if (cmd_load && cmd.entry_valid && cmd.slice == SLICE_W'(s))
        rmap_owned[s] <= 1'b1;
      else if (flip && pending_valid && pending_slice == SLICE_W'(s))
        rmap_owned[s] <= pending_owned;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (cmd_load && cmd.entry_valid && cmd.slice == SLICE_W'(s)) begin
        rmap_host_table[s]   <= cmd.host;
        rmap_window_table[s] <= cmd.window;
      end else if (flip && pending_valid && pending_slice == SLICE_W'(s)) begin
        rmap_host_table[s]   <= pending_host;
        rmap_window_table[s] <= pending_window;
      end
    end
  end

  always_comb begin
    rmap_valid  = 1'b0;
    rmap_host   = rmap_host_table[0];
    rmap_window = rmap_window_table[0];
    for (int s = 0; s < SLICES; s++) begin
      if (rmap_slice == SLICE_W'(s)) begin
        rmap_valid  = rmap_owned[s];
        rmap_host   = rmap_host_table[s];
        rmap_window = rmap_window_table[s];
      end
    end
  end

  // table writes, the clear sequence yields to a command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done  <= 1'b0;
      clear_index <= '0;
    end else if (!clear_done && !cmd_write) begin
      clear_done  <= clear_index == 8'hFF;
      clear_index <= clear_index + 8'd1;
    end
  end

  always_comb begin
    tbl_wr_entry = '0;
    if (cmd_write) begin
      tbl_wr_valid            = 1'b1;
      tbl_wr_both             = cmd_load;
      tbl_wr_index            = {cmd.host, cmd.window};
      tbl_wr_entry.valid      = cmd.entry_valid;
      tbl_wr_entry.slice      = cmd.slice;
      tbl_wr_entry.dpa_offset = cmd.dpa_offset;
    end else begin
      tbl_wr_valid = !clear_done;
      tbl_wr_both  = 1'b1;
      tbl_wr_index = clear_index;
    end
  end

  // data-path flush after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dev_flush_req <= 1'b0;
      flush_done    <= 1'b0;
    end else if (!flush_done) begin
      dev_flush_req <= !(dev_flush_req && dev_flush_ack);
      flush_done    <= dev_flush_req && dev_flush_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_open <= 1'b0;
    else
      port_open <= enable && clear_done && flush_done;
  end

  assign coord_open = port_open;

  // The epoch survives a core reset and advances when it ends. Only both
  // resets together return it to zero.
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !ring_rst_n)
      epoch <= '0;
    else if (rst_n && in_reset)
      epoch <= epoch + 1'b1;
  end

  // coordinator status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_drained   <= 1'b0;
      coord_flushed   <= 1'b0;
      coord_old_clear <= 1'b0;
    end else begin
      coord_drained   <= &(~fence | slice_idle);
      coord_flushed   <= bi_flushed;
      coord_old_clear <= fence_old == '0 && !old_gen_busy;
    end
  end

  // registers
  assign reg_wr = reg_valid && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      host_base <= '0;
    end else if (reg_wr) begin
      if (reg_addr == ADDR_PORT_CTRL)
        enable <= reg_wdata[0];
      if (reg_addr == ADDR_HOST_BASE)
        host_base <= reg_wdata[19:0];
    end
  end

  assign event_pulse[0] = ev_rsp_drop;
  assign event_pulse[1] = ev_birsp_drop;
  assign event_pulse[2] = ev_bi_match;
  assign event_pulse[3] = ev_bi_no_owner;
  assign event_pulse[4] = ev_local_cpl;

  // event counters saturate, any write clears
  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (!rst_n)
        event_count[e] <= '0;
      else if (reg_wr && reg_addr == ADDR_RSP_DROPS + 10'(e))
        event_count[e] <= '0;
      else if (event_pulse[e] && event_count[e] != 16'hFFFF)
        event_count[e] <= event_count[e] + 16'd1;
    end
  end

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (reg_addr)
      ADDR_PORT_CTRL:
        read_data[0] = enable;
      ADDR_PORT_STATUS:
        read_data[11:0] = {epoch, gen, !old_gen_busy, flush_done, clear_done, port_open};
      ADDR_HOST_BASE:
        read_data[19:0] = host_base;
      ADDR_BI_LIVE:
        read_data = bi_live;
      default:
        read_error = 1'b1;
    endcase
    for (int e = 0; e < EVENTS; e++) begin
      if (reg_addr == ADDR_RSP_DROPS + 10'(e)) begin
        read_data[15:0] = event_count[e];
        read_error      = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_done  <= reg_valid;
      reg_error <= reg_valid && read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid)
      reg_rdata <= read_data;
  end

endmodule
