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
  output logic         beam_first,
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
  localparam logic signed [33:0] ROUND_HALF = 34'sd8192;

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

  logic signed [17:0] weight_sum_i;
  logic signed [17:0] weight_sum_q;
  logic signed [13:0] beam_i [BEAMS];
  logic signed [13:0] beam_q [BEAMS];

  // The difference beams carry the factor j, so I takes the negated Q difference.
  always_ff @(posedge clk) begin
    weight_sum_i <= 18'(weight_i[0]) + 18'(weight_i[1]) + 18'(weight_i[2]) + 18'(weight_i[3]);
    weight_sum_q <= 18'(weight_q[0]) + 18'(weight_q[1]) + 18'(weight_q[2]) + 18'(weight_q[3]);
    beam_i[0]    <= 14'(bin_i[0]) + 14'(bin_i[1]) + 14'(bin_i[2]) + 14'(bin_i[3]);
    beam_q[0]    <= 14'(bin_q[0]) + 14'(bin_q[1]) + 14'(bin_q[2]) + 14'(bin_q[3]);
    beam_i[1]    <= (14'(bin_q[1]) + 14'(bin_q[3])) - (14'(bin_q[0]) + 14'(bin_q[2]));
    beam_q[1]    <= (14'(bin_i[0]) + 14'(bin_i[2])) - (14'(bin_i[1]) + 14'(bin_i[3]));
    beam_i[2]    <= (14'(bin_q[2]) + 14'(bin_q[3])) - (14'(bin_q[0]) + 14'(bin_q[1]));
    beam_q[2]    <= (14'(bin_i[0]) + 14'(bin_i[1])) - (14'(bin_i[2]) + 14'(bin_i[3]));
  end

  // STAGE 2: PARTIAL PRODUCTS

  logic signed [8:0] weight_high_i;
  logic signed [8:0] weight_high_q;
  logic signed [9:0] weight_low_i;
  logic signed [9:0] weight_low_q;

  assign weight_high_i = weight_sum_i[17:9];
  assign weight_high_q = weight_sum_q[17:9];
  assign weight_low_i  = {1'b0, weight_sum_i[8:0]};
  assign weight_low_q  = {1'b0, weight_sum_q[8:0]};

  logic signed [22:0] real_high_a [BEAMS];       // B.I x W.I high
  logic signed [22:0] real_high_b [BEAMS];       // B.Q x W.Q high
  logic signed [23:0] real_low_a [BEAMS];        // B.I x W.I low
  logic signed [23:0] real_low_b [BEAMS];        // B.Q x W.Q low
  logic signed [22:0] imaginary_high_a [BEAMS];  // B.Q x W.I high
  logic signed [22:0] imaginary_high_b [BEAMS];  // B.I x W.Q high
  logic signed [23:0] imaginary_low_a [BEAMS];   // B.Q x W.I low
  logic signed [23:0] imaginary_low_b [BEAMS];   // B.I x W.Q low

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      real_high_a[beam]      <= beam_i[beam] * weight_high_i;
      real_high_b[beam]      <= beam_q[beam] * weight_high_q;
      real_low_a[beam]       <= beam_i[beam] * weight_low_i;
      real_low_b[beam]       <= beam_q[beam] * weight_low_q;
      imaginary_high_a[beam] <= beam_q[beam] * weight_high_i;
      imaginary_high_b[beam] <= beam_i[beam] * weight_high_q;
      imaginary_low_a[beam]  <= beam_q[beam] * weight_low_i;
      imaginary_low_b[beam]  <= beam_i[beam] * weight_low_q;
    end
  end

  // STAGE 3: PRODUCT SUMS AND ROUNDING

  logic signed [33:0] real_full [BEAMS];
  logic signed [33:0] imaginary_full [BEAMS];
  logic [19:0]        real_rounded [BEAMS];
  logic [19:0]        imaginary_rounded [BEAMS];

  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      real_full[beam]      = ((34'(real_high_a[beam]) + 34'(real_high_b[beam])) <<< 9) + 34'(real_low_a[beam]) + 34'(real_low_b[beam]) + ROUND_HALF;
      imaginary_full[beam] = ((34'(imaginary_high_a[beam]) - 34'(imaginary_high_b[beam])) <<< 9) + 34'(imaginary_low_a[beam]) - 34'(imaginary_low_b[beam]) + ROUND_HALF;
    end
  end

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      real_rounded[beam]      <= real_full[beam][33:14];
      imaginary_rounded[beam] <= imaginary_full[beam][33:14];
    end
  end

  // STAGE 4: SATURATION

  logic [31:0] beam_out [BEAMS];

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_out[beam] <= {saturate_16(real_rounded[beam]), saturate_16(imaginary_rounded[beam])};
    end
  end

  assign beam_valid = valid_pipe[4];
  assign beam_first = first_pipe[4];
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
      sum_first <= beam_first;
      sum_last  <= beam_last;
      sum_data  <= beam_valid ? beam_sum : '0;
    end
  end

endmodule
