// ----------------------------------------------------------------------------
// clock_divider.v : control clock divider and control domain reset
// ----------------------------------------------------------------------------

module clock_divider (
  input      clk,
  input      reset,
  output reg divided_clock,
  output reg domain_reset
);

  reg       stretch;
  reg [3:0] reset_age;
  wire      hold;

  // The divider keeps running for four clk edges into a reset, so the control
  // flops, which have only synchronous reset, are cleared by at least one
  // divided edge before the clock stops. The release is not delayed.
  always @(posedge clk) begin
    reset_age <= {reset_age[2:0], reset};
  end

  assign hold = reset & reset_age[3];

  // divide by two
  always @(posedge clk) begin
    if (hold) begin
      divided_clock <= 1'b0;
    end else begin
      divided_clock <= ~divided_clock;
    end
  end

  // Hold the domain reset over the first two divided edges, since the control
  // flops have only synchronous reset and take it only while their clock runs.
  // It never changes at a clk edge that raises the divided clock, so it does not
  // race the control flops, in silicon or in zero-delay simulation.
  always @(posedge clk) begin
    if (reset) begin
      stretch      <= 1'b1;
      domain_reset <= 1'b1;
    end else if (divided_clock) begin
      stretch      <= 1'b0;
      domain_reset <= stretch;
    end
  end

endmodule
