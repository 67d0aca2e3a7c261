// Mangerite-CME scan shift power stimulus

module scan_shift_power_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 2;
  localparam int REPORTED_ERRORS = 4;

  // Shift clocks
  // Both rise at 0 with the same 20 ns waveform, as the shift constraints
  // give them, and each has a driver of its own.
  logic px_clk = 1'b0;
  logic hclk = 1'b0;
  always begin
    px_clk = 1'b1;
    #(SHIFT_PERIOD / 2.0) px_clk = 1'b0;
    #(SHIFT_PERIOD / 2.0);
  end
  always begin
    hclk = 1'b1;
    #(SHIFT_PERIOD / 2.0) hclk = 1'b0;
    #(SHIFT_PERIOD / 2.0);
  end

  // Test mode inputs
  logic px_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;

  // Idle functional inputs
  logic px_in_valid = 1'b0;
  logic [35:0] px_in_data = '0;
  logic [1:0] px_in_mark = '0;
  logic ink_out_ready = 1'b1;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;

  // Outputs
  wire px_in_ready;
  wire ink_out_valid;
  wire [47:0] ink_out_data;
  wire [1:0] ink_out_mark;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [7:0] scan_out;

  mangerite dut (
    .px_clk, .px_rst_n, .px_in_valid, .px_in_ready, .px_in_data, .px_in_mark,
    .ink_out_valid, .ink_out_ready, .ink_out_data, .ink_out_mark,
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready,
    .hreadyout, .hresp, .hrdata,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  int length [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int longest;
  int seed;
  string stop_after;
  int held_chain;

  // Bits shifted in, kept for the compare at scan_out
  logic history [CHAINS][$];

  // Shift one cycle
  // Inputs change at the falling edge. At the falling edge after t rising
  // edges, scan_out shows the bit that went in at t - length.
  task automatic shift_cycle(bit alternating, int cycle);
    logic bit_value;
    @(negedge px_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int back = history[chain].size() - length[chain];
      if (back >= 0) begin
        compared[chain]++;
        if (scan_out[chain] !== history[chain][back]) begin
          if (errors[chain] < REPORTED_ERRORS)
            $display("scan_shift_power: chain %0d: scan_out %b, expected %b at %0t",
              chain, scan_out[chain], history[chain][back], $realtime);
          errors[chain]++;
        end
      end
      bit_value = alternating ? cycle[0] : 1'($urandom);
      if (chain == held_chain) bit_value = 1'b0;
      scan_in[chain] = bit_value;
      history[chain].push_back(bit_value);
    end
  endtask

  // Shift a fill and then a window of the same fill
  // The window starts 5 ns after the fill's last falling edge and ends 5 ns
  // after its own last, so that it holds exactly longest rising edges,
  // falling edges and input changes, and the shift goes on with no gap.
  task automatic shift_fill(string name, bit alternating);
    real window_start;
    $display("scan_shift_power: %s fill for %0d cycles to fill the chains", name, longest);
    for (int cycle = 0; cycle < longest; cycle++) shift_cycle(alternating, cycle);
    #(5.0);
    window_start = $realtime;
    $display("scan_shift_power: %s window for %0d cycles", name, longest);
    for (int cycle = 0; cycle < longest; cycle++) shift_cycle(alternating, longest + cycle);
    #(5.0);
    $display("FIGURE shift_%s_start_ns %0.3f", name, window_start);
    $display("FIGURE shift_%s_end_ns %0.3f", name, $realtime);
  endtask

  initial begin
    int passed;
    int failed;

    $timeformat(-9, 1, " ns", 0);

    // Read the chain lengths and the seed
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift_power: no length for chain %0d (+scan_length_%0d=N)", chain, chain);
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
      compared[chain] = 0;
    end
    if (!$value$plusargs("fill_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stop_after=%s", stop_after)) stop_after = "alternating";
    if (stop_after != "random" && stop_after != "alternating")
      $fatal(1, "scan_shift_power: +stop_after=%s is neither random nor alternating", stop_after);
    // A held scan input leaves its chain idle, which the power sheet must refuse.
    if (!$value$plusargs("hold_scan_in=%d", held_chain)) held_chain = -1;
    if (held_chain >= 0) $display("scan_shift_power: scan_in[%0d] held low", held_chain);
    void'($urandom(seed));
    $display("scan_shift_power: %0d chains, longest %0d, fill seed %0d, period %.1f ns",
      CHAINS, longest, seed, SHIFT_PERIOD);

    // Reset in scan mode, then enable shift
    // Reset is released at a falling edge, away from both clocks' rising edges.
    repeat (RESET_CYCLES) @(negedge px_clk);
    px_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge px_clk);
    scan_en = 1'b1;
    $display("scan_shift_power: reset released, scan_en high at %0t", $realtime);

    // Random fill, then the alternating pattern
    // The run ends with the window named by stop_after, so that an activity
    // taken from that window's start holds it alone.
    shift_fill("random", 1'b0);
    if (stop_after == "alternating") shift_fill("alternating", 1'b1);

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 0) begin
        $display("PASS chain %0d: %0d bits out as shifted in", chain, compared[chain]);
        passed++;
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong", chain, errors[chain], compared[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan_shift_power: %0d chains failed", failed);
    $finish;
  end

endmodule
