// Symbol scheduler, quadrant alignment, symbol phases and warm-up.
module mpt_playback #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Quadrant framing at the port registers
  input  logic [3:0]  first_seen,
  input  logic [3:0]  frame_error,
  input  logic [3:0]  frame_done,
  input  logic [3:0]  receiving,
  output logic [3:0]  join_allowed,

  // Settings
  input  logic        cfg_enable,
  input  logic [10:0] cfg_prbs_seed,
  input  logic [1:0]  cfg_pilot_phase,
  input  logic        cfg_phase_write,

  // Current symbol, common to the four quadrants
  output logic        group_active,
  output logic [10:0] group_seed,
  output logic [1:0]  group_phase,

  // Memory slots, each for the next cycle
  output logic        clear_write,
  output logic [7:0]  clear_address,
  output logic        est_read,
  output logic [7:0]  est_address,
  output logic [1:0]  est_age,
  output logic        sym_read,
  output logic [7:0]  sym_address,

  // Interpolator and unpacking
  output logic        tap_valid,
  output logic [1:0]  tap_offset,
  output logic        unpack_load,
  output logic [1:0]  unpack_select,

  // Events and playback
  output logic        ev_drop,
  output logic        ev_play,
  output logic        warm_up,
  output logic        play_valid,
  output logic        play_first,
  output logic        play_last,
  output logic        play_hold
);

  localparam int SKEW_MAX = 16;
  localparam int WARM_SYMBOLS = 8;
  localparam int MIDDLE = (TAPS - 1) / 2;

  // Controller steps, counted from the cycle after ready. Each output register is
  // loaded one step ahead of the cycle it describes.
  localparam int PREFILL_LEAD = 1;
  localparam int EST_LEAD = TAPS + 4;
  localparam int SYM_LEAD = TAPS + 5;
  localparam int UNPACK_LEAD = TAPS + 8;
  localparam int PLAY_LEAD = TAPS + 9;
  localparam int STEP_IDLE = PLAY_LEAD + 1024;

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_write   <= 1'b1;
      clear_address <= '0;
    end else if (clear_write) begin
      clear_write   <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // SYMBOL GROUP
  // A symbol opens at its earliest first bin and stays open until its skew window
  // has passed and no quadrant is still receiving it.
  logic       group_open;
  logic [4:0] window_left;
  logic [3:0] joined;
  logic [3:0] finished;
  logic       dropped;
  logic [1:0] input_phase;

  logic       closable;
  logic       open_now;
  logic       disabled_first;
  logic       opening;
  logic [3:0] joining;
  logic [3:0] joined_next;
  logic [3:0] finished_next;
  logic       ignored_next;
  logic       dropped_before;
  logic       skew_error;
  logic       drop;
  logic       ready;

  assign closable = (window_left == 5'd0) & (receiving == 4'd0);
  assign open_now = group_open & ~closable;

  // With enable low no symbol opens, so its first bins start nothing.
  always_comb begin
    if (!open_now) begin
      join_allowed = {4{cfg_enable}};
    end else if (window_left != 5'd0) begin
      join_allowed = ~joined;
    end else begin
      join_allowed = 4'h0;
    end
  end

  assign disabled_first = ~open_now & (first_seen != 4'd0) & ~cfg_enable;
  assign opening = ~open_now & (first_seen != 4'd0) & cfg_enable;
  assign joining = first_seen & join_allowed;
  assign joined_next = (opening ? 4'd0 : joined) | joining;
  assign finished_next = finished | frame_done;

  // A symbol that opens before the end of the sweep is ignored.
  assign ignored_next = opening ? clear_write : ~group_active;
  assign dropped_before = dropped & ~opening;

  // Drop, counted once per symbol
  assign skew_error = open_now & (window_left == 5'd1) & (joined_next != 4'hf);
  assign drop = ((frame_error != 4'd0) | skew_error) & ~dropped_before & ~ignored_next;

  assign ready = open_now & ~dropped & group_active & (finished_next == 4'hf);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open   <= 1'b0;
      window_left  <= '0;
      joined       <= '0;
      finished     <= '0;
      dropped      <= 1'b0;
      group_active <= 1'b0;
      input_phase  <= '0;
    end else begin
      if (opening) begin
        group_open  <= 1'b1;
        window_left <= 5'(SKEW_MAX);
        finished    <= '0;
      end else begin
        if (closable) begin
          group_open <= 1'b0;
        end
        if (window_left != 5'd0) begin
          window_left <= window_left - 5'd1;
        end
        finished <= finished_next;
      end
      joined       <= joined_next;
      dropped      <= dropped_before | drop;
      group_active <= ~ignored_next;

      // The input phase counts every symbol that opens after the sweep, played or dropped.
      if (opening && !clear_write) begin
        input_phase <= input_phase + 2'd1;
      end
    end
  end

  // Phase in use and seed, latched at the earliest first bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_seed  <= '1;
      group_phase <= '0;
    end else if (opening) begin
      group_seed  <= cfg_prbs_seed;
      group_phase <= input_phase + cfg_pilot_phase;
    end
  end

  // WARM-UP
  logic       phase_pending;
  logic       enable_before;
  logic       restart;
  logic [3:0] warm_count;
  logic       warm;

  assign warm = warm_count < 4'(WARM_SYMBOLS);
  assign restart = drop
                 | disabled_first
                 | (opening & (phase_pending | cfg_phase_write))
                 | (cfg_enable & ~enable_before);

  // A PILOT_PHASE write that changes the held offset restarts the warm-up at
  // the next symbol to open. The write pulse comes with the new register
  // value, so a write in the cycle of an opening belongs to that symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_pending <= 1'b0;
      enable_before <= 1'b1;
      warm_count    <= '0;
      warm_up       <= 1'b1;
    end else begin
      phase_pending <= (cfg_phase_write | phase_pending) & ~opening;
      enable_before <= cfg_enable;
      if (restart) begin
        warm_count <= '0;
      end else if (ready && warm) begin
        warm_count <= warm_count + 4'd1;
      end
      warm_up <= warm;
    end
  end

  // PLAYBACK CONTROLLER
  logic [10:0]       step;
  logic signed [9:0] position;
  logic [1:0]        play_phase;
  logic [7:0]        position_clamped;
  logic [10:0]       prefill_lane;
  logic [10:0]       est_lane;
  logic [10:0]       sym_lane;
  logic [10:0]       unpack_lane;
  logic [10:0]       play_lane;
  logic              est_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step       <= 11'(STEP_IDLE);
      play_phase <= '0;
      play_hold  <= 1'b0;
    end else if (ready) begin
      step       <= '0;
      play_phase <= group_phase;
      play_hold  <= warm;
    end else if (step != 11'(STEP_IDLE)) begin
      step <= step + 11'd1;
    end
  end

  assign prefill_lane = step - 11'(PREFILL_LEAD);
  assign est_lane = step - 11'(EST_LEAD);
  assign sym_lane = step - 11'(SYM_LEAD);
  assign unpack_lane = step - 11'(UNPACK_LEAD);
  assign play_lane = step - 11'(PLAY_LEAD);

  // Estimate reads: TAPS back to back, then one a group of four subcarriers.
  // At the shortest input gap and the largest skew a read of a word or position
  // still leads the next symbol's write to it by about 100 cycles, so the order
  // of reads and writes never depends on the slot schedule.
  assign est_now = (prefill_lane < 11'(TAPS))
                 | ((est_lane <= 11'd1016) & (est_lane[1:0] == 2'd0));

  always_comb begin
    if (position < 10'sd0) begin
      position_clamped = 8'd0;
    end else if (position > 10'sd255) begin
      position_clamped = 8'd255;
    end else begin
      position_clamped = position[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (ready) begin
      position <= -10'(MIDDLE);
    end else if (est_now) begin
      position <= position + 10'sd1;
    end
  end

  // d = (s - p) mod 4, forced to 0 in warm-up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_read    <= 1'b0;
      est_address <= '0;
      est_age     <= '0;
    end else begin
      est_read    <= est_now;
      est_address <= position_clamped;
      est_age     <= play_hold ? 2'd0 : play_phase - position_clamped[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_read      <= 1'b0;
      sym_address   <= '0;
      tap_valid     <= 1'b0;
      tap_offset    <= '0;
      unpack_load   <= 1'b0;
      unpack_select <= '0;
      play_valid    <= 1'b0;
      play_first    <= 1'b0;
      play_last     <= 1'b0;
    end else begin
      sym_read      <= (sym_lane < 11'd1024) & (sym_lane[1:0] == 2'd0);
      sym_address   <= sym_lane[9:2];
      tap_valid     <= sym_lane < 11'd1024;
      tap_offset    <= sym_lane[1:0];
      unpack_load   <= unpack_lane < 11'd1024;
      unpack_select <= unpack_lane[1:0];
      play_valid    <= play_lane < 11'd1024;
      play_first    <= play_lane == 11'd0;
      play_last     <= play_lane == 11'd1023;
    end
  end

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop <= 1'b0;
    end else begin
      ev_drop <= drop;
    end
  end

  assign ev_play = play_first;

endmodule
