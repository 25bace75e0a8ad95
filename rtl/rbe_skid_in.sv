module rbe_skid_in #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  logic         skid_valid;
  logic [W-1:0] skid_data;
  logic         push;
  logic         head_load;
  logic         skid_valid_next;

  // pins feed only the two entries and the valid flops
  assign push            = in_valid && in_ready;
  assign head_load       = !out_valid || out_ready;
  assign skid_valid_next = skid_valid ? !head_load : push && !head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= head_load ? skid_valid || push : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  // ready_rst_n is rst_n one edge earlier, so in_ready is low on every edge at which the entries are in reset
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= !skid_valid_next && out_ready;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_data <= in_data;
  end

endmodule
