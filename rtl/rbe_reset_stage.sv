module rbe_reset_stage (
  input  logic clk,
  input  logic d,
  output logic q
);

  // one branch of the pipelined reset tree, kept apart so synthesis does not merge the branches
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
