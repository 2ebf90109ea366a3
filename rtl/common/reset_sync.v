// ----------------------------------------------------------------------------
// reset_sync.v : reset synchronizer with retimed assertion
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter COPY = 0
) (
  input  clk,
  input  reset_n,
  output reset,
  output reset_copy
);

  reg [1:0] synchronizer;
  reg [1:0] retime;

  // synchronizer proper
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      synchronizer <= 2'b00;
    end else begin
      synchronizer <= {synchronizer[0], 1'b1};
    end
  end

  // The clear of the synchronizer reaches the first retiming flop at any time, so
  // that flop can go metastable on assertion. The second gives it a cycle to settle.
  always @(posedge clk) begin
    retime <= {retime[0], ~synchronizer[1]};
  end

  assign reset = retime[1];

  // With COPY set, a register of its own repeats the second retiming flop, for
  // loads that must see the reset at the same edge without its buffer tree.
  generate
    if (COPY) begin : gen_copy
      reg copy;

      always @(posedge clk) begin
        copy <= retime[0];
      end

      assign reset_copy = copy;
    end else begin : gen_no_copy
      assign reset_copy = 1'b0;
    end
  endgenerate

endmodule
