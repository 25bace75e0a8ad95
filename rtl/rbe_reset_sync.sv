module rbe_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // scan test runs with the synchronizer bypassed
  assign rst_sync_n = stage[1] | test_mode;

endmodule
