// Input curves

module curve_unit #(
  parameter int CURVE_NODES = 17,
  localparam int S_BITS = $clog2(4096 / (CURVE_NODES - 1)),
  localparam int VALUE_BITS = 13 + S_BITS,
  localparam int KEPT_BITS = 14
) (
  input  logic px_clk,
  input  logic scan_en,
  input  logic advance,
  input  logic [2:0] valid_in,
  input  logic [35:0] pixel,
  input  logic curve_wr_en,
  input  logic [1:0] curve_chan,
  input  logic [6:0] curve_node,
  input  logic [12:0] curve_wr_data,
  output logic [12:0] curve_rd_data,
  output logic [3*KEPT_BITS-1:0] curve_value
);

  localparam int SEGMENT_BITS = 12 - S_BITS;

  logic e1_clk;
  logic e2_clk;
  logic e3_clk;
  logic [12:0] read_term [3][CURVE_NODES];

  // Gate the stage registers
  clock_gate u_gate_e1 (
    .clk(px_clk),
    .enable(valid_in[0] & advance),
    .test_enable(scan_en),
    .gated_clk(e1_clk)
  );

  clock_gate u_gate_e2 (
    .clk(px_clk),
    .enable(valid_in[1] & advance),
    .test_enable(scan_en),
    .gated_clk(e2_clk)
  );

  clock_gate u_gate_e3 (
    .clk(px_clk),
    .enable(valid_in[2] & advance),
    .test_enable(scan_en),
    .gated_clk(e3_clk)
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [12:0] node [CURVE_NODES];
    logic [SEGMENT_BITS:0] segment;
    logic [SEGMENT_BITS:0] next_segment;
    logic [12:0] low_e1;
    logic [12:0] high_e1;
    logic [S_BITS-1:0] fraction_e1;
    logic signed [13:0] difference;
    logic [VALUE_BITS-1:0] product;
    logic [12:0] low_e2;
    logic [VALUE_BITS-1:S_BITS-1] product_e2;
    logic [KEPT_BITS-1:0] value_e3;

    // Store the nodes, one gate each
    for (genvar index = 0; index < CURVE_NODES; index++) begin : g_node
      logic selected;
      logic node_clk;
      logic [12:0] stored;

      assign selected = (curve_chan == 2'(channel)) & (curve_node == 7'(index));

      clock_gate u_gate (
        .clk(px_clk),
        .enable(curve_wr_en & selected),
        .test_enable(scan_en),
        .gated_clk(node_clk)
      );

      always_ff @(posedge node_clk) begin
        stored <= curve_wr_data;
      end

      assign node[index] = stored;
      assign read_term[channel][index] = selected ? stored : 13'd0;
    end

    // E1: select the segment end nodes
    assign segment = {1'b0, pixel[12*channel+S_BITS +: SEGMENT_BITS]};
    assign next_segment = segment + 1'b1;

    always_ff @(posedge e1_clk) begin
      low_e1 <= node[segment];
      high_e1 <= node[next_segment];
      fraction_e1 <= pixel[12*channel +: S_BITS];
    end

    // E2: slope times fraction
    // The product is kept modulo 2^VALUE_BITS because V itself fits in VALUE_BITS.
    // Its low S_BITS - 1 bits are dropped, because the rounding of V never reads them.
    assign difference = $signed({1'b0, high_e1}) - $signed({1'b0, low_e1});
    assign product = difference * $signed({1'b0, fraction_e1});

    always_ff @(posedge e2_clk) begin
      low_e2 <= low_e1;
      product_e2 <= product[VALUE_BITS-1:S_BITS-1];
    end

    // E3: add the segment base, V shifted right by S_BITS - 1
    always_ff @(posedge e3_clk) begin
      value_e3 <= {low_e2, 1'b0} + product_e2;
    end

    assign curve_value[KEPT_BITS*channel +: KEPT_BITS] = value_e3;
  end

  // Read back one node
  always_comb begin
    curve_rd_data = 13'd0;
    for (int channel = 0; channel < 3; channel++) begin
      for (int index = 0; index < CURVE_NODES; index++) begin
        curve_rd_data = curve_rd_data | read_term[channel][index];
      end
    end
  end

endmodule
