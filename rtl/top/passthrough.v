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

  // Stage one is clocked by one gate for each group of registers, so that each
  // gate drives a short tree and the stage can be clocked ahead of the mean arrival
  // with setup left on the gates' enable (record R16).
  localparam GROUPS      = 16;
  localparam GROUP_WIDTH = 576 / GROUPS;

  reg                 stage_one_valid;
  reg  [575:0]        stage_one_data;
  reg                 stage_two_valid;
  reg  [575:0]        stage_two_data;
  wire [GROUPS - 1:0] stage_one_clock;
  wire                stage_two_clock;

  // Neither stage has a reset, so beats keep their two-cycle latency through
  // both resets of the block.

  // stage one
  always @(posedge clk) begin
    stage_one_valid <= in_valid;
  end

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : gen_stage_one
      clock_gate u_gate_one (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_one_clock[group])
      );

      always @(posedge stage_one_clock[group]) begin
        stage_one_data[group * GROUP_WIDTH +: GROUP_WIDTH] <= in_data[group * GROUP_WIDTH +: GROUP_WIDTH];
      end
    end
  endgenerate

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
