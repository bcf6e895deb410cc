// Symbol buffer of one quadrant, four bins a memory word.
module mpt_sym_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic [9:0]  bin_index,
  input  logic [23:0] bin_data,
  input  logic        read_request,    // playback read of read_address in the next cycle
  input  logic [7:0]  read_address,
  input  logic        unpack_load,     // load play_bin from the last word read
  input  logic [1:0]  unpack_select,
  output logic [23:0] play_bin
);

  // PACKING
  logic        word_complete;
  logic [71:0] packed_bins;

  assign word_complete = bin_valid & (bin_index[1:0] == 2'd3);

  // Each position is written by its own case item. Yosys turns a variable
  // part-select store into a select with a negative start, and Verilator reads
  // that select in the Yosys output as wholly out of range.
  always_ff @(posedge clk) begin
    if (bin_valid && !word_complete) begin
      case (bin_index[1:0])
        2'd0: packed_bins[23:0] <= bin_data;
        2'd1: packed_bins[47:24] <= bin_data;
        default: packed_bins[71:48] <= bin_data;
      endcase
    end
  end

  // Write holding register, loaded once in four cycles
  logic        hold_clk;
  logic [95:0] write_word;
  logic [7:0]  write_address;

  mpt_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (word_complete),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_word    <= {bin_data, packed_bins};
    write_address <= bin_index[9:2];
  end

  // SCHEDULE
  // A word that completes in front of a playback read waits one cycle.
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;
  logic       pending_write;
  logic       want_write;
  logic       choose_write;

  assign want_write = word_complete | pending_write;
  assign choose_write = ~read_request & want_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce       <= 1'b0;
      sram_we       <= 1'b0;
      sram_addr     <= '0;
      pending_write <= 1'b0;
    end else begin
      sram_ce       <= read_request | choose_write;
      sram_we       <= choose_write;
      pending_write <= want_write & ~choose_write;
      if (read_request) begin
        sram_addr <= read_address;
      end else if (word_complete) begin
        sram_addr <= bin_index[9:2];
      end else begin
        sram_addr <= write_address;
      end
    end
  end

  logic [127:0] sram_rdata;

  mpt_ram_sym u_ram_sym (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({32'd0, write_word}),
    .rdata (sram_rdata)
  );

  // UNPACKING
  logic access_read;
  logic return_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      return_read <= 1'b0;
    end else begin
      access_read <= read_request;
      return_read <= access_read;
    end
  end

  // Read word, loaded once in four cycles
  logic        word_clk;
  logic [95:0] read_word;

  mpt_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (return_read),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= sram_rdata[95:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      play_bin <= '0;
    end else if (unpack_load) begin
      play_bin <= read_word[24 * unpack_select +: 24];
    end
  end

endmodule
