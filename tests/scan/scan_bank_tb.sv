// ----------------------------------------------------------------------------
// scan_bank_tb.sv : scan shift test bench of the partition
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_bank_tb;

  localparam real PERIOD_NS = 10.0;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // The functional inputs and the reset stay unknown, so that no chain can
  // depend on them.
  fqr_bank dut (
    .clk           (clk),
    .rst_n         (1'bx),
    .ready         (),
    .req_valid     (1'bx),
    .req_op        ('x),
    .req_tag       ('x),
    .req_set       ('x),
    .req_key       ('x),
    .req_psn       ('x),
    .req_ctx       ('x),
    .req_epoch     ('x),
    .req_inject    ('x),
    .rsp_valid     (),
    .rsp_op        (),
    .rsp_tag       (),
    .rsp_hit       (),
    .rsp_way       (),
    .rsp_ctx       (),
    .rsp_epoch     (),
    .rsp_psn_state (),
    .rsp_ecc       (),
    .rsp_count     (),
    .bist_start    (1'bx),
    .bist_inject   ('x),
    .bist_done     (),
    .bist_fail     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(.CHAINS(4)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
