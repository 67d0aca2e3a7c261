// Pixel reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // Synchronize both edges for the synchronously reset flops
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_n_in};
  end

  // Let the tester drive the reset directly in scan mode
  assign rst_async_n = scan_mode ? rst_n_in : async_stage[1];
  assign rst_sync_n = scan_mode ? rst_n_in : sync_stage[1];

endmodule
