// ----------------------------------------------------------------------------
// bist_top.v : initialization, drain and memory BIST of the core
// ----------------------------------------------------------------------------

module bist_top #(
  parameter WAYS = 6
) (
  input                 clk,
  input                 reset,
  input                 quiet_edge,

  input                 bist_start,
  input                 bist_inject,
  input  [5:0]          bist_target,
  output                bist_busy,
  output                bist_done,
  output [51:0]         bist_fail,
  output                core_ready,

  input  [3:0]          ingress_empty,
  input  [3:0]          bank_request,
  input                 migration_pending,
  input                 scrub_busy,
  input                 command_busy,

  input  [3:0]          bank_ready,
  input  [3:0]          bank_bist_done,
  input  [8*WAYS-1:0]   bank_bist_fail,
  output                bank_bist_start,
  output [8*WAYS-1:0]   bank_bist_inject,

  output                epoch_select,
  output                epoch_enable,
  output                epoch_write,
  output [5:0]          epoch_address,
  output                epoch_data,
  output                epoch_expect,
  input  [3:0]          epoch_mismatch
);

  localparam [2:0] STATE_INIT   = 3'd0;
  localparam [2:0] STATE_SETTLE = 3'd1;
  localparam [2:0] STATE_IDLE   = 3'd2;
  localparam [2:0] STATE_DRAIN  = 3'd3;
  localparam [2:0] STATE_TEST   = 3'd4;

  // Elements 0 to 5 are March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
  // down r1 w0, up r0) and element 6 is a clearing pass (up w0).
  localparam [2:0] ELEMENT_FIRST = 3'd0;
  localparam [2:0] ELEMENT_CLEAR = 3'd6;

  // edges from the last bank load to an empty pipeline
  localparam [3:0] QUIET_EDGES = 4'd12;

  // --------------------------------------------------------------------------
  // Fail and inject maps
  // --------------------------------------------------------------------------

  wire [47:0]         fail_map;
  wire [8*WAYS-1:0]   inject_map;

  genvar b;
  genvar w;

  // fail bits laid out for six ways
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      for (w = 0; w < 6; w = w + 1) begin : gen_way
        if (w < WAYS) begin : gen_present
          assign fail_map[12*b+w]            = bank_bist_fail[2*WAYS*b+w];
          assign fail_map[12*b+6+w]          = bank_bist_fail[2*WAYS*b+WAYS+w];
          assign inject_map[2*WAYS*b+w]      = (bist_target == 12*b+w);
          assign inject_map[2*WAYS*b+WAYS+w] = (bist_target == 12*b+6+w);
        end else begin : gen_absent
          assign fail_map[12*b+w]            = 1'b0;
          assign fail_map[12*b+6+w]          = 1'b0;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Epoch macro engine
  // --------------------------------------------------------------------------

  reg                 engine_run;
  reg  [2:0]          element;
  reg  [5:0]          address;
  reg                 second;
  reg                 macro_select;
  reg                 macro_enable;
  reg                 macro_write;
  reg  [5:0]          macro_address;
  reg                 macro_data;
  reg                 read_sent;
  reg                 read_value_sent;
  reg                 compare;
  reg                 expect_value;
  reg  [3:0]          epoch_fail;
  reg  [3:0]          epoch_inject;

  wire                element_read;
  wire                element_write;
  wire                read_value;
  wire                write_value;
  wire                descending;
  wire                issue_read;
  wire                issue_write;
  wire                address_done;
  wire                last_address;
  wire                next_descending;
  wire                engine_begin;
  wire                engine_idle;
  wire [2:0]          engine_element;

  assign element_read    = (element >= 3'd1) & (element <= 3'd5);
  assign element_write   = (element != 3'd5);
  assign read_value      = (element == 3'd2) | (element == 3'd4);
  assign write_value     = (element == 3'd1) | (element == 3'd3);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  assign issue_read      = engine_run & element_read & ~second;
  assign issue_write     = engine_run & element_write & (~element_read | second);
  assign address_done    = ~(element_read & element_write) | second;
  assign last_address    = descending ? (address == 6'd0) : (address == 6'd63);

  always @(posedge clk) begin
    if (reset) begin
      engine_run <= 1'b0;
      element    <= ELEMENT_CLEAR;
      address    <= 6'd0;
      second     <= 1'b0;
    end else if (engine_begin) begin
      engine_run <= 1'b1;
      element    <= engine_element;
      address    <= 6'd0;
      second     <= 1'b0;
    end else if (engine_run) begin
      if (!address_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 6'd1 : address + 6'd1;
        end else if (element == ELEMENT_CLEAR) begin
          engine_run <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? 6'd63 : 6'd0;
        end
      end
    end
  end

  // The macro pins are driven from registers, one cycle behind the engine,
  // since the four macros sit at the ends of the spine. The read data is
  // compared in the cycle after the macro's read edge.
  always @(posedge clk) begin
    if (reset) begin
      macro_select    <= 1'b0;
      macro_enable    <= 1'b0;
      macro_write     <= 1'b0;
      read_sent       <= 1'b0;
      compare         <= 1'b0;
    end else begin
      macro_select    <= engine_run;
      macro_enable    <= issue_read | issue_write;
      macro_write     <= issue_write;
      read_sent       <= issue_read;
      compare         <= read_sent;
    end
  end

  always @(posedge clk) begin
    macro_address   <= address;
    macro_data      <= write_value;
    read_value_sent <= read_value;
    expect_value    <= read_value_sent;
  end

  assign engine_idle   = ~engine_run & ~macro_select;

  assign epoch_select  = macro_select;
  assign epoch_enable  = macro_enable;
  assign epoch_write   = macro_write;
  assign epoch_address = macro_address;
  assign epoch_data    = macro_data;
  assign epoch_expect  = expect_value;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  reg  [2:0]          state;
  reg                 start_seen;
  reg                 busy;
  reg                 done;
  reg                 settled;
  reg                 ready;
  reg  [51:0]         fail;
  reg  [8*WAYS-1:0]   bank_inject;
  reg                 bank_start;
  reg  [3:0]          seen_low;
  reg  [3:0]          quiet;

  wire                start_edge;
  wire                drained;
  wire                banks_ready;
  wire                banks_done;
  wire                settle_done;

  assign start_edge  = bist_start & ~start_seen;
  assign drained     = (ingress_empty == 4'hf) & (quiet == QUIET_EDGES) & ~migration_pending & ~scrub_busy & ~command_busy;

  // A bank counts as finished only after its ready was seen low, since its
  // ready and done still show the previous state for a few edges.
  assign banks_ready = (seen_low == 4'hf) & (bank_ready == 4'hf);
  assign banks_done  = banks_ready & (bank_bist_done == 4'hf);
  assign settle_done = (state == STATE_SETTLE) & engine_idle & banks_ready;

  assign engine_begin   = (state == STATE_INIT) | ((state == STATE_DRAIN) & drained);
  assign engine_element = (state == STATE_INIT) ? ELEMENT_CLEAR : ELEMENT_FIRST;

  always @(posedge clk) begin
    if (reset) begin
      state        <= STATE_INIT;
      start_seen   <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      settled      <= 1'b0;
      fail         <= 52'd0;
      bank_inject  <= {8*WAYS{1'b0}};
      bank_start   <= 1'b0;
      seen_low     <= 4'd0;
      quiet        <= 4'd0;
      epoch_fail   <= 4'd0;
      epoch_inject <= 4'd0;
    end else begin
      start_seen <= bist_start;
      bank_start <= (state == STATE_DRAIN) & drained;

      // edges without a bank load
      if (bank_request != 4'd0) begin
        quiet <= 4'd0;
      end else if (quiet != QUIET_EDGES) begin
        quiet <= quiet + 4'd1;
      end

      if ((state == STATE_DRAIN) & drained) begin
        seen_low <= 4'd0;
      end else begin
        seen_low <= seen_low | ~bank_ready;
      end

      // epoch macro compare
      if (compare) begin
        epoch_fail <= epoch_fail | (epoch_mismatch ^ epoch_inject);
      end

      case (state)
        STATE_INIT: begin
          state <= STATE_SETTLE;
        end
        STATE_SETTLE: begin
          if (settle_done) begin
            settled <= 1'b1;
            state   <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (start_edge) begin
            busy         <= 1'b1;
            done         <= 1'b0;
            fail         <= 52'd0;
            epoch_fail   <= 4'd0;
            bank_inject  <= bist_inject ? inject_map : {8*WAYS{1'b0}};
            epoch_inject <= {4{bist_inject}} & {bist_target == 6'd51, bist_target == 6'd50, bist_target == 6'd49, bist_target == 6'd48};
            state        <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            state <= STATE_TEST;
          end
        end
        STATE_TEST: begin
          if (engine_idle & banks_done) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            fail  <= {epoch_fail, fail_map};
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // STATUS.core_ready changes only at clk edges that do not raise ctl_clk, so
  // that the control registers sample the same value in silicon and in
  // zero-delay simulation. It takes the value that settled has after the edge.
  always @(posedge clk) begin
    if (quiet_edge) begin
      ready <= ~reset & (settled | settle_done);
    end
  end

  assign bist_busy        = busy;
  assign bist_done        = done;
  assign bist_fail        = fail;
  assign core_ready       = ready;
  assign bank_bist_start  = bank_start;
  assign bank_bist_inject = bank_inject;

endmodule
