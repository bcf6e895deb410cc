// Sum and difference beams, each multiplied by the conjugate of the summed weights.
module mpt_beamformer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         play_valid,
  input  logic         play_first,
  input  logic         play_last,
  input  logic [95:0]  play_bin,
  input  logic [127:0] play_weight,
  input  logic         play_hold,
  output logic         beam_valid,
  output logic         beam_last,
  output logic         beam_hold,
  output logic [31:0]  beam_sum,       // I 31:16, Q 15:0
  output logic [31:0]  beam_az,
  output logic [31:0]  beam_el,
  output logic         sum_valid,
  output logic         sum_first,
  output logic         sum_last,
  output logic [31:0]  sum_data
);

  localparam int BEAMS = 3;            // 0 sum, 1 azimuth, 2 elevation
  localparam logic signed [25:0] ROUND_HALF = 26'sd8192;

  function automatic logic [15:0] saturate_16(input logic [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      return value[15:0];
    end
    if (value[19]) begin
      return 16'h8000;
    end
    return 16'h7fff;
  endfunction

  // CONTROL PIPELINE

  logic [4:1] valid_pipe;
  logic [4:1] first_pipe;
  logic [4:1] last_pipe;
  logic [4:1] hold_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
      hold_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:1], play_valid};
      first_pipe <= {first_pipe[3:1], play_valid & play_first};
      last_pipe  <= {last_pipe[3:1], play_valid & play_last};
      hold_pipe  <= {hold_pipe[3:1], play_hold};
    end
  end

  // STAGE 1: BEAMS AND SUMMED WEIGHT

  logic signed [11:0] bin_i [4];
  logic signed [11:0] bin_q [4];
  logic signed [15:0] weight_i [4];
  logic signed [15:0] weight_q [4];

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      bin_i[quadrant]    = play_bin[24*quadrant+12 +: 12];
      bin_q[quadrant]    = play_bin[24*quadrant +: 12];
      weight_i[quadrant] = play_weight[32*quadrant+16 +: 16];
      weight_q[quadrant] = play_weight[32*quadrant +: 16];
    end
  end

  // Each product B x conj(W) takes three multipliers:
  //   k1 = W.I (B.I + B.Q), k2 = B.I (W.I + W.Q), k3 = B.Q (W.I - W.Q),
  //   I = k1 - k3, Q = k1 - k2.
  logic signed [17:0] weight_sum_i;
  logic signed [18:0] weight_plus;
  logic signed [18:0] weight_minus;
  logic signed [13:0] beam_i [BEAMS];
  logic signed [13:0] beam_q [BEAMS];
  logic signed [14:0] beam_plus [BEAMS];

  always_ff @(posedge clk) begin
    weight_sum_i <= 18'(weight_i[0]) + 18'(weight_i[1]) + 18'(weight_i[2]) + 18'(weight_i[3]);
    weight_plus  <= 19'(weight_i[0]) + 19'(weight_i[1]) + 19'(weight_i[2]) + 19'(weight_i[3])
                    + 19'(weight_q[0]) + 19'(weight_q[1]) + 19'(weight_q[2]) + 19'(weight_q[3]);
    weight_minus <= 19'(weight_i[0]) + 19'(weight_i[1]) + 19'(weight_i[2]) + 19'(weight_i[3])
                    - 19'(weight_q[0]) - 19'(weight_q[1]) - 19'(weight_q[2]) - 19'(weight_q[3]);
  end

  // The difference beams carry the factor j, so I takes the negated Q difference.
  always_ff @(posedge clk) begin
    beam_i[0]    <= 14'(bin_i[0]) + 14'(bin_i[1]) + 14'(bin_i[2]) + 14'(bin_i[3]);
    beam_q[0]    <= 14'(bin_q[0]) + 14'(bin_q[1]) + 14'(bin_q[2]) + 14'(bin_q[3]);
    beam_plus[0] <= 15'(bin_i[0]) + 15'(bin_i[1]) + 15'(bin_i[2]) + 15'(bin_i[3])
                    + 15'(bin_q[0]) + 15'(bin_q[1]) + 15'(bin_q[2]) + 15'(bin_q[3]);
    beam_i[1]    <= (14'(bin_q[1]) + 14'(bin_q[3])) - (14'(bin_q[0]) + 14'(bin_q[2]));
    beam_q[1]    <= (14'(bin_i[0]) + 14'(bin_i[2])) - (14'(bin_i[1]) + 14'(bin_i[3]));
    beam_plus[1] <= (15'(bin_q[1]) + 15'(bin_q[3]) + 15'(bin_i[0]) + 15'(bin_i[2]))
                    - (15'(bin_q[0]) + 15'(bin_q[2]) + 15'(bin_i[1]) + 15'(bin_i[3]));
    beam_i[2]    <= (14'(bin_q[2]) + 14'(bin_q[3])) - (14'(bin_q[0]) + 14'(bin_q[1]));
    beam_q[2]    <= (14'(bin_i[0]) + 14'(bin_i[1])) - (14'(bin_i[2]) + 14'(bin_i[3]));
    beam_plus[2] <= (15'(bin_q[2]) + 15'(bin_q[3]) + 15'(bin_i[0]) + 15'(bin_i[1]))
                    - (15'(bin_q[0]) + 15'(bin_q[1]) + 15'(bin_i[2]) + 15'(bin_i[3]));
  end

  // STAGE 2: PARTIAL PRODUCTS

  logic signed [8:0] weight_i_high;
  logic signed [9:0] weight_i_low;
  logic signed [9:0] weight_plus_high;
  logic signed [9:0] weight_plus_low;
  logic signed [9:0] weight_minus_high;
  logic signed [9:0] weight_minus_low;

  assign weight_i_high     = weight_sum_i[17:9];
  assign weight_i_low      = {1'b0, weight_sum_i[8:0]};
  assign weight_plus_high  = weight_plus[18:9];
  assign weight_plus_low   = {1'b0, weight_plus[8:0]};
  assign weight_minus_high = weight_minus[18:9];
  assign weight_minus_low  = {1'b0, weight_minus[8:0]};

  logic signed [23:0] common_high [BEAMS];     // k1 high
  logic signed [24:0] common_low [BEAMS];      // k1 low
  logic signed [23:0] imaginary_high [BEAMS];  // k2 high
  logic signed [23:0] imaginary_low [BEAMS];   // k2 low
  logic signed [23:0] real_high [BEAMS];       // k3 high
  logic signed [23:0] real_low [BEAMS];        // k3 low

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      common_high[beam]    <= beam_plus[beam] * weight_i_high;
      common_low[beam]     <= beam_plus[beam] * weight_i_low;
      imaginary_high[beam] <= beam_i[beam] * weight_plus_high;
      imaginary_low[beam]  <= beam_i[beam] * weight_plus_low;
      real_high[beam]      <= beam_q[beam] * weight_minus_high;
      real_low[beam]       <= beam_q[beam] * weight_minus_low;
    end
  end

  // STAGE 3: HIGH AND LOW DIFFERENCES

  logic signed [24:0] real_high_difference [BEAMS];
  logic signed [25:0] real_low_difference [BEAMS];
  logic signed [24:0] imaginary_high_difference [BEAMS];
  logic signed [25:0] imaginary_low_difference [BEAMS];

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      real_high_difference[beam]      <= 25'(common_high[beam]) - 25'(real_high[beam]);
      real_low_difference[beam]       <= 26'(common_low[beam]) - 26'(real_low[beam]) + ROUND_HALF;
      imaginary_high_difference[beam] <= 25'(common_high[beam]) - 25'(imaginary_high[beam]);
      imaginary_low_difference[beam]  <= 26'(common_low[beam]) - 26'(imaginary_low[beam]) + ROUND_HALF;
    end
  end

  // STAGE 4: ROUNDING AND SATURATION

  logic signed [33:0] real_full [BEAMS];
  logic signed [33:0] imaginary_full [BEAMS];
  logic [31:0]        beam_out [BEAMS];

  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      real_full[beam]      = (34'(real_high_difference[beam]) <<< 9) + 34'(real_low_difference[beam]);
      imaginary_full[beam] = (34'(imaginary_high_difference[beam]) <<< 9) + 34'(imaginary_low_difference[beam]);
    end
  end

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_out[beam] <= {saturate_16(real_full[beam][33:14]), saturate_16(imaginary_full[beam][33:14])};
    end
  end

  assign beam_valid = valid_pipe[4];
  assign beam_last  = last_pipe[4];
  assign beam_hold  = hold_pipe[4];
  assign beam_sum   = beam_out[0];
  assign beam_az    = beam_out[1];
  assign beam_el    = beam_out[2];

  // SUM PORT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
      sum_data  <= '0;
    end else begin
      sum_valid <= beam_valid;
      sum_first <= first_pipe[4];
      sum_last  <= beam_last;
      sum_data  <= beam_valid ? beam_sum : '0;
    end
  end

endmodule
