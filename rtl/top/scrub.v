// ----------------------------------------------------------------------------
// scrub.v : scrub job queue and walk of every bank set
// ----------------------------------------------------------------------------

module scrub (
  input         clk,
  input         reset,

  input         job_add,
  input  [11:0] job_ctx,
  input  [3:0]  job_epoch,
  input         job_release,

  output [3:0]  request_valid,
  output [31:0] request_set,
  output [11:0] request_ctx,
  output [3:0]  request_epoch,
  input  [3:0]  grant,
  input  [3:0]  response,

  output        busy,
  output [2:0]  jobs
);

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  reg  [11:0] queue_ctx [0:3];
  reg  [3:0]  queue_epoch [0:3];
  reg  [1:0]  head;
  reg  [2:0]  count;
  reg         unreleased;
  reg         running;

  wire [1:0]  tail;
  wire        start_job;
  wire        finish_job;
  integer     j;

  assign tail = head + count[1:0];

  // start once the migration is released
  assign start_job = ~running & (count != 3'd0) & ~((count == 3'd1) & unreleased);

  // A migration gives its epoch to every job of its context, the running one
  // included, so that an older job never removes entries of the newer epoch.
  always @(posedge clk) begin
    if (job_add) begin
      for (j = 0; j < 4; j = j + 1) begin
        if (queue_ctx[j] == job_ctx) begin
          queue_epoch[j] <= job_epoch;
        end
      end
      queue_ctx[tail]   <= job_ctx;
      queue_epoch[tail] <= job_epoch;
    end
  end

  // queue pointers and running job
  always @(posedge clk) begin
    if (reset) begin
      head       <= 2'd0;
      count      <= 3'd0;
      unreleased <= 1'b0;
      running    <= 1'b0;
    end else begin
      count <= count + {2'b00, job_add} - {2'b00, finish_job};
      if (finish_job) begin
        head <= head + 2'd1;
      end
      if (job_add) begin
        unreleased <= 1'b1;
      end else if (job_release) begin
        unreleased <= 1'b0;
      end
      if (start_job) begin
        running <= 1'b1;
      end else if (finish_job) begin
        running <= 1'b0;
      end
    end
  end

  assign request_ctx   = queue_ctx[head];
  assign request_epoch = queue_epoch[head];

  // --------------------------------------------------------------------------
  // Walk of the sets
  // --------------------------------------------------------------------------

  reg  [8:0]  position [0:3];
  reg  [1:0]  cooldown [0:3];
  reg  [3:0]  outstanding;
  reg  [3:0]  granted_last;

  wire [3:0]  visited;
  wire [2:0]  granted;
  wire [2:0]  answered;
  integer     b;

  assign visited  = {position[3][8], position[2][8], position[1][8], position[0][8]};
  assign granted  = {2'b00, granted_last[0]} + {2'b00, granted_last[1]} + {2'b00, granted_last[2]} + {2'b00, granted_last[3]};
  assign answered = {2'b00, response[0]} + {2'b00, response[1]} + {2'b00, response[2]} + {2'b00, response[3]};

  assign finish_job = running & (visited == 4'hf) & (outstanding == 4'd0) & (granted_last == 4'd0);

  // A bank gets at most one operation in four edges, and the next one meets
  // the slot that this one reserved and goes one later. The walk moves on an
  // edge after the grant, with the request held low in between.
  always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (reset | start_job) begin
        position[b] <= 9'd0;
        cooldown[b] <= 2'd0;
      end else if (granted_last[b]) begin
        position[b] <= position[b] + 9'd1;
        cooldown[b] <= 2'd2;
      end else if (cooldown[b] != 2'd0) begin
        cooldown[b] <= cooldown[b] - 2'd1;
      end
    end
  end

  // Grants are counted one edge late, to stay off the arbitration path. A
  // response comes at least seven edges after its grant.
  always @(posedge clk) begin
    if (reset) begin
      granted_last <= 4'd0;
      outstanding  <= 4'd0;
    end else begin
      granted_last <= grant;
      outstanding  <= outstanding + {1'b0, granted} - {1'b0, answered};
    end
  end

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_request
      assign request_valid[g]        = running & ~position[g][8] & (cooldown[g] == 2'd0) & ~granted_last[g];
      assign request_set[8*g+7:8*g]  = position[g][7:0];
    end
  endgenerate

  assign busy = (count != 3'd0);
  assign jobs = count;

endmodule
