// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module mpt_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta  <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta  <= 1'b1;
      stage <= meta;
    end
  end

  // Scan bypass
  assign rst_n_sync = test_mode ? rst_n_async : stage;

endmodule
