// Correlation terms of every subcarrier and their saturating per-symbol accumulators.
module mpt_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beam_valid,
  input  logic        beam_last,
  input  logic        beam_hold,
  input  logic [31:0] beam_sum,
  input  logic [31:0] beam_az,
  input  logic [31:0] beam_el,
  output logic        dump_valid,       // pulse, the dump_* values hold in this cycle only
  output logic        dump_hold,
  output logic [39:0] dump_az,
  output logic [39:0] dump_el,
  output logic [39:0] dump_power,
  output logic [2:0]  dump_saturated    // 0 azimuth, 1 elevation, 2 power
);

  localparam int TERMS = 3;             // 0 azimuth, 1 elevation, 2 power
  localparam logic [39:0] ACCUMULATOR_MAX = 40'h7f_ffff_ffff;
  localparam logic [39:0] ACCUMULATOR_MIN = 40'h80_0000_0000;

  // CONTROL PIPELINE

  logic product_valid;
  logic product_last;
  logic product_hold;
  logic half_valid;
  logic half_last;
  logic half_hold;
  logic term_valid;
  logic term_last;
  logic term_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
      product_hold  <= 1'b0;
      half_valid    <= 1'b0;
      half_last     <= 1'b0;
      half_hold     <= 1'b0;
      term_valid    <= 1'b0;
      term_last     <= 1'b0;
      term_hold     <= 1'b0;
    end else begin
      product_valid <= beam_valid;
      product_last  <= beam_last;
      product_hold  <= beam_hold;
      half_valid    <= product_valid;
      half_last     <= product_last;
      half_hold     <= product_hold;
      term_valid    <= half_valid;
      term_last     <= half_last;
      term_hold     <= half_hold;
    end
  end

  // PARTIAL PRODUCTS

  logic signed [15:0] left_i [TERMS];
  logic signed [15:0] left_q [TERMS];
  logic signed [7:0]  sum_high_i;
  logic signed [7:0]  sum_high_q;
  logic signed [8:0]  sum_low_i;
  logic signed [8:0]  sum_low_q;

  assign left_i[0]  = beam_az[31:16];
  assign left_q[0]  = beam_az[15:0];
  assign left_i[1]  = beam_el[31:16];
  assign left_q[1]  = beam_el[15:0];
  assign left_i[2]  = beam_sum[31:16];
  assign left_q[2]  = beam_sum[15:0];
  assign sum_high_i = beam_sum[31:24];
  assign sum_high_q = beam_sum[15:8];
  assign sum_low_i  = {1'b0, beam_sum[23:16]};
  assign sum_low_q  = {1'b0, beam_sum[7:0]};

  logic signed [23:0] product_high_i [TERMS];
  logic signed [23:0] product_high_q [TERMS];
  logic signed [24:0] product_low_i [TERMS];
  logic signed [24:0] product_low_q [TERMS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < TERMS; index++) begin
      product_high_i[index] <= left_i[index] * sum_high_i;
      product_high_q[index] <= left_q[index] * sum_high_q;
      product_low_i[index]  <= left_i[index] * sum_low_i;
      product_low_q[index]  <= left_q[index] * sum_low_q;
    end
  end

  // TERMS

  logic signed [24:0] term_high [TERMS];
  logic signed [25:0] term_low [TERMS];
  logic [32:0]        term [TERMS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < TERMS; index++) begin
      term_high[index] <= 25'(product_high_i[index]) + 25'(product_high_q[index]);
      term_low[index]  <= 26'(product_low_i[index]) + 26'(product_low_q[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < TERMS; index++) begin
      term[index] <= (33'(term_high[index]) <<< 8) + 33'(term_low[index]);
    end
  end

  // ACCUMULATORS

  // The accumulators sit behind a clock gate, so the single-cycle add and
  // saturate loop carries no hold multiplexer. They clear on the dump edge,
  // when the divider takes their values, which keeps the clear out of the loop.
  logic accumulator_clock;

  mpt_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (term_valid | dump_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (accumulator_clock)
  );

  logic [39:0] accumulator [TERMS];
  logic [2:0]  saturated;
  logic [40:0] total [TERMS];
  logic [2:0]  overflow;
  logic [39:0] accumulator_next [TERMS];

  always_comb begin
    for (int index = 0; index < TERMS; index++) begin
      total[index]    = {accumulator[index][39], accumulator[index]} + {{8{term[index][32]}}, term[index]};
      overflow[index] = total[index][40] ^ total[index][39];
      if (!overflow[index]) begin
        accumulator_next[index] = total[index][39:0];
      end else if (total[index][40]) begin
        accumulator_next[index] = ACCUMULATOR_MIN;
      end else begin
        accumulator_next[index] = ACCUMULATOR_MAX;
      end
    end
  end

  always_ff @(posedge accumulator_clock) begin
    if (!rst_n || dump_valid) begin
      for (int index = 0; index < TERMS; index++) begin
        accumulator[index] <= '0;
      end
      saturated <= '0;
    end else begin
      for (int index = 0; index < TERMS; index++) begin
        accumulator[index] <= accumulator_next[index];
      end
      saturated <= saturated | overflow;
    end
  end

  // DUMP

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_hold  <= 1'b0;
    end else begin
      dump_valid <= term_valid & term_last;
      if (term_valid & term_last) begin
        dump_hold <= term_hold;
      end
    end
  end

  assign dump_az        = accumulator[0];
  assign dump_el        = accumulator[1];
  assign dump_power     = accumulator[2];
  assign dump_saturated = saturated;

endmodule
