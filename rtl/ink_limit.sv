// Ink limit

module ink_limit (
  input  logic px_clk,
  input  logic scan_en,
  input  logic advance,
  input  logic valid_in,
  input  logic [6*19-1:0] split_blend,
  input  logic [9:0] split_limit,
  output logic [47:0] ink_rounded
);

  logic e15_clk;
  logic [10:0] scale;

  // Gate the stage register
  clock_gate u_gate_e15 (
    .clk(px_clk),
    .enable(valid_in & advance),
    .test_enable(scan_en),
    .gated_clk(e15_clk)
  );

  assign scale = split_limit + 11'd1;

  for (genvar ink = 0; ink < 6; ink++) begin : g_ink
    logic [28:0] product;
    logic [8:0] product_e15;

    // E15: scale by the limit
    // Only bits 28:20 are kept, because (P + 2^20) >> 21 never reads the bits below.
    assign product = split_blend[19*ink +: 19] * scale;

    always_ff @(posedge e15_clk) begin
      product_e15 <= product[28:20];
    end

    // E16: round half up to 8 bits
    assign ink_rounded[8*ink +: 8] = product_e15[8:1] + 8'(product_e15[0]);
  end

endmodule
