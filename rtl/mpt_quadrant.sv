// Front end of one quadrant: framing, pilots, estimates, weights and symbol buffer.
module mpt_quadrant #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic        fft_last,
  input  logic [23:0] fft_data,
  input  logic        join_allowed,
  input  logic        group_active,
  input  logic [10:0] group_seed,
  input  logic [1:0]  group_phase,
  input  logic        clear_write,
  input  logic [7:0]  clear_address,
  input  logic        est_read,
  input  logic [7:0]  est_address,
  input  logic [1:0]  est_age,
  input  logic        sym_read,
  input  logic [7:0]  sym_address,
  input  logic        tap_valid,
  input  logic [1:0]  tap_offset,
  input  logic        unpack_load,
  input  logic [1:0]  unpack_select,
  output logic        first_seen,
  output logic        frame_error,
  output logic        frame_done,
  output logic        receiving,
  output logic [23:0] play_bin,
  output logic [31:0] play_weight
);

  // Accepted bins
  logic        bin_valid;
  logic        bin_first;
  logic [9:0]  bin_index;
  logic [23:0] bin_data;

  mpt_stream_in u_stream_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_last     (fft_last),
    .fft_data     (fft_data),
    .join_allowed (join_allowed),
    .group_active (group_active),
    .first_seen   (first_seen),
    .frame_error  (frame_error),
    .frame_done   (frame_done),
    .receiving    (receiving),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .bin_index    (bin_index),
    .bin_data     (bin_data)
  );

  // Pilots
  logic        pilot_valid;
  logic [7:0]  pilot_position;
  logic [31:0] pilot_value;

  mpt_pilot_extract u_pilot (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_first      (bin_first),
    .bin_index      (bin_index),
    .bin_data       (bin_data),
    .seed           (group_seed),
    .phase          (group_phase),
    .pilot_valid    (pilot_valid),
    .pilot_position (pilot_position),
    .pilot_value    (pilot_value)
  );

  // Channel estimates
  logic        estimate_valid;
  logic [31:0] estimate;

  mpt_chan_est u_chan_est (
    .clk            (clk),
    .rst_n          (rst_n),
    .pilot_valid    (pilot_valid),
    .pilot_position (pilot_position),
    .pilot_value    (pilot_value),
    .clear_write    (clear_write),
    .clear_address  (clear_address),
    .read_request   (est_read),
    .read_address   (est_address),
    .read_age       (est_age),
    .estimate_valid (estimate_valid),
    .estimate       (estimate)
  );

  // Weights
  mpt_freq_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .tap_valid      (tap_valid),
    .tap_offset     (tap_offset),
    .weight         (play_weight)
  );

  // Symbol buffer
  mpt_sym_buf u_sym_buf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_data      (bin_data),
    .read_request  (sym_read),
    .read_address  (sym_address),
    .unpack_load   (unpack_load),
    .unpack_select (unpack_select),
    .play_bin      (play_bin)
  );

endmodule
