// ----------------------------------------------------------------------------
// request_xbar.v : per-bank arbitration of port and maintenance requests
// ----------------------------------------------------------------------------

module request_xbar (
  input          clk,
  input          reset,

  input  [3:0]   port_valid,
  input  [7:0]   port_bank,
  input  [31:0]  port_set,
  input  [167:0] port_key,
  input  [95:0]  port_psn,
  input          port_hold,
  output [3:0]   port_grant,

  input          command_valid,
  input  [1:0]   command_bank,
  input  [7:0]   command_set,
  input  [1:0]   command_op,
  input  [41:0]  command_key,
  input  [23:0]  command_psn,
  input  [11:0]  command_ctx,
  input  [3:0]   command_epoch,
  input  [1:0]   command_inject,
  output         command_grant,

  input  [3:0]   scrub_valid,
  input  [31:0]  scrub_set,
  input  [11:0]  scrub_ctx,
  input  [3:0]   scrub_epoch,
  output [3:0]   scrub_grant,

  output [3:0]   req_valid,
  output [7:0]   req_op,
  output [7:0]   req_tag,
  output [31:0]  req_set,
  output [167:0] req_key,
  output [95:0]  req_psn,
  output [47:0]  req_ctx,
  output [15:0]  req_epoch,
  output [7:0]   req_inject
);

  localparam [1:0] OP_LOOKUP = 2'd0;
  localparam [1:0] OP_SCRUB  = 2'd3;

  wire [15:0] port_won;
  wire [3:0]  command_won;

  // A set is locked while a maintenance operation loaded at one of the last
  // three edges has not yet written its way. The fourth edge is reserved.
  function locked;
    input [7:0]  set;
    input [2:0]  busy;
    input [23:0] busy_set;
    begin
      locked = (busy[0] & (set == busy_set[7:0]))
             | (busy[1] & (set == busy_set[15:8]))
             | (busy[2] & (set == busy_set[23:16]));
    end
  endfunction

  genvar b;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank

      // ----------------------------------------------------------------------
      // Bank state
      // ----------------------------------------------------------------------

      reg  [3:0]  reserve;
      reg  [2:0]  busy;
      reg  [23:0] busy_set;
      reg  [3:0]  floor_count;
      reg  [1:0]  pointer;

      // ----------------------------------------------------------------------
      // Eligible requests
      // ----------------------------------------------------------------------

      wire [3:0]  port_eligible;
      wire        command_eligible;
      wire        scrub_eligible;
      wire        maintenance_eligible;
      wire        floor_due;
      wire        grant_maintenance;
      wire        grant_command;
      wire        grant_scrub;
      wire        grant_port;
      wire [7:0]  maintenance_set;

      reg  [1:0]  winner;
      reg  [1:0]  candidate;
      reg  [3:0]  winner_onehot;
      integer     k;

      // ports, held during a migration
      assign port_eligible[0] = port_valid[0] & (port_bank[1:0] == b) & ~port_hold & ~locked(port_set[7:0],   busy, busy_set);
      assign port_eligible[1] = port_valid[1] & (port_bank[3:2] == b) & ~port_hold & ~locked(port_set[15:8],  busy, busy_set);
      assign port_eligible[2] = port_valid[2] & (port_bank[5:4] == b) & ~port_hold & ~locked(port_set[23:16], busy, busy_set);
      assign port_eligible[3] = port_valid[3] & (port_bank[7:6] == b) & ~port_hold & ~locked(port_set[31:24], busy, busy_set);

      // maintenance
      assign command_eligible     = command_valid & (command_bank == b) & ~locked(command_set, busy, busy_set);
      assign scrub_eligible       = scrub_valid[b] & ~locked(scrub_set[8*b+7:8*b], busy, busy_set);
      assign maintenance_eligible = command_eligible | scrub_eligible;

      // ----------------------------------------------------------------------
      // Arbitration
      // ----------------------------------------------------------------------

      // round robin from the pointer
      always @* begin
        winner = pointer;
        for (k = 3; k >= 0; k = k - 1) begin
          candidate = pointer + k[1:0];
          if (port_eligible[candidate]) begin
            winner = candidate;
          end
        end
      end

      always @* begin
        winner_onehot         = 4'd0;
        winner_onehot[winner] = 1'b1;
      end

      // Maintenance goes last, except once fifteen slots have passed without a
      // maintenance grant, which gives it at least one slot in sixteen.
      assign floor_due         = (floor_count == 4'd15);
      assign grant_maintenance = ~reserve[0] & maintenance_eligible & (floor_due | (port_eligible == 4'd0));
      assign grant_command     = grant_maintenance & command_eligible;
      assign grant_scrub       = grant_maintenance & ~command_eligible;
      assign grant_port        = ~reserve[0] & (port_eligible != 4'd0) & ~grant_maintenance;
      assign maintenance_set   = command_eligible ? command_set : scrub_set[8*b+7:8*b];

      assign port_won[4*b+3:4*b] = winner_onehot & {4{grant_port}};
      assign command_won[b]      = grant_command;
      assign scrub_grant[b]      = grant_scrub;

      // ----------------------------------------------------------------------
      // Reserved slot, interlock, floor and pointer
      // ----------------------------------------------------------------------

      always @(posedge clk) begin
        if (reset) begin
          reserve     <= 4'd0;
          busy        <= 3'd0;
          floor_count <= 4'd0;
          pointer     <= 2'd0;
        end else begin
          reserve <= {grant_maintenance, reserve[3:1]};
          busy    <= {busy[1:0], grant_maintenance};
          if (grant_maintenance) begin
            floor_count <= 4'd0;
          end else if (!floor_due) begin
            floor_count <= floor_count + 4'd1;
          end
          if (grant_port) begin
            pointer <= winner + 2'd1;
          end
        end
      end

      // interlock sets
      always @(posedge clk) begin
        busy_set <= {busy_set[15:0], maintenance_set};
      end

      // ----------------------------------------------------------------------
      // Selected request
      // ----------------------------------------------------------------------

      // The port fields follow the round robin winner alone, and maintenance
      // takes over only in a last select, to keep this cycle short.
      wire [7:0]  port_set_selected;
      wire [41:0] port_key_selected;
      wire [23:0] port_psn_selected;

      assign port_set_selected = ({8{winner_onehot[0]}} & port_set[7:0])
                               | ({8{winner_onehot[1]}} & port_set[15:8])
                               | ({8{winner_onehot[2]}} & port_set[23:16])
                               | ({8{winner_onehot[3]}} & port_set[31:24]);

      assign port_key_selected = ({42{winner_onehot[0]}} & port_key[41:0])
                               | ({42{winner_onehot[1]}} & port_key[83:42])
                               | ({42{winner_onehot[2]}} & port_key[125:84])
                               | ({42{winner_onehot[3]}} & port_key[167:126]);

      assign port_psn_selected = ({24{winner_onehot[0]}} & port_psn[23:0])
                               | ({24{winner_onehot[1]}} & port_psn[47:24])
                               | ({24{winner_onehot[2]}} & port_psn[71:48])
                               | ({24{winner_onehot[3]}} & port_psn[95:72]);

      wire        grant_any;
      wire [1:0]  grant_op;
      wire [7:0]  grant_set;
      wire [41:0] grant_key;
      wire [23:0] grant_psn;

      assign grant_any = grant_port | grant_maintenance;
      assign grant_op  = grant_maintenance ? (command_eligible ? command_op : OP_SCRUB) : OP_LOOKUP;
      assign grant_set = grant_maintenance ? maintenance_set : port_set_selected;
      assign grant_key = grant_command ? command_key : port_key_selected;
      assign grant_psn = grant_command ? command_psn : port_psn_selected;

      // ----------------------------------------------------------------------
      // Request register at the partition edge
      // ----------------------------------------------------------------------

      // The fields load at every edge and the partition reads them only with
      // valid, so they need no enable and stay off the arbitration path.
      reg         request_valid;
      reg  [1:0]  request_op;
      reg  [1:0]  request_tag;
      reg  [7:0]  request_set;
      reg  [41:0] request_key;
      reg  [23:0] request_psn;
      reg  [11:0] request_ctx;
      reg  [3:0]  request_epoch;
      reg  [1:0]  request_inject;

      always @(posedge clk) begin
        if (reset) begin
          request_valid <= 1'b0;
        end else begin
          request_valid <= grant_any;
        end
      end

      // lookups ignore ctx, epoch and inject
      always @(posedge clk) begin
        request_op     <= grant_op;
        request_tag    <= winner;
        request_set    <= grant_set;
        request_key    <= grant_key;
        request_psn    <= grant_psn;
        request_ctx    <= command_eligible ? command_ctx : scrub_ctx;
        request_epoch  <= command_eligible ? command_epoch : scrub_epoch;
        request_inject <= command_eligible ? command_inject : 2'd0;
      end

      assign req_valid[b]          = request_valid;
      assign req_op[2*b+1:2*b]     = request_op;
      assign req_tag[2*b+1:2*b]    = request_tag;
      assign req_set[8*b+7:8*b]    = request_set;
      assign req_key[42*b+41:42*b] = request_key;
      assign req_psn[24*b+23:24*b] = request_psn;
      assign req_ctx[12*b+11:12*b] = request_ctx;
      assign req_epoch[4*b+3:4*b]  = request_epoch;
      assign req_inject[2*b+1:2*b] = request_inject;

    end
  endgenerate

  // --------------------------------------------------------------------------
  // Grants to the sources
  // --------------------------------------------------------------------------

  assign port_grant[0] = port_won[0] | port_won[4] | port_won[8]  | port_won[12];
  assign port_grant[1] = port_won[1] | port_won[5] | port_won[9]  | port_won[13];
  assign port_grant[2] = port_won[2] | port_won[6] | port_won[10] | port_won[14];
  assign port_grant[3] = port_won[3] | port_won[7] | port_won[11] | port_won[15];

  assign command_grant = |command_won;

endmodule
