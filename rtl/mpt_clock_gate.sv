// Integrated clock gate around the kit ICG cell.
module mpt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gclk
);

  // Keep the clock running during synchronous reset so gated registers see it.
  logic enable_or_reset;

  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
