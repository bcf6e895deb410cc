// Estimate memory schedule, pilot update and time extrapolation of one quadrant.
module mpt_chan_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pilot_valid,
  input  logic [7:0]  pilot_position,
  input  logic [31:0] pilot_value,
  input  logic        clear_write,     // write zero to clear_address in the next cycle
  input  logic [7:0]  clear_address,
  input  logic        read_request,    // playback read of read_address in the next cycle
  input  logic [7:0]  read_address,
  input  logic [1:0]  read_age,        // d of that position, 0 in warm-up
  output logic        estimate_valid,
  output logic [31:0] estimate         // I in 31:16, Q in 15:0
);

  // SRAM INPUT REGISTERS
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  mpt_ram_est u_ram_est (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Access in flight and its read return
  logic       access_play;
  logic       access_pilot;
  logic [1:0] access_age;
  logic       return_play;
  logic       return_pilot;
  logic [1:0] return_age;

  // Pilot read-modify-write state
  logic pending_read;
  logic pending_write;

  // SCHEDULE
  // Playback reads own their cycles. A pilot write waits in its holding register
  // (sram_wdata) and the pilot read waits as a pending flag for the next free cycle.
  logic choose_play;
  logic choose_clear;
  logic choose_write;
  logic choose_read;
  logic want_write;

  assign want_write = pending_write | return_pilot;
  assign choose_play = read_request;
  assign choose_clear = ~choose_play & clear_write;
  assign choose_write = ~choose_play & ~choose_clear & want_write;
  assign choose_read = ~choose_play & ~choose_clear & ~want_write & pending_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce   <= 1'b0;
      sram_we   <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_ce <= choose_play | choose_clear | choose_write | choose_read;
      sram_we <= choose_clear | choose_write;
      if (choose_play) begin
        sram_addr <= read_address;
      end else if (choose_clear) begin
        sram_addr <= clear_address;
      end else begin
        sram_addr <= pilot_position;
      end
    end
  end

  // The clear sweep writes the reset value of this register, because no pilot
  // reaches the memory before the sweep has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else if (return_pilot) begin
      sram_wdata <= {pilot_value, sram_rdata[63:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_read  <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      if (pilot_valid) begin
        pending_read <= 1'b1;
      end else if (choose_read) begin
        pending_read <= 1'b0;
      end
      pending_write <= want_write & ~choose_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_play  <= 1'b0;
      access_pilot <= 1'b0;
      access_age   <= '0;
      return_play  <= 1'b0;
      return_pilot <= 1'b0;
      return_age   <= '0;
    end else begin
      access_play  <= choose_play;
      access_pilot <= choose_read;
      access_age   <= read_age;
      return_play  <= access_play;
      return_pilot <= access_pilot;
      return_age   <= access_age;
    end
  end

  // EXTRAPOLATION
  // Read data
  logic        word_valid;
  logic [63:0] word;
  logic [1:0]  word_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= return_play;
    end
  end

  always_ff @(posedge clk) begin
    if (return_play) begin
      word     <= sram_rdata;
      word_age <= return_age;
    end
  end

  // Newest and difference
  logic               step_valid;
  logic signed [15:0] newest_i;
  logic signed [15:0] newest_q;
  logic signed [16:0] slope_i;
  logic signed [16:0] slope_q;
  logic [1:0]         step_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    newest_i <= word[63:48];
    newest_q <= word[47:32];
    slope_i  <= 17'(signed'(word[63:48])) - 17'(signed'(word[31:16]));
    slope_q  <= 17'(signed'(word[47:32])) - 17'(signed'(word[15:0]));
    step_age <= word_age;
  end

  // (4 N + d (N - P) + 2) >> 2
  // N and P are despread 12-bit pilots times four, so the result stays within
  // +/-20477 and the 16-bit saturation of the formula never acts.
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  assign sum_i = (18'(newest_i) <<< 2)
               + (step_age[1] ? (18'(slope_i) <<< 1) : 18'sd0)
               + (step_age[0] ? 18'(slope_i) : 18'sd0)
               + 18'sd2;
  assign sum_q = (18'(newest_q) <<< 2)
               + (step_age[1] ? (18'(slope_q) <<< 1) : 18'sd0)
               + (step_age[0] ? 18'(slope_q) : 18'sd0)
               + 18'sd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    estimate <= {sum_i[17:2], sum_q[17:2]};
  end

endmodule
