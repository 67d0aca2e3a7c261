// Split lookup and bilinear blend

module split_unit (
  input  logic px_clk,
  input  logic scan_en,
  input  logic advance,
  input  logic [13:8] valid_in,
  input  logic [10:0] lut_value_h,
  input  logic [10:0] lut_value_l,
  input  logic [10:0] lut_value_q,
  input  logic split_load,
  input  logic [3:0] split_men,
  input  logic split_wen,
  input  logic split_ren,
  input  logic [7:0] split_addr,
  input  logic [47:0] split_din,
  input  logic [47:0] split_bm,
  input  logic split_capture,
  output logic [191:0] split_capture_data,
  output logic [6*19-1:0] split_blend,
  output logic [9:0] split_limit
);

  logic e9_clk;
  logic e10_clk;
  logic e11_clk;
  logic e12_clk;
  logic e13_clk;
  logic e14_clk;
  logic [10:0] hue_sum;
  logic [10:0] light_sum;
  logic [10:0] limit_sum;
  logic [9:0] hue;
  logic [9:0] light;
  logic [9:0] limit;
  logic [10:0] hue_position;
  logic [10:0] light_position;
  logic [4:0] hue_cell;
  logic [3:0] light_cell;
  logic [5:0] hue_fraction;
  logic [6:0] light_fraction;
  logic read_request;
  logic bank_write;
  logic bank_read;
  logic capture_enable;
  logic [3:0] bank_enable;
  logic [7:0] bank_address [4];
  logic [47:0] bank_data [4];
  logic [47:0] captured [4];
  logic [5:0] hue_fraction_e9;
  logic [6:0] light_fraction_e9;
  logic hue_odd_e9;
  logic light_odd_e9;
  logic [9:0] limit_e9;
  logic [5:0] hue_fraction_e10;
  logic [6:0] light_fraction_e10;
  logic hue_odd_e10;
  logic light_odd_e10;
  logic [9:0] limit_e10;
  logic [47:0] node [4];
  logic [6:0] light_fraction_e11;
  logic [9:0] limit_e11;
  logic [6:0] light_fraction_e12;
  logic [9:0] limit_e12;
  logic [9:0] limit_e13;
  logic [9:0] limit_e14;

  // Gate the stage registers
  clock_gate u_gate_e9 (
    .clk(px_clk),
    .enable(valid_in[8] & advance),
    .test_enable(scan_en),
    .gated_clk(e9_clk)
  );

  clock_gate u_gate_e10 (
    .clk(px_clk),
    .enable(valid_in[9] & advance),
    .test_enable(scan_en),
    .gated_clk(e10_clk)
  );

  clock_gate u_gate_e11 (
    .clk(px_clk),
    .enable(valid_in[10] & advance),
    .test_enable(scan_en),
    .gated_clk(e11_clk)
  );

  clock_gate u_gate_e12 (
    .clk(px_clk),
    .enable(valid_in[11] & advance),
    .test_enable(scan_en),
    .gated_clk(e12_clk)
  );

  clock_gate u_gate_e13 (
    .clk(px_clk),
    .enable(valid_in[12] & advance),
    .test_enable(scan_en),
    .gated_clk(e13_clk)
  );

  clock_gate u_gate_e14 (
    .clk(px_clk),
    .enable(valid_in[13] & advance),
    .test_enable(scan_en),
    .gated_clk(e14_clk)
  );

  // E9: round hue, lightness and limit
  // The 3D unit passes T[18:8], so adding 1 there is adding 256 to T.
  assign hue_sum = lut_value_h + 11'd1;
  assign light_sum = lut_value_l + 11'd1;
  assign limit_sum = lut_value_q + 11'd1;
  assign hue = hue_sum[10:1];
  assign light = light_sum[10:1];
  assign limit = limit_sum[10:1];

  // E9: find the table cell
  assign hue_position = hue + 11'(hue[9]);
  assign light_position = light + 11'(light[9]);
  assign hue_cell = hue_position[10] ? 5'd31 : hue_position[9:5];
  assign hue_fraction = hue_position[10] ? 6'd32 : {1'b0, hue_position[4:0]};
  assign light_cell = light_position[10] ? 4'd15 : light_position[9:6];
  assign light_fraction = light_position[10] ? 7'd64 : {1'b0, light_position[5:0]};

  // E9: steer each bank to the cell node of its parity
  // The path from the E8 register to A_ADDR is a full cycle of logic, which
  // the macro's negative address setup leaves room for.
  assign read_request = valid_in[8] & advance;

  for (genvar bank = 0; bank < 4; bank++) begin : g_address
    localparam bit HUE_ODD = (bank % 2) == 1;
    localparam bit LIGHT_ODD = bank >= 2;
    logic [4:0] hue_half;
    logic [3:0] light_half;

    assign hue_half = hue_cell[4:1] + 5'(hue_cell[0] & !HUE_ODD);
    assign light_half = light_cell[3:1] + 4'(light_cell[0] & !LIGHT_ODD);
    assign bank_address[bank] = split_load ? split_addr : 8'd9 * hue_half + 8'(light_half);
    assign bank_enable[bank] = ~scan_en & (split_load ? split_men[bank] : read_request);
  end

  always_ff @(posedge e9_clk) begin
    hue_fraction_e9 <= hue_fraction;
    light_fraction_e9 <= light_fraction;
    hue_odd_e9 <= hue_cell[0];
    light_odd_e9 <= light_cell[0];
    limit_e9 <= limit;
  end

  // E10: read the banks
  assign bank_write = split_load & split_wen;
  assign bank_read = split_load ? split_ren : 1'b1;

  sram_split_bank u_bank0 (
    .clk(px_clk),
    .men(bank_enable[0]),
    .wen(bank_write),
    .ren(bank_read),
    .addr(bank_address[0]),
    .din(split_din),
    .bm(split_bm),
    .dout(bank_data[0])
  );

  sram_split_bank u_bank1 (
    .clk(px_clk),
    .men(bank_enable[1]),
    .wen(bank_write),
    .ren(bank_read),
    .addr(bank_address[1]),
    .din(split_din),
    .bm(split_bm),
    .dout(bank_data[1])
  );

  sram_split_bank u_bank2 (
    .clk(px_clk),
    .men(bank_enable[2]),
    .wen(bank_write),
    .ren(bank_read),
    .addr(bank_address[2]),
    .din(split_din),
    .bm(split_bm),
    .dout(bank_data[2])
  );

  sram_split_bank u_bank3 (
    .clk(px_clk),
    .men(bank_enable[3]),
    .wen(bank_write),
    .ren(bank_read),
    .addr(bank_address[3]),
    .din(split_din),
    .bm(split_bm),
    .dout(bank_data[3])
  );

  // E10: capture the read data at the macro pins
  // The capture flops take A_DOUT with no logic in front, because the read
  // data path leaves no room for any.
  assign capture_enable = (valid_in[9] & advance) | split_capture;

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic capture_clk;
    logic [47:0] word;

    clock_gate u_gate (
      .clk(px_clk),
      .enable(capture_enable),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= bank_data[bank];
    end

    assign captured[bank] = word;
    assign split_capture_data[48*bank +: 48] = word;
  end

  always_ff @(posedge e10_clk) begin
    hue_fraction_e10 <= hue_fraction_e9;
    light_fraction_e10 <= light_fraction_e9;
    hue_odd_e10 <= hue_odd_e9;
    light_odd_e10 <= light_odd_e9;
    limit_e10 <= limit_e9;
  end

  // E11: unscramble the nodes, index {dl, dh}
  for (genvar vertex = 0; vertex < 4; vertex++) begin : g_node
    localparam bit HUE_STEP = (vertex % 2) == 1;
    localparam bit LIGHT_STEP = vertex >= 2;
    logic [1:0] source;

    assign source = {light_odd_e10 ^ LIGHT_STEP, hue_odd_e10 ^ HUE_STEP};
    assign node[vertex] = captured[source];
  end

  // Carry the lightness fraction and the limit
  always_ff @(posedge e11_clk) begin
    light_fraction_e11 <= light_fraction_e10;
    limit_e11 <= limit_e10;
  end

  always_ff @(posedge e12_clk) begin
    light_fraction_e12 <= light_fraction_e11;
    limit_e12 <= limit_e11;
  end

  always_ff @(posedge e13_clk) begin
    limit_e13 <= limit_e12;
  end

  always_ff @(posedge e14_clk) begin
    limit_e14 <= limit_e13;
  end

  assign split_limit = limit_e14;

  // E11 to E14: blend each ink
  // Products are kept modulo the width of the sum they feed, which holds the
  // exact result.
  for (genvar ink = 0; ink < 6; ink++) begin : g_ink
    logic [7:0] low [2];
    logic [12:0] low_term [2];
    logic [7:0] low_e11 [2];
    logic [12:0] low_term_e11 [2];
    logic [12:0] row_e12 [2];
    logic signed [13:0] row_step;
    logic [18:0] row_term;
    logic [12:0] row_e13;
    logic [18:0] row_term_e13;
    logic [18:0] blend_e14;

    // E11: hue step times hue fraction, for each lightness row
    for (genvar row = 0; row < 2; row++) begin : g_row
      logic [7:0] high;
      logic signed [8:0] hue_step;

      assign low[row] = node[2*row][8*ink +: 8];
      assign high = node[2*row+1][8*ink +: 8];
      assign hue_step = $signed({1'b0, high}) - $signed({1'b0, low[row]});
      assign low_term[row] = hue_step * $signed({1'b0, hue_fraction_e10});
    end

    always_ff @(posedge e11_clk) begin
      low_e11 <= low;
      low_term_e11 <= low_term;
    end

    // E12: rows R0 and R1
    always_ff @(posedge e12_clk) begin
      row_e12[0] <= {low_e11[0], 5'd0} + low_term_e11[0];
      row_e12[1] <= {low_e11[1], 5'd0} + low_term_e11[1];
    end

    // E13: row step times lightness fraction
    assign row_step = $signed({1'b0, row_e12[1]}) - $signed({1'b0, row_e12[0]});
    assign row_term = row_step * $signed({1'b0, light_fraction_e12});

    always_ff @(posedge e13_clk) begin
      row_e13 <= row_e12[0];
      row_term_e13 <= row_term;
    end

    // E14: add the row base
    always_ff @(posedge e14_clk) begin
      blend_e14 <= {row_e13, 6'd0} + row_term_e13;
    end

    assign split_blend[19*ink +: 19] = blend_e14;
  end

endmodule
