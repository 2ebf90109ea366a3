// ----------------------------------------------------------------------------
// command.v : insert and delete commands from the control port
// ----------------------------------------------------------------------------

module command (
  input         clk,
  input         reset,
  input         scan_en,

  input         cmd_start,
  input  [1:0]  cmd_op,
  input  [1:0]  cmd_inject,
  input  [41:0] cmd_key,
  input  [11:0] cmd_ctx,
  input  [3:0]  cmd_epoch,
  input  [23:0] cmd_psn,
  output        cmd_done,
  output        cmd_error,
  output        cmd_found,
  output        cmd_full,
  output [2:0]  cmd_way,
  output [1:0]  cmd_ecc,

  input         core_ready,
  input         bist_busy,

  output        request_valid,
  output [1:0]  request_bank,
  output [7:0]  request_set,
  output [1:0]  request_op,
  output [41:0] request_key,
  output [23:0] request_psn,
  output [11:0] request_ctx,
  output [3:0]  request_epoch,
  output [1:0]  request_inject,
  input         grant,

  input         response_valid,
  input         response_hit,
  input  [2:0]  response_way,
  input  [2:0]  response_count,
  input  [1:0]  response_ecc,

  output        busy
);

  localparam [1:0] OP_INSERT = 2'd1;
  localparam [1:0] OP_DELETE = 2'd2;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  reg         start_seen;
  reg         hashing;
  reg         requesting;
  reg         waiting;
  reg         chained;

  wire        start_edge;
  wire        idle;
  wire        launch;
  wire        refuse;
  wire        finish;

  // start edge and launch
  assign start_edge = cmd_start & ~start_seen;
  assign idle       = ~hashing & ~requesting & ~waiting;
  assign launch     = idle & (start_edge | chained);
  assign refuse     = ~core_ready | bist_busy | ((cmd_op != OP_INSERT) & (cmd_op != OP_DELETE));
  assign finish     = waiting & response_valid;

  // A start while a command is in the core can only follow a control reset,
  // which dropped that command's response. It completes without an answer,
  // and the new command follows it.
  always @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
      hashing    <= 1'b0;
      requesting <= 1'b0;
      waiting    <= 1'b0;
      chained    <= 1'b0;
    end else begin
      start_seen <= cmd_start;
      if (launch) begin
        chained <= 1'b0;
      end else if (start_edge) begin
        chained <= 1'b1;
      end
      hashing <= launch & ~refuse;
      if (hashing) begin
        requesting <= 1'b1;
      end else if (requesting & grant) begin
        requesting <= 1'b0;
      end
      if (requesting & grant) begin
        waiting <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  reg  [1:0]  op;
  reg  [1:0]  inject;
  reg  [41:0] key;
  reg  [11:0] ctx;
  reg  [3:0]  epoch;
  reg  [23:0] psn;
  reg  [9:0]  crc;

  wire [9:0]  key_crc;
  wire        command_clock;

  // hash one edge after the launch
  hash u_hash (
    .key (key),
    .crc (key_crc)
  );

  clock_gate u_gate_command (
    .clk         (clk),
    .enable      (launch & ~refuse),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always @(posedge command_clock) begin
    op     <= cmd_op;
    inject <= cmd_inject;
    key    <= cmd_key;
    ctx    <= cmd_ctx;
    epoch  <= cmd_epoch;
    psn    <= cmd_psn;
  end

  always @(posedge clk) begin
    if (hashing) begin
      crc <= key_crc;
    end
  end

  assign request_valid  = requesting;
  assign request_bank   = crc[9:8];
  assign request_set    = crc[7:0];
  assign request_op     = op;
  assign request_key    = key;
  assign request_psn    = psn;
  assign request_ctx    = ctx;
  assign request_epoch  = epoch;
  assign request_inject = inject;

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------

  reg         done_first;
  reg         done_second;
  reg         error;
  reg         found;
  reg         full;
  reg  [2:0]  way;
  reg  [1:0]  ecc;

  wire        answer;

  assign answer = (launch & refuse) | (finish & ~chained & ~start_edge);

  // done for two cycles
  always @(posedge clk) begin
    if (reset) begin
      done_first  <= 1'b0;
      done_second <= 1'b0;
    end else begin
      done_first  <= answer;
      done_second <= done_first & ~start_edge;
    end
  end

  // result fields
  always @(posedge clk) begin
    if (reset) begin
      error <= 1'b0;
      found <= 1'b0;
      full  <= 1'b0;
      way   <= 3'd0;
      ecc   <= 2'd0;
    end else if (launch & refuse) begin
      error <= 1'b1;
      found <= 1'b0;
      full  <= 1'b0;
      way   <= 3'd0;
      ecc   <= 2'd0;
    end else if (finish) begin
      error <= 1'b0;
      found <= response_hit;
      full  <= (op == OP_INSERT) & (response_count == 3'd0);
      way   <= response_way;
      ecc   <= response_ecc;
    end
  end

  assign cmd_done  = done_first | done_second;
  assign cmd_error = error;
  assign cmd_found = found;
  assign cmd_full  = full;
  assign cmd_way   = way;
  assign cmd_ecc   = ecc;

  assign busy = ~idle;

endmodule
