// ----------------------------------------------------------------------------
// fakeram7_64x256.v : behavioural model of the epoch table macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [255:0] wd_in,
  input      [5:0]   addr_in,
  input              we_in,
  input              ce_in,
  input              clk
);

  reg [255:0] memory [0:63];

  // The read port is not defined in a write cycle, so it goes unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= {256{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
