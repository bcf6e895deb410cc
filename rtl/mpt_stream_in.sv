// FFT port registers, bin counter and framing check of one quadrant.
module mpt_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic        fft_last,
  input  logic [23:0] fft_data,
  input  logic        join_allowed,   // this quadrant may start a symbol now
  input  logic        group_active,   // current symbol is armed and enabled
  output logic        first_seen,     // first outside a symbol, at the port registers
  output logic        frame_error,
  output logic        frame_done,     // bin 1023 taken with last
  output logic        receiving,
  output logic        bin_valid,
  output logic        bin_first,
  output logic [9:0]  bin_index,
  output logic [23:0] bin_data
);

  localparam int IDLE_MIN = 128;

  // PORT REGISTERS
  logic        port_valid;
  logic        port_first;
  logic        port_last;
  logic [23:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= fft_valid;
      port_first <= fft_first;
      port_last  <= fft_last;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= fft_data;
  end

  // FRAMING
  logic [9:0] next_index;
  logic [7:0] idle_count;
  logic       idle_ok;
  logic       start;
  logic       start_error;
  logic       inside_error;
  logic       inside_take;
  logic       last_bin;
  logic       stray;

  assign idle_ok = idle_count >= 8'(IDLE_MIN);
  assign last_bin = next_index == 10'd1023;

  // Symbol start
  assign first_seen = port_valid & port_first & ~receiving;
  assign start = first_seen & join_allowed;
  assign start_error = start & (~idle_ok | port_last);

  // Bins inside a symbol
  always_comb begin
    inside_error = 1'b0;
    if (receiving) begin
      if (!port_valid) begin
        inside_error = 1'b1;
      end else if (port_first) begin
        inside_error = 1'b1;
      end else if (port_last != last_bin) begin
        inside_error = 1'b1;
      end
    end
  end

  assign inside_take = receiving & ~inside_error;
  assign frame_done = inside_take & last_bin;
  assign frame_error = start_error | inside_error;

  // A valid bin outside a symbol without first restarts the idle count.
  assign stray = port_valid & ~port_first & ~receiving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving  <= 1'b0;
      next_index <= '0;
    end else if (start) begin
      receiving  <= ~start_error;
      next_index <= 10'd1;
    end else if (receiving) begin
      receiving  <= inside_take & ~last_bin;
      next_index <= next_index + 10'd1;
    end
  end

  // Idle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if ((port_valid & port_last) | stray) begin
      idle_count <= '0;
    end else if (!port_valid && !idle_ok) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  // ACCEPTED BINS
  logic bin_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_taken <= 1'b0;
      bin_first <= 1'b0;
    end else begin
      bin_taken <= (start & ~start_error) | inside_take;
      bin_first <= start & ~start_error;
    end
  end

  always_ff @(posedge clk) begin
    bin_index <= start ? 10'd0 : next_index;
    bin_data  <= port_data;
  end

  assign bin_valid = bin_taken & group_active;

endmodule
