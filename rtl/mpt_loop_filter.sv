// Second-order pointing loop with SEC-DED protected state and the steering port.
module mpt_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        error_valid,
  input  logic        error_hold,
  input  logic        error_low_power,
  input  logic [15:0] error_az,
  input  logic [15:0] error_el,
  input  logic        cfg_loop_run,
  input  logic [15:0] cfg_kp,
  input  logic [15:0] cfg_ki,
  output logic        steer_valid,
  output logic [19:0] steer_az,
  output logic [19:0] steer_el,
  output logic        ev_ecc_corrected,
  output logic        ev_ecc_uncorrectable,
  output logic [3:0]  bad,
  input  logic        sw_wr,
  input  logic [1:0]  sw_word,
  input  logic [31:0] sw_wdata,
  input  logic        sw_rd,
  output logic        sw_rvalid,
  output logic [31:0] sw_rdata,
  input  logic        inj,
  input  logic [1:0]  inj_word,
  input  logic [5:0]  inj_bit_a,
  input  logic [5:0]  inj_bit_b,
  input  logic        inj_flip_a,
  input  logic        inj_flip_b
);

  localparam int AXES = 2;
  localparam int WORDS = 4;                  // 0 v_az, 1 v_el, 2 theta_az, 3 theta_el
  localparam int INTEGRATOR_CODE = 39;
  localparam int SLOPE_CODE = 26;
  localparam int SCRUB_PERIOD = 1152;
  localparam logic [19:0] SLOPE_MAX = 20'h7ffff;
  localparam logic [19:0] SLOPE_MIN = 20'h80000;

  // UPDATE SEQUENCE
  //  step 1-4   read theta_az, theta_el, v_az, v_el and issue Ki*e_az, Ki*e_el, Kp*e_az, Kp*e_el
  //  step 5-7   integrator, proportional sum, slope
  //  step 8     write-back
  //  step 9-10  steering reads of theta_az and theta_el

  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (step == 4'd0) begin
      if (error_valid) begin
        step <= 4'd1;
      end
    end else if (step == 4'd10) begin
      step <= '0;
    end else begin
      step <= step + 4'd1;
    end
  end

  logic       loop_read;
  logic [1:0] loop_word;

  always_comb begin
    loop_read = 1'b1;
    case (step)
      4'd1:    loop_word = 2'd2;
      4'd2:    loop_word = 2'd3;
      4'd3:    loop_word = 2'd0;
      4'd4:    loop_word = 2'd1;
      4'd9:    loop_word = 2'd2;
      4'd10:   loop_word = 2'd3;
      default: begin
        loop_read = 1'b0;
        loop_word = 2'd0;
      end
    endcase
  end

  logic write_step;

  assign write_step = step == 4'd8;

  // SCRUB TIMER

  logic [10:0] scrub_count;
  logic        scrub_pending;
  logic [1:0]  scrub_word;
  logic        software_pending;
  logic        read_software;
  logic        read_scrub;
  logic        read_active;
  logic [1:0]  read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_count   <= '0;
      scrub_pending <= 1'b0;
      scrub_word    <= '0;
    end else begin
      if (scrub_count == 11'(SCRUB_PERIOD - 1)) begin
        scrub_count   <= '0;
        scrub_pending <= 1'b1;
        scrub_word    <= '0;
      end else begin
        scrub_count <= scrub_count + 11'd1;
        if (read_scrub) begin
          scrub_word <= scrub_word + 2'd1;
          if (scrub_word == 2'd3) begin
            scrub_pending <= 1'b0;
          end
        end
      end
    end
  end

  // READ PORT
  // Priority: loop, then software, then scrub.

  assign read_software = !loop_read && software_pending;
  assign read_scrub    = !loop_read && !software_pending && scrub_pending;
  assign read_active   = loop_read || software_pending || scrub_pending;

  always_comb begin
    if (loop_read) begin
      read_word = loop_word;
    end else if (software_pending) begin
      read_word = sw_word;
    end else begin
      read_word = scrub_word;
    end
  end

  logic [INTEGRATOR_CODE-1:0] integrator_code [AXES];
  logic [SLOPE_CODE-1:0]      slope_code [AXES];
  logic [INTEGRATOR_CODE-1:0] integrator_read_code;
  logic [SLOPE_CODE-1:0]      slope_read_code;
  logic [31:0]                integrator_read_data;
  logic [19:0]                slope_read_data;
  logic [INTEGRATOR_CODE-1:0] integrator_flip;
  logic [SLOPE_CODE-1:0]      slope_flip;
  logic                       integrator_single;
  logic                       integrator_double;
  logic                       slope_single;
  logic                       slope_double;

  assign integrator_read_code = integrator_code[read_word[0]];
  assign slope_read_code      = slope_code[read_word[0]];

  mpt_secded_dec #(
    .DATA_WIDTH (32),
    .CODE_WIDTH (INTEGRATOR_CODE)
  ) u_integrator_dec (
    .code         (integrator_read_code),
    .data         (integrator_read_data),
    .flip         (integrator_flip),
    .single_error (integrator_single),
    .double_error (integrator_double)
  );

  mpt_secded_dec #(
    .DATA_WIDTH (20),
    .CODE_WIDTH (SLOPE_CODE)
  ) u_slope_dec (
    .code         (slope_read_code),
    .data         (slope_read_data),
    .flip         (slope_flip),
    .single_error (slope_single),
    .double_error (slope_double)
  );

  logic        read_single;
  logic        read_double;
  logic [31:0] read_data;

  assign read_single = read_active && (read_word[1] ? slope_single : integrator_single);
  assign read_double = read_active && (read_word[1] ? slope_double : integrator_double);
  assign read_data   = read_word[1] ? {{12{slope_read_data[19]}}, slope_read_data} : integrator_read_data;

  // REQUESTS PER WORD

  logic [WORDS-1:0] software_hit;
  logic [WORDS-1:0] inject_hit;
  logic [WORDS-1:0] read_hit;
  logic [WORDS-1:0] loop_write;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      software_hit[word] = sw_wr && sw_word == 2'(word);
      inject_hit[word]   = inj && inj_word == 2'(word);
      read_hit[word]     = read_active && read_word == 2'(word);
    end
  end

  // SOFTWARE ACCESS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      software_pending <= 1'b0;
      sw_rvalid        <= 1'b0;
    end else begin
      software_pending <= (software_pending && !read_software) || sw_rd;
      sw_rvalid        <= read_software;
    end
  end

  always_ff @(posedge clk) begin
    if (read_software) begin
      sw_rdata <= read_data;
    end
  end

  logic [INTEGRATOR_CODE-1:0] software_integrator_code;
  logic [SLOPE_CODE-1:0]      software_slope_code;

  mpt_secded_enc #(
    .DATA_WIDTH (32),
    .CODE_WIDTH (INTEGRATOR_CODE)
  ) u_software_integrator_enc (
    .data (sw_wdata),
    .code (software_integrator_code)
  );

  mpt_secded_enc #(
    .DATA_WIDTH (20),
    .CODE_WIDTH (SLOPE_CODE)
  ) u_software_slope_enc (
    .data (sw_wdata[19:0]),
    .code (software_slope_code)
  );

  // INJECTION MASKS
  // An index beyond the codeword matches no bit and flips nothing.

  logic [INTEGRATOR_CODE-1:0] integrator_inject_mask;
  logic [SLOPE_CODE-1:0]      slope_inject_mask;

  always_comb begin
    for (int position = 0; position < INTEGRATOR_CODE; position++) begin
      integrator_inject_mask[position] = (inj_flip_a && inj_bit_a == 6'(position)) || (inj_flip_b && inj_bit_b == 6'(position));
    end
    for (int position = 0; position < SLOPE_CODE; position++) begin
      slope_inject_mask[position] = (inj_flip_a && inj_bit_a == 6'(position)) || (inj_flip_b && inj_bit_b == 6'(position));
    end
  end

  // ERROR FLAGS AND EVENTS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad                  <= '0;
      ev_ecc_corrected     <= 1'b0;
      ev_ecc_uncorrectable <= 1'b0;
    end else begin
      for (int word = 0; word < WORDS; word++) begin
        if (software_hit[word]) begin
          bad[word] <= 1'b0;
        end else if (read_hit[word] && read_double) begin
          bad[word] <= 1'b1;
        end
      end
      ev_ecc_corrected     <= read_single;
      ev_ecc_uncorrectable <= read_double && !bad[read_word] && !software_hit[read_word];
    end
  end

  // LOOP DATAPATH

  logic datapath_clock;

  mpt_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (step != 4'd0),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (datapath_clock)
  );

  // Shared gain multiplier, two stages
  logic signed [16:0] gain;
  logic signed [15:0] error_selected;
  logic signed [7:0]  error_high;
  logic signed [8:0]  error_low;
  logic signed [24:0] gain_product_high;
  logic signed [25:0] gain_product_low;
  logic signed [32:0] gain_product;

  assign gain           = (step == 4'd1 || step == 4'd2) ? {1'b0, cfg_ki} : {1'b0, cfg_kp};
  assign error_selected = step[0] ? error_az : error_el;
  assign error_high     = error_selected[15:8];
  assign error_low      = {1'b0, error_selected[7:0]};
  assign gain_product   = (33'(gain_product_high) <<< 8) + 33'(gain_product_low);

  logic [31:0] integral_product [AXES];       // Ki * e, fits 32 bits
  logic [31:0] proportional_product [AXES];   // Kp * e
  logic [31:0] integrator_old [AXES];
  logic [19:0] slope_old [AXES];
  logic [31:0] integrator_new [AXES];
  logic [17:0] slope_step [AXES];
  logic [19:0] slope_new [AXES];

  always_ff @(posedge datapath_clock) begin
    gain_product_high <= gain * error_high;
    gain_product_low  <= gain * error_low;
    case (step)
      4'd1:    slope_old[0] <= slope_read_data;
      4'd2:    slope_old[1] <= slope_read_data;
      4'd3:    integrator_old[0] <= integrator_read_data;
      4'd4:    integrator_old[1] <= integrator_read_data;
      default: ;
    endcase
    case (step)
      4'd2:    integral_product[0] <= gain_product[31:0];
      4'd3:    integral_product[1] <= gain_product[31:0];
      4'd4:    proportional_product[0] <= gain_product[31:0];
      4'd5:    proportional_product[1] <= gain_product[31:0];
      default: ;
    endcase
  end

  // The three stages below run on every enabled cycle. Their inputs are final
  // from step 5, so the slopes are settled by the write-back at step 8.
  logic [32:0] integrator_sum [AXES];
  logic [31:0] integrator_saturated [AXES];
  logic [AXES-1:0] windup;
  logic [33:0] proportional_sum [AXES];
  logic [20:0] slope_sum [AXES];
  logic [19:0] slope_saturated [AXES];

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      // Integrator with anti-windup
      integrator_sum[axis] = {integrator_old[axis][31], integrator_old[axis]} + {integral_product[axis][31], integral_product[axis]};
      if (integrator_sum[axis][32] == integrator_sum[axis][31]) begin
        integrator_saturated[axis] = integrator_sum[axis][31:0];
      end else if (integrator_sum[axis][32]) begin
        integrator_saturated[axis] = 32'h8000_0000;
      end else begin
        integrator_saturated[axis] = 32'h7fff_ffff;
      end
      windup[axis] = (slope_old[axis] == SLOPE_MAX && !integral_product[axis][31] && integral_product[axis] != '0)
                  || (slope_old[axis] == SLOPE_MIN && integral_product[axis][31]);

      // Proportional sum, rounded to the slope step
      proportional_sum[axis] = {{2{proportional_product[axis][31]}}, proportional_product[axis]} + {{2{integrator_new[axis][31]}}, integrator_new[axis]} + 34'd32768;

      // Slope
      slope_sum[axis] = {slope_old[axis][19], slope_old[axis]} + {{3{slope_step[axis][17]}}, slope_step[axis]};
      if (slope_sum[axis][20] == slope_sum[axis][19]) begin
        slope_saturated[axis] = slope_sum[axis][19:0];
      end else if (slope_sum[axis][20]) begin
        slope_saturated[axis] = SLOPE_MIN;
      end else begin
        slope_saturated[axis] = SLOPE_MAX;
      end
    end
  end

  always_ff @(posedge datapath_clock) begin
    for (int axis = 0; axis < AXES; axis++) begin
      integrator_new[axis] <= windup[axis] ? integrator_old[axis] : integrator_saturated[axis];
      slope_step[axis]     <= proportional_sum[axis][33:16];
      slope_new[axis]      <= slope_saturated[axis];
    end
  end

  // HOLD AND CANCELLATION
  // A software write or injection from the loop's read of a word up to its
  // write-back cancels that write-back, so the software value or the injected
  // error stays.

  logic [WORDS-1:0] cancel;
  logic [AXES-1:0]  read_failed;
  logic [WORDS-1:0] window;

  always_comb begin
    window[2] = step >= 4'd1 && step <= 4'd8;
    window[3] = step >= 4'd2 && step <= 4'd8;
    window[0] = step >= 4'd3 && step <= 4'd8;
    window[1] = step >= 4'd4 && step <= 4'd8;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel      <= '0;
      read_failed <= '0;
    end else if (step == 4'd0) begin
      cancel      <= '0;
      read_failed <= '0;
    end else begin
      cancel <= cancel | ((software_hit | inject_hit) & window);
      if (step <= 4'd4 && read_double) begin
        read_failed[loop_word[0]] <= 1'b1;
      end
    end
  end

  logic [AXES-1:0] update;

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      update[axis] = cfg_loop_run && !error_hold && !error_low_power && !read_failed[axis] && !bad[axis] && !bad[axis+2];
    end
    for (int word = 0; word < WORDS; word++) begin
      loop_write[word] = write_step && update[word % 2] && !cancel[word] && !inject_hit[word];
    end
  end

  // STATE WORDS

  logic [INTEGRATOR_CODE-1:0] loop_integrator_code [AXES];
  logic [SLOPE_CODE-1:0]      loop_slope_code [AXES];

  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
    localparam int INTEGRATOR_WORD = axis;
    localparam int SLOPE_WORD = axis + 2;

    logic                       integrator_clock;
    logic                       slope_clock;
    logic [INTEGRATOR_CODE-1:0] integrator_stored;
    logic [SLOPE_CODE-1:0]      slope_stored;

    assign integrator_code[axis] = integrator_stored;
    assign slope_code[axis]      = slope_stored;

    mpt_secded_enc #(
      .DATA_WIDTH (32),
      .CODE_WIDTH (INTEGRATOR_CODE)
    ) u_integrator_enc (
      .data (integrator_new[axis]),
      .code (loop_integrator_code[axis])
    );

    mpt_secded_enc #(
      .DATA_WIDTH (20),
      .CODE_WIDTH (SLOPE_CODE)
    ) u_slope_enc (
      .data (slope_new[axis]),
      .code (loop_slope_code[axis])
    );

    mpt_clock_gate u_integrator_gate (
      .clk     (clk),
      .enable  (software_hit[INTEGRATOR_WORD] | inject_hit[INTEGRATOR_WORD] | read_hit[INTEGRATOR_WORD] | write_step),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (integrator_clock)
    );

    mpt_clock_gate u_slope_gate (
      .clk     (clk),
      .enable  (software_hit[SLOPE_WORD] | inject_hit[SLOPE_WORD] | read_hit[SLOPE_WORD] | write_step),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (slope_clock)
    );

    // Software write first, then the loop, then correction with injection on top
    always_ff @(posedge integrator_clock) begin
      if (!rst_n) begin
        integrator_stored <= '0;
      end else if (software_hit[INTEGRATOR_WORD]) begin
        integrator_stored <= software_integrator_code;
      end else if (loop_write[INTEGRATOR_WORD]) begin
        integrator_stored <= loop_integrator_code[axis];
      end else begin
        integrator_stored <= integrator_stored
                             ^ (read_hit[INTEGRATOR_WORD] ? integrator_flip : '0)
                             ^ (inject_hit[INTEGRATOR_WORD] ? integrator_inject_mask : '0);
      end
    end

    always_ff @(posedge slope_clock) begin
      if (!rst_n) begin
        slope_stored <= '0;
      end else if (software_hit[SLOPE_WORD]) begin
        slope_stored <= software_slope_code;
      end else if (loop_write[SLOPE_WORD]) begin
        slope_stored <= loop_slope_code[axis];
      end else begin
        slope_stored <= slope_stored
                        ^ (read_hit[SLOPE_WORD] ? slope_flip : '0)
                        ^ (inject_hit[SLOPE_WORD] ? slope_inject_mask : '0);
      end
    end
  end

  // STEERING PORT
  // An axis whose slope is bad keeps its last good value.

  logic [19:0] steer_az_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_az_next <= '0;
      steer_az      <= '0;
      steer_el      <= '0;
      steer_valid   <= 1'b0;
    end else begin
      steer_valid <= step == 4'd10;
      if (step == 4'd9) begin
        steer_az_next <= (read_double || bad[2]) ? steer_az : slope_read_data;
      end
      if (step == 4'd10) begin
        steer_az <= steer_az_next;
        if (!read_double && !bad[3]) begin
          steer_el <= slope_read_data;
        end
      end
    end
  end

endmodule
