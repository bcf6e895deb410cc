// Low-power decision and the two Q1.15 angle-error quotients.
module mpt_angle_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dump_valid,
  input  logic        dump_hold,
  input  logic [39:0] dump_az,
  input  logic [39:0] dump_el,
  input  logic [39:0] dump_power,
  input  logic [2:0]  dump_saturated,
  input  logic [31:0] cfg_power_min,
  output logic        error_valid,       // pulse
  output logic        error_hold,        // held until the next pulse
  output logic        error_low_power,
  output logic [15:0] error_az,
  output logic [15:0] error_el,
  output logic        ev_low_power
);

  // With q = e + 32768 the quotient is floor(N / 2P), N = (A + P) * 2^16 + P,
  // so the division runs on N's upper part A + P + (P >> 16) and shifts in P[15:0].
  // Upper part below zero clamps to -32768, at or above 2P to 32767.

  localparam int AXES = 2;

  // SEQUENCE

  logic       busy;
  logic [3:0] count;
  logic       finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      count  <= '0;
      finish <= 1'b0;
    end else begin
      finish <= busy && count == 4'd15;
      if (dump_valid && !busy) begin
        busy  <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // OPERANDS

  logic [39:0] accumulator [AXES];
  logic [41:0] numerator_high [AXES];
  logic        low_power;

  assign accumulator[0] = dump_az;
  assign accumulator[1] = dump_el;

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      numerator_high[axis] = {{2{accumulator[axis][39]}}, accumulator[axis]} + {2'b00, dump_power} + {18'd0, dump_power[39:16]};
    end
  end

  assign low_power = dump_power[39:8] < cfg_power_min || dump_power == '0 || dump_saturated != '0;

  // DIVIDER REGISTERS

  logic divider_clock;

  mpt_clock_gate u_divider_gate (
    .clk     (clk),
    .enable  (dump_valid | busy),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (divider_clock)
  );

  logic [41:0] remainder [AXES];
  logic [15:0] quotient [AXES];
  logic [AXES-1:0] below;
  logic [AXES-1:0] above;
  logic [39:0] divisor;
  logic [15:0] numerator_low;
  logic        symbol_low_power;
  logic        symbol_hold;

  logic [41:0] shifted [AXES];
  logic [41:0] difference [AXES];
  logic [41:0] range_check [AXES];

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      shifted[axis]     = {remainder[axis][40:0], numerator_low[15]};
      difference[axis]  = shifted[axis] - {2'b00, divisor};
      range_check[axis] = remainder[axis] - {2'b00, divisor};
    end
  end

  always_ff @(posedge divider_clock) begin
    if (dump_valid && !busy) begin
      for (int axis = 0; axis < AXES; axis++) begin
        remainder[axis] <= numerator_high[axis];
      end
      divisor          <= {dump_power[38:0], 1'b0};
      numerator_low    <= dump_power[15:0];
      symbol_low_power <= low_power;
      symbol_hold      <= dump_hold;
    end else begin
      // Restoring step, one quotient bit per axis and cycle
      for (int axis = 0; axis < AXES; axis++) begin
        if (!difference[axis][41]) begin
          remainder[axis] <= difference[axis];
        end else begin
          remainder[axis] <= shifted[axis];
        end
        quotient[axis] <= {quotient[axis][14:0], !difference[axis][41]};
        if (count == 4'd0) begin
          below[axis] <= remainder[axis][41];
          above[axis] <= !range_check[axis][41];
        end
      end
      numerator_low <= {numerator_low[14:0], 1'b0};
    end
  end

  // RESULT

  logic [15:0] result [AXES];

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      if (symbol_low_power) begin
        result[axis] = '0;
      end else if (below[axis]) begin
        result[axis] = 16'h8000;
      end else if (above[axis]) begin
        result[axis] = 16'h7fff;
      end else begin
        result[axis] = {~quotient[axis][15], quotient[axis][14:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid     <= 1'b0;
      error_hold      <= 1'b0;
      error_low_power <= 1'b0;
      error_az        <= '0;
      error_el        <= '0;
      ev_low_power    <= 1'b0;
    end else begin
      error_valid  <= finish;
      ev_low_power <= finish & symbol_low_power;
      if (finish) begin
        error_hold      <= symbol_hold;
        error_low_power <= symbol_low_power;
        error_az        <= result[0];
        error_el        <= result[1];
      end
    end
  end

endmodule
