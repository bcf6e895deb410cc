// Extended Hamming decoder with single-error correction and double-error detection.
module mpt_secded_dec #(
  parameter int DATA_WIDTH = 32,
  parameter int CODE_WIDTH = 39
) (
  input  logic [CODE_WIDTH-1:0] code,
  output logic [DATA_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] flip,        // bit to invert for the corrected codeword
  output logic                  single_error,
  output logic                  double_error
);

  localparam int CHECK_WIDTH = CODE_WIDTH - DATA_WIDTH - 1;

  logic [CHECK_WIDTH-1:0] syndrome;
  logic                   parity;
  logic                   in_range;
  logic [CODE_WIDTH-1:0]  corrected;

  // Syndrome and overall parity
  always_comb begin
    for (int check = 0; check < CHECK_WIDTH; check++) begin
      syndrome[check] = 1'b0;
      for (int position = 1; position < CODE_WIDTH; position++) begin
        if ((position & (1 << check)) != 0) begin
          syndrome[check] = syndrome[check] ^ code[position];
        end
      end
    end
  end

  assign parity = ^code;

  // A syndrome beyond the codeword with odd parity can only come from three or more errors.
  assign in_range = syndrome < CHECK_WIDTH'(CODE_WIDTH);

  assign single_error = parity & in_range;
  assign double_error = (!parity && syndrome != '0) || (parity && !in_range);

  // Correction
  always_comb begin
    for (int position = 0; position < CODE_WIDTH; position++) begin
      flip[position] = single_error && syndrome == CHECK_WIDTH'(position);
    end
  end

  assign corrected = code ^ flip;

  // Data extraction
  always_comb begin
    int data_index;
    data = '0;
    data_index = 0;
    for (int position = 1; position < CODE_WIDTH; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[data_index] = corrected[position];
        data_index++;
      end
    end
  end

endmodule
