// ----------------------------------------------------------------------------
// secded_decode.v : Hsiao (64,57) syndrome decode and correction
// ----------------------------------------------------------------------------

module secded_decode (
  input  [56:0] data,
  input  [6:0]  syndrome,
  output [56:0] corrected,
  output        single,
  output        uncorrectable
);

  // Same column order as the encoder
  function [57*7-1:0] column_table;
    input integer size;
    integer weight;
    integer value;
    integer position;
    integer ones;
    integer count;
    begin
      column_table = {57*7{1'b0}};
      count        = 0;
      for (weight = 3; weight <= 7; weight = weight + 2) begin
        for (value = 1; value < 128; value = value + 1) begin
          ones = 0;
          for (position = 0; position < 7; position = position + 1) begin
            ones = ones + ((value >> position) & 1);
          end
          if (ones == weight && count < size) begin
            column_table[7*count +: 7] = value[6:0];
            count = count + 1;
          end
        end
      end
    end
  endfunction

  localparam [57*7-1:0] COLUMNS = column_table(57);

  wire [56:0] flip;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1) begin : g_flip
      assign flip[bit_index] = (syndrome == COLUMNS[7*bit_index +: 7]);
    end
  endgenerate

  assign corrected = data ^ flip;

  // The 57 data columns and the 7 check columns use up all 64 odd-weight
  // values, so an odd syndrome always names one bit and is correctable.
  assign single        = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
