// Table loader

module table_loader #(
  parameter int CURVE_NODES = 17
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         px_clk,
  input  logic         srst_n,
  output logic         table_request,
  output logic         access_busy,
  input  logic         grant,
  input  logic         busy,
  input  logic         px_in_reset,
  output logic         curve_wr_en,
  output logic [1:0]   curve_chan,
  output logic [6:0]   curve_node,
  output logic [12:0]  curve_wr_data,
  input  logic [12:0]  curve_rd_data,
  output logic         lut_load,
  output logic [3:0]   lut_men,
  output logic         lut_wen,
  output logic         lut_ren,
  output logic [7:0]   lut_addr,
  output logic [63:0]  lut_din,
  output logic [63:0]  lut_bm,
  output logic         lut_capture,
  input  logic [255:0] lut_capture_data,
  output logic         split_load,
  output logic [3:0]   split_men,
  output logic         split_wen,
  output logic         split_ren,
  output logic [7:0]   split_addr,
  output logic [47:0]  split_din,
  output logic [47:0]  split_bm,
  output logic         split_capture,
  input  logic [191:0] split_capture_data
);

  localparam logic [6:0] NODE_LIMIT = 7'(CURVE_NODES);
  localparam logic [7:0] NODE_COUNT = 8'(CURVE_NODES);

  // Fabric side
  logic        data_phase;
  logic [15:2] held_address;
  logic        held_write;
  logic        held_word;
  logic [31:0] held_data;
  logic        request_bit;
  logic        request;
  logic        waiting;
  logic        ending_ok;
  logic        error_first;
  logic        error_last;
  logic        idle;
  logic        decide;
  logic        is_control;
  logic        is_status;
  logic        is_info;
  logic        is_curve;
  logic        is_table;
  logic        register_ok;
  logic        access_ok;
  logic        complete;
  logic [31:0] register_data;
  logic [31:0] read_data;
  logic        ack_seen;
  logic        error_seen;
  logic        grant_seen;
  logic        busy_seen;
  logic        reset_seen;

  // Pixel side
  logic        request_seen;
  logic        start;
  logic [3:0]  phase;
  logic        ack;
  logic        ack_error;
  logic [1:0]  copy_space;
  logic [12:2] copy_index;
  logic        copy_write;
  logic [31:0] copy_data;
  logic        copy_curve;
  logic        copy_lut;
  logic        copy_split;
  logic        copy_half;
  logic [1:0]  copy_bank;
  logic        sram_write;
  logic [63:0] lut_word;
  logic [47:0] split_word;
  logic [31:0] access_data;

  // Synchronize the error flag too, so that both response flops see one clean value
  sync_2ff #(.WIDTH(5)) u_status_sync (
    .clk(hclk),
    .d  ({ack, ack_error, grant, busy, px_in_reset}),
    .q  ({ack_seen, error_seen, grant_seen, busy_seen, reset_seen})
  );

  // Capture the address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= hsel & htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (hsel & hready & htrans[1]) begin
      held_address <= haddr[15:2];
      held_write <= hwrite;
      held_word <= (hsize == 3'd2) & (haddr[1:0] == 2'd0);
    end
  end

  // Decode in the first data-phase cycle
  assign idle = ~(waiting | ending_ok | error_first | error_last);
  assign decide = idle & data_phase;

  assign is_control = held_address == 14'h0000;
  assign is_status = held_address == 14'h0001;
  assign is_info = held_address == 14'h0002;
  assign is_curve = (held_address[15:11] == 5'b00010) & (held_address[10:9] != 2'd3) & (held_address[8:2] < NODE_LIMIT);
  assign is_table = is_curve | (held_address[15:13] == 3'b010) | (held_address[15:13] == 3'b100);

  assign register_ok = held_word & (is_control | ((is_status | is_info) & ~held_write));
  assign access_ok = held_word & is_table & request_bit & grant_seen & ~reset_seen;

  // Control register
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_bit <= 1'b0;
    end else if (decide & register_ok & held_write) begin
      request_bit <= hwdata[0];
    end
  end

  // Access state
  assign complete = waiting & request & ack_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      waiting <= 1'b0;
      ending_ok <= 1'b0;
      error_first <= 1'b0;
      error_last <= 1'b0;
    end else begin
      waiting <= (decide & access_ok) | (waiting & ~complete & ~reset_seen);
      ending_ok <= complete & ~error_seen & ~reset_seen;
      error_first <= (complete & error_seen) | (waiting & reset_seen);
      error_last <= error_first | (decide & ~register_ok & ~access_ok);
    end
  end

  // Raise the request only while the acknowledge is seen low
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else begin
      request <= ((decide & access_ok) | waiting) & ~ack_seen & ~reset_seen;
    end
  end

  // Hold the write data for the pixel side
  always_ff @(posedge hclk) begin
    if (decide & access_ok) begin
      held_data <= hwdata;
    end
  end

  // Take the read data while the acknowledge holds it
  always_ff @(posedge hclk) begin
    if (complete) begin
      read_data <= access_data;
    end
  end

  // Response
  assign hreadyout = idle ? (~data_phase | register_ok) : (ending_ok | error_last);
  assign hresp = error_first | error_last | (decide & ~register_ok & ~access_ok);

  always_comb begin
    if (is_status) begin
      register_data = {28'd0, reset_seen, busy_seen, grant_seen, request_bit};
    end else if (is_info) begin
      register_data = {24'd0, NODE_COUNT};
    end else begin
      register_data = {31'd0, request_bit};
    end
  end

  assign hrdata = ending_ok ? read_data : register_data;

  // Synchronize the request bit and the handshake into px_clk
  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk(px_clk),
    .d  ({request_bit, request}),
    .q  ({table_request, request_seen})
  );

  // Copy the held access when the request arrives
  assign start = request_seen & ~(|phase) & ~ack;

  always_ff @(posedge px_clk) begin
    if (start) begin
      copy_space <= held_address[15:14];
      copy_index <= held_address[12:2];
      copy_write <= held_write;
      copy_data <= held_data;
    end
  end

  assign copy_curve = copy_space == 2'b00;
  assign copy_lut = copy_space[0];
  assign copy_split = copy_space[1];
  assign copy_half = copy_index[2];
  assign copy_bank = copy_index[12:11];

  // Step through the access, refuse it without a grant
  always_ff @(posedge px_clk) begin
    if (!srst_n) begin
      phase <= 4'd0;
      ack <= 1'b0;
      ack_error <= 1'b0;
    end else begin
      phase <= {phase[2:0], start};
      ack <= phase[3] | (ack & request_seen);
      if (start) begin
        ack_error <= ~grant;
      end
    end
  end

  assign access_busy = request_seen | (|phase) | ack;

  // Drive the curve and SRAM ports in the second step
  always_ff @(posedge px_clk) begin
    if (!srst_n) begin
      curve_wr_en <= 1'b0;
      lut_load <= 1'b0;
      lut_men <= 4'd0;
      split_load <= 1'b0;
      split_men <= 4'd0;
      sram_write <= 1'b0;
      lut_capture <= 1'b0;
      split_capture <= 1'b0;
    end else begin
      curve_wr_en <= phase[0] & ~ack_error & copy_curve & copy_write;
      lut_load <= phase[0] & ~ack_error & copy_lut;
      lut_men <= {4{phase[0] & ~ack_error & copy_lut}} & (4'd1 << copy_bank);
      split_load <= phase[0] & ~ack_error & copy_split;
      split_men <= {4{phase[0] & ~ack_error & copy_split}} & (4'd1 << copy_bank);
      sram_write <= phase[0] & copy_write;
      lut_capture <= lut_load & ~sram_write;
      split_capture <= split_load & ~sram_write;
    end
  end

  assign curve_chan = copy_index[10:9];
  assign curve_node = copy_index[8:2];
  assign curve_wr_data = copy_data[12:0];

  assign lut_wen = sram_write;
  assign lut_ren = ~sram_write;
  assign lut_addr = copy_index[10:3];
  assign lut_din = {copy_data, copy_data};
  assign lut_bm = {{32{copy_half}}, {32{~copy_half}}};

  assign split_wen = sram_write;
  assign split_ren = ~sram_write;
  assign split_addr = copy_index[10:3];
  assign split_din = {copy_data[15:0], copy_data};
  assign split_bm = {{16{copy_half}}, {32{~copy_half}}};

  // Select the addressed half into the read data register
  assign lut_word = lut_capture_data[64 * copy_bank +: 64];
  assign split_word = split_capture_data[48 * copy_bank +: 48];

  always_ff @(posedge px_clk) begin
    if (phase[3]) begin
      if (copy_curve) begin
        access_data <= {19'd0, curve_rd_data};
      end else if (copy_lut) begin
        access_data <= copy_half ? lut_word[63:32] : lut_word[31:0];
      end else begin
        access_data <= copy_half ? {16'd0, split_word[47:32]} : split_word[31:0];
      end
    end
  end

endmodule
