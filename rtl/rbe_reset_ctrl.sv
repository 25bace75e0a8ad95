module rbe_reset_ctrl
  import rbe_pkg::*;
(
  input  logic           core_clk,
  input  logic           ring_clk,
  input  logic           core_rst_async_n,
  input  logic           ring_rst_async_n,
  input  logic           test_mode,
  output logic [PORTS:0] core_rst_n,
  output logic [PORTS-1:0] core_ready_rst_n,
  output logic [PORTS:0] ring_rst_core_n,
  output logic           ring_rst_n,
  output logic           core_rst_ring_n
);

  // Every consumer taps the last stage, so all partitions leave reset on one edge.
  // The last core stage has one flop for each port and one for the top's own logic,
  // each placed beside what it resets, because the column is 940 um long.
  // core_ready_rst_n is each port's last stage one edge earlier: it clears the input readies of the
  // port registers, so that none is high on an edge at which the registers behind it are in reset.
  localparam int STAGES = 3;

  logic core_sync_n;
  logic ring_core_sync_n;
  logic ring_sync_n;
  logic core_ring_sync_n;

  logic [STAGES-2:0] core_pipe;
  logic [STAGES-2:0] ring_core_pipe;
  logic [PORTS:0]    core_branch;
  logic [PORTS-1:0]  ready_branch;
  logic [PORTS:0]    ring_core_branch;
  logic [STAGES-1:0] ring_pipe;
  logic [STAGES-1:0] core_ring_pipe;

  // synchronizers
  rbe_reset_sync u_core_core (
    .clk         (core_clk),
    .rst_async_n (core_rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  rbe_reset_sync u_ring_core (
    .clk         (core_clk),
    .rst_async_n (ring_rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_core_sync_n)
  );

  rbe_reset_sync u_ring_ring (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_sync_n)
  );

  rbe_reset_sync u_core_ring (
    .clk         (ring_clk),
    .rst_async_n (core_rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_ring_sync_n)
  );

  // core domain pipeline
  always_ff @(posedge core_clk) begin
    core_pipe      <= {core_pipe[STAGES-3:0], core_sync_n};
    ring_core_pipe <= {ring_core_pipe[STAGES-3:0], ring_core_sync_n};
  end

  for (genvar b = 0; b <= PORTS; b++) begin : g_branch
    rbe_reset_stage u_core (
      .clk (core_clk),
      .d   (core_pipe[STAGES-2]),
      .q   (core_branch[b])
    );

    if (b < PORTS) begin : g_ready
      rbe_reset_stage u_ready (
        .clk (core_clk),
        .d   (core_pipe[STAGES-3]),
        .q   (ready_branch[b])
      );
    end

    rbe_reset_stage u_ring_core (
      .clk (core_clk),
      .d   (ring_core_pipe[STAGES-2]),
      .q   (ring_core_branch[b])
    );
  end

  // ring domain pipeline
  always_ff @(posedge ring_clk) begin
    ring_pipe      <= {ring_pipe[STAGES-2:0], ring_sync_n};
    core_ring_pipe <= {core_ring_pipe[STAGES-2:0], core_ring_sync_n};
  end

  assign core_rst_n      = core_branch;
  assign core_ready_rst_n = ready_branch;
  assign ring_rst_core_n = ring_core_branch;
  assign ring_rst_n      = ring_pipe[STAGES-1];
  assign core_rst_ring_n = core_ring_pipe[STAGES-1];

endmodule
