// ----------------------------------------------------------------------------
// fakeram_256x64.v : simulation model of the 256x64 single-port macro
// ----------------------------------------------------------------------------

// A testbench flips stored bits through this package rather than by instance
// name, since the macro's name differs between the RTL and the netlists.
package fakeram_errors;

  bit        armed   = 1'b0;
  bit [7:0]  address = 8'd0;
  bit [63:0] select  = 64'd0;
  bit [63:0] match   = 64'd0;
  bit [63:0] flip    = 64'd0;
  int        applied = 0;

endpackage

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [63:0] wd_in,
  input      [7:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);

  reg [63:0] memory [0:255];

  integer word;

  // An unknown enable, write or address spoils what it could touch, so that
  // a four-state simulation shows it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      rd_out <= {64{1'bx}};
      if (^addr_in === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {64{1'bx}};
        end
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {64{1'bx}};
        end
      end
    end
  end

  // Stored-bit errors
  // The word is found by the bits that select names, at the falling edge
  // between two accesses of the macro.
  always @(negedge clk) begin
    if (fakeram_errors::armed &&
        (memory[fakeram_errors::address] & fakeram_errors::select) === fakeram_errors::match) begin
      memory[fakeram_errors::address] = memory[fakeram_errors::address] ^ fakeram_errors::flip;
      fakeram_errors::applied         = fakeram_errors::applied + 1;
    end
  end

endmodule
