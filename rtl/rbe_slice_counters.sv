module rbe_slice_counters
  import rbe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               inc_valid,
  input  logic [SLICE_W-1:0] inc_slice,
  input  logic               dec_valid,
  input  logic [SLICE_W-1:0] dec_slice,
  output logic [SLICES-1:0]  slice_idle
);

  logic [SLICES-1:0] inc_decoded;
  logic [SLICES-1:0] dec_decoded;
  logic [SLICES-1:0] inc_hot;
  logic [SLICES-1:0] dec_hot;
  logic [8:0]        count [SLICES];

  // one-hot decode, a cycle ahead of the add
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      inc_decoded[s] = inc_valid && inc_slice == SLICE_W'(s);
      dec_decoded[s] = dec_valid && dec_slice == SLICE_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_hot <= '0;
      dec_hot <= '0;
    end else begin
      inc_hot <= inc_decoded;
      dec_hot <= dec_decoded;
    end
  end

  // counter array
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n)
        count[s] <= '0;
      else if (inc_hot[s] != dec_hot[s])
        count[s] <= inc_hot[s] ? count[s] + 9'd1 : count[s] - 9'd1;
    end
  end

  // a request counts from the cycle its increment is presented
  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slice_idle[s] = count[s] == '0 && !inc_hot[s] && !inc_decoded[s];
  end

endmodule
