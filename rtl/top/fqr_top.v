// ----------------------------------------------------------------------------
// fqr_top.v : flow-to-queue-pair resolver top level
// ----------------------------------------------------------------------------

module fqr_top #(
  parameter WAYS = 6
) (
  input          clk,
  input          rst_n,
  input          ctl_rst_n,

  input          hdr0_valid,
  output         hdr0_ready,
  input  [19:0]  hdr0_flow,
  input  [13:0]  hdr0_entropy,
  input  [7:0]   hdr0_path,
  input  [23:0]  hdr0_psn,
  input          hdr1_valid,
  output         hdr1_ready,
  input  [19:0]  hdr1_flow,
  input  [13:0]  hdr1_entropy,
  input  [7:0]   hdr1_path,
  input  [23:0]  hdr1_psn,
  input          hdr2_valid,
  output         hdr2_ready,
  input  [19:0]  hdr2_flow,
  input  [13:0]  hdr2_entropy,
  input  [7:0]   hdr2_path,
  input  [23:0]  hdr2_psn,
  input          hdr3_valid,
  output         hdr3_ready,
  input  [19:0]  hdr3_flow,
  input  [13:0]  hdr3_entropy,
  input  [7:0]   hdr3_path,
  input  [23:0]  hdr3_psn,

  output         res0_valid,
  output         res0_hit,
  output         res0_stale,
  output [1:0]   res0_psn_state,
  output         res0_ecc_error,
  output [11:0]  res0_ctx,
  output         res1_valid,
  output         res1_hit,
  output         res1_stale,
  output [1:0]   res1_psn_state,
  output         res1_ecc_error,
  output [11:0]  res1_ctx,
  output         res2_valid,
  output         res2_hit,
  output         res2_stale,
  output [1:0]   res2_psn_state,
  output         res2_ecc_error,
  output [11:0]  res2_ctx,
  output         res3_valid,
  output         res3_hit,
  output         res3_stale,
  output [1:0]   res3_psn_state,
  output         res3_ecc_error,
  output [11:0]  res3_ctx,

  input          cfg_awvalid,
  output         cfg_awready,
  input  [7:0]   cfg_awaddr,
  input          cfg_wvalid,
  output         cfg_wready,
  input  [31:0]  cfg_wdata,
  input  [3:0]   cfg_wstrb,
  output         cfg_bvalid,
  input          cfg_bready,
  output [1:0]   cfg_bresp,
  input          cfg_arvalid,
  output         cfg_arready,
  input  [7:0]   cfg_araddr,
  output         cfg_rvalid,
  input          cfg_rready,
  output [31:0]  cfg_rdata,
  output [1:0]   cfg_rresp,
  output         ctl_phase,

  input          txp_in_valid,
  input  [575:0] txp_in_data,
  output         txp_out_valid,
  output [575:0] txp_out_data,

  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and control clock
  // --------------------------------------------------------------------------

  wire           reset;
  wire           port_reset;
  wire           control_reset;
  wire           divided_clock;
  wire           domain_reset;
  wire           ready_reset;
  wire           domain_reset_copy;
  wire           quiet_edge;
  wire           ctl_clk;
  reg            bank_reset_n;

  // The copy of the core reset holds every hdrN_ready low from the edge at which
  // the ingress logic takes the reset.
  reset_sync #(
    .COPY (1)
  ) u_reset_sync_core (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset      (reset),
    .reset_copy (port_reset)
  );

  reset_sync u_reset_sync_control (
    .clk        (clk),
    .reset_n    (ctl_rst_n),
    .reset      (control_reset),
    .reset_copy ()
  );

  clock_divider u_clock_divider (
    .clk                (clk),
    .reset              (control_reset),
    .divided_clock      (divided_clock),
    .domain_reset       (domain_reset),
    .ready_reset        (ready_reset),
    .domain_reset_copy  (domain_reset_copy),
    .quiet_edge         (quiet_edge)
  );

  clock_mux u_clock_mux (
    .clock0    (divided_clock),
    .clock1    (clk),
    .select    (test_mode),
    .clock_out (ctl_clk)
  );

  // bank reset
  always @(posedge clk) begin
    bank_reset_n <= ~reset;
  end

  // --------------------------------------------------------------------------
  // Control port
  // --------------------------------------------------------------------------

  wire           cmd_start;
  wire [1:0]     cmd_op;
  wire [1:0]     cmd_inject;
  wire [41:0]    cmd_key;
  wire [11:0]    cmd_ctx;
  wire [3:0]     cmd_epoch;
  wire [23:0]    cmd_psn;
  wire           mig_start;
  wire [11:0]    mig_ctx;
  wire [3:0]     mig_epoch;
  wire           bist_start;
  wire           bist_inject;
  wire [5:0]     bist_target;
  wire           cmd_done;
  wire           cmd_error;
  wire           cmd_found;
  wire           cmd_full;
  wire [2:0]     cmd_way;
  wire [1:0]     cmd_ecc;
  wire           mig_done;
  wire           mig_error;
  wire           core_ready;
  wire           bist_busy;
  wire           bist_done;
  wire [51:0]    bist_fail;
  wire           migration_pending;
  wire           scrub_busy;
  wire [2:0]     scrub_jobs;
  wire [15:0]    ecc_corrected;
  wire [15:0]    ecc_uncorrectable;
  wire           ecc_clear_corrected;
  wire           ecc_clear_uncorrectable;
  wire           port_enable_write;
  wire [3:0]     port_enable_value;
  wire [3:0]     port_enable;

  control #(
    .WAYS (WAYS)
  ) u_control (
    .ctl_clk                 (ctl_clk),
    .ctl_reset               (domain_reset),
    .ctl_ready_reset         (ready_reset),
    .ctl_reset_copy          (domain_reset_copy),
    .cfg_awvalid             (cfg_awvalid),
    .cfg_awready             (cfg_awready),
    .cfg_awaddr              (cfg_awaddr),
    .cfg_wvalid              (cfg_wvalid),
    .cfg_wready              (cfg_wready),
    .cfg_wdata               (cfg_wdata),
    .cfg_wstrb               (cfg_wstrb),
    .cfg_bvalid              (cfg_bvalid),
    .cfg_bready              (cfg_bready),
    .cfg_bresp               (cfg_bresp),
    .cfg_arvalid             (cfg_arvalid),
    .cfg_arready             (cfg_arready),
    .cfg_araddr              (cfg_araddr),
    .cfg_rvalid              (cfg_rvalid),
    .cfg_rready              (cfg_rready),
    .cfg_rdata               (cfg_rdata),
    .cfg_rresp               (cfg_rresp),
    .ctl_phase               (ctl_phase),
    .cmd_start               (cmd_start),
    .cmd_op                  (cmd_op),
    .cmd_inject              (cmd_inject),
    .cmd_key                 (cmd_key),
    .cmd_ctx                 (cmd_ctx),
    .cmd_epoch               (cmd_epoch),
    .cmd_psn                 (cmd_psn),
    .mig_start               (mig_start),
    .mig_ctx                 (mig_ctx),
    .mig_epoch               (mig_epoch),
    .bist_start              (bist_start),
    .bist_inject             (bist_inject),
    .bist_target             (bist_target),
    .ecc_clear_corrected     (ecc_clear_corrected),
    .ecc_clear_uncorrectable (ecc_clear_uncorrectable),
    .port_enable_write       (port_enable_write),
    .port_enable_value       (port_enable_value),
    .cmd_done                (cmd_done),
    .cmd_error               (cmd_error),
    .cmd_found               (cmd_found),
    .cmd_full                (cmd_full),
    .cmd_way                 (cmd_way),
    .cmd_ecc                 (cmd_ecc),
    .mig_done                (mig_done),
    .mig_error               (mig_error),
    .core_ready              (core_ready),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail),
    .migration_pending       (migration_pending),
    .scrub_busy              (scrub_busy),
    .scrub_jobs              (scrub_jobs),
    .ecc_corrected           (ecc_corrected),
    .ecc_uncorrectable       (ecc_uncorrectable),
    .port_enable             (port_enable)
  );

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------

  passthrough u_passthrough (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (txp_in_valid),
    .in_data   (txp_in_data),
    .out_valid (txp_out_valid),
    .out_data  (txp_out_data)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  wire           ingress_enable;
  wire [3:0]     ingress_empty;
  wire [3:0]     port_valid;
  wire [7:0]     port_bank;
  wire [31:0]    port_set;
  wire [167:0]   port_key;
  wire [95:0]    port_psn;
  wire [3:0]     port_grant;

  wire [3:0]     port_ingress_enable;

  assign ingress_enable      = core_ready & ~bist_busy;
  assign port_ingress_enable = {4{ingress_enable}} & port_enable;

  ingress u_ingress0 (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .enable        (port_ingress_enable[0]),
    .hdr_valid     (hdr0_valid),
    .hdr_ready     (hdr0_ready),
    .hdr_flow      (hdr0_flow),
    .hdr_entropy   (hdr0_entropy),
    .hdr_path      (hdr0_path),
    .hdr_psn       (hdr0_psn),
    .request_valid (port_valid[0]),
    .request_bank  (port_bank[1:0]),
    .request_set   (port_set[7:0]),
    .request_key   (port_key[41:0]),
    .request_psn   (port_psn[23:0]),
    .grant         (port_grant[0]),
    .empty         (ingress_empty[0])
  );

  ingress u_ingress1 (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .enable        (port_ingress_enable[1]),
    .hdr_valid     (hdr1_valid),
    .hdr_ready     (hdr1_ready),
    .hdr_flow      (hdr1_flow),
    .hdr_entropy   (hdr1_entropy),
    .hdr_path      (hdr1_path),
    .hdr_psn       (hdr1_psn),
    .request_valid (port_valid[1]),
    .request_bank  (port_bank[3:2]),
    .request_set   (port_set[15:8]),
    .request_key   (port_key[83:42]),
    .request_psn   (port_psn[47:24]),
    .grant         (port_grant[1]),
    .empty         (ingress_empty[1])
  );

  ingress u_ingress2 (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .enable        (port_ingress_enable[2]),
    .hdr_valid     (hdr2_valid),
    .hdr_ready     (hdr2_ready),
    .hdr_flow      (hdr2_flow),
    .hdr_entropy   (hdr2_entropy),
    .hdr_path      (hdr2_path),
    .hdr_psn       (hdr2_psn),
    .request_valid (port_valid[2]),
    .request_bank  (port_bank[5:4]),
    .request_set   (port_set[23:16]),
    .request_key   (port_key[125:84]),
    .request_psn   (port_psn[71:48]),
    .grant         (port_grant[2]),
    .empty         (ingress_empty[2])
  );

  ingress u_ingress3 (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .enable        (port_ingress_enable[3]),
    .hdr_valid     (hdr3_valid),
    .hdr_ready     (hdr3_ready),
    .hdr_flow      (hdr3_flow),
    .hdr_entropy   (hdr3_entropy),
    .hdr_path      (hdr3_path),
    .hdr_psn       (hdr3_psn),
    .request_valid (port_valid[3]),
    .request_bank  (port_bank[7:6]),
    .request_set   (port_set[31:24]),
    .request_key   (port_key[167:126]),
    .request_psn   (port_psn[95:72]),
    .grant         (port_grant[3]),
    .empty         (ingress_empty[3])
  );

  // --------------------------------------------------------------------------
  // Maintenance
  // --------------------------------------------------------------------------

  wire           command_valid;
  wire [1:0]     command_bank;
  wire [7:0]     command_set;
  wire [1:0]     command_op;
  wire [41:0]    command_key;
  wire [23:0]    command_psn;
  wire [11:0]    command_ctx;
  wire [3:0]     command_epoch;
  wire [1:0]     command_inject;
  wire           command_grant;
  wire           command_busy;
  wire           command_response_valid;
  wire           command_response_hit;
  wire [2:0]     command_response_way;
  wire [2:0]     command_response_count;
  wire [1:0]     command_response_ecc;

  wire           pending_valid;
  wire [11:0]    pending_ctx;
  wire [3:0]     pending_epoch;
  wire           pending_next_valid;
  wire [11:0]    pending_next_ctx;
  wire           pending_accepted;
  wire           pending_release;
  wire           hold_ports;
  wire           update_read;
  wire           update_write;

  wire [3:0]     scrub_valid;
  wire [31:0]    scrub_set;
  wire [11:0]    scrub_ctx;
  wire [3:0]     scrub_epoch;
  wire [3:0]     scrub_grant;
  wire [3:0]     scrub_done;

  command u_command (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cmd_start      (cmd_start),
    .cmd_op         (cmd_op),
    .cmd_inject     (cmd_inject),
    .cmd_key        (cmd_key),
    .cmd_ctx        (cmd_ctx),
    .cmd_epoch      (cmd_epoch),
    .cmd_psn        (cmd_psn),
    .cmd_done       (cmd_done),
    .cmd_error      (cmd_error),
    .cmd_found      (cmd_found),
    .cmd_full       (cmd_full),
    .cmd_way        (cmd_way),
    .cmd_ecc        (cmd_ecc),
    .core_ready     (core_ready),
    .bist_busy      (bist_busy),
    .request_valid  (command_valid),
    .request_bank   (command_bank),
    .request_set    (command_set),
    .request_op     (command_op),
    .request_key    (command_key),
    .request_psn    (command_psn),
    .request_ctx    (command_ctx),
    .request_epoch  (command_epoch),
    .request_inject (command_inject),
    .grant          (command_grant),
    .response_valid (command_response_valid),
    .response_hit   (command_response_hit),
    .response_way   (command_response_way),
    .response_count (command_response_count),
    .response_ecc   (command_response_ecc),
    .busy           (command_busy)
  );

  migration u_migration (
    .clk                (clk),
    .reset              (reset),
    .mig_start          (mig_start),
    .mig_ctx            (mig_ctx),
    .mig_epoch          (mig_epoch),
    .mig_done           (mig_done),
    .mig_error          (mig_error),
    .core_ready         (core_ready),
    .bist_busy          (bist_busy),
    .scrub_jobs         (scrub_jobs),
    .pending_valid      (pending_valid),
    .pending_ctx        (pending_ctx),
    .pending_epoch      (pending_epoch),
    .pending_next_valid (pending_next_valid),
    .pending_next_ctx   (pending_next_ctx),
    .pending_accepted   (pending_accepted),
    .pending_release    (pending_release),
    .hold_ports         (hold_ports),
    .update_read        (update_read),
    .update_write       (update_write)
  );

  scrub u_scrub (
    .clk           (clk),
    .reset         (reset),
    .job_add       (pending_accepted),
    .job_ctx       (pending_ctx),
    .job_epoch     (pending_epoch),
    .job_release   (pending_release),
    .request_valid (scrub_valid),
    .request_set   (scrub_set),
    .request_ctx   (scrub_ctx),
    .request_epoch (scrub_epoch),
    .grant         (scrub_grant),
    .response      (scrub_done),
    .busy          (scrub_busy),
    .jobs          (scrub_jobs)
  );

  assign migration_pending = pending_valid;

  // --------------------------------------------------------------------------
  // Request crossbar
  // --------------------------------------------------------------------------

  wire [3:0]     req_valid;
  wire [7:0]     req_op;
  wire [7:0]     req_tag;
  wire [31:0]    req_set;
  wire [167:0]   req_key;
  wire [95:0]    req_psn;
  wire [47:0]    req_ctx;
  wire [15:0]    req_epoch;
  wire [7:0]     req_inject;

  request_xbar u_request_xbar (
    .clk            (clk),
    .reset          (reset),
    .port_valid     (port_valid),
    .port_bank      (port_bank),
    .port_set       (port_set),
    .port_key       (port_key),
    .port_psn       (port_psn),
    .port_hold      (hold_ports),
    .port_grant     (port_grant),
    .command_valid  (command_valid),
    .command_bank   (command_bank),
    .command_set    (command_set),
    .command_op     (command_op),
    .command_key    (command_key),
    .command_psn    (command_psn),
    .command_ctx    (command_ctx),
    .command_epoch  (command_epoch),
    .command_inject (command_inject),
    .command_grant  (command_grant),
    .scrub_valid    (scrub_valid),
    .scrub_set      (scrub_set),
    .scrub_ctx      (scrub_ctx),
    .scrub_epoch    (scrub_epoch),
    .scrub_grant    (scrub_grant),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_tag        (req_tag),
    .req_set        (req_set),
    .req_key        (req_key),
    .req_psn        (req_psn),
    .req_ctx        (req_ctx),
    .req_epoch      (req_epoch),
    .req_inject     (req_inject)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  wire [3:0]          bank_ready;
  wire [3:0]          rsp_valid;
  wire [7:0]          rsp_op;
  wire [7:0]          rsp_tag;
  wire [3:0]          rsp_hit;
  wire [11:0]         rsp_way;
  wire [47:0]         rsp_ctx;
  wire [15:0]         rsp_epoch;
  wire [7:0]          rsp_psn_state;
  wire [7:0]          rsp_ecc;
  wire [11:0]         rsp_count;
  wire                bank_bist_start;
  wire [8*WAYS-1:0]   bank_bist_inject;
  wire [3:0]          bank_bist_done;
  wire [8*WAYS-1:0]   bank_bist_fail;

  // The banks take no parameter, since a hardened partition is placed as it
  // was built. Their default WAYS must equal this one.
  fqr_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_reset_n),
    .ready         (bank_ready[0]),
    .req_valid     (req_valid[0]),
    .req_op        (req_op[1:0]),
    .req_tag       (req_tag[1:0]),
    .req_set       (req_set[7:0]),
    .req_key       (req_key[41:0]),
    .req_psn       (req_psn[23:0]),
    .req_ctx       (req_ctx[11:0]),
    .req_epoch     (req_epoch[3:0]),
    .req_inject    (req_inject[1:0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_op        (rsp_op[1:0]),
    .rsp_tag       (rsp_tag[1:0]),
    .rsp_hit       (rsp_hit[0]),
    .rsp_way       (rsp_way[2:0]),
    .rsp_ctx       (rsp_ctx[11:0]),
    .rsp_epoch     (rsp_epoch[3:0]),
    .rsp_psn_state (rsp_psn_state[1:0]),
    .rsp_ecc       (rsp_ecc[1:0]),
    .rsp_count     (rsp_count[2:0]),
    .bist_start    (bank_bist_start),
    .bist_inject   (bank_bist_inject[2*WAYS-1:0]),
    .bist_done     (bank_bist_done[0]),
    .bist_fail     (bank_bist_fail[2*WAYS-1:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      ()
  );

  fqr_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_reset_n),
    .ready         (bank_ready[1]),
    .req_valid     (req_valid[1]),
    .req_op        (req_op[3:2]),
    .req_tag       (req_tag[3:2]),
    .req_set       (req_set[15:8]),
    .req_key       (req_key[83:42]),
    .req_psn       (req_psn[47:24]),
    .req_ctx       (req_ctx[23:12]),
    .req_epoch     (req_epoch[7:4]),
    .req_inject    (req_inject[3:2]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_op        (rsp_op[3:2]),
    .rsp_tag       (rsp_tag[3:2]),
    .rsp_hit       (rsp_hit[1]),
    .rsp_way       (rsp_way[5:3]),
    .rsp_ctx       (rsp_ctx[23:12]),
    .rsp_epoch     (rsp_epoch[7:4]),
    .rsp_psn_state (rsp_psn_state[3:2]),
    .rsp_ecc       (rsp_ecc[3:2]),
    .rsp_count     (rsp_count[5:3]),
    .bist_start    (bank_bist_start),
    .bist_inject   (bank_bist_inject[4*WAYS-1:2*WAYS]),
    .bist_done     (bank_bist_done[1]),
    .bist_fail     (bank_bist_fail[4*WAYS-1:2*WAYS]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      ()
  );

  fqr_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_reset_n),
    .ready         (bank_ready[2]),
    .req_valid     (req_valid[2]),
    .req_op        (req_op[5:4]),
    .req_tag       (req_tag[5:4]),
    .req_set       (req_set[23:16]),
    .req_key       (req_key[125:84]),
    .req_psn       (req_psn[71:48]),
    .req_ctx       (req_ctx[35:24]),
    .req_epoch     (req_epoch[11:8]),
    .req_inject    (req_inject[5:4]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_op        (rsp_op[5:4]),
    .rsp_tag       (rsp_tag[5:4]),
    .rsp_hit       (rsp_hit[2]),
    .rsp_way       (rsp_way[8:6]),
    .rsp_ctx       (rsp_ctx[35:24]),
    .rsp_epoch     (rsp_epoch[11:8]),
    .rsp_psn_state (rsp_psn_state[5:4]),
    .rsp_ecc       (rsp_ecc[5:4]),
    .rsp_count     (rsp_count[8:6]),
    .bist_start    (bank_bist_start),
    .bist_inject   (bank_bist_inject[6*WAYS-1:4*WAYS]),
    .bist_done     (bank_bist_done[2]),
    .bist_fail     (bank_bist_fail[6*WAYS-1:4*WAYS]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      ()
  );

  fqr_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_reset_n),
    .ready         (bank_ready[3]),
    .req_valid     (req_valid[3]),
    .req_op        (req_op[7:6]),
    .req_tag       (req_tag[7:6]),
    .req_set       (req_set[31:24]),
    .req_key       (req_key[167:126]),
    .req_psn       (req_psn[95:72]),
    .req_ctx       (req_ctx[47:36]),
    .req_epoch     (req_epoch[15:12]),
    .req_inject    (req_inject[7:6]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_op        (rsp_op[7:6]),
    .rsp_tag       (rsp_tag[7:6]),
    .rsp_hit       (rsp_hit[3]),
    .rsp_way       (rsp_way[11:9]),
    .rsp_ctx       (rsp_ctx[47:36]),
    .rsp_epoch     (rsp_epoch[15:12]),
    .rsp_psn_state (rsp_psn_state[7:6]),
    .rsp_ecc       (rsp_ecc[7:6]),
    .rsp_count     (rsp_count[11:9]),
    .bist_start    (bank_bist_start),
    .bist_inject   (bank_bist_inject[8*WAYS-1:6*WAYS]),
    .bist_done     (bank_bist_done[3]),
    .bist_fail     (bank_bist_fail[8*WAYS-1:6*WAYS]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      ()
  );

  // chains stitched after synthesis
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Response crossbar and error counters
  // --------------------------------------------------------------------------

  wire [3:0]     result_valid;
  wire [3:0]     result_hit;
  wire [47:0]    result_ctx;
  wire [15:0]    result_epoch;
  wire [7:0]     result_psn_state;
  wire [3:0]     result_ecc_error;
  wire [3:0]     corrected;
  wire [3:0]     uncorrectable;

  response_xbar u_response_xbar (
    .clk              (clk),
    .reset            (reset),
    .rsp_valid        (rsp_valid),
    .rsp_op           (rsp_op),
    .rsp_tag          (rsp_tag),
    .rsp_hit          (rsp_hit),
    .rsp_way          (rsp_way),
    .rsp_ctx          (rsp_ctx),
    .rsp_epoch        (rsp_epoch),
    .rsp_psn_state    (rsp_psn_state),
    .rsp_ecc          (rsp_ecc),
    .rsp_count        (rsp_count),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_ctx       (result_ctx),
    .result_epoch     (result_epoch),
    .result_psn_state (result_psn_state),
    .result_ecc_error (result_ecc_error),
    .command_valid    (command_response_valid),
    .command_hit      (command_response_hit),
    .command_way      (command_response_way),
    .command_count    (command_response_count),
    .command_ecc      (command_response_ecc),
    .scrub_done       (scrub_done),
    .corrected        (corrected),
    .uncorrectable    (uncorrectable)
  );

  ecc_counter u_ecc_corrected (
    .clk    (clk),
    .reset  (reset),
    .clear  (ecc_clear_corrected),
    .events (corrected),
    .count  (ecc_corrected)
  );

  ecc_counter u_ecc_uncorrectable (
    .clk    (clk),
    .reset  (reset),
    .clear  (ecc_clear_uncorrectable),
    .events (uncorrectable),
    .count  (ecc_uncorrectable)
  );

  port_enable u_port_enable (
    .clk        (clk),
    .reset      (reset),
    .quiet_edge (quiet_edge),
    .write      (port_enable_write),
    .value      (port_enable_value),
    .enable     (port_enable)
  );

  // --------------------------------------------------------------------------
  // Initialization and BIST
  // --------------------------------------------------------------------------

  wire           epoch_select;
  wire           epoch_enable;
  wire           epoch_write;
  wire [5:0]     epoch_address;
  wire           epoch_data;
  wire           epoch_expect;
  wire [3:0]     epoch_mismatch;

  bist_top #(
    .WAYS (WAYS)
  ) u_bist_top (
    .clk               (clk),
    .reset             (reset),
    .quiet_edge        (quiet_edge),
    .bist_start        (bist_start),
    .bist_inject       (bist_inject),
    .bist_target       (bist_target),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .core_ready        (core_ready),
    .ingress_empty     (ingress_empty),
    .bank_request      (req_valid),
    .migration_pending (pending_valid),
    .scrub_busy        (scrub_busy),
    .command_busy      (command_busy),
    .bank_ready        (bank_ready),
    .bank_bist_done    (bank_bist_done),
    .bank_bist_fail    (bank_bist_fail),
    .bank_bist_start   (bank_bist_start),
    .bank_bist_inject  (bank_bist_inject),
    .epoch_select      (epoch_select),
    .epoch_enable      (epoch_enable),
    .epoch_write       (epoch_write),
    .epoch_address     (epoch_address),
    .epoch_data        (epoch_data),
    .epoch_expect      (epoch_expect),
    .epoch_mismatch    (epoch_mismatch)
  );

  // --------------------------------------------------------------------------
  // Epoch checks and result ports
  // --------------------------------------------------------------------------

  epoch_check u_epoch_check0 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .response_valid     (result_valid[0]),
    .response_hit       (result_hit[0]),
    .response_ctx       (result_ctx[11:0]),
    .response_epoch     (result_epoch[3:0]),
    .response_psn_state (result_psn_state[1:0]),
    .response_ecc_error (result_ecc_error[0]),
    .pending_next_valid (pending_next_valid),
    .pending_next_ctx   (pending_next_ctx),
    .pending_ctx        (pending_ctx),
    .pending_epoch      (pending_epoch),
    .update_read        (update_read),
    .update_write       (update_write),
    .bist_select        (epoch_select),
    .bist_enable        (epoch_enable),
    .bist_write         (epoch_write),
    .bist_address       (epoch_address),
    .bist_data          (epoch_data),
    .bist_expect        (epoch_expect),
    .bist_mismatch      (epoch_mismatch[0]),
    .res_valid          (res0_valid),
    .res_hit            (res0_hit),
    .res_stale          (res0_stale),
    .res_psn_state      (res0_psn_state),
    .res_ecc_error      (res0_ecc_error),
    .res_ctx            (res0_ctx)
  );

  epoch_check u_epoch_check1 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .response_valid     (result_valid[1]),
    .response_hit       (result_hit[1]),
    .response_ctx       (result_ctx[23:12]),
    .response_epoch     (result_epoch[7:4]),
    .response_psn_state (result_psn_state[3:2]),
    .response_ecc_error (result_ecc_error[1]),
    .pending_next_valid (pending_next_valid),
    .pending_next_ctx   (pending_next_ctx),
    .pending_ctx        (pending_ctx),
    .pending_epoch      (pending_epoch),
    .update_read        (update_read),
    .update_write       (update_write),
    .bist_select        (epoch_select),
    .bist_enable        (epoch_enable),
    .bist_write         (epoch_write),
    .bist_address       (epoch_address),
    .bist_data          (epoch_data),
    .bist_expect        (epoch_expect),
    .bist_mismatch      (epoch_mismatch[1]),
    .res_valid          (res1_valid),
    .res_hit            (res1_hit),
    .res_stale          (res1_stale),
    .res_psn_state      (res1_psn_state),
    .res_ecc_error      (res1_ecc_error),
    .res_ctx            (res1_ctx)
  );

  epoch_check u_epoch_check2 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .response_valid     (result_valid[2]),
    .response_hit       (result_hit[2]),
    .response_ctx       (result_ctx[35:24]),
    .response_epoch     (result_epoch[11:8]),
    .response_psn_state (result_psn_state[5:4]),
    .response_ecc_error (result_ecc_error[2]),
    .pending_next_valid (pending_next_valid),
    .pending_next_ctx   (pending_next_ctx),
    .pending_ctx        (pending_ctx),
    .pending_epoch      (pending_epoch),
    .update_read        (update_read),
    .update_write       (update_write),
    .bist_select        (epoch_select),
    .bist_enable        (epoch_enable),
    .bist_write         (epoch_write),
    .bist_address       (epoch_address),
    .bist_data          (epoch_data),
    .bist_expect        (epoch_expect),
    .bist_mismatch      (epoch_mismatch[2]),
    .res_valid          (res2_valid),
    .res_hit            (res2_hit),
    .res_stale          (res2_stale),
    .res_psn_state      (res2_psn_state),
    .res_ecc_error      (res2_ecc_error),
    .res_ctx            (res2_ctx)
  );

  epoch_check u_epoch_check3 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .response_valid     (result_valid[3]),
    .response_hit       (result_hit[3]),
    .response_ctx       (result_ctx[47:36]),
    .response_epoch     (result_epoch[15:12]),
    .response_psn_state (result_psn_state[7:6]),
    .response_ecc_error (result_ecc_error[3]),
    .pending_next_valid (pending_next_valid),
    .pending_next_ctx   (pending_next_ctx),
    .pending_ctx        (pending_ctx),
    .pending_epoch      (pending_epoch),
    .update_read        (update_read),
    .update_write       (update_write),
    .bist_select        (epoch_select),
    .bist_enable        (epoch_enable),
    .bist_write         (epoch_write),
    .bist_address       (epoch_address),
    .bist_data          (epoch_data),
    .bist_expect        (epoch_expect),
    .bist_mismatch      (epoch_mismatch[3]),
    .res_valid          (res3_valid),
    .res_hit            (res3_hit),
    .res_stale          (res3_stale),
    .res_psn_state      (res3_psn_state),
    .res_ecc_error      (res3_ecc_error),
    .res_ctx            (res3_ctx)
  );

endmodule
