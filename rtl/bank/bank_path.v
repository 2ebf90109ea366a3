// ----------------------------------------------------------------------------
// bank_path.v : path record update, bypass and response register
// ----------------------------------------------------------------------------

module bank_path #(
  parameter WAYS = 6
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,

  // cycle 7 read request
  input                     stage7_valid,
  input      [1:0]          stage7_op,
  input      [6:0]          stage7_address,

  // cycle 8 lookup results
  input                     stage8_valid,
  input      [1:0]          stage8_op,
  input      [1:0]          stage8_tag,
  input      [7:0]          stage8_set,
  input      [23:0]         stage8_psn,
  input      [3:0]          stage8_epoch,
  input      [WAYS-1:0]     stage8_way,
  input                     stage8_hit,
  input      [11:0]         stage8_ctx,
  input      [1:0]          stage8_ecc,

  // cycle 9 scrub decision
  output     [WAYS-1:0]     epoch_stale,
  input      [WAYS-1:0]     way_written,

  // path macros
  output                    path_read_enable,
  output     [6:0]          path_read_address,
  input      [64*WAYS-1:0]  path_read_data,
  output     [WAYS-1:0]     path_write_enable,
  output     [6:0]          path_write_address,
  output     [63:0]         path_write_data,
  output     [63:0]         path_write_mask,

  // response register
  output reg                rsp_valid,
  output reg [1:0]          rsp_op,
  output reg [1:0]          rsp_tag,
  output reg                rsp_hit,
  output reg [2:0]          rsp_way,
  output reg [11:0]         rsp_ctx,
  output reg [3:0]          rsp_epoch,
  output reg [1:0]          rsp_psn_state,
  output reg [1:0]          rsp_ecc,
  output reg [2:0]          rsp_count
);

  localparam [1:0] OP_LOOKUP = 2'd0;
  localparam [1:0] OP_INSERT = 2'd1;
  localparam [1:0] OP_DELETE = 2'd2;
  localparam [1:0] OP_SCRUB  = 2'd3;

  localparam [1:0] STATE_EXPECTED = 2'd0;
  localparam [1:0] STATE_AHEAD    = 2'd1;
  localparam [1:0] STATE_BEHIND   = 2'd2;
  localparam [1:0] STATE_NONE     = 2'd3;

  integer way;

  // --------------------------------------------------------------------------
  // Cycle 7 path read address
  // --------------------------------------------------------------------------

  assign path_read_enable  = stage7_valid & (stage7_op != OP_DELETE);
  assign path_read_address = stage7_address;

  // --------------------------------------------------------------------------
  // Cycle 8 word select and bypass match
  // --------------------------------------------------------------------------

  // The bypass holds the last two written words. The word written at the edge
  // of this op's read sits in entry 0 during cycle 8 and is merged here, one
  // cycle early, so that cycle 9 only has to forward the word written at the
  // edge that ends cycle 8.

  reg                stage9_valid;
  reg                stage9_record_write;
  reg  [1:0]         stage9_op;
  reg  [1:0]         stage9_tag;
  reg  [7:0]         stage9_set;
  reg  [23:0]        stage9_psn;
  reg  [3:0]         stage9_epoch;
  reg  [WAYS-1:0]    stage9_way;
  reg                stage9_hit;
  reg  [11:0]        stage9_ctx;
  reg  [1:0]         stage9_ecc;
  reg  [63:0]        stage9_word;
  reg  [4*WAYS-1:0]  stage9_epochs;
  reg  [3:0]         stage9_select;

  reg                bypass0_valid;
  reg  [WAYS-1:0]    bypass0_way;
  reg  [6:0]         bypass0_address;
  reg  [63:0]        bypass0_word;

  reg  [63:0]        read_word;
  reg  [63:0]        base_word;
  reg  [4*WAYS-1:0]  base_epochs;
  reg  [WAYS-1:0]    recent;
  reg  [WAYS-1:0]    older;

  wire               target_recent;
  wire               target_older;
  wire [3:0]         record_select;
  wire               stage8_record_write;
  wire               stage9_clock;

  always @* begin
    for (way = 0; way < WAYS; way = way + 1) begin
      recent[way] = stage9_record_write & stage9_way[way]
                  & (stage9_set[7:1] == stage8_set[7:1]);
      older[way]  = bypass0_valid & bypass0_way[way]
                  & (bypass0_address == stage8_set[7:1]);
    end
  end

  assign target_recent = |(recent & stage8_way);
  assign target_older  = |(older & stage8_way);

  always @* begin
    read_word = 64'd0;
    for (way = 0; way < WAYS; way = way + 1) begin
      read_word = read_word | ({64{stage8_way[way]}} & path_read_data[64*way +: 64]);
    end
    base_word = target_older ? bypass0_word : read_word;
  end

  // Scrub epochs of every way
  // A record write one edge after the read leaves the epochs as read, because
  // a lookup keeps the epoch and the set interlock holds back an insert to
  // the same set. Only the entry written at the edge of the read is merged.
  always @* begin
    for (way = 0; way < WAYS; way = way + 1) begin
      if (older[way]) begin
        base_epochs[4*way +: 4] = stage8_set[0] ? bypass0_word[39:36] : bypass0_word[7:4];
      end else begin
        base_epochs[4*way +: 4] = stage8_set[0] ? path_read_data[64*way+36 +: 4]
                                                : path_read_data[64*way+4 +: 4];
      end
    end
  end

  // one-hot record select: entry 0 high, entry 0 low, base high, base low
  assign record_select = {target_recent & stage8_set[0],
                          target_recent & ~stage8_set[0],
                          ~target_recent & stage8_set[0],
                          ~target_recent & ~stage8_set[0]};

  assign stage8_record_write = stage8_valid
                             & ((stage8_op == OP_LOOKUP) | (stage8_op == OP_INSERT))
                             & (|stage8_way);

  always @(posedge clk) begin
    if (!rst_n) begin
      stage9_valid        <= 1'b0;
      stage9_record_write <= 1'b0;
    end else begin
      stage9_valid        <= stage8_valid;
      stage9_record_write <= stage8_record_write;
    end
  end

  clock_gate u_gate_stage9 (
    .clk         (clk),
    .enable      (stage8_valid),
    .test_enable (scan_en),
    .gated_clk   (stage9_clock)
  );

  always @(posedge stage9_clock) begin
    stage9_op     <= stage8_op;
    stage9_tag    <= stage8_tag;
    stage9_set    <= stage8_set;
    stage9_psn    <= stage8_psn;
    stage9_epoch  <= stage8_epoch;
    stage9_way    <= stage8_way;
    stage9_hit    <= stage8_hit;
    stage9_ctx    <= stage8_ctx;
    stage9_ecc    <= stage8_ecc;
    stage9_word   <= base_word;
    stage9_epochs <= base_epochs;
    stage9_select <= record_select;
  end

  // --------------------------------------------------------------------------
  // Cycle 9 forwarding and window compare
  // --------------------------------------------------------------------------

  reg  [63:0]        word;
  reg  [1:0]         psn_state;
  reg  [23:0]        next_expected;
  reg  [31:0]        record_new;
  reg  [63:0]        word_new;

  wire [27:0]        record;
  wire [23:0]        expected;
  wire [3:0]         path_epoch;
  wire               behind;
  wire               lookup_hit;

  // The record update loop runs from entry 0 through this select, the window
  // compare and the increment back to entry 0.
  assign record = ({28{stage9_select[3]}} & bypass0_word[63:36])
                | ({28{stage9_select[2]}} & bypass0_word[31:4])
                | ({28{stage9_select[1]}} & stage9_word[63:36])
                | ({28{stage9_select[0]}} & stage9_word[31:4]);

  assign expected   = record[27:4];
  assign path_epoch = record[3:0];
  assign behind     = (stage9_psn - expected) >= 24'h800000;

  // PSN window
  always @* begin
    if (stage9_psn == expected) begin
      psn_state     = STATE_EXPECTED;
      next_expected = expected + 24'd1;
    end else if (!behind) begin
      psn_state     = STATE_AHEAD;
      next_expected = stage9_psn + 24'd1;
    end else begin
      psn_state     = STATE_BEHIND;
      next_expected = expected;
    end
  end

  always @* begin
    if (stage9_op == OP_INSERT) begin
      record_new = {stage9_psn, stage9_epoch, 4'd0};
    end else begin
      record_new = {next_expected, path_epoch, 2'b00, psn_state};
    end
  end

  // word for the bypass with the written half merged
  always @* begin
    word = (stage9_select[3] | stage9_select[2]) ? bypass0_word : stage9_word;
    if (stage9_set[0]) begin
      word_new = {record_new, word[31:0]};
    end else begin
      word_new = {word[63:32], record_new};
    end
  end

  assign path_write_enable  = {WAYS{stage9_record_write}} & stage9_way;
  assign path_write_address = stage9_set[7:1];
  assign path_write_data    = {record_new, record_new};
  assign path_write_mask    = stage9_set[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  genvar stale_way;
  generate
    for (stale_way = 0; stale_way < WAYS; stale_way = stale_way + 1) begin : g_stale
      assign epoch_stale[stale_way] = (stage9_epochs[4*stale_way +: 4] != stage9_epoch);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Path bypass
  // --------------------------------------------------------------------------

  wire bypass0_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      bypass0_valid <= 1'b0;
    end else begin
      bypass0_valid <= stage9_record_write;
    end
  end

  clock_gate u_gate_bypass0 (
    .clk         (clk),
    .enable      (stage9_record_write),
    .test_enable (scan_en),
    .gated_clk   (bypass0_clock)
  );

  always @(posedge bypass0_clock) begin
    bypass0_way     <= stage9_way;
    bypass0_address <= stage9_set[7:1];
    bypass0_word    <= word_new;
  end

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------

  reg  [2:0] way_index;
  reg  [2:0] invalidated;

  wire       response_clock;

  assign lookup_hit = (stage9_op == OP_LOOKUP) & stage9_hit;

  always @* begin
    way_index   = 3'd0;
    invalidated = 3'd0;
    for (way = 0; way < WAYS; way = way + 1) begin
      way_index   = way_index | ({3{stage9_way[way]}} & way[2:0]);
      invalidated = invalidated + {2'd0, way_written[way]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= stage9_valid;
    end
  end

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (stage9_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always @(posedge response_clock) begin
    rsp_op        <= stage9_op;
    rsp_tag       <= stage9_tag;
    rsp_hit       <= stage9_hit;
    rsp_way       <= way_index;
    rsp_ctx       <= lookup_hit ? stage9_ctx : 12'd0;
    rsp_epoch     <= lookup_hit ? path_epoch : 4'd0;
    rsp_psn_state <= lookup_hit ? psn_state : STATE_NONE;
    rsp_ecc       <= stage9_ecc;
    case (stage9_op)
      OP_INSERT: rsp_count <= {2'd0, |stage9_way};
      OP_SCRUB:  rsp_count <= invalidated;
      default:   rsp_count <= 3'd0;
    endcase
  end

endmodule
