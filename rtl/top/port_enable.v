// ----------------------------------------------------------------------------
// port_enable.v : ingress port enables in the core domain
// ----------------------------------------------------------------------------

module port_enable (
  input        clk,
  input        reset,
  input        quiet_edge,
  input        write,
  input  [3:0] value,
  output [3:0] enable
);

  reg [3:0] enabled;

  // The write is a ctl_clk level, so it is seen at two clk edges and loads the
  // same value at both. The core reset loads 0xF only at clk edges that do not
  // raise ctl_clk, so that control reads the same value in silicon and in
  // zero-delay simulation, where the divided clock rises after the clk
  // registers have changed.
  always @(posedge clk) begin
    if (reset) begin
      if (quiet_edge) begin
        enabled <= 4'hf;
      end
    end else if (write) begin
      enabled <= value;
    end
  end

  assign enable = enabled;

endmodule
