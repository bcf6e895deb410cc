// Four-state models of the two SRAM macros, for simulation only.

// A read returns the old word, and rd_out holds between accesses. The array
// starts unknown, and an unknown enable, write enable or address spoils the
// whole array and the output, so that an unreset control path shows up.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  integer    word;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) memory[word] <= 64'bx;
        rd_out <= 64'bx;
      end else begin
        if (we_in) memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];
  integer     word;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) memory[word] <= 128'bx;
        rd_out <= 128'bx;
      end else begin
        if (we_in) memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
