// Extended Hamming encoder for one loop state word.
module mpt_secded_enc #(
  parameter int DATA_WIDTH = 32,
  parameter int CODE_WIDTH = 39
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] code
);

  localparam int CHECK_WIDTH = CODE_WIDTH - DATA_WIDTH - 1;

  always_comb begin
    int data_index;
    logic parity;

    // Data bits on the positions that are not powers of two
    code = '0;
    data_index = 0;
    for (int position = 1; position < CODE_WIDTH; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[data_index];
        data_index++;
      end
    end

    // Check bits
    for (int check = 0; check < CHECK_WIDTH; check++) begin
      parity = 1'b0;
      for (int position = 1; position < CODE_WIDTH; position++) begin
        if ((position & (1 << check)) != 0) begin
          parity = parity ^ code[position];
        end
      end
      code[1 << check] = parity;
    end

    // Overall parity
    code[0] = ^code[CODE_WIDTH-1:1];
  end

endmodule
