// simulation model: write-only cycles and idle cycles hold rd_out
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  always @(posedge clk) begin
    if (ce_in)
      rbe_macro_activity::enabled_cycles = rbe_macro_activity::enabled_cycles + 1;
    else
      rbe_macro_activity::idle_cycles = rbe_macro_activity::idle_cycles + 1;
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
