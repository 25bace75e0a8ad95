module rbe_skid_out #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  logic         skid_free;
  logic [W-1:0] skid_data;
  logic         push;
  logic         head_hold;

  assign in_ready  = skid_free;
  assign push      = in_valid && skid_free;
  assign head_hold = out_valid && !out_ready;

  // out_ready reaches only the head hold select and these two flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_free <= 1'b1;
    end else begin
      out_valid <= head_hold || !skid_free || push;
      skid_free <= out_ready || (skid_free && !(out_valid && push));
    end
  end

  always_ff @(posedge clk) begin
    if (!head_hold)
      out_data <= skid_free ? in_data : skid_data;
  end

  // the skid entry takes the input whenever it is empty
  always_ff @(posedge clk) begin
    if (skid_free)
      skid_data <= in_data;
  end

endmodule
