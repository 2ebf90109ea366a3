// ----------------------------------------------------------------------------
// bank_bist.v : March C- on the bank macros and table clearing
// ----------------------------------------------------------------------------

module bank_bist #(
  parameter WAYS = 6
) (
  input                     clk,
  input                     rst_n,

  // partition pins
  input                     start,
  input      [2*WAYS-1:0]   inject,
  output reg                ready,
  output reg                done,
  output reg [2*WAYS-1:0]   fail,

  // macro test side
  output                    select,
  output     [7:0]          way_address,
  output                    way_enable,
  output                    way_write,
  output     [63:0]         way_data,
  input      [64*WAYS-1:0]  way_read_data,
  output                    path_read_enable,
  output     [6:0]          path_read_address,
  output                    path_write_enable,
  output     [6:0]          path_write_address,
  output     [63:0]         path_data,
  input      [64*WAYS-1:0]  path_read_data
);

  localparam [1:0] MODE_IDLE  = 2'd0;
  localparam [1:0] MODE_CLEAR = 2'd1;
  localparam [1:0] MODE_MARCH = 2'd2;

  localparam [2:0] LAST_ELEMENT = 3'd5;

  reg  [1:0]        mode;
  reg  [2:0]        element;
  reg  [7:0]        address;
  reg               phase;
  reg               testing;
  reg               start_seen;
  reg  [2*WAYS-1:0] inject_mask;
  reg               compare_way;
  reg               compare_path;
  reg               compare_one;

  wire              march;
  wire              clear;
  wire              two_steps;
  wire              reading;
  wire              writing;
  wire              write_one;
  wire              read_one;
  wire              descending;
  wire              path_active;
  wire              last_address;
  wire              next_descending;
  wire [WAYS-1:0]   way_mismatch;
  wire [WAYS-1:0]   path_mismatch;

  // --------------------------------------------------------------------------
  // Element decode
  // --------------------------------------------------------------------------

  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0). Elements 1 to 4 read in phase 0 and write in
  // phase 1 at the same address.
  assign march           = (mode == MODE_MARCH);
  assign clear           = (mode == MODE_CLEAR);
  assign two_steps       = (element != 3'd0) & (element != LAST_ELEMENT);
  assign reading         = march & ((element == LAST_ELEMENT) | (two_steps & ~phase));
  assign writing         = clear | (march & ~reading);
  assign write_one       = march & ((element == 3'd1) | (element == 3'd3));
  assign read_one        = (element == 3'd2) | (element == 3'd4);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);

  // The path macros have 128 words and take part at addresses below 128 only.
  assign path_active = ~address[7];

  assign select             = (mode != MODE_IDLE);
  assign way_address        = address;
  assign way_enable         = select;
  assign way_write          = writing;
  assign way_data           = {64{write_one}};
  assign path_read_enable   = reading & path_active;
  assign path_read_address  = address[6:0];
  assign path_write_enable  = writing & path_active;
  assign path_write_address = address[6:0];
  assign path_data          = {64{write_one}};

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      mode       <= MODE_CLEAR;
      element    <= 3'd0;
      address    <= 8'd0;
      phase      <= 1'b0;
      testing    <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
      if (start_seen) begin
        mode    <= MODE_MARCH;
        element <= 3'd0;
        address <= 8'd0;
        phase   <= 1'b0;
        testing <= 1'b1;
      end else if (clear) begin
        address <= address + 8'd1;
        if (address == 8'd255) begin
          mode    <= MODE_IDLE;
          testing <= 1'b0;
        end
      end else if (march) begin
        if (two_steps & ~phase) begin
          phase <= 1'b1;
        end else begin
          phase <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element == LAST_ELEMENT) begin
            mode    <= MODE_CLEAR;
            address <= 8'd0;
          end else begin
            element <= element + 3'd1;
            address <= next_descending ? 8'd255 : 8'd0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare and status
  // --------------------------------------------------------------------------

  // Read data is compared in the cycle after the read, before the write to
  // the same address lands.
  genvar way;
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_compare
      assign way_mismatch[way]  = (way_read_data[64*way +: 64] != {64{compare_one}})
                                ^ inject_mask[way];
      assign path_mismatch[way] = (path_read_data[64*way +: 64] != {64{compare_one}})
                                ^ inject_mask[WAYS+way];
    end
  endgenerate

  always @(posedge clk) begin
    if (start) begin
      inject_mask <= inject;
    end
    compare_one <= read_one;
  end

  // Done and ready fall at the start pulse itself, so the top never sees the
  // done of an earlier run after it has started a new one.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      done         <= 1'b0;
      fail         <= {2*WAYS{1'b0}};
      compare_way  <= 1'b0;
      compare_path <= 1'b0;
    end else begin
      compare_way  <= reading;
      compare_path <= reading & path_active;
      if (start) begin
        ready <= 1'b0;
        done  <= 1'b0;
      end else if (clear & (address == 8'd255)) begin
        ready <= 1'b1;
        done  <= testing;
      end
      if (start_seen) begin
        fail <= {2*WAYS{1'b0}};
      end else begin
        fail <= fail | {{WAYS{compare_path}} & path_mismatch, {WAYS{compare_way}} & way_mismatch};
      end
    end
  end

endmodule
