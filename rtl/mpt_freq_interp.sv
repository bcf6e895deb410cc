// Fixed-coefficient frequency interpolator giving one weight a cycle.
module mpt_freq_interp #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        estimate_valid,   // shifts one position into the window
  input  logic [31:0] estimate,
  input  logic        tap_valid,        // the window holds the taps of this subcarrier in the next cycle
  input  logic [1:0]  tap_offset,       // k mod 4, with tap_valid
  output logic [31:0] weight            // I in 31:16, Q in 15:0
);

  localparam int PAIRS = (TAPS + 1) / 2;

  // TAP WINDOW
  // Tap i holds position p0 - m + i, so the newest read enters at the top.
  logic        window_clk;
  logic [31:0] window [TAPS];

  mpt_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (estimate_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < TAPS - 1; i++) begin
      window[i] <= window[i + 1];
    end
    window[TAPS - 1] <= estimate;
  end

  // Stage valid flags
  logic multiply_valid;
  logic partial_valid;
  logic pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      partial_valid  <= 1'b0;
      pair_valid     <= 1'b0;
    end else begin
      multiply_valid <= tap_valid;
      partial_valid  <= multiply_valid;
      pair_valid     <= partial_valid;
    end
  end

  // MULTIPLIERS
  // The coefficients of the offset are registered beside the multipliers, a cycle
  // ahead of the window, so that the offset select is off the multiplier path.
  // Each coefficient is split into an unsigned low byte and a signed high byte,
  // so that the 16x16 product is summed in the next stage.
  logic signed [24:0] partial_low  [TAPS][2];
  logic signed [23:0] partial_high [TAPS][2];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [15:0] coefficient;

    always_ff @(posedge clk) begin
      case (tap_offset)
        2'd0: coefficient <= mpt_coeff_pkg::coeff(TAPS, 0, tap);
        2'd1: coefficient <= mpt_coeff_pkg::coeff(TAPS, 1, tap);
        2'd2: coefficient <= mpt_coeff_pkg::coeff(TAPS, 2, tap);
        default: coefficient <= mpt_coeff_pkg::coeff(TAPS, 3, tap);
      endcase
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [15:0] operand;

      // Part 0 is I, part 1 is Q
      assign operand = window[tap][31 - 16 * part -: 16];

      always_ff @(posedge clk) begin
        partial_low[tap][part]  <= operand * $signed({1'b0, coefficient[7:0]});
        partial_high[tap][part] <= operand * $signed(coefficient[15:8]);
      end
    end
  end

  // ADDER TREE
  // Products of two taps per pair, from their four partial products
  logic signed [32:0] pair_sum [PAIRS][2];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    for (genvar part = 0; part < 2; part++) begin : g_part
      if (2 * pair + 1 < TAPS) begin : g_two
        always_ff @(posedge clk) begin
          pair_sum[pair][part] <= 33'(partial_low[2 * pair][part])
                                + (33'(partial_high[2 * pair][part]) <<< 8)
                                + 33'(partial_low[2 * pair + 1][part])
                                + (33'(partial_high[2 * pair + 1][part]) <<< 8);
        end
      end else begin : g_one
        always_ff @(posedge clk) begin
          pair_sum[pair][part] <= 33'(partial_low[2 * pair][part])
                                + (33'(partial_high[2 * pair][part]) <<< 8);
        end
      end
    end
  end

  // Rounding
  // Estimates stay within +/-20477 and the coefficients of one offset sum to at
  // most 1.4 in magnitude, so the weight fits 16 bits and is never saturated.
  logic signed [34:0] total [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      total[part] = 35'sd8192;
      for (int pair = 0; pair < PAIRS; pair++) begin
        total[part] = total[part] + 35'(pair_sum[pair][part]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight <= '0;
    end else if (pair_valid) begin
      weight <= {total[0][29:14], total[1][29:14]};
    end
  end

endmodule
