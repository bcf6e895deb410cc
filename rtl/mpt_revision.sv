// Version field of the ID register, one pair of kit tie cells per bit.
module mpt_revision #(
  parameter logic [7:0] VERSION = 8'h02
) (
  output logic [7:0] version
);

  // Both values stand beside each other for every bit, and only the cell
  // that gives the bit drives it. A metal-only change moves the bit's net
  // to the other cell, so the unloaded one is kept through synthesis.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign version[bit_index] = VERSION[bit_index] ? high : low;
  end

endmodule
