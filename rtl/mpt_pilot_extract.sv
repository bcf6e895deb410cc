// Pilot position test and sign removal of one quadrant.
module mpt_pilot_extract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic [9:0]  bin_index,
  input  logic [23:0] bin_data,
  input  logic [10:0] seed,            // latched at the earliest first bin
  input  logic [1:0]  phase,           // phase in use of the symbol
  output logic        pilot_valid,     // one cycle per pilot
  output logic [7:0]  pilot_position,  // held until the next pilot
  output logic [31:0] pilot_value      // N = 4x, I in 31:16, Q in 15:0, held as the position
);

  // Sign sequence
  logic sign;

  mpt_prbs11 u_prbs (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (bin_valid),
    .load    (bin_first),
    .seed    (seed),
    .sign    (sign)
  );

  // Position test
  logic is_pilot;

  assign is_pilot = bin_valid & (bin_index[3:0] == {phase, 2'b00});

  // Sign removal, where negating -2048 saturates to +2047
  logic signed [11:0] bin_i;
  logic signed [11:0] bin_q;
  logic signed [11:0] clean_i;
  logic signed [11:0] clean_q;

  assign bin_i = bin_data[23:12];
  assign bin_q = bin_data[11:0];

  always_comb begin
    clean_i = bin_i;
    clean_q = bin_q;
    if (sign) begin
      clean_i = (bin_i == -12'sd2048) ? 12'sd2047 : -bin_i;
      clean_q = (bin_q == -12'sd2048) ? 12'sd2047 : -bin_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= is_pilot;
    end
  end

  // Pilot holding registers, loaded once in 16 cycles
  logic pilot_clk;

  mpt_clock_gate u_pilot_gate (
    .clk     (clk),
    .enable  (is_pilot),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (pilot_clk)
  );

  // Two fraction bits below the despread pilot for the extrapolation
  always_ff @(posedge pilot_clk) begin
    pilot_position <= bin_index[9:2];
    pilot_value    <= {{2{clean_i[11]}}, clean_i, 2'b00, {2{clean_q[11]}}, clean_q, 2'b00};
  end

endmodule
