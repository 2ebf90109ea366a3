// ----------------------------------------------------------------------------
// scan_top_tb.sv : scan shift test bench of the top level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_top_tb;

  localparam real PERIOD_NS = 10.0;

  logic        clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // The functional inputs and both resets stay unknown, so that no chain can
  // depend on them.
  fqr_top dut (
    .clk              (clk),
    .rst_n            (1'bx),
    .ctl_rst_n        (1'bx),
    .hdr0_valid       (1'bx),
    .hdr0_ready       (),
    .hdr0_flow        ('x),
    .hdr0_entropy     ('x),
    .hdr0_path        ('x),
    .hdr0_psn         ('x),
    .hdr1_valid       (1'bx),
    .hdr1_ready       (),
    .hdr1_flow        ('x),
    .hdr1_entropy     ('x),
    .hdr1_path        ('x),
    .hdr1_psn         ('x),
    .hdr2_valid       (1'bx),
    .hdr2_ready       (),
    .hdr2_flow        ('x),
    .hdr2_entropy     ('x),
    .hdr2_path        ('x),
    .hdr2_psn         ('x),
    .hdr3_valid       (1'bx),
    .hdr3_ready       (),
    .hdr3_flow        ('x),
    .hdr3_entropy     ('x),
    .hdr3_path        ('x),
    .hdr3_psn         ('x),
    .res0_valid       (),
    .res0_hit         (),
    .res0_stale       (),
    .res0_psn_state   (),
    .res0_ecc_error   (),
    .res0_ctx         (),
    .res1_valid       (),
    .res1_hit         (),
    .res1_stale       (),
    .res1_psn_state   (),
    .res1_ecc_error   (),
    .res1_ctx         (),
    .res2_valid       (),
    .res2_hit         (),
    .res2_stale       (),
    .res2_psn_state   (),
    .res2_ecc_error   (),
    .res2_ctx         (),
    .res3_valid       (),
    .res3_hit         (),
    .res3_stale       (),
    .res3_psn_state   (),
    .res3_ecc_error   (),
    .res3_ctx         (),
    .cfg_awvalid      (1'bx),
    .cfg_awready      (),
    .cfg_awaddr       ('x),
    .cfg_wvalid       (1'bx),
    .cfg_wready       (),
    .cfg_wdata        ('x),
    .cfg_wstrb        ('x),
    .cfg_bvalid       (),
    .cfg_bready       (1'bx),
    .cfg_bresp        (),
    .cfg_arvalid      (1'bx),
    .cfg_arready      (),
    .cfg_araddr       ('x),
    .cfg_rvalid       (),
    .cfg_rready       (1'bx),
    .cfg_rdata        (),
    .cfg_rresp        (),
    .ctl_phase        (),
    .txp_in_valid     (1'bx),
    .txp_in_data      ('x),
    .txp_out_valid    (),
    .txp_out_data     (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shift #(.CHAINS(16)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
