// ----------------------------------------------------------------------------
// hash.v : CRC-10 of a 42-bit header key
// ----------------------------------------------------------------------------

module hash (
  input  [41:0] key,
  output [9:0]  crc
);

  localparam [9:0] POLYNOMIAL = 10'h233;

  // Key bits that each CRC bit depends on, key[41] shifted in first from an
  // initial value of zero. Each bit is then one balanced XOR tree.
  function [41:0] taps;
    input [3:0]   bit_index;
    reg   [9:0]   state;
    reg           feedback;
    integer       i;
    integer       j;
    begin
      for (j = 0; j < 42; j = j + 1) begin
        state = 10'd0;
        for (i = 41; i >= 0; i = i - 1) begin
          feedback = state[9] ^ (i == j);
          state    = {state[8:0], 1'b0} ^ (feedback ? POLYNOMIAL : 10'd0);
        end
        taps[j] = state[bit_index];
      end
    end
  endfunction

  genvar k;

  generate
    for (k = 0; k < 10; k = k + 1) begin : gen_bit
      localparam [3:0]  INDEX = k;
      localparam [41:0] TAPS  = taps(INDEX);
      assign crc[k] = ^(key & TAPS);
    end
  endgenerate

endmodule
