// ----------------------------------------------------------------------------
// passthrough.v : two-stage pass-through of the payload bus
// ----------------------------------------------------------------------------

module passthrough (
  input          clk,
  input          scan_en,
  input          in_valid,
  input  [575:0] in_data,
  output         out_valid,
  output [575:0] out_data
);

  reg          stage_one_valid;
  reg  [575:0] stage_one_data;
  reg          stage_two_valid;
  reg  [575:0] stage_two_data;
  wire         stage_one_clock;
  wire         stage_two_clock;

  // Neither stage has a reset, so beats keep their two-cycle latency through
  // both resets of the block.

  // stage one
  clock_gate u_gate_one (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_one_clock)
  );

  always @(posedge clk) begin
    stage_one_valid <= in_valid;
  end

  always @(posedge stage_one_clock) begin
    stage_one_data <= in_data;
  end

  // stage two
  clock_gate u_gate_two (
    .clk         (clk),
    .enable      (stage_one_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_two_clock)
  );

  always @(posedge clk) begin
    stage_two_valid <= stage_one_valid;
  end

  always @(posedge stage_two_clock) begin
    stage_two_data <= stage_one_data;
  end

  assign out_valid = stage_two_valid;
  assign out_data  = stage_two_data;

endmodule
