module rbe_fifo #(
  parameter int W = 8,
  parameter int DEPTH = 4,
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [W-1:0]  in_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [W-1:0]  out_data,
  output logic [CW-1:0] count
);

  localparam int BODY = DEPTH - 1;
  localparam int PW = BODY > 1 ? $clog2(BODY) : 1;

  logic [W-1:0]  body [BODY];
  logic [PW-1:0] wr_ptr;
  logic [PW-1:0] rd_ptr;
  logic [CW-1:0] body_count;

  logic pop;
  logic push;
  logic body_empty;
  logic head_load;
  logic in_to_head;
  logic body_to_head;
  logic in_to_body;

  // the head is the output register
  assign pop          = out_valid && out_ready;
  assign push         = in_valid && in_ready;
  assign body_empty   = body_count == '0;
  assign head_load    = !out_valid || pop;
  assign in_to_head   = head_load && body_empty && push;
  assign body_to_head = head_load && !body_empty;
  assign in_to_body   = push && !in_to_head;
  assign count        = body_count + CW'(out_valid);
  assign in_ready     = count != CW'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (head_load)
      out_valid <= in_to_head || body_to_head;
  end

  always_ff @(posedge clk) begin
    if (body_to_head)
      out_data <= body[rd_ptr];
    else if (in_to_head)
      out_data <= in_data;
  end

  // body ring buffer
  always_ff @(posedge clk) begin
    if (in_to_body)
      body[wr_ptr] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      body_count <= '0;
    end else begin
      if (in_to_body)
        wr_ptr <= wr_ptr == PW'(BODY - 1) ? '0 : wr_ptr + 1'b1;
      if (body_to_head)
        rd_ptr <= rd_ptr == PW'(BODY - 1) ? '0 : rd_ptr + 1'b1;
      body_count <= body_count + CW'(in_to_body) - CW'(body_to_head);
    end
  end

endmodule
