module rbe_coordinator
  import rbe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,

  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [9:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_done,
  output logic [31:0]              reg_rdata,
  output logic                     reg_error,

  output logic [PORTS-1:0]         coord_gen,
  output logic [PORTS-1:0]         coord_cmd_valid,
  output logic [PORTS*COORD_W-1:0] coord_cmd_data,
  input  logic [PORTS-1:0]         coord_ack,
  input  logic [PORTS-1:0]         coord_drained,
  input  logic [PORTS-1:0]         coord_flushed,
  input  logic [PORTS-1:0]         coord_old_clear,
  input  logic [PORTS-1:0]         coord_open
);

  // MOVE_A fields above the valid bit
  typedef struct packed {
    logic [3:0]         new_window;
    logic [3:0]         new_host;
    logic [3:0]         old_window;
    logic [3:0]         old_host;
    logic [SLICE_W-1:0] slice;
  } move_t;

  typedef struct packed {
    logic [SLICE_W-1:0] slice;
    logic               valid;
    logic [3:0]         window;
    logic [3:0]         host;
    logic [2:0]         device;
  } load_t;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    ACK,
    DRAIN,
    FLUSH,
    CLEAR
  } state_t;

  // commands of a batch, in order
  typedef enum logic [2:0] {
    STEP_SHADOW_OLD,
    STEP_SHADOW_NEW,
    STEP_FENCE,
    STEP_RESYNC_OLD,
    STEP_RESYNC_NEW
  } step_t;

  // drain is first sampled FENCE_WAIT cycles after the registered fence ack; the ack and
  // the drain status pass the same two flops (partition status, top register), so this is
  // also four cycles after coord_ack
  localparam int FENCE_WAIT = 4;

  // register addresses
  localparam logic [9:0] ADDR_BATCH_CTRL = 10'h000;
  localparam logic [9:0] ADDR_GENERATION = 10'h001;
  localparam logic [5:0] ADDR_MOVE_PAGE  = 6'h01;
  localparam logic [9:0] ADDR_LOAD_A     = 10'h040;
  localparam logic [9:0] ADDR_LOAD_B     = 10'h041;

  // software registers
  logic [PORTS-1:0] move_valid;
  move_t            move [PORTS];
  logic [16:0]      move_dpa [PORTS];
  load_t            load;
  logic [16:0]      load_dpa;

  // batch copy
  logic [PORTS-1:0] batch_active;
  move_t            batch_move [PORTS];
  logic [16:0]      batch_dpa [PORTS];

  // batch state
  state_t           state;
  step_t            step;
  logic [1:0]       wait_count;
  logic             busy;
  logic             done;
  logic             aborted;
  logic             gen;
  logic [PORTS-1:0] ack_seen;

  // registered partition status
  logic [PORTS-1:0] ack_q;
  logic [PORTS-1:0] drained_q;
  logic [PORTS-1:0] flushed_q;
  logic [PORTS-1:0] old_clear_q;
  logic [PORTS-1:0] open_q;

  // register access
  logic             sel_batch;
  logic             sel_generation;
  logic             sel_move;
  logic             sel_load_a;
  logic             sel_load_b;
  logic [2:0]       move_index;
  logic             write_batch;
  logic             write_move_a;
  logic             write_move_b;
  logic             write_load_a;
  logic             load_issue;
  logic             start;
  logic             refuse;
  logic             unknown;
  logic             clear_aborted;
  logic [31:0]      read_data;
  logic [7:0]       wdata_unused;

  // command issue
  logic             all_acked;
  logic             all_drained;
  logic             all_flushed;
  logic             all_old_clear;
  logic [PORTS-1:0] issue_valid;
  coord_cmd_t       issue_cmd [PORTS];
  coord_cmd_t       cmd_data [PORTS];

  always_ff @(posedge clk) begin
    ack_q       <= coord_ack;
    drained_q   <= coord_drained;
    flushed_q   <= coord_flushed;
    old_clear_q <= coord_old_clear;
    open_q      <= coord_open;
  end

  // address decode
  assign sel_batch      = reg_addr == ADDR_BATCH_CTRL;
  assign sel_generation = reg_addr == ADDR_GENERATION;
  assign sel_move       = reg_addr[9:4] == ADDR_MOVE_PAGE;
  assign sel_load_a     = reg_addr == ADDR_LOAD_A;
  assign sel_load_b     = reg_addr == ADDR_LOAD_B;
  assign move_index     = reg_addr[3:1];
  assign unknown        = !(sel_batch || sel_generation || sel_move || sel_load_a || sel_load_b);

  assign busy          = state != IDLE;
  assign write_batch   = reg_valid && reg_write && sel_batch;
  assign write_move_a  = reg_valid && reg_write && sel_move && !reg_addr[0];
  assign write_move_b  = reg_valid && reg_write && sel_move && reg_addr[0];
  assign write_load_a  = reg_valid && reg_write && sel_load_a;
  assign refuse        = reg_valid && reg_write
                         && ((sel_batch && reg_wdata[0] && busy)
                             || (sel_load_b && (busy || open_q[load.device])));
  assign start         = write_batch && reg_wdata[0] && !busy;
  assign clear_aborted = write_batch && reg_wdata[2] && !refuse;
  assign load_issue    = reg_valid && reg_write && sel_load_b && !refuse;
  assign wdata_unused  = reg_wdata[31:24];

  always_comb begin
    read_data = '0;
    if (sel_batch)
      read_data[2:0] = {aborted, done, busy};
    if (sel_generation)
      read_data[0] = gen;
    if (sel_move && !reg_addr[0])
      read_data[23:0] = {move[move_index], move_valid[move_index]};
    if (sel_move && reg_addr[0])
      read_data[16:0] = move_dpa[move_index];
    if (sel_load_a)
      read_data[18:0] = load;
    if (sel_load_b)
      read_data[16:0] = load_dpa;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_done  <= reg_valid;
      reg_error <= reg_valid && (unknown || refuse);
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid)
      reg_rdata <= read_data;
  end

  // software registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      move_valid <= '0;
    else if (write_move_a)
      move_valid[move_index] <= reg_wdata[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move     <= '{default: '0};
      move_dpa <= '{default: '0};
      load     <= '0;
      load_dpa <= '0;
    end else begin
      if (write_move_a)
        move[move_index] <= reg_wdata[23:1];
      if (write_move_b)
        move_dpa[move_index] <= reg_wdata[16:0];
      if (write_load_a)
        load <= reg_wdata[18:0];
      if (load_issue)
        load_dpa <= reg_wdata[16:0];
    end
  end

  // moves are copied at the start, so software can stage the next batch while one runs
  always_ff @(posedge clk) begin
    if (start) begin
      batch_move <= move;
      batch_dpa  <= move_dpa;
    end
  end

  // batch sequence; every command waits for the ack of the one before
  assign all_acked     = &(ack_seen | ack_q | ~batch_active);
  assign all_drained   = &(drained_q | ~batch_active);
  assign all_flushed   = &((flushed_q & drained_q) | ~batch_active);
  assign all_old_clear = &old_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      step         <= STEP_SHADOW_OLD;
      wait_count   <= '0;
      done         <= 1'b0;
      gen          <= 1'b0;
      ack_seen     <= '0;
      batch_active <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            state        <= ISSUE;
            step         <= STEP_SHADOW_OLD;
            done         <= 1'b0;
            batch_active <= move_valid;
          end
        ISSUE: begin
          state    <= ACK;
          ack_seen <= '0;
        end
        ACK: begin
          ack_seen <= ack_seen | ack_q;
          if (all_acked) begin
            case (step)
              STEP_FENCE: begin
                state      <= DRAIN;
                wait_count <= 2'(FENCE_WAIT - 1);
              end
              STEP_RESYNC_NEW:
                state <= CLEAR;
              default: begin
                state <= ISSUE;
                step  <= step_t'(step + 1'b1);
              end
            endcase
          end
        end
        DRAIN:
          if (wait_count != '0)
            wait_count <= wait_count - 1'b1;
          else if (all_drained)
            state <= FLUSH;
        FLUSH:
          if (all_flushed) begin
            state <= ISSUE;
            step  <= STEP_RESYNC_OLD;
            gen   <= !gen;
          end
        // old_clear lags the flip by three edges (partition capture flop, partition status
        // flop, top register) and is first sampled after both resync acks, eight edges on
        CLEAR:
          if (all_old_clear) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  // only the ring reset clears aborted, because it must outlive the core reset that sets it;
  // the state flops still show the batch on the first edge of that reset
  always_ff @(posedge clk) begin
    if (!ring_rst_n)
      aborted <= 1'b0;
    else if (!rst_n && busy)
      aborted <= 1'b1;
    else if (clear_aborted)
      aborted <= 1'b0;
  end

  // commands, one per port and cycle
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      issue_valid[p]             = 1'b0;
      issue_cmd[p]               = '0;
      issue_cmd[p].op            = CMD_SHADOW;
      issue_cmd[p].host          = batch_move[p].new_host;
      issue_cmd[p].window        = batch_move[p].new_window;
      issue_cmd[p].entry_valid   = 1'b1;
      issue_cmd[p].slice         = batch_move[p].slice;
      issue_cmd[p].dpa_offset    = batch_dpa[p];
      if (state == ISSUE) begin
        issue_valid[p] = batch_active[p];
        case (step)
          STEP_SHADOW_OLD,
          STEP_RESYNC_OLD: begin
            issue_cmd[p].host        = batch_move[p].old_host;
            issue_cmd[p].window      = batch_move[p].old_window;
            issue_cmd[p].entry_valid = 1'b0;
          end
          STEP_FENCE:
            issue_cmd[p].op = CMD_FENCE;
          default: ;
        endcase
      end
      if (load_issue && load.device == 3'(p)) begin
        issue_valid[p]             = 1'b1;
        issue_cmd[p].op            = CMD_LOAD;
        issue_cmd[p].host          = load.host;
        issue_cmd[p].window        = load.window;
        issue_cmd[p].entry_valid   = load.valid;
        issue_cmd[p].slice         = load.slice;
        issue_cmd[p].dpa_offset    = reg_wdata[16:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      coord_cmd_valid <= '0;
    else
      coord_cmd_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (issue_valid[p])
        cmd_data[p] <= issue_cmd[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      coord_cmd_data[p*COORD_W +: COORD_W] = cmd_data[p];
  end

  // the flip reaches every partition through buffers only
  assign coord_gen = {PORTS{gen}};

endmodule
