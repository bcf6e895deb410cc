// Monopulse pointing tracker top level.
module calpe_mpt #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft0_valid,
  input  logic        fft0_first,
  input  logic        fft0_last,
  input  logic [23:0] fft0_data,
  input  logic        fft1_valid,
  input  logic        fft1_first,
  input  logic        fft1_last,
  input  logic [23:0] fft1_data,
  input  logic        fft2_valid,
  input  logic        fft2_first,
  input  logic        fft2_last,
  input  logic [23:0] fft2_data,
  input  logic        fft3_valid,
  input  logic        fft3_first,
  input  logic        fft3_last,
  input  logic [23:0] fft3_data,

  output logic        sum_valid,
  output logic        sum_first,
  output logic        sum_last,
  output logic [31:0] sum_data,

  output logic        steer_valid,
  output logic [19:0] steer_az,
  output logic [19:0] steer_el,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic compute_rst_n;
  logic compute_alive;

  mpt_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (compute_rst_n)
  );

  // Compute-in-reset flag in the fabric domain, set straight from the rst_n pin
  // so that a pulse shorter than a compute cycle is still seen.
  mpt_reset_sync u_rst_flag (
    .clk         (hclk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (compute_alive)
  );

  // FRONT END
  logic         cfg_enable;
  logic [10:0]  cfg_prbs_seed;
  logic [1:0]   cfg_pilot_phase;
  logic         cfg_phase_write;
  logic         ev_drop;
  logic         ev_play;
  logic         warm_up;
  logic         play_valid;
  logic         play_first;
  logic         play_last;
  logic [95:0]  play_bin;
  logic [127:0] play_weight;
  logic         play_hold;

  mpt_front #(
    .TAPS (TAPS)
  ) u_front (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .fft_valid       ({fft3_valid, fft2_valid, fft1_valid, fft0_valid}),
    .fft_first       ({fft3_first, fft2_first, fft1_first, fft0_first}),
    .fft_last        ({fft3_last, fft2_last, fft1_last, fft0_last}),
    .fft_data        ({fft3_data, fft2_data, fft1_data, fft0_data}),
    .cfg_enable      (cfg_enable),
    .cfg_prbs_seed   (cfg_prbs_seed),
    .cfg_pilot_phase (cfg_pilot_phase),
    .cfg_phase_write (cfg_phase_write),
    .ev_drop         (ev_drop),
    .ev_play         (ev_play),
    .warm_up         (warm_up),
    .play_valid      (play_valid),
    .play_first      (play_first),
    .play_last       (play_last),
    .play_bin        (play_bin),
    .play_weight     (play_weight),
    .play_hold       (play_hold)
  );

  // BACK END
  logic        cfg_loop_run;
  logic [15:0] cfg_kp;
  logic [15:0] cfg_ki;
  logic [31:0] cfg_power_min;
  logic        ev_low_power;
  logic [15:0] err_az;
  logic [15:0] err_el;
  logic        ev_ecc_corrected;
  logic        ev_ecc_uncorrectable;
  logic [3:0]  bad;
  logic        sw_wr;
  logic [1:0]  sw_word;
  logic [31:0] sw_wdata;
  logic        sw_rd;
  logic        sw_rvalid;
  logic [31:0] sw_rdata;
  logic        inj;
  logic [1:0]  inj_word;
  logic [5:0]  inj_bit_a;
  logic [5:0]  inj_bit_b;
  logic        inj_flip_a;
  logic        inj_flip_b;

  mpt_back u_back (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .scan_en              (scan_en),
    .play_valid           (play_valid),
    .play_first           (play_first),
    .play_last            (play_last),
    .play_bin             (play_bin),
    .play_weight          (play_weight),
    .play_hold            (play_hold),
    .sum_valid            (sum_valid),
    .sum_first            (sum_first),
    .sum_last             (sum_last),
    .sum_data             (sum_data),
    .steer_valid          (steer_valid),
    .steer_az             (steer_az),
    .steer_el             (steer_el),
    .cfg_loop_run         (cfg_loop_run),
    .cfg_kp               (cfg_kp),
    .cfg_ki               (cfg_ki),
    .cfg_power_min        (cfg_power_min),
    .ev_low_power         (ev_low_power),
    .err_az               (err_az),
    .err_el               (err_el),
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

  // REGISTERS
  logic        req_valid;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        irq_compute;

  mpt_regs u_regs (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .resp_valid           (resp_valid),
    .resp_rdata           (resp_rdata),
    .cfg_enable           (cfg_enable),
    .cfg_prbs_seed        (cfg_prbs_seed),
    .cfg_pilot_phase      (cfg_pilot_phase),
    .cfg_phase_write      (cfg_phase_write),
    .ev_drop              (ev_drop),
    .ev_play              (ev_play),
    .warm_up              (warm_up),
    .cfg_loop_run         (cfg_loop_run),
    .cfg_kp               (cfg_kp),
    .cfg_ki               (cfg_ki),
    .cfg_power_min        (cfg_power_min),
    .ev_low_power         (ev_low_power),
    .err_az               (err_az),
    .err_el               (err_el),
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
    .inj_flip_b           (inj_flip_b),
    .irq                  (irq_compute)
  );

  // REGISTER BRIDGE
  logic        issue;
  logic        cancel;
  logic [11:2] issue_addr;
  logic        issue_write;
  logic [31:0] issue_wdata;
  logic        bridge_ready;
  logic        bridge_done;
  logic [31:0] done_rdata;

  mpt_reg_bridge u_bridge (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .issue       (issue),
    .cancel      (cancel),
    .issue_addr  (issue_addr),
    .issue_write (issue_write),
    .issue_wdata (issue_wdata),
    .ready       (bridge_ready),
    .done        (bridge_done),
    .done_rdata  (done_rdata),
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .resp_valid  (resp_valid),
    .resp_rdata  (resp_rdata)
  );

  // AHB SLAVE
  mpt_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .compute_alive (compute_alive),
    .issue         (issue),
    .cancel        (cancel),
    .issue_addr    (issue_addr),
    .issue_write   (issue_write),
    .issue_wdata   (issue_wdata),
    .ready         (bridge_ready),
    .done          (bridge_done),
    .done_rdata    (done_rdata)
  );

  // INTERRUPT
  mpt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_compute),
    .q     (irq)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
