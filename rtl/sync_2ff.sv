// Two-flop synchronizer

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Keep both stages free of reset so a reset never disturbs the view
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
