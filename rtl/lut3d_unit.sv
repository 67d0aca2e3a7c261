// 3D lookup and tetrahedral blend

module lut3d_unit (
  input  logic px_clk,
  input  logic scan_en,
  input  logic advance,
  input  logic [7:3] valid_in,
  input  logic [41:0] curve_value,
  input  logic lut_load,
  input  logic [3:0] lut_men,
  input  logic lut_wen,
  input  logic lut_ren,
  input  logic [7:0] lut_addr,
  input  logic [63:0] lut_din,
  input  logic [63:0] lut_bm,
  input  logic lut_capture,
  output logic [255:0] lut_capture_data,
  output logic [10:0] lut_value_h,
  output logic [10:0] lut_value_l,
  output logic [10:0] lut_value_q
);

  logic e4_clk;
  logic e5_clk;
  logic e6_clk;
  logic e7_clk;
  logic e8_clk;
  logic read_request;
  logic bank_write;
  logic bank_read;
  logic capture_enable;
  logic [2:0] grid_cell [3];
  logic [9:0] fraction [3];
  logic [3:0] bank_enable;
  logic red_ge_green_e4;
  logic [3:0] skip_bank;
  logic [3:0] skip_bank_e4;
  logic [7:0] bank_address [4];
  logic [63:0] bank_data [4];
  logic [63:0] captured [4];
  logic [9:0] fraction_e4 [3];
  logic red_odd_e4;
  logic green_odd_e4;
  logic [9:0] fraction_e5 [3];
  logic red_odd_e5;
  logic green_odd_e5;
  logic [29:0] corner [8];
  logic red_ge_green;
  logic green_ge_blue;
  logic red_ge_blue;
  logic [29:0] first_corner;
  logic [29:0] second_corner;
  logic [9:0] first_fraction;
  logic [9:0] second_fraction;
  logic [9:0] third_fraction;
  logic [29:0] base_e6;
  logic [29:0] first_e6;
  logic [29:0] second_e6;
  logic [29:0] top_e6;
  logic [9:0] first_fraction_e6;
  logic [9:0] second_fraction_e6;
  logic [9:0] third_fraction_e6;
  logic [10:0] blend [3];

  // Gate the stage registers
  clock_gate u_gate_e4 (
    .clk(px_clk),
    .enable(valid_in[3] & advance),
    .test_enable(scan_en),
    .gated_clk(e4_clk)
  );

  clock_gate u_gate_e5 (
    .clk(px_clk),
    .enable(valid_in[4] & advance),
    .test_enable(scan_en),
    .gated_clk(e5_clk)
  );

  clock_gate u_gate_e6 (
    .clk(px_clk),
    .enable(valid_in[5] & advance),
    .test_enable(scan_en),
    .gated_clk(e6_clk)
  );

  clock_gate u_gate_e7 (
    .clk(px_clk),
    .enable(valid_in[6] & advance),
    .test_enable(scan_en),
    .gated_clk(e7_clk)
  );

  clock_gate u_gate_e8 (
    .clk(px_clk),
    .enable(valid_in[7] & advance),
    .test_enable(scan_en),
    .gated_clk(e8_clk)
  );

  // E4: round the curve outputs and find the grid cells
  for (genvar channel = 0; channel < 3; channel++) begin : g_cell
    logic [13:0] value;
    logic [13:0] rounding_sum;
    logic [12:0] rounded;
    logic [11:0] level;
    logic [12:0] position;

    // The curve unit passes V shifted right by all but one of its fraction bits.
    assign value = curve_value[14*channel +: 14];
    assign rounding_sum = value + 14'd1;
    assign rounded = rounding_sum[13:1];
    assign level = rounded[12] ? 12'd4095 : rounded[11:0];
    assign position = level + 13'(level[11]);
    assign grid_cell[channel] = position[12] ? 3'd7 : position[11:9];
    assign fraction[channel] = position[12] ? 10'd512 : {1'b0, position[8:0]};
  end

  // E4: steer each bank to the cell column of its parity
  // The path from the E3 register to A_ADDR is a full cycle of logic, which
  // the macro's negative address setup leaves room for.
  assign read_request = valid_in[3] & advance;

  // E4: leave the bank of the unused column unread
  // A tetrahedron takes its vertices from three of the cell's four (R, G)
  // columns: (0, 0) and (1, 1) always, (1, 0) where the R fraction is at
  // least the G fraction, as the E6 vertex select decides ties, and (0, 1)
  // otherwise. The other column's bank is left unread. Its bank index is
  // {green parity, red parity} of that column, as the E6 unscramble reads it.
  assign red_ge_green_e4 = fraction[0] >= fraction[1];

  for (genvar bank = 0; bank < 4; bank++) begin : g_skip
    localparam bit RED_ODD = (bank % 2) == 1;
    localparam bit GREEN_ODD = bank >= 2;

    // The unused column steps green when red leads, and red when green leads.
    assign skip_bank[bank] = red_ge_green_e4
      ? (grid_cell[0][0] == RED_ODD) & (grid_cell[1][0] != GREEN_ODD)
      : (grid_cell[0][0] != RED_ODD) & (grid_cell[1][0] == GREEN_ODD);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_address
    localparam bit RED_ODD = (bank % 2) == 1;
    localparam bit GREEN_ODD = bank >= 2;
    logic [2:0] red_half;
    logic [2:0] green_half;
    logic [4:0] column;

    assign red_half = grid_cell[0][2:1] + 3'(grid_cell[0][0] & !RED_ODD);
    assign green_half = grid_cell[1][2:1] + 3'(grid_cell[1][0] & !GREEN_ODD);
    assign column = 5'd5 * red_half + 5'(green_half);
    assign bank_address[bank] = lut_load ? lut_addr : {column, grid_cell[2]};
    assign bank_enable[bank] = ~scan_en & (lut_load ? lut_men[bank] : read_request & ~skip_bank[bank]);
  end

  always_ff @(posedge e4_clk) begin
    fraction_e4 <= fraction;
    red_odd_e4 <= grid_cell[0][0];
    green_odd_e4 <= grid_cell[1][0];
    skip_bank_e4 <= skip_bank;
  end

  // E5: read the banks
  assign bank_write = lut_load & lut_wen;
  assign bank_read = lut_load ? lut_ren : 1'b1;

  sram_lut3d_bank u_bank0 (
    .clk(px_clk),
    .men(bank_enable[0]),
    .wen(bank_write),
    .ren(bank_read),
    .addr(bank_address[0]),
    .din(lut_din),
    .bm(lut_bm),
    .dout(bank_data[0])
  );

  sram_lut3d_bank u_bank1 (
    .clk(px_clk),
    .men(bank_enable[1]),
    .wen(bank_write),
    .ren(bank_read),
    .addr(bank_address[1]),
    .din(lut_din),
    .bm(lut_bm),
    .dout(bank_data[1])
  );

  sram_lut3d_bank u_bank2 (
    .clk(px_clk),
    .men(bank_enable[2]),
    .wen(bank_write),
    .ren(bank_read),
    .addr(bank_address[2]),
    .din(lut_din),
    .bm(lut_bm),
    .dout(bank_data[2])
  );

  sram_lut3d_bank u_bank3 (
    .clk(px_clk),
    .men(bank_enable[3]),
    .wen(bank_write),
    .ren(bank_read),
    .addr(bank_address[3]),
    .din(lut_din),
    .bm(lut_bm),
    .dout(bank_data[3])
  );

  // E5: capture the read data at the macro pins
  // The capture flops take A_DOUT with no logic in front, because the read
  // data path leaves no room for any.
  // The bank left unread takes no capture either; read-back over the bus
  // captures every bank.
  assign capture_enable = valid_in[4] & advance;

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic capture_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk(px_clk),
      .enable((capture_enable & ~skip_bank_e4[bank]) | lut_capture),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= bank_data[bank];
    end

    assign captured[bank] = word;
    assign lut_capture_data[64*bank +: 64] = word;
  end

  always_ff @(posedge e5_clk) begin
    fraction_e5 <= fraction_e4;
    red_odd_e5 <= red_odd_e4;
    green_odd_e5 <= green_odd_e4;
  end

  // E6: unscramble the corners, index {dr, dg, db}
  for (genvar vertex = 0; vertex < 8; vertex++) begin : g_corner
    localparam bit RED_STEP = vertex >= 4;
    localparam bit GREEN_STEP = (vertex % 4) >= 2;
    localparam int BLUE_STEP = vertex % 2;
    logic [1:0] source;

    assign source = {green_odd_e5 ^ GREEN_STEP, red_odd_e5 ^ RED_STEP};
    assign corner[vertex] = captured[source][30*BLUE_STEP +: 30];
  end

  // E6: sort the fractions and pick the tetrahedron
  assign red_ge_green = fraction_e5[0] >= fraction_e5[1];
  assign green_ge_blue = fraction_e5[1] >= fraction_e5[2];
  assign red_ge_blue = fraction_e5[0] >= fraction_e5[2];

  always_comb begin
    if (red_ge_green & green_ge_blue) begin
      first_corner = corner[3'b100];
      second_corner = corner[3'b110];
      first_fraction = fraction_e5[0];
      second_fraction = fraction_e5[1];
      third_fraction = fraction_e5[2];
    end else if (red_ge_blue & ~green_ge_blue) begin
      first_corner = corner[3'b100];
      second_corner = corner[3'b101];
      first_fraction = fraction_e5[0];
      second_fraction = fraction_e5[2];
      third_fraction = fraction_e5[1];
    end else if (~red_ge_blue & red_ge_green) begin
      first_corner = corner[3'b001];
      second_corner = corner[3'b101];
      first_fraction = fraction_e5[2];
      second_fraction = fraction_e5[0];
      third_fraction = fraction_e5[1];
    end else if (~red_ge_green & red_ge_blue) begin
      first_corner = corner[3'b010];
      second_corner = corner[3'b110];
      first_fraction = fraction_e5[1];
      second_fraction = fraction_e5[0];
      third_fraction = fraction_e5[2];
    end else if (green_ge_blue & ~red_ge_blue) begin
      first_corner = corner[3'b010];
      second_corner = corner[3'b011];
      first_fraction = fraction_e5[1];
      second_fraction = fraction_e5[2];
      third_fraction = fraction_e5[0];
    end else begin
      first_corner = corner[3'b001];
      second_corner = corner[3'b011];
      first_fraction = fraction_e5[2];
      second_fraction = fraction_e5[1];
      third_fraction = fraction_e5[0];
    end
  end

`ifndef SYNTHESIS
  // E6: the blend never takes a vertex from a bank that was not read
  // The vertex codes follow the select above, and each vertex's bank follows
  // the unscramble. Simulation only; synthesis reads none of this.
  logic [3:0] skip_bank_e5;
  logic [2:0] first_vertex;
  logic [2:0] second_vertex;
  logic [3:0] taken_bank;

  always_ff @(posedge e5_clk) begin
    skip_bank_e5 <= skip_bank_e4;
  end

  always_comb begin
    if (red_ge_green & green_ge_blue) begin
      first_vertex = 3'b100;
      second_vertex = 3'b110;
    end else if (red_ge_blue & ~green_ge_blue) begin
      first_vertex = 3'b100;
      second_vertex = 3'b101;
    end else if (~red_ge_blue & red_ge_green) begin
      first_vertex = 3'b001;
      second_vertex = 3'b101;
    end else if (~red_ge_green & red_ge_blue) begin
      first_vertex = 3'b010;
      second_vertex = 3'b110;
    end else if (green_ge_blue & ~red_ge_blue) begin
      first_vertex = 3'b010;
      second_vertex = 3'b011;
    end else begin
      first_vertex = 3'b001;
      second_vertex = 3'b011;
    end
    taken_bank = '0;
    foreach (taken_bank[bank]) begin
      for (int vertex = 0; vertex < 8; vertex++) begin
        if ((vertex == 0 || vertex == 7 || vertex == first_vertex || vertex == second_vertex)
            && bank == {green_odd_e5 ^ vertex[1], red_odd_e5 ^ vertex[2]}) begin
          taken_bank[bank] = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge px_clk) (valid_in[5] & advance & ~scan_en) |-> ((taken_bank & skip_bank_e5) == 4'b0))
    else $error("lut3d: the blend takes a vertex from a bank that was not read (taken %b, unread %b)",
      taken_bank, skip_bank_e5);
`endif

  always_ff @(posedge e6_clk) begin
    base_e6 <= corner[3'b000];
    first_e6 <= first_corner;
    second_e6 <= second_corner;
    top_e6 <= corner[3'b111];
    first_fraction_e6 <= first_fraction;
    second_fraction_e6 <= second_fraction;
    third_fraction_e6 <= third_fraction;
  end

  // E7 and E8: blend hue, lightness and limit
  // The terms are kept modulo 2^19 because T itself fits in 19 bits.
  for (genvar field = 0; field < 3; field++) begin : g_blend
    logic [9:0] base;
    logic [9:0] first;
    logic [9:0] second;
    logic [9:0] top;
    logic signed [10:0] first_step;
    logic signed [10:0] second_step;
    logic signed [10:0] third_step;
    logic [18:0] first_term;
    logic [18:0] second_term;
    logic [18:0] third_term;
    logic [9:0] base_e7;
    logic [18:0] first_term_e7;
    logic [18:0] second_term_e7;
    logic [18:0] third_term_e7;
    logic [18:0] sum;
    logic [10:0] blend_e8;

    assign base = base_e6[10*field +: 10];
    assign first = first_e6[10*field +: 10];
    assign second = second_e6[10*field +: 10];
    assign top = top_e6[10*field +: 10];

    // Take the steps along the tetrahedron edges
    assign first_step = $signed({1'b0, first}) - $signed({1'b0, base});
    assign second_step = $signed({1'b0, second}) - $signed({1'b0, first});
    assign third_step = $signed({1'b0, top}) - $signed({1'b0, second});
    assign first_term = first_step * $signed({1'b0, first_fraction_e6});
    assign second_term = second_step * $signed({1'b0, second_fraction_e6});
    assign third_term = third_step * $signed({1'b0, third_fraction_e6});

    always_ff @(posedge e7_clk) begin
      base_e7 <= base;
      first_term_e7 <= first_term;
      second_term_e7 <= second_term;
      third_term_e7 <= third_term;
    end

    // Sum the terms
    // Only T[18:8] is kept, because the rounding of T never reads the bits below.
    assign sum = {base_e7, 9'd0} + first_term_e7 + second_term_e7 + third_term_e7;

    always_ff @(posedge e8_clk) begin
      blend_e8 <= sum[18:8];
    end

    assign blend[field] = blend_e8;
  end

  assign lut_value_h = blend[0];
  assign lut_value_l = blend[1];
  assign lut_value_q = blend[2];

endmodule
