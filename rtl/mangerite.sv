// Mangerite-CME color separation engine

module mangerite #(
  parameter int CURVE_NODES = 17
) (
  input  logic        px_clk,
  input  logic        px_rst_n,
  input  logic        px_in_valid,
  output logic        px_in_ready,
  input  logic [35:0] px_in_data,
  input  logic [1:0]  px_in_mark,
  output logic        ink_out_valid,
  input  logic        ink_out_ready,
  output logic [47:0] ink_out_data,
  output logic [1:0]  ink_out_mark,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         px_rst_async_n;
  logic         px_rst_sync_n;
  logic [35:0]  pixel;
  logic         advance;
  logic [15:0]  valid;
  logic [47:0]  ink_rounded;
  logic         table_request;
  logic         access_busy;
  logic         grant;
  logic         busy;
  logic         px_in_reset;
  logic         curve_wr_en;
  logic [1:0]   curve_chan;
  logic [6:0]   curve_node;
  logic [12:0]  curve_wr_data;
  logic [12:0]  curve_rd_data;
  logic [41:0]  curve_value;
  logic         lut_load;
  logic [3:0]   lut_men;
  logic         lut_wen;
  logic         lut_ren;
  logic [7:0]   lut_addr;
  logic [63:0]  lut_din;
  logic [63:0]  lut_bm;
  logic         lut_capture;
  logic [255:0] lut_capture_data;
  logic [10:0]  lut_value_h;
  logic [10:0]  lut_value_l;
  logic [10:0]  lut_value_q;
  logic         split_load;
  logic [3:0]   split_men;
  logic         split_wen;
  logic         split_ren;
  logic [7:0]   split_addr;
  logic [47:0]  split_din;
  logic [47:0]  split_bm;
  logic         split_capture;
  logic [191:0] split_capture_data;
  logic [6*19-1:0] split_blend;
  logic [9:0]   split_limit;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Pixel reset
  reset_sync u_reset (
    .clk        (px_clk),
    .rst_n_in   (px_rst_n),
    .scan_mode  (scan_mode),
    .rst_async_n(px_rst_async_n),
    .rst_sync_n (px_rst_sync_n)
  );

  // Intake, stall, output buffer and table grant
  pixel_flow u_flow (
    .px_clk       (px_clk),
    .rst_n        (px_rst_async_n),
    .srst_n       (px_rst_sync_n),
    .scan_en      (scan_en),
    .px_in_valid  (px_in_valid),
    .px_in_ready  (px_in_ready),
    .px_in_data   (px_in_data),
    .px_in_mark   (px_in_mark),
    .ink_out_valid(ink_out_valid),
    .ink_out_ready(ink_out_ready),
    .ink_out_data (ink_out_data),
    .ink_out_mark (ink_out_mark),
    .pixel        (pixel),
    .advance      (advance),
    .valid        (valid),
    .ink_rounded  (ink_rounded),
    .table_request(table_request),
    .access_busy  (access_busy),
    .grant        (grant),
    .busy         (busy),
    .px_in_reset  (px_in_reset)
  );

  // Input curves, E1 to E3
  curve_unit #(
    .CURVE_NODES(CURVE_NODES)
  ) u_curve (
    .px_clk       (px_clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .valid_in     (valid[2:0]),
    .pixel        (pixel),
    .curve_wr_en  (curve_wr_en),
    .curve_chan   (curve_chan),
    .curve_node   (curve_node),
    .curve_wr_data(curve_wr_data),
    .curve_rd_data(curve_rd_data),
    .curve_value  (curve_value)
  );

  // 3D lookup, E4 to E8
  lut3d_unit u_lut3d (
    .px_clk          (px_clk),
    .scan_en         (scan_en),
    .advance         (advance),
    .valid_in        (valid[7:3]),
    .curve_value     (curve_value),
    .lut_load        (lut_load),
    .lut_men         (lut_men),
    .lut_wen         (lut_wen),
    .lut_ren         (lut_ren),
    .lut_addr        (lut_addr),
    .lut_din         (lut_din),
    .lut_bm          (lut_bm),
    .lut_capture     (lut_capture),
    .lut_capture_data(lut_capture_data),
    .lut_value_h     (lut_value_h),
    .lut_value_l     (lut_value_l),
    .lut_value_q     (lut_value_q)
  );

  // Split lookup, E9 to E14
  split_unit u_split (
    .px_clk            (px_clk),
    .scan_en           (scan_en),
    .advance           (advance),
    .valid_in          (valid[13:8]),
    .lut_value_h       (lut_value_h),
    .lut_value_l       (lut_value_l),
    .lut_value_q       (lut_value_q),
    .split_load        (split_load),
    .split_men         (split_men),
    .split_wen         (split_wen),
    .split_ren         (split_ren),
    .split_addr        (split_addr),
    .split_din         (split_din),
    .split_bm          (split_bm),
    .split_capture     (split_capture),
    .split_capture_data(split_capture_data),
    .split_blend       (split_blend),
    .split_limit       (split_limit)
  );

  // Ink limit, E15
  ink_limit u_limit (
    .px_clk     (px_clk),
    .scan_en    (scan_en),
    .advance    (advance),
    .valid_in   (valid[14]),
    .split_blend(split_blend),
    .split_limit(split_limit),
    .ink_rounded(ink_rounded)
  );

  // AHB-Lite table loader
  table_loader #(
    .CURVE_NODES(CURVE_NODES)
  ) u_loader (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .px_clk            (px_clk),
    .srst_n            (px_rst_sync_n),
    .table_request     (table_request),
    .access_busy       (access_busy),
    .grant             (grant),
    .busy              (busy),
    .px_in_reset       (px_in_reset),
    .curve_wr_en       (curve_wr_en),
    .curve_chan        (curve_chan),
    .curve_node        (curve_node),
    .curve_wr_data     (curve_wr_data),
    .curve_rd_data     (curve_rd_data),
    .lut_load          (lut_load),
    .lut_men           (lut_men),
    .lut_wen           (lut_wen),
    .lut_ren           (lut_ren),
    .lut_addr          (lut_addr),
    .lut_din           (lut_din),
    .lut_bm            (lut_bm),
    .lut_capture       (lut_capture),
    .lut_capture_data  (lut_capture_data),
    .split_load        (split_load),
    .split_men         (split_men),
    .split_wen         (split_wen),
    .split_ren         (split_ren),
    .split_addr        (split_addr),
    .split_din         (split_din),
    .split_bm          (split_bm),
    .split_capture     (split_capture),
    .split_capture_data(split_capture_data)
  );

endmodule
