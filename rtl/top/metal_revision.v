// ----------------------------------------------------------------------------
// metal_revision.v : metal revision field of REVISION, one kept tie pair a bit
// ----------------------------------------------------------------------------
//
// Each bit has its own pair of tie cells, one high and one low, and takes its
// value from one of them. Synthesis keeps both cells and cannot fold the bit
// into the read-data multiplexer, so a metal-only release changes a bit by
// moving the one wire from the low cell of its pair to the high cell, or back.
// The unused cell of each pair has no load.

module metal_revision #(
  parameter [7:0] VALUE = 8'h00
) (
  output [7:0] value
);

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
      wire high;
      wire low;

      TIEHIx1_ASAP7_75t_R u_high (
        .H (high)
      );

      TIELOx1_ASAP7_75t_R u_low (
        .L (low)
      );

      assign value[bit_index] = VALUE[bit_index] ? high : low;
    end
  endgenerate

endmodule
