// ----------------------------------------------------------------------------
// bank_lookup.v : way access, ECC, key compare and way writes
// ----------------------------------------------------------------------------

module bank_lookup #(
  parameter WAYS = 6
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,

  // request register
  input                     request_valid,
  input      [1:0]          request_op,
  input      [1:0]          request_tag,
  input      [7:0]          request_set,
  input      [41:0]         request_key,
  input      [23:0]         request_psn,
  input      [11:0]         request_ctx,
  input      [3:0]          request_epoch,
  input      [1:0]          request_inject,

  // way macros
  output reg [7:0]          way_address,
  output     [WAYS-1:0]     way_enable,
  output                    way_write,
  output reg [63:0]         way_write_data,
  input      [64*WAYS-1:0]  way_read_data,

  // cycle 7 toward the path macros
  output reg                stage7_valid,
  output reg [1:0]          stage7_op,
  output     [6:0]          stage7_address,

  // cycle 7 results
  output reg                stage8_valid,
  output reg [1:0]          stage8_op,
  output reg [1:0]          stage8_tag,
  output reg [7:0]          stage8_set,
  output reg [23:0]         stage8_psn,
  output reg [3:0]          stage8_epoch,
  output reg [WAYS-1:0]     stage8_way,
  output reg                stage8_hit,
  output reg [11:0]         stage8_ctx,
  output reg [1:0]          stage8_ecc,

  // cycle 9 scrub decision
  input      [WAYS-1:0]     epoch_stale,
  output     [WAYS-1:0]     way_written
);

  localparam [1:0] OP_LOOKUP = 2'd0;
  localparam [1:0] OP_INSERT = 2'd1;
  localparam [1:0] OP_DELETE = 2'd2;
  localparam [1:0] OP_SCRUB  = 2'd3;

  genvar way;

  // --------------------------------------------------------------------------
  // Cycle 5 request copy
  // --------------------------------------------------------------------------

  reg                stage5_valid;
  reg  [1:0]         stage5_op;
  reg  [1:0]         stage5_tag;
  reg  [7:0]         stage5_set;
  reg  [41:0]        stage5_key;
  reg  [23:0]        stage5_psn;
  reg  [11:0]        stage5_ctx;
  reg  [3:0]         stage5_epoch;
  reg  [1:0]         stage5_inject;

  wire               stage5_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= request_valid;
    end
  end

  clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  always @(posedge stage5_clock) begin
    stage5_op     <= request_op;
    stage5_tag    <= request_tag;
    stage5_set    <= request_set;
    stage5_key    <= request_key;
    stage5_psn    <= request_psn;
    stage5_ctx    <= request_ctx;
    stage5_epoch  <= request_epoch;
    stage5_inject <= request_inject;
  end

  // --------------------------------------------------------------------------
  // Cycle 6 way access and syndrome
  // --------------------------------------------------------------------------

  reg                stage6_valid;
  reg  [1:0]         stage6_op;
  reg  [1:0]         stage6_tag;
  reg  [7:0]         stage6_set;
  reg  [41:0]        stage6_key;
  reg  [23:0]        stage6_psn;
  reg  [11:0]        stage6_ctx;
  reg  [3:0]         stage6_epoch;
  reg  [1:0]         stage6_inject;

  wire               stage6_clock;
  wire [7*WAYS-1:0]  syndrome;
  wire [57*WAYS-1:0] read_fields;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clock)
  );

  always @(posedge stage6_clock) begin
    stage6_op     <= stage5_op;
    stage6_tag    <= stage5_tag;
    stage6_set    <= stage5_set;
    stage6_key    <= stage5_key;
    stage6_psn    <= stage5_psn;
    stage6_ctx    <= stage5_ctx;
    stage6_epoch  <= stage5_epoch;
    stage6_inject <= stage5_inject;
  end

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_syndrome
      wire [6:0] recomputed;

      secded_encode u_encode (
        .data  (way_read_data[64*way +: 57]),
        .check (recomputed)
      );

      assign syndrome[7*way +: 7]     = way_read_data[64*way+57 +: 7] ^ recomputed;
      assign read_fields[57*way +: 57] = way_read_data[64*way +: 57];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Cycle 7 correction, compare and way choice
  // --------------------------------------------------------------------------

  reg  [7:0]         stage7_set;
  reg  [1:0]         stage7_tag;
  reg  [41:0]        stage7_key;
  reg  [23:0]        stage7_psn;
  reg  [11:0]        stage7_ctx;
  reg  [3:0]         stage7_epoch;
  reg  [1:0]         stage7_inject;
  reg  [57*WAYS-1:0] stage7_data;
  reg  [7*WAYS-1:0]  stage7_syndrome;

  wire               stage7_clock;
  wire [57*WAYS-1:0] corrected;
  wire [WAYS-1:0]    single;
  wire [WAYS-1:0]    uncorrectable;
  wire [WAYS-1:0]    match;
  wire [WAYS-1:0]    free;
  wire [WAYS-1:0]    owned;
  wire [WAYS-1:0]    lowest_match;
  wire [WAYS-1:0]    lowest_free;
  wire               found;

  reg  [WAYS-1:0]    target;
  reg  [WAYS-1:0]    forced;
  reg  [WAYS-1:0]    owned_scrub;
  reg  [11:0]        hit_ctx;

  integer index;

  assign stage7_address = stage7_set[7:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clock)
  );

  always @(posedge stage7_clock) begin
    stage7_op       <= stage6_op;
    stage7_tag      <= stage6_tag;
    stage7_set      <= stage6_set;
    stage7_key      <= stage6_key;
    stage7_psn      <= stage6_psn;
    stage7_ctx      <= stage6_ctx;
    stage7_epoch    <= stage6_epoch;
    stage7_inject   <= stage6_inject;
    stage7_syndrome <= syndrome;
    stage7_data     <= read_fields;
  end

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_compare
      wire        entry_valid;
      wire [41:0] entry_key;
      wire [11:0] entry_ctx;

      secded_decode u_decode (
        .data          (stage7_data[57*way +: 57]),
        .syndrome      (stage7_syndrome[7*way +: 7]),
        .corrected     (corrected[57*way +: 57]),
        .single        (single[way]),
        .uncorrectable (uncorrectable[way])
      );

      assign entry_valid = corrected[57*way+56];
      assign entry_key   = corrected[57*way+14 +: 42];
      assign entry_ctx   = corrected[57*way+2 +: 12];

      assign match[way]  = entry_valid & ~uncorrectable[way] & (entry_key == stage7_key);
      assign free[way]   = ~entry_valid | uncorrectable[way];
      assign owned[way]  = entry_valid & ~uncorrectable[way] & (entry_ctx == stage7_ctx);
    end
  endgenerate

  // lowest way of each kind
  assign lowest_match = match & (~match + 1'b1);
  assign lowest_free  = free & (~free + 1'b1);
  assign found        = |match;

  always @* begin
    target      = {WAYS{1'b0}};
    forced      = {WAYS{1'b0}};
    owned_scrub = {WAYS{1'b0}};
    case (stage7_op)
      OP_LOOKUP: begin
        target = lowest_match;
      end
      OP_INSERT: begin
        target = found ? lowest_match : lowest_free;
        forced = target;
      end
      OP_DELETE: begin
        target = lowest_match;
        forced = lowest_match;
      end
      default: begin
        forced      = uncorrectable;
        owned_scrub = owned;
      end
    endcase
  end

  always @* begin
    hit_ctx = 12'd0;
    for (index = 0; index < WAYS; index = index + 1) begin
      hit_ctx = hit_ctx | ({12{lowest_match[index]}} & corrected[57*index+2 +: 12]);
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 8 results
  // --------------------------------------------------------------------------

  reg  [41:0]        stage8_key;
  reg  [11:0]        stage8_request_ctx;
  reg  [1:0]         stage8_inject;
  reg  [WAYS-1:0]    stage8_forced;
  reg  [WAYS-1:0]    stage8_owned;

  wire               stage8_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
    end
  end

  clock_gate u_gate_stage8 (
    .clk         (clk),
    .enable      (stage7_valid),
    .test_enable (scan_en),
    .gated_clk   (stage8_clock)
  );

  always @(posedge stage8_clock) begin
    stage8_op          <= stage7_op;
    stage8_tag         <= stage7_tag;
    stage8_set         <= stage7_set;
    stage8_psn         <= stage7_psn;
    stage8_epoch       <= stage7_epoch;
    stage8_key         <= stage7_key;
    stage8_request_ctx <= stage7_ctx;
    stage8_inject      <= stage7_inject;
    stage8_way         <= target;
    stage8_hit         <= found & (stage7_op != OP_SCRUB);
    stage8_ctx         <= hit_ctx;
    stage8_ecc         <= {|uncorrectable, |single};
    stage8_forced      <= forced;
    stage8_owned       <= owned_scrub;
  end

  // --------------------------------------------------------------------------
  // Way port
  // --------------------------------------------------------------------------

  reg                port_read;
  reg                port_write;
  reg  [WAYS-1:0]    port_forced;
  reg  [WAYS-1:0]    port_owned;

  wire               stage8_writes;
  wire               port_clock;
  wire [56:0]        insert_data;
  wire [6:0]         insert_check;
  wire [63:0]        insert_word;

  // A write op in cycle 8 takes the port for the edge that ends cycle 9, and
  // a read takes it for cycle 5. The arbiter never asks for both at one edge.
  assign stage8_writes = stage8_valid & (stage8_op != OP_LOOKUP);

  always @(posedge clk) begin
    if (!rst_n) begin
      port_read  <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_read  <= request_valid & ~stage8_writes;
      port_write <= stage8_writes;
    end
  end

  always @(posedge clk) begin
    way_address <= stage8_writes ? stage8_set : request_set;
    port_forced <= stage8_forced;
    port_owned  <= stage8_owned;
  end

  // insert word, with test errors on bits 20 and 21 after encoding
  assign insert_data = {1'b1, stage8_key, stage8_request_ctx, 2'b00};

  secded_encode u_encode_insert (
    .data  (insert_data),
    .check (insert_check)
  );

  assign insert_word = {insert_check, insert_data}
                     ^ {42'd0, stage8_inject[1], |stage8_inject, 20'd0};

  clock_gate u_gate_port (
    .clk         (clk),
    .enable      (stage8_writes),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always @(posedge port_clock) begin
    way_write_data <= (stage8_op == OP_INSERT) ? insert_word : 64'd0;
  end

  // The scrub part of a write waits for the path epoch of cycle 9.
  assign way_written = {WAYS{port_write}} & (port_forced | (port_owned & epoch_stale));
  assign way_enable  = {WAYS{port_read}} | way_written;
  assign way_write   = port_write;

endmodule
