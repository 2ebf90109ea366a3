// ----------------------------------------------------------------------------
// epoch_check.v : epoch table copy and result register of a port
// ----------------------------------------------------------------------------

module epoch_check (
  input         clk,
  input         reset,
  input         scan_en,

  input         response_valid,
  input         response_hit,
  input  [11:0] response_ctx,
  input  [3:0]  response_epoch,
  input  [1:0]  response_psn_state,
  input         response_ecc_error,

  input         pending_next_valid,
  input  [11:0] pending_next_ctx,
  input  [11:0] pending_ctx,
  input  [3:0]  pending_epoch,
  input         update_read,
  input         update_write,

  input         bist_select,
  input         bist_enable,
  input         bist_write,
  input  [5:0]  bist_address,
  input         bist_data,
  input         bist_expect,
  output        bist_mismatch,

  output        res_valid,
  output        res_hit,
  output        res_stale,
  output [1:0]  res_psn_state,
  output        res_ecc_error,
  output [11:0] res_ctx
);

  // --------------------------------------------------------------------------
  // Epoch copy
  // --------------------------------------------------------------------------

  wire          result_read;
  wire          update_access;
  wire          macro_enable;
  wire [5:0]    macro_address;
  wire [255:0]  read_word;
  reg  [255:0]  merged_word;
  reg  [5:0]    update_slot;
  reg  [3:0]    update_epoch;
  integer       i;

  // macro port
  assign result_read   = response_hit;
  assign update_access = update_read | update_write;
  assign macro_enable  = result_read | update_access;
  assign macro_address = update_access ? pending_ctx[11:6] : response_ctx[11:6];

  // A local copy of the slot and epoch, taken in the read cycle, keeps the
  // pending register's long wires off the write data.
  always @(posedge clk) begin
    if (update_read) begin
      update_slot  <= pending_ctx[5:0];
      update_epoch <= pending_epoch;
    end
  end

  // The update writes the word that the macro returned one edge before, with
  // the pending epoch put in place. The port has no result in these two cycles.
  always @* begin
    for (i = 0; i < 64; i = i + 1) begin
      merged_word[4*i+:4] = (update_slot == i[5:0]) ? update_epoch : read_word[4*i+:4];
    end
  end

  sram_epoch u_sram (
    .clk           (clk),
    .enable        (macro_enable),
    .write         (update_write),
    .address       (macro_address),
    .write_data    (merged_word),
    .read_data     (read_word),
    .bist_select   (bist_select),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // --------------------------------------------------------------------------
  // Address stage
  // --------------------------------------------------------------------------

  reg           address_valid;
  reg           address_hit;
  reg  [11:0]   address_ctx;
  reg  [3:0]    address_epoch;
  reg  [1:0]    address_psn_state;
  reg           address_ecc_error;

  always @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= response_valid;
    end
  end

  always @(posedge clk) begin
    address_hit       <= response_hit;
    address_ctx       <= response_ctx;
    address_epoch     <= response_epoch;
    address_psn_state <= response_psn_state;
    address_ecc_error <= response_ecc_error;
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  reg           read_valid;
  reg           read_hit;
  reg  [11:0]   read_ctx;
  reg  [3:0]    read_epoch;
  reg  [1:0]    read_psn_state;
  reg           read_ecc_error;
  reg           read_pending;
  reg  [31:0]   read_group;

  wire [31:0]   word_group;
  wire          read_clock;

  // The first half of the select is done here, after the macro access, so
  // that only the 32 bits of the context's group are registered.
  assign word_group = read_word[32*address_ctx[5:3]+:32];

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always @(posedge clk) begin
    read_hit       <= address_hit;
    read_ctx       <= address_ctx;
    read_epoch     <= address_epoch;
    read_psn_state <= address_psn_state;
    read_ecc_error <= address_ecc_error;
    read_pending   <= pending_next_valid & (pending_next_ctx == address_ctx);
  end

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (address_valid & address_hit),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always @(posedge read_clock) begin
    read_group <= word_group;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  wire [3:0]    table_epoch;
  wire [3:0]    ctx_epoch;
  wire          stale;

  // The context is compared with the pending register one cycle ahead, with
  // the value that the register takes at the same edge as this stage.
  assign table_epoch   = read_group[4*read_ctx[2:0]+:4];
  assign ctx_epoch     = read_pending ? pending_epoch : table_epoch;
  assign stale         = read_hit & (read_epoch != ctx_epoch);

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  reg           result_valid;
  reg           result_hit;
  reg           result_stale;
  reg  [1:0]    result_psn_state;
  reg           result_ecc_error;
  reg  [11:0]   result_ctx;

  // fields at zero without a result
  always @(posedge clk) begin
    if (reset) begin
      result_valid     <= 1'b0;
      result_hit       <= 1'b0;
      result_stale     <= 1'b0;
      result_psn_state <= 2'd0;
      result_ecc_error <= 1'b0;
      result_ctx       <= 12'd0;
    end else begin
      result_valid     <= read_valid;
      result_hit       <= read_valid & read_hit;
      result_stale     <= read_valid & stale;
      result_psn_state <= read_valid ? read_psn_state : 2'd0;
      result_ecc_error <= read_valid & ~read_hit & read_ecc_error;
      result_ctx       <= (read_valid & read_hit) ? read_ctx : 12'd0;
    end
  end

  assign res_valid     = result_valid;
  assign res_hit       = result_hit;
  assign res_stale     = result_stale;
  assign res_psn_state = result_psn_state;
  assign res_ecc_error = result_ecc_error;
  assign res_ctx       = result_ctx;

endmodule
