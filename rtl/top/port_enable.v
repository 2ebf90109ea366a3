// ----------------------------------------------------------------------------
// port_enable.v : ingress port enables in the core domain
// ----------------------------------------------------------------------------

module port_enable (
  input        clk,
  input        reset,
  input        write,
  input  [3:0] value,
  output [3:0] enable
);

  reg [3:0] enabled;

  // The write is a ctl_clk level, so it is seen at two clk edges and loads the
  // same value at both.
  always @(posedge clk) begin
    if (reset) begin
      enabled <= 4'hf;
    end else if (write) begin
      enabled <= value;
    end
  end

  assign enable = enabled;

endmodule
