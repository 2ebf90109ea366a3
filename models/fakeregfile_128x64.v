// ----------------------------------------------------------------------------
// fakeregfile_128x64.v : simulation model of the 128x64 masked register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] memory [0:127];

  integer word;

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end
  end

  // Read port
  // A read of the word written at the same edge returns unknown data, and the
  // design must not rely on it. The check takes the write inputs seen at the
  // read edge, which is exact when both ports run on one clock.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && (waddr_in === raddr_in || ^waddr_in === 1'bx)) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
