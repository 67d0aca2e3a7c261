// Pixel flow control

module pixel_flow (
  input  logic        px_clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        scan_en,
  input  logic        px_in_valid,
  output logic        px_in_ready,
  input  logic [35:0] px_in_data,
  input  logic [1:0]  px_in_mark,
  output logic        ink_out_valid,
  input  logic        ink_out_ready,
  output logic [47:0] ink_out_data,
  output logic [1:0]  ink_out_mark,
  output logic [35:0] pixel,
  output logic        advance,
  output logic [15:0] valid,
  input  logic [47:0] ink_rounded,
  input  logic        table_request,
  input  logic        access_busy,
  output logic        grant,
  output logic        busy,
  output logic        px_in_reset
);

  logic transfer;
  logic input_clk;
  logic stage_clk;
  logic head_clk;
  logic second_clk;
  logic [1:0] input_mark;
  logic [15:1][1:0] stage_mark;
  logic output_held;
  logic head_load;
  logic second_load;
  logic second_valid;
  logic [47:0] second_data;
  logic [1:0] second_mark;
  logic advance_next;
  logic line_active;
  logic line_next;
  logic stopped;
  logic stopped_next;
  logic drained;
  logic [1:0] holdoff_count;
  logic holdoff_done;

  assign transfer = px_in_valid & px_in_ready;
  assign output_held = ink_out_valid & ~ink_out_ready;

  // E0 input register
  clock_gate u_gate_input (
    .clk        (px_clk),
    .enable     (transfer),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    pixel <= px_in_data;
    input_mark <= px_in_mark;
  end

  // Valid and mark delay lines
  clock_gate u_gate_stage (
    .clk        (px_clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[14:0], transfer};
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_mark <= {stage_mark[14:1], input_mark};
  end

  // Stall when the output head is offered and not taken
  assign advance_next = ~output_held;

  always_ff @(posedge px_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // Output head entry, drives the ports
  assign head_load = ~output_held & (second_valid | (valid[15] & advance));

  clock_gate u_gate_head (
    .clk        (px_clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (second_valid) begin
      ink_out_data <= second_data;
      ink_out_mark <= second_mark;
    end else begin
      ink_out_data <= ink_rounded;
      ink_out_mark <= stage_mark[15];
    end
  end

  // Second entry, takes the pixel in flight when the head is held
  assign second_load = valid[15] & advance & output_held;

  clock_gate u_gate_second (
    .clk        (px_clk),
    .enable     (second_load),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= ink_rounded;
    second_mark <= stage_mark[15];
  end

  // Output entry occupancy
  always_ff @(posedge px_clk or negedge rst_n) begin
    if (!rst_n) begin
      ink_out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      ink_out_valid <= output_held | second_valid | (valid[15] & advance);
      second_valid <= output_held & (second_valid | (valid[15] & advance));
    end
  end

  // Busy while any stage or output entry holds a pixel
  always_ff @(posedge px_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= transfer | (|valid) | output_held | second_valid;
    end
  end

  // Line state including this cycle's transfer
  assign line_next = transfer ? ((line_active | px_in_mark[0]) & ~px_in_mark[1]) : line_active;

  always_ff @(posedge px_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
    end else begin
      line_active <= line_next;
    end
  end

  // Stop at a line boundary, hold until the grant has been dropped
  assign stopped_next = (table_request & ~line_next) | (stopped & grant);

  always_ff @(posedge px_clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
      drained <= 1'b0;
    end else begin
      stopped <= stopped_next;
      drained <= stopped & table_request & ~busy;
    end
  end

  // Grant once drained, drop it only with the handshake idle
  always_ff @(posedge px_clk) begin
    if (!srst_n) begin
      grant <= 1'b0;
    end else if (grant) begin
      grant <= table_request | access_busy;
    end else begin
      grant <= drained & table_request;
    end
  end

  // Hold intake off after reset so the request synchronizer is seen first
  assign holdoff_done = &holdoff_count;

  always_ff @(posedge px_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= 2'd0;
      px_in_reset <= 1'b1;
    end else begin
      holdoff_count <= holdoff_count + {1'b0, ~holdoff_done};
      px_in_reset <= ~holdoff_done;
    end
  end

  // Input ready
  always_ff @(posedge px_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_in_ready <= 1'b0;
    end else begin
      px_in_ready <= advance_next & ~stopped_next & holdoff_done;
    end
  end

endmodule
