// ----------------------------------------------------------------------------
// clock_divider.v : control clock divider and control domain reset
// ----------------------------------------------------------------------------

module clock_divider (
  input      clk,
  input      reset,
  output reg divided_clock,
  output reg domain_reset,
  output reg ready_reset,
  output reg domain_reset_copy,
  output     quiet_edge
);

  reg       stretch;
  reg [5:0] reset_age;
  wire      hold;

  // The divider keeps running for six clk edges into a reset, so the control
  // flops, which have only synchronous reset, are cleared by at least one
  // divided edge before the clock stops. The release is not delayed.
  always @(posedge clk) begin
    reset_age <= {reset_age[4:0], reset};
  end

  assign hold = reset & reset_age[5];

  // divide by two
  always @(posedge clk) begin
    if (hold) begin
      divided_clock <= 1'b0;
    end else begin
      divided_clock <= ~divided_clock;
    end
  end

  // A clk edge that does not raise the divided clock, where it is high or held low
  assign quiet_edge = divided_clock | hold;

  // Hold the domain reset over the first two divided edges, since the control
  // flops have only synchronous reset and take it only while their clock runs.
  // It changes only at quiet edges, so it never races the control flops, in
  // silicon or in zero-delay simulation. At a divided edge the flops see the same
  // value as they would of a reset that changed at any clk edge.
  //
  // The ready registers of the port load one divided edge ahead of a handshake,
  // so they take the reset one divided edge ahead of the other control flops:
  // the domain reset asserts at the quiet edge after the ready reset, and both
  // release together. A ready is then low at every divided edge at which the
  // control flops take the reset.
  always @(posedge clk) begin
    if (reset) begin
      stretch <= 1'b1;
      if (quiet_edge) begin
        ready_reset  <= 1'b1;
        domain_reset <= ready_reset;
      end
    end else if (divided_clock) begin
      stretch      <= 1'b0;
      ready_reset  <= stretch;
      domain_reset <= stretch;
    end
  end

  // A copy of the domain reset, for the clk registers that the control domain's
  // starts and clears reach, which must see it without its buffer tree. It
  // rises no earlier than the domain reset, since a handshake one divided edge
  // ahead of it still passes its start into the core.
  always @(posedge clk) begin
    if (reset) begin
      if (quiet_edge) begin
        domain_reset_copy <= ready_reset;
      end
    end else if (divided_clock) begin
      domain_reset_copy <= stretch;
    end
  end

endmodule
