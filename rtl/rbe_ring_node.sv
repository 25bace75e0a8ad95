module rbe_ring_node
  import rbe_pkg::*;
(
  input  logic              ring_clk,
  input  logic              core_clk,
  input  logic              ring_rst_n,
  input  logic              core_rst_ring_n,
  input  logic              core_rst_n,
  input  logic              ring_rst_core_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              reg_valid,
  output logic              reg_write,
  output logic [9:0]        reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic              reg_done,
  input  logic [31:0]       reg_rdata,
  input  logic              reg_error
);

  // both halves of the crossing reset when either domain does
  logic crossing_ring_rst_n;
  logic crossing_core_rst_n;

  assign crossing_ring_rst_n = ring_rst_n && core_rst_ring_n;
  assign crossing_core_rst_n = core_rst_n && ring_rst_core_n;

  // ring input register
  logic        in_valid;
  ring_frame_t in_frame;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      in_frame <= ring_in_data;
  end

  // four-phase handshake: request and acknowledge are levels, the address, data and
  // answer are held in flops of their own domain while the handshake is open
  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        holding;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_data;
  logic [31:0] answer_data;
  logic        answer_error;

  rbe_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  rbe_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // serve, pass or answer
  logic serve;
  logic busy;
  logic start;
  logic answer;

  assign serve  = in_frame.node == 4'd0 && in_frame.status == RING_PENDING;
  assign busy   = holding || request || acknowledge_ring;
  assign start  = in_valid && serve && core_rst_ring_n && !busy;
  assign answer = holding && !in_valid && (!core_rst_ring_n || (request && acknowledge_ring));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      holding <= 1'b0;
    else if (start)
      holding <= 1'b1;
    else if (answer)
      holding <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!crossing_ring_rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (answer)
      request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_write <= in_frame.write;
      held_addr  <= in_frame.addr;
      held_data  <= in_frame.data;
    end
  end

  // a frame held when the core domain enters reset is answered with ERROR
  ring_frame_t passed;
  ring_frame_t answered;

  always_comb begin
    passed      = in_frame;
    passed.node = in_frame.node - 4'd1;
    if (serve)
      passed.status = core_rst_ring_n ? RING_BUSY : RING_ERROR;
  end

  always_comb begin
    answered.write  = held_write;
    answered.node   = 4'hF;
    answered.addr   = held_addr;
    answered.data   = core_rst_ring_n ? answer_data : held_data;
    answered.status = core_rst_ring_n && !answer_error ? RING_DONE : RING_ERROR;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= (in_valid && !start) || answer;
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid)
      ring_out_data <= passed;
    else if (answer)
      ring_out_data <= answered;
  end

  // core side; after a reset it waits to see the request low before it acts
  logic armed;
  logic pending;
  logic access_start;
  logic access_done;

  assign access_start = armed && request_core && !acknowledge && !pending;
  assign access_done  = pending && reg_done;

  always_ff @(posedge core_clk) begin
    if (!crossing_core_rst_n) begin
      armed       <= 1'b0;
      pending     <= 1'b0;
      acknowledge <= 1'b0;
      reg_valid   <= 1'b0;
    end else begin
      if (!request_core)
        armed <= 1'b1;
      if (access_start)
        pending <= 1'b1;
      else if (access_done)
        pending <= 1'b0;
      if (access_done)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
      reg_valid <= access_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_start) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_done) begin
      answer_data  <= reg_rdata;
      answer_error <= reg_error;
    end
  end

endmodule
