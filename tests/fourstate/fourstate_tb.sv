// ----------------------------------------------------------------------------
// fourstate_tb.sv : control outputs known after reset from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam int PORTS         = 4;
  localparam int RESET_EDGES   = 16;
  localparam int CONTROL_DELAY = 8;
  localparam int CORE_DELAY    = 3;
  localparam int READY_LIMIT   = 300;
  localparam int WAIT_LIMIT    = 200;
  localparam int SHOWN_ERRORS  = 10;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic          ctl_rst_n;

  logic          hdr_valid   [PORTS];
  wire           hdr_ready   [PORTS];
  logic [19:0]   hdr_flow    [PORTS];
  logic [13:0]   hdr_entropy [PORTS];
  logic [7:0]    hdr_path    [PORTS];
  logic [23:0]   hdr_psn     [PORTS];

  wire           res_valid     [PORTS];
  wire           res_hit       [PORTS];
  wire           res_stale     [PORTS];
  wire  [1:0]    res_psn_state [PORTS];
  wire           res_ecc_error [PORTS];
  wire  [11:0]   res_ctx       [PORTS];

  logic          cfg_awvalid;
  wire           cfg_awready;
  logic [7:0]    cfg_awaddr;
  logic          cfg_wvalid;
  wire           cfg_wready;
  logic [31:0]   cfg_wdata;
  logic [3:0]    cfg_wstrb;
  wire           cfg_bvalid;
  logic          cfg_bready;
  wire  [1:0]    cfg_bresp;
  logic          cfg_arvalid;
  wire           cfg_arready;
  logic [7:0]    cfg_araddr;
  wire           cfg_rvalid;
  logic          cfg_rready;
  wire  [31:0]   cfg_rdata;
  wire  [1:0]    cfg_rresp;
  wire           ctl_phase;

  logic          txp_in_valid;
  logic [575:0]  txp_in_data;
  wire           txp_out_valid;
  wire  [575:0]  txp_out_data;

  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  fqr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .hdr0_valid     (hdr_valid[0]),
    .hdr0_ready     (hdr_ready[0]),
    .hdr0_flow      (hdr_flow[0]),
    .hdr0_entropy   (hdr_entropy[0]),
    .hdr0_path      (hdr_path[0]),
    .hdr0_psn       (hdr_psn[0]),
    .hdr1_valid     (hdr_valid[1]),
    .hdr1_ready     (hdr_ready[1]),
    .hdr1_flow      (hdr_flow[1]),
    .hdr1_entropy   (hdr_entropy[1]),
    .hdr1_path      (hdr_path[1]),
    .hdr1_psn       (hdr_psn[1]),
    .hdr2_valid     (hdr_valid[2]),
    .hdr2_ready     (hdr_ready[2]),
    .hdr2_flow      (hdr_flow[2]),
    .hdr2_entropy   (hdr_entropy[2]),
    .hdr2_path      (hdr_path[2]),
    .hdr2_psn       (hdr_psn[2]),
    .hdr3_valid     (hdr_valid[3]),
    .hdr3_ready     (hdr_ready[3]),
    .hdr3_flow      (hdr_flow[3]),
    .hdr3_entropy   (hdr_entropy[3]),
    .hdr3_path      (hdr_path[3]),
    .hdr3_psn       (hdr_psn[3]),
    .res0_valid     (res_valid[0]),
    .res0_hit       (res_hit[0]),
    .res0_stale     (res_stale[0]),
    .res0_psn_state (res_psn_state[0]),
    .res0_ecc_error (res_ecc_error[0]),
    .res0_ctx       (res_ctx[0]),
    .res1_valid     (res_valid[1]),
    .res1_hit       (res_hit[1]),
    .res1_stale     (res_stale[1]),
    .res1_psn_state (res_psn_state[1]),
    .res1_ecc_error (res_ecc_error[1]),
    .res1_ctx       (res_ctx[1]),
    .res2_valid     (res_valid[2]),
    .res2_hit       (res_hit[2]),
    .res2_stale     (res_stale[2]),
    .res2_psn_state (res_psn_state[2]),
    .res2_ecc_error (res_ecc_error[2]),
    .res2_ctx       (res_ctx[2]),
    .res3_valid     (res_valid[3]),
    .res3_hit       (res_hit[3]),
    .res3_stale     (res_stale[3]),
    .res3_psn_state (res_psn_state[3]),
    .res3_ecc_error (res_ecc_error[3]),
    .res3_ctx       (res_ctx[3]),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .ctl_phase      (ctl_phase),
    .txp_in_valid   (txp_in_valid),
    .txp_in_data    (txp_in_data),
    .txp_out_valid  (txp_out_valid),
    .txp_out_data   (txp_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and edge count
  // --------------------------------------------------------------------------

  int edges;

  initial begin
    clk   = 1'b0;
    edges = 0;
    forever begin
      #0.455;
      clk = 1'b1;
      edges++;
      #0.454;
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks, at every falling edge
  // --------------------------------------------------------------------------

  int core_from;
  int control_from;
  int txp_from;
  int errors;
  int samples;

  function automatic void unknown(string name, logic [575:0] value);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("edge %0d: %s is unknown (%0h)", edges, name, value);
  endfunction

  always @(negedge clk) begin
    samples++;

    // core outputs, low from the third edge of the core reset
    if (edges >= core_from) begin
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(hdr_ready[p]))     unknown($sformatf("hdr%0d_ready", p), hdr_ready[p]);
        if ($isunknown(res_valid[p]))     unknown($sformatf("res%0d_valid", p), res_valid[p]);
        if ($isunknown(res_hit[p]))       unknown($sformatf("res%0d_hit", p), res_hit[p]);
        if ($isunknown(res_stale[p]))     unknown($sformatf("res%0d_stale", p), res_stale[p]);
        if ($isunknown(res_psn_state[p])) unknown($sformatf("res%0d_psn_state", p), res_psn_state[p]);
        if ($isunknown(res_ecc_error[p])) unknown($sformatf("res%0d_ecc_error", p), res_ecc_error[p]);
        if ($isunknown(res_ctx[p]))       unknown($sformatf("res%0d_ctx", p), res_ctx[p]);
      end
    end

    // control outputs, defined from edge k + 8 after power-up
    if (edges >= control_from) begin
      if ($isunknown(cfg_awready))                unknown("cfg_awready", cfg_awready);
      if ($isunknown(cfg_wready))                 unknown("cfg_wready", cfg_wready);
      if ($isunknown(cfg_bvalid))                 unknown("cfg_bvalid", cfg_bvalid);
      if ($isunknown(cfg_arready))                unknown("cfg_arready", cfg_arready);
      if ($isunknown(cfg_rvalid))                 unknown("cfg_rvalid", cfg_rvalid);
      if ($isunknown(ctl_phase))                  unknown("ctl_phase", ctl_phase);
      if (cfg_bvalid && $isunknown(cfg_bresp))    unknown("cfg_bresp", cfg_bresp);
      if (cfg_rvalid && $isunknown(cfg_rresp))    unknown("cfg_rresp", cfg_rresp);
      if (cfg_rvalid && $isunknown(cfg_rdata))    unknown("cfg_rdata", cfg_rdata);
    end

    // pass-through bus, two cycles after its valid was first driven
    if (edges >= txp_from) begin
      if ($isunknown(txp_out_valid))                  unknown("txp_out_valid", txp_out_valid);
      if (txp_out_valid && $isunknown(txp_out_data))  unknown("txp_out_data", txp_out_data);
    end
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  // Each ready pulses for one control cycle and falls at the edge that takes the
  // transfer, so the valid is held until its ready has been seen to rise and fall.
  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    int waited;
    bit seen;
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    seen        = 0;
    for (waited = 0; waited < WAIT_LIMIT && !(seen && !cfg_awready); waited++) begin
      seen |= cfg_awready === 1'b1 && cfg_wready === 1'b1;
      @(negedge clk);
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    if (waited == WAIT_LIMIT)
      fail($sformatf("write to %02h was not taken", address));
    for (waited = 0; waited < WAIT_LIMIT && cfg_bvalid !== 1'b1; waited++)
      @(negedge clk);
    if (waited == WAIT_LIMIT)
      fail($sformatf("no response to the write to %02h", address));
    @(negedge clk);
  endtask

  task automatic axi_read(logic [7:0] address);
    int waited;
    bit seen;
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    seen        = 0;
    for (waited = 0; waited < WAIT_LIMIT && !(seen && !cfg_arready); waited++) begin
      seen |= cfg_arready === 1'b1;
      @(negedge clk);
    end
    cfg_arvalid = 1'b0;
    if (waited == WAIT_LIMIT)
      fail($sformatf("read of %02h was not taken", address));
    for (waited = 0; waited < WAIT_LIMIT && cfg_rvalid !== 1'b1; waited++)
      @(negedge clk);
    if (waited == WAIT_LIMIT)
      fail($sformatf("no data for the read of %02h", address));
    @(negedge clk);
  endtask

  task automatic send_header(int port, logic [19:0] flow);
    int  waited;
    bit  accepted;
    hdr_flow[port]    = flow;
    hdr_entropy[port] = 14'(flow * 3);
    hdr_path[port]    = 8'(port);
    hdr_psn[port]     = 24'(flow);
    hdr_valid[port]   = 1'b1;
    accepted          = 0;
    for (waited = 0; waited < WAIT_LIMIT && !accepted; waited++) begin
      accepted = hdr_ready[port] === 1'b1;
      @(negedge clk);
    end
    hdr_valid[port] = 1'b0;
    if (!accepted)
      fail($sformatf("port %0d took no header", port));
  endtask

  function automatic void fail(string text);
    errors++;
    $display("edge %0d: %s", edges, text);
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int results [PORTS];
    int waited;
    bit ready;

    // The first edge samples both resets low, and the edge after their release
    // high. The pass-through valid is low from the start.
    core_from    = 1 + CORE_DELAY;
    control_from = RESET_EDGES + 1 + CONTROL_DELAY;
    txp_from     = 2;
    errors       = 0;
    samples      = 0;

    // idle inputs, both resets low from power-up
    rst_n        = 1'b0;
    ctl_rst_n    = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      hdr_valid[p]   = 1'b0;
      hdr_flow[p]    = '0;
      hdr_entropy[p] = '0;
      hdr_path[p]    = '0;
      hdr_psn[p]     = '0;
    end
    cfg_awvalid  = 1'b0;
    cfg_awaddr   = '0;
    cfg_wvalid   = 1'b0;
    cfg_wdata    = '0;
    cfg_wstrb    = 4'hf;
    cfg_bready   = 1'b1;
    cfg_arvalid  = 1'b0;
    cfg_araddr   = '0;
    cfg_rready   = 1'b1;
    txp_in_valid = 1'b0;
    txp_in_data  = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    repeat (RESET_EDGES) @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;

    // initialization
    ready = 0;
    for (waited = 0; waited <= READY_LIMIT && !ready; waited++) begin
      @(negedge clk);
      ready = 1;
      for (int p = 0; p < PORTS; p++)
        ready &= hdr_ready[p] === 1'b1;
    end
    if (!ready)
      fail($sformatf("hdrN_ready not all high %0d edges after release", READY_LIMIT));

    // control port
    axi_read(8'h00);
    axi_write(8'hfc, 32'h0000_0001);

    // one lookup a port, all misses in cleared tables
    for (int p = 0; p < PORTS; p++)
      send_header(p, 20'(16'h1234 * (p + 1)));
    for (int p = 0; p < PORTS; p++)
      results[p] = 0;
    for (waited = 0; waited < WAIT_LIMIT; waited++) begin
      @(negedge clk);
      for (int p = 0; p < PORTS; p++)
        results[p] += res_valid[p] === 1'b1;
    end
    for (int p = 0; p < PORTS; p++)
      if (results[p] != 1)
        fail($sformatf("port %0d gave %0d results for one header", p, results[p]));

    // pass-through beat
    txp_in_data  = {18{32'hdeadbeef}};
    txp_in_valid = 1'b1;
    @(negedge clk);
    txp_in_valid = 1'b0;
    repeat (4) @(negedge clk);

    if (errors == 0) begin
      $display("FOUR-STATE PASS: %0d edges, %0d samples, no control output unknown", edges, samples);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown outputs or missing responses in %0d edges", errors, edges);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
