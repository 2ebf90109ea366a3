// ----------------------------------------------------------------------------
// response_xbar.v : bank responses to ports and maintenance units
// ----------------------------------------------------------------------------

module response_xbar (
  input          clk,
  input          reset,

  input  [3:0]   rsp_valid,
  input  [7:0]   rsp_op,
  input  [7:0]   rsp_tag,
  input  [3:0]   rsp_hit,
  input  [11:0]  rsp_way,
  input  [47:0]  rsp_ctx,
  input  [15:0]  rsp_epoch,
  input  [7:0]   rsp_psn_state,
  input  [7:0]   rsp_ecc,
  input  [11:0]  rsp_count,

  output [3:0]   result_valid,
  output [3:0]   result_hit,
  output [47:0]  result_ctx,
  output [15:0]  result_epoch,
  output [7:0]   result_psn_state,
  output [3:0]   result_ecc_error,

  output         command_valid,
  output         command_hit,
  output [2:0]   command_way,
  output [2:0]   command_count,
  output [1:0]   command_ecc,

  output [3:0]   scrub_done,
  output [3:0]   corrected,
  output [3:0]   uncorrectable
);

  localparam [1:0] OP_LOOKUP = 2'd0;
  localparam [1:0] OP_SCRUB  = 2'd3;

  // --------------------------------------------------------------------------
  // Decode at the bank pins
  // --------------------------------------------------------------------------

  // The routing is decoded ahead of the register, so that the epoch macro
  // address and enable leave it through one select.
  wire [15:0] select_next;
  wire [15:0] read_next;
  wire [3:0]  command_next;

  genvar b;
  genvar p;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_decode
      for (p = 0; p < 4; p = p + 1) begin : gen_port
        assign select_next[4*b+p] = rsp_valid[b] & (rsp_op[2*b+1:2*b] == OP_LOOKUP) & (rsp_tag[2*b+1:2*b] == p);
        assign read_next[4*b+p]   = select_next[4*b+p] & rsp_hit[b];
      end
      assign command_next[b] = rsp_valid[b] & (rsp_op[2*b+1:2*b] != OP_LOOKUP) & (rsp_op[2*b+1:2*b] != OP_SCRUB);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  reg  [15:0] select;
  reg  [15:0] read;
  reg  [3:0]  command_select;
  reg  [3:0]  scrub_select;
  reg  [3:0]  corrected_select;
  reg  [3:0]  uncorrectable_select;
  reg  [3:0]  hit;
  reg  [11:0] way;
  reg  [47:0] ctx;
  reg  [15:0] epoch;
  reg  [7:0]  psn_state;
  reg  [7:0]  ecc;
  reg  [11:0] count;

  always @(posedge clk) begin
    if (reset) begin
      select               <= 16'd0;
      read                 <= 16'd0;
      command_select       <= 4'd0;
      scrub_select         <= 4'd0;
      corrected_select     <= 4'd0;
      uncorrectable_select <= 4'd0;
    end else begin
      select               <= select_next;
      read                 <= read_next;
      command_select       <= command_next;
      scrub_select         <= rsp_valid & {rsp_op[7:6] == OP_SCRUB, rsp_op[5:4] == OP_SCRUB, rsp_op[3:2] == OP_SCRUB, rsp_op[1:0] == OP_SCRUB};
      corrected_select     <= rsp_valid & {rsp_ecc[6], rsp_ecc[4], rsp_ecc[2], rsp_ecc[0]};
      uncorrectable_select <= rsp_valid & {rsp_ecc[7], rsp_ecc[5], rsp_ecc[3], rsp_ecc[1]};
    end
  end

  // data fields
  always @(posedge clk) begin
    hit       <= rsp_hit;
    way       <= rsp_way;
    ctx       <= rsp_ctx;
    epoch     <= rsp_epoch;
    psn_state <= rsp_psn_state;
    ecc       <= rsp_ecc;
    count     <= rsp_count;
  end

  assign scrub_done    = scrub_select;
  assign corrected     = corrected_select;
  assign uncorrectable = uncorrectable_select;

  // --------------------------------------------------------------------------
  // Lookup results by tag
  // --------------------------------------------------------------------------

  // A port has at most one grant per cycle and every bank has the same
  // latency, so at most one bank returns a result to a port in a cycle. The
  // fields are zero when the port has no result.
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_result
      wire [3:0] from;

      assign from = {select[12+p], select[8+p], select[4+p], select[p]};

      assign result_valid[p] = |from;

      assign result_hit[p] = read[12+p] | read[8+p] | read[4+p] | read[p];

      assign result_ctx[12*p+11:12*p] = ({12{from[0]}} & ctx[11:0])
                                      | ({12{from[1]}} & ctx[23:12])
                                      | ({12{from[2]}} & ctx[35:24])
                                      | ({12{from[3]}} & ctx[47:36]);

      assign result_epoch[4*p+3:4*p] = ({4{from[0]}} & epoch[3:0])
                                     | ({4{from[1]}} & epoch[7:4])
                                     | ({4{from[2]}} & epoch[11:8])
                                     | ({4{from[3]}} & epoch[15:12]);

      assign result_psn_state[2*p+1:2*p] = ({2{from[0]}} & psn_state[1:0])
                                         | ({2{from[1]}} & psn_state[3:2])
                                         | ({2{from[2]}} & psn_state[5:4])
                                         | ({2{from[3]}} & psn_state[7:6]);

      assign result_ecc_error[p] = |(from & {ecc[7], ecc[5], ecc[3], ecc[1]});
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Command response
  // --------------------------------------------------------------------------

  assign command_valid = |command_select;
  assign command_hit   = |(command_select & hit);

  assign command_way   = ({3{command_select[0]}} & way[2:0])
                       | ({3{command_select[1]}} & way[5:3])
                       | ({3{command_select[2]}} & way[8:6])
                       | ({3{command_select[3]}} & way[11:9]);

  assign command_count = ({3{command_select[0]}} & count[2:0])
                       | ({3{command_select[1]}} & count[5:3])
                       | ({3{command_select[2]}} & count[8:6])
                       | ({3{command_select[3]}} & count[11:9]);

  assign command_ecc   = ({2{command_select[0]}} & ecc[1:0])
                       | ({2{command_select[1]}} & ecc[3:2])
                       | ({2{command_select[2]}} & ecc[5:4])
                       | ({2{command_select[3]}} & ecc[7:6]);

endmodule
