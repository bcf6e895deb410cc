// Pilot sign sequence, an 11-bit Fibonacci LFSR for x^11 + x^2 + 1.
module mpt_prbs11 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,   // a bin is taken this cycle
  input  logic        load,      // the bin is subcarrier 0
  input  logic [10:0] seed,
  output logic        sign       // 1 = pilot sent as -1
);

  logic [10:0] state;
  logic [10:0] current;

  // Subcarrier 0 uses the seed itself.
  assign current = load ? seed : state;
  assign sign = current[10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '1;
    end else if (advance) begin
      state <= {current[9:0], current[10] ^ current[1]};
    end
  end

endmodule
