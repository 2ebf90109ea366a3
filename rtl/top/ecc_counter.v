// ----------------------------------------------------------------------------
// ecc_counter.v : saturating count of bank responses with an error
// ----------------------------------------------------------------------------

module ecc_counter (
  input         clk,
  input         reset,
  input         clear,
  input  [3:0]  events,
  output [15:0] count
);

  reg  [2:0]  increment;
  reg  [15:0] total;
  reg         clear_seen;

  wire        clear_now;

  wire [3:0]  low_sum;
  wire        carry;
  wire        high_full;

  // event count, added an edge later
  always @(posedge clk) begin
    if (reset) begin
      increment <= 3'd0;
    end else begin
      increment <= {2'b00, events[0]} + {2'b00, events[1]} + {2'b00, events[2]} + {2'b00, events[3]};
    end
  end

  // The clear is a ctl_clk level, so it is seen at two clk edges, and only the
  // first one clears. The events added at that edge stay in the count.
  always @(posedge clk) begin
    if (reset) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear;
    end
  end

  assign clear_now = clear & ~clear_seen;

  // low bits, then one carry into the rest
  assign low_sum   = {1'b0, total[2:0]} + {1'b0, increment};
  assign carry     = low_sum[3];
  assign high_full = &total[15:3];

  always @(posedge clk) begin
    if (reset) begin
      total <= 16'd0;
    end else if (clear_now) begin
      total <= {13'd0, increment};
    end else if (carry & high_full) begin
      total <= 16'hffff;
    end else begin
      total[2:0] <= low_sum[2:0];
      if (carry) begin
        total[15:3] <= total[15:3] + 13'd1;
      end
    end
  end

  assign count = total;

endmodule
