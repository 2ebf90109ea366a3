// ----------------------------------------------------------------------------
// fqr_bank.v : hash bank partition with way and path tables
// ----------------------------------------------------------------------------

module fqr_bank #(
  parameter WAYS = 6
) (
  input                 clk,
  input                 rst_n,
  output                ready,
  input                 req_valid,
  input  [1:0]          req_op,
  input  [1:0]          req_tag,
  input  [7:0]          req_set,
  input  [41:0]         req_key,
  input  [23:0]         req_psn,
  input  [11:0]         req_ctx,
  input  [3:0]          req_epoch,
  input  [1:0]          req_inject,
  output                rsp_valid,
  output [1:0]          rsp_op,
  output [1:0]          rsp_tag,
  output                rsp_hit,
  output [2:0]          rsp_way,
  output [11:0]         rsp_ctx,
  output [3:0]          rsp_epoch,
  output [1:0]          rsp_psn_state,
  output [1:0]          rsp_ecc,
  output [2:0]          rsp_count,
  input                 bist_start,
  input  [2*WAYS-1:0]   bist_inject,
  output                bist_done,
  output [2*WAYS-1:0]   bist_fail,
  input                 scan_en,
  input  [3:0]          scan_in,
  output [3:0]          scan_out
);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  reg           request_valid;
  reg  [1:0]    request_op;
  reg  [1:0]    request_tag;
  reg  [7:0]    request_set;
  reg  [41:0]   request_key;
  reg  [23:0]   request_psn;
  reg  [11:0]   request_ctx;
  reg  [3:0]    request_epoch;
  reg  [1:0]    request_inject;

  wire          request_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always @(posedge request_clock) begin
    request_op     <= req_op;
    request_tag    <= req_tag;
    request_set    <= req_set;
    request_key    <= req_key;
    request_psn    <= req_psn;
    request_ctx    <= req_ctx;
    request_epoch  <= req_epoch;
    request_inject <= req_inject;
  end

  // --------------------------------------------------------------------------
  // Lookup and path units
  // --------------------------------------------------------------------------

  wire [7:0]          way_address;
  wire [WAYS-1:0]     way_enable;
  wire                way_write;
  wire [63:0]         way_write_data;
  wire [64*WAYS-1:0]  way_read_data;

  wire                stage7_valid;
  wire [1:0]          stage7_op;
  wire [6:0]          stage7_address;
  wire                stage8_valid;
  wire [1:0]          stage8_op;
  wire [1:0]          stage8_tag;
  wire [7:0]          stage8_set;
  wire [23:0]         stage8_psn;
  wire [3:0]          stage8_epoch;
  wire [WAYS-1:0]     stage8_way;
  wire                stage8_hit;
  wire [11:0]         stage8_ctx;
  wire [1:0]          stage8_ecc;
  wire [WAYS-1:0]     epoch_stale;
  wire [WAYS-1:0]     way_written;

  wire                path_read_enable;
  wire [6:0]          path_read_address;
  wire [64*WAYS-1:0]  path_read_data;
  wire [WAYS-1:0]     path_write_enable;
  wire [6:0]          path_write_address;
  wire [63:0]         path_write_data;
  wire [63:0]         path_write_mask;

  bank_lookup #(
    .WAYS (WAYS)
  ) u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_op     (request_op),
    .request_tag    (request_tag),
    .request_set    (request_set),
    .request_key    (request_key),
    .request_psn    (request_psn),
    .request_ctx    (request_ctx),
    .request_epoch  (request_epoch),
    .request_inject (request_inject),
    .way_address    (way_address),
    .way_enable     (way_enable),
    .way_write      (way_write),
    .way_write_data (way_write_data),
    .way_read_data  (way_read_data),
    .stage7_valid   (stage7_valid),
    .stage7_op      (stage7_op),
    .stage7_address (stage7_address),
    .stage8_valid   (stage8_valid),
    .stage8_op      (stage8_op),
    .stage8_tag     (stage8_tag),
    .stage8_set     (stage8_set),
    .stage8_psn     (stage8_psn),
    .stage8_epoch   (stage8_epoch),
    .stage8_way     (stage8_way),
    .stage8_hit     (stage8_hit),
    .stage8_ctx     (stage8_ctx),
    .stage8_ecc     (stage8_ecc),
    .epoch_stale    (epoch_stale),
    .way_written    (way_written)
  );

  bank_path #(
    .WAYS (WAYS)
  ) u_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .stage7_valid       (stage7_valid),
    .stage7_op          (stage7_op),
    .stage7_address     (stage7_address),
    .stage8_valid       (stage8_valid),
    .stage8_op          (stage8_op),
    .stage8_tag         (stage8_tag),
    .stage8_set         (stage8_set),
    .stage8_psn         (stage8_psn),
    .stage8_epoch       (stage8_epoch),
    .stage8_way         (stage8_way),
    .stage8_hit         (stage8_hit),
    .stage8_ctx         (stage8_ctx),
    .stage8_ecc         (stage8_ecc),
    .epoch_stale        (epoch_stale),
    .way_written        (way_written),
    .path_read_enable   (path_read_enable),
    .path_read_address  (path_read_address),
    .path_read_data     (path_read_data),
    .path_write_enable  (path_write_enable),
    .path_write_address (path_write_address),
    .path_write_data    (path_write_data),
    .path_write_mask    (path_write_mask),
    .rsp_valid          (rsp_valid),
    .rsp_op             (rsp_op),
    .rsp_tag            (rsp_tag),
    .rsp_hit            (rsp_hit),
    .rsp_way            (rsp_way),
    .rsp_ctx            (rsp_ctx),
    .rsp_epoch          (rsp_epoch),
    .rsp_psn_state      (rsp_psn_state),
    .rsp_ecc            (rsp_ecc),
    .rsp_count          (rsp_count)
  );

  // --------------------------------------------------------------------------
  // Memory test and clearing
  // --------------------------------------------------------------------------

  wire                bist_select;
  wire [7:0]          bist_way_address;
  wire                bist_way_enable;
  wire                bist_way_write;
  wire [63:0]         bist_way_data;
  wire                bist_path_read_enable;
  wire [6:0]          bist_path_read_address;
  wire                bist_path_write_enable;
  wire [6:0]          bist_path_write_address;
  wire [63:0]         bist_path_data;

  bank_bist #(
    .WAYS (WAYS)
  ) u_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (bist_start),
    .inject             (bist_inject),
    .ready              (ready),
    .done               (bist_done),
    .fail               (bist_fail),
    .select             (bist_select),
    .way_address        (bist_way_address),
    .way_enable         (bist_way_enable),
    .way_write          (bist_way_write),
    .way_data           (bist_way_data),
    .way_read_data      (way_read_data),
    .path_read_enable   (bist_path_read_enable),
    .path_read_address  (bist_path_read_address),
    .path_write_enable  (bist_path_write_enable),
    .path_write_address (bist_path_write_address),
    .path_data          (bist_path_data),
    .path_read_data     (path_read_data)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  genvar way;
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_way
      sram_way u_way (
        .clk          (clk),
        .enable       (way_enable[way]),
        .write        (way_write),
        .address      (way_address),
        .write_data   (way_write_data),
        .read_data    (way_read_data[64*way +: 64]),
        .bist_select  (bist_select),
        .bist_enable  (bist_way_enable),
        .bist_write   (bist_way_write),
        .bist_address (bist_way_address),
        .bist_data    (bist_way_data)
      );

      sram_path u_path (
        .clk                (clk),
        .read_enable        (path_read_enable),
        .read_address       (path_read_address),
        .read_data          (path_read_data[64*way +: 64]),
        .write_enable       (path_write_enable[way]),
        .write_address      (path_write_address),
        .write_data         (path_write_data),
        .write_mask         (path_write_mask),
        .bist_select        (bist_select),
        .bist_read_enable   (bist_path_read_enable),
        .bist_read_address  (bist_path_read_address),
        .bist_write_enable  (bist_path_write_enable),
        .bist_write_address (bist_path_write_address),
        .bist_data          (bist_path_data)
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis, which rewires these ports.
  assign scan_out = 4'd0;

endmodule
