// ----------------------------------------------------------------------------
// migration.v : pending migration register and epoch copy update
// ----------------------------------------------------------------------------

module migration (
  input         clk,
  input         reset,

  input         mig_start,
  input  [11:0] mig_ctx,
  input  [3:0]  mig_epoch,
  output        mig_done,
  output        mig_error,

  input         core_ready,
  input         bist_busy,
  input  [2:0]  scrub_jobs,

  output        pending_valid,
  output [11:0] pending_ctx,
  output [3:0]  pending_epoch,
  output        pending_next_valid,
  output [11:0] pending_next_ctx,
  output        pending_accepted,
  output        pending_release,
  output        hold_ports,
  output        update_read,
  output        update_write
);

  // Steps after acceptance. The ports lose the grants of the two edges after
  // it, so no result reads a copy at the tenth and eleventh edges, where the
  // copy update reads and writes. The register is released two edges later.
  localparam [3:0] STEP_HOLD    = 4'd1;
  localparam [3:0] STEP_READ    = 4'd9;
  localparam [3:0] STEP_WRITE   = 4'd10;
  localparam [3:0] STEP_RELEASE = 4'd13;

  // --------------------------------------------------------------------------
  // Start and waiting request
  // --------------------------------------------------------------------------

  reg         start_level;
  reg         start_seen;
  reg         waiting;
  reg         chained;
  reg  [11:0] request_ctx;
  reg  [3:0]  request_epoch;

  reg         pending;
  reg         refuse;

  wire        start_edge;
  wire        decide;
  wire        follow;

  // The start level is taken into one register of this clock first, because
  // the control clock's register cannot drive the wide fan-out of the edge
  // within the cycle.
  always @(posedge clk) begin
    if (reset) begin
      start_level <= 1'b0;
    end else begin
      start_level <= mig_start;
    end
  end

  // start edge and decision
  assign start_edge = start_level & ~start_seen;
  assign decide     = waiting & ~pending;

  // The refusal is taken from the status of the edge before. The job count
  // moves only one edge after an acceptance, long before the next decision.
  always @(posedge clk) begin
    if (reset) begin
      refuse <= 1'b1;
    end else begin
      refuse <= (scrub_jobs == 3'd4) | ~core_ready | bist_busy;
    end
  end

  // A start that comes while a request waits can only follow a control reset,
  // which dropped the waiting request's response. The waiting request is then
  // decided without an answer, and the new one takes its place.
  assign follow = chained | start_edge;

  always @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
      waiting    <= 1'b0;
      chained    <= 1'b0;
    end else begin
      start_seen <= start_level;
      if (decide) begin
        waiting <= follow;
        chained <= 1'b0;
      end else if (start_edge) begin
        waiting <= 1'b1;
        chained <= waiting;
      end
    end
  end

  always @(posedge clk) begin
    if ((start_edge & ~waiting) | (decide & follow)) begin
      request_ctx   <= mig_ctx;
      request_epoch <= mig_epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------

  reg         done_first;
  reg         done_second;
  reg         error;

  // done for two cycles
  always @(posedge clk) begin
    if (reset) begin
      done_first  <= 1'b0;
      done_second <= 1'b0;
      error       <= 1'b0;
    end else begin
      done_first  <= decide & ~follow;
      done_second <= done_first & ~start_edge;
      if (decide & ~follow) begin
        error <= refuse;
      end
    end
  end

  assign mig_done  = done_first | done_second;
  assign mig_error = error;

  // --------------------------------------------------------------------------
  // Pending register and copy update
  // --------------------------------------------------------------------------

  reg  [11:0] pending_ctx_q;
  reg  [3:0]  pending_epoch_q;
  reg  [3:0]  step;
  reg         accepted;
  reg         hold;
  reg         read_step;
  reg         write_step;

  wire        take;

  assign take = decide & ~refuse;

  always @(posedge clk) begin
    if (reset) begin
      pending    <= 1'b0;
      step       <= 4'd0;
      accepted   <= 1'b0;
      hold       <= 1'b0;
      read_step  <= 1'b0;
      write_step <= 1'b0;
    end else begin
      accepted   <= take;
      hold       <= take | (step == STEP_HOLD);
      read_step  <= (step == STEP_READ);
      write_step <= (step == STEP_WRITE);
      if (take) begin
        pending <= 1'b1;
        step    <= 4'd1;
      end else if (step == STEP_RELEASE) begin
        pending <= 1'b0;
        step    <= 4'd0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  // pending context and epoch
  always @(posedge clk) begin
    if (take) begin
      pending_ctx_q   <= request_ctx;
      pending_epoch_q <= request_epoch;
    end
  end

  // value after the next edge
  assign pending_next_valid = take | (pending & (step != STEP_RELEASE));
  assign pending_next_ctx   = take ? request_ctx : pending_ctx_q;

  assign pending_valid    = pending;
  assign pending_ctx      = pending_ctx_q;
  assign pending_epoch    = pending_epoch_q;
  assign pending_accepted = accepted;
  assign pending_release  = (step == STEP_RELEASE);
  assign hold_ports       = hold;
  assign update_read      = read_step;
  assign update_write     = write_step;

endmodule
