// ----------------------------------------------------------------------------
// secded_encode.v : Hsiao (64,57) check bit generator
// ----------------------------------------------------------------------------

module secded_encode (
  input      [56:0] data,
  output reg [6:0]  check
);

  // Data bit i takes the i-th odd-weight column, counting the 35 columns of
  // weight 3 first, then the 21 of weight 5, then the one of weight 7, each
  // group in increasing value. The decoder uses the same order.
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

  wire [57*7-1:0] terms;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1) begin : g_term
      assign terms[7*bit_index +: 7] = {7{data[bit_index]}} & COLUMNS[7*bit_index +: 7];
    end
  endgenerate

  integer term;

  always @* begin
    check = 7'd0;
    for (term = 0; term < 57; term = term + 1) begin
      check = check ^ terms[7*term +: 7];
    end
  end

endmodule
