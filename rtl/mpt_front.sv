// Four quadrant front ends and the common playback.
module mpt_front #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   fft_valid,
  input  logic [3:0]   fft_first,
  input  logic [3:0]   fft_last,
  input  logic [95:0]  fft_data,
  input  logic         cfg_enable,
  input  logic [10:0]  cfg_prbs_seed,
  input  logic [1:0]   cfg_pilot_phase,
  input  logic         cfg_phase_write,
  output logic         ev_drop,
  output logic         ev_play,
  output logic         warm_up,
  output logic         play_valid,
  output logic         play_first,
  output logic         play_last,
  output logic [95:0]  play_bin,
  output logic [127:0] play_weight,
  output logic         play_hold
);

  // Framing of each quadrant
  logic [3:0] first_seen;
  logic [3:0] frame_error;
  logic [3:0] frame_done;
  logic [3:0] receiving;
  logic [3:0] join_allowed;

  // Common symbol and slot controls
  logic        group_active;
  logic [10:0] group_seed;
  logic [1:0]  group_phase;
  logic        clear_write;
  logic [7:0]  clear_address;
  logic        est_read;
  logic [7:0]  est_address;
  logic [1:0]  est_age;
  logic        sym_read;
  logic [7:0]  sym_address;
  logic        tap_valid;
  logic [1:0]  tap_offset;
  logic        unpack_load;
  logic [1:0]  unpack_select;

  mpt_playback #(
    .TAPS (TAPS)
  ) u_playback (
    .clk             (clk),
    .rst_n           (rst_n),
    .first_seen      (first_seen),
    .frame_error     (frame_error),
    .frame_done      (frame_done),
    .receiving       (receiving),
    .join_allowed    (join_allowed),
    .cfg_enable      (cfg_enable),
    .cfg_prbs_seed   (cfg_prbs_seed),
    .cfg_pilot_phase (cfg_pilot_phase),
    .cfg_phase_write (cfg_phase_write),
    .group_active    (group_active),
    .group_seed      (group_seed),
    .group_phase     (group_phase),
    .clear_write     (clear_write),
    .clear_address   (clear_address),
    .est_read        (est_read),
    .est_address     (est_address),
    .est_age         (est_age),
    .sym_read        (sym_read),
    .sym_address     (sym_address),
    .tap_valid       (tap_valid),
    .tap_offset      (tap_offset),
    .unpack_load     (unpack_load),
    .unpack_select   (unpack_select),
    .ev_drop         (ev_drop),
    .ev_play         (ev_play),
    .warm_up         (warm_up),
    .play_valid      (play_valid),
    .play_first      (play_first),
    .play_last       (play_last),
    .play_hold       (play_hold)
  );

  // QUADRANTS
  // Instance names u_quad0 to u_quad3 are kept for the floorplan.

  mpt_quadrant #(
    .TAPS (TAPS)
  ) u_quad0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fft_valid     (fft_valid[0]),
    .fft_first     (fft_first[0]),
    .fft_last      (fft_last[0]),
    .fft_data      (fft_data[0 +: 24]),
    .join_allowed  (join_allowed[0]),
    .group_active  (group_active),
    .group_seed    (group_seed),
    .group_phase   (group_phase),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .est_read      (est_read),
    .est_address   (est_address),
    .est_age       (est_age),
    .sym_read      (sym_read),
    .sym_address   (sym_address),
    .tap_valid     (tap_valid),
    .tap_offset    (tap_offset),
    .unpack_load   (unpack_load),
    .unpack_select (unpack_select),
    .first_seen    (first_seen[0]),
    .frame_error   (frame_error[0]),
    .frame_done    (frame_done[0]),
    .receiving     (receiving[0]),
    .play_bin      (play_bin[0 +: 24]),
    .play_weight   (play_weight[0 +: 32])
  );

  mpt_quadrant #(
    .TAPS (TAPS)
  ) u_quad1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fft_valid     (fft_valid[1]),
    .fft_first     (fft_first[1]),
    .fft_last      (fft_last[1]),
    .fft_data      (fft_data[24 +: 24]),
    .join_allowed  (join_allowed[1]),
    .group_active  (group_active),
    .group_seed    (group_seed),
    .group_phase   (group_phase),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .est_read      (est_read),
    .est_address   (est_address),
    .est_age       (est_age),
    .sym_read      (sym_read),
    .sym_address   (sym_address),
    .tap_valid     (tap_valid),
    .tap_offset    (tap_offset),
    .unpack_load   (unpack_load),
    .unpack_select (unpack_select),
    .first_seen    (first_seen[1]),
    .frame_error   (frame_error[1]),
    .frame_done    (frame_done[1]),
    .receiving     (receiving[1]),
    .play_bin      (play_bin[24 +: 24]),
    .play_weight   (play_weight[32 +: 32])
  );

  mpt_quadrant #(
    .TAPS (TAPS)
  ) u_quad2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fft_valid     (fft_valid[2]),
    .fft_first     (fft_first[2]),
    .fft_last      (fft_last[2]),
    .fft_data      (fft_data[48 +: 24]),
    .join_allowed  (join_allowed[2]),
    .group_active  (group_active),
    .group_seed    (group_seed),
    .group_phase   (group_phase),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .est_read      (est_read),
    .est_address   (est_address),
    .est_age       (est_age),
    .sym_read      (sym_read),
    .sym_address   (sym_address),
    .tap_valid     (tap_valid),
    .tap_offset    (tap_offset),
    .unpack_load   (unpack_load),
    .unpack_select (unpack_select),
    .first_seen    (first_seen[2]),
    .frame_error   (frame_error[2]),
    .frame_done    (frame_done[2]),
    .receiving     (receiving[2]),
    .play_bin      (play_bin[48 +: 24]),
    .play_weight   (play_weight[64 +: 32])
  );

  mpt_quadrant #(
    .TAPS (TAPS)
  ) u_quad3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fft_valid     (fft_valid[3]),
    .fft_first     (fft_first[3]),
    .fft_last      (fft_last[3]),
    .fft_data      (fft_data[72 +: 24]),
    .join_allowed  (join_allowed[3]),
    .group_active  (group_active),
    .group_seed    (group_seed),
    .group_phase   (group_phase),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .est_read      (est_read),
    .est_address   (est_address),
    .est_age       (est_age),
    .sym_read      (sym_read),
    .sym_address   (sym_address),
    .tap_valid     (tap_valid),
    .tap_offset    (tap_offset),
    .unpack_load   (unpack_load),
    .unpack_select (unpack_select),
    .first_seen    (first_seen[3]),
    .frame_error   (frame_error[3]),
    .frame_done    (frame_done[3]),
    .receiving     (receiving[3]),
    .play_bin      (play_bin[72 +: 24]),
    .play_weight   (play_weight[96 +: 32])
  );

endmodule
