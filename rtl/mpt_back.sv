// Back end from the played bins to the sum beam and the steering bus.
module mpt_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         play_valid,
  input  logic         play_first,
  input  logic         play_last,
  input  logic [95:0]  play_bin,
  input  logic [127:0] play_weight,
  input  logic         play_hold,
  output logic         sum_valid,
  output logic         sum_first,
  output logic         sum_last,
  output logic [31:0]  sum_data,
  output logic         steer_valid,
  output logic [19:0]  steer_az,
  output logic [19:0]  steer_el,
  input  logic         cfg_loop_run,
  input  logic [15:0]  cfg_kp,
  input  logic [15:0]  cfg_ki,
  input  logic [31:0]  cfg_power_min,
  output logic         ev_low_power,
  output logic [15:0]  err_az,
  output logic [15:0]  err_el,
  output logic         ev_ecc_corrected,
  output logic         ev_ecc_uncorrectable,
  output logic [3:0]   bad,
  input  logic         sw_wr,
  input  logic [1:0]   sw_word,
  input  logic [31:0]  sw_wdata,
  input  logic         sw_rd,
  output logic         sw_rvalid,
  output logic [31:0]  sw_rdata,
  input  logic         inj,
  input  logic [1:0]   inj_word,
  input  logic [5:0]   inj_bit_a,
  input  logic [5:0]   inj_bit_b,
  input  logic         inj_flip_a,
  input  logic         inj_flip_b
);

  // BEAMS

  logic        beam_valid;
  logic        beam_last;
  logic        beam_hold;
  logic [31:0] beam_sum;
  logic [31:0] beam_az;
  logic [31:0] beam_el;

  mpt_beamformer u_beamformer (
    .clk         (clk),
    .rst_n       (rst_n),
    .play_valid  (play_valid),
    .play_first  (play_first),
    .play_last   (play_last),
    .play_bin    (play_bin),
    .play_weight (play_weight),
    .play_hold   (play_hold),
    .beam_valid  (beam_valid),
    .beam_last   (beam_last),
    .beam_hold   (beam_hold),
    .beam_sum    (beam_sum),
    .beam_az     (beam_az),
    .beam_el     (beam_el),
    .sum_valid   (sum_valid),
    .sum_first   (sum_first),
    .sum_last    (sum_last),
    .sum_data    (sum_data)
  );

  // CORRELATION

  logic        dump_valid;
  logic        dump_hold;
  logic [39:0] dump_az;
  logic [39:0] dump_el;
  logic [39:0] dump_power;
  logic [2:0]  dump_saturated;

  mpt_correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beam_valid     (beam_valid),
    .beam_last      (beam_last),
    .beam_hold      (beam_hold),
    .beam_sum       (beam_sum),
    .beam_az        (beam_az),
    .beam_el        (beam_el),
    .dump_valid     (dump_valid),
    .dump_hold      (dump_hold),
    .dump_az        (dump_az),
    .dump_el        (dump_el),
    .dump_power     (dump_power),
    .dump_saturated (dump_saturated)
  );

  // ANGLE ERRORS

  logic error_valid;
  logic error_hold;
  logic error_low_power;

  mpt_angle_div u_angle_div (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dump_valid      (dump_valid),
    .dump_hold       (dump_hold),
    .dump_az         (dump_az),
    .dump_el         (dump_el),
    .dump_power      (dump_power),
    .dump_saturated  (dump_saturated),
    .cfg_power_min   (cfg_power_min),
    .error_valid     (error_valid),
    .error_hold      (error_hold),
    .error_low_power (error_low_power),
    .error_az        (err_az),
    .error_el        (err_el),
    .ev_low_power    (ev_low_power)
  );

  // LOOP

  mpt_loop_filter u_loop (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .error_valid          (error_valid),
    .error_hold           (error_hold),
    .error_low_power      (error_low_power),
    .error_az             (err_az),
    .error_el             (err_el),
    .cfg_loop_run         (cfg_loop_run),
    .cfg_kp               (cfg_kp),
    .cfg_ki               (cfg_ki),
    .steer_valid          (steer_valid),
    .steer_az             (steer_az),
    .steer_el             (steer_el),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
    .bad                  (bad),
    .sw_wr                (sw_wr),
    .sw_word              (sw_word),
    .sw_wdata             (sw_wdata),
    .sw_rd                (sw_rd),
    .sw_rvalid            (sw_rvalid),
    .sw_rdata             (sw_rdata),
    .inj                  (inj),
    .inj_word             (inj_word),
    .inj_bit_a            (inj_bit_a),
    .inj_bit_b            (inj_bit_b),
    .inj_flip_a           (inj_flip_a),
    .inj_flip_b           (inj_flip_b)
  );

endmodule
