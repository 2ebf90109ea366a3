// ----------------------------------------------------------------------------
// ingress.v : header register, FIFO and hash stage of a port
// ----------------------------------------------------------------------------

module ingress (
  input         clk,
  input         reset,
  input         port_reset,
  input         scan_en,
  input         enable,
  input         hdr_valid,
  output        hdr_ready,
  input  [19:0] hdr_flow,
  input  [13:0] hdr_entropy,
  input  [7:0]  hdr_path,
  input  [23:0] hdr_psn,
  output        request_valid,
  output [1:0]  request_bank,
  output [7:0]  request_set,
  output [41:0] request_key,
  output [23:0] request_psn,
  input         grant,
  output        empty
);

  // --------------------------------------------------------------------------
  // Header register at the pins
  // --------------------------------------------------------------------------

  reg         ready;
  reg         header_valid;
  reg  [65:0] header_word;

  wire        accept;
  wire        header_clock;

  assign accept = hdr_valid & ready;

  always @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= accept;
    end
  end

  clock_gate u_gate_header (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always @(posedge header_clock) begin
    header_word <= {hdr_flow, hdr_entropy, hdr_path, hdr_psn};
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  // A head register and two entries are enough, since the header register and
  // the hash stage hold the rest of the four headers that a port may have. The
  // late grant of the crossbar reaches clock enables and counts, never a select.
  reg         head_valid;
  reg  [65:0] head_word;
  reg  [65:0] entry0;
  reg  [65:0] entry1;
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  entry_count;

  reg         stage_valid;

  wire        entries;
  wire        stage_free;
  wire        head_pop;
  wire        head_free;
  wire        head_load;
  wire        entry_pop;
  wire        entry_push;
  wire [65:0] head_next;
  wire        head_clock;
  wire        entry0_clock;
  wire        entry1_clock;

  // The entries hold headers only behind a valid head, and the terms rely on it.
  assign entries    = (entry_count != 2'd0);
  assign stage_free = ~stage_valid | grant;
  assign head_pop   = stage_free & head_valid;
  assign head_free  = ~head_valid | stage_free;
  assign entry_pop  = stage_free & entries;
  assign head_load  = head_free & (entries | header_valid);
  assign entry_push = header_valid & (entries | (head_valid & ~stage_free));
  assign head_next  = entries ? (read_pointer ? entry1 : entry0) : header_word;

  // head, or bypass from the pins
  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always @(posedge head_clock) begin
    head_word <= head_next;
  end

  // A header is written into the entry at the write pointer even when it goes
  // to the head, and the pointer then stays. With a header waiting, at most
  // one entry is in use, so that entry is always free.
  clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (header_valid & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clock)
  );

  clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (header_valid & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clock)
  );

  always @(posedge entry0_clock) begin
    entry0 <= header_word;
  end

  always @(posedge entry1_clock) begin
    entry1 <= header_word;
  end

  // pointers and counts
  always @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_count   <= 2'd0;
    end else begin
      if (head_free) begin
        head_valid <= entries | header_valid;
      end
      if (entry_push) begin
        write_pointer <= ~write_pointer;
      end
      if (entry_pop) begin
        read_pointer <= ~read_pointer;
      end
      entry_count <= entry_count + {1'b0, entry_push} - {1'b0, entry_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Hash stage
  // --------------------------------------------------------------------------

  reg  [41:0] stage_key;
  reg  [23:0] stage_psn;
  reg  [9:0]  stage_crc;

  wire [9:0]  head_crc;
  wire        stage_clock;

  hash u_hash (
    .key (head_word[65:24]),
    .crc (head_crc)
  );

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= head_valid;
    end
  end

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always @(posedge stage_clock) begin
    stage_key <= head_word[65:24];
    stage_psn <= head_word[23:0];
    stage_crc <= head_crc;
  end

  assign request_valid = stage_valid;
  assign request_bank  = stage_crc[9:8];
  assign request_set   = stage_crc[7:0];
  assign request_key   = stage_key;
  assign request_psn   = stage_psn;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is a register, so it is raised only when the port can still take a
  // header after the next edge even if the hash stage is not granted. The
  // register loads one edge ahead of a handshake and takes the reset with the
  // logic behind it, so the output is also held low by port_reset, a copy of the
  // reset that rises at the same edge: no header is taken at an edge at which
  // the header register and the FIFO take the reset.
  wire [2:0]  occupancy;
  wire [2:0]  occupancy_next;

  assign occupancy      = {2'b00, header_valid} + {2'b00, head_valid} + {1'b0, entry_count} + {2'b00, stage_valid};
  assign occupancy_next = occupancy + {2'b00, accept} - {2'b00, grant & stage_valid};

  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= enable & (occupancy_next < 3'd4);
    end
  end

  assign hdr_ready = ready & ~port_reset;
  assign empty     = ~header_valid & ~head_valid & (entry_count == 2'd0) & ~stage_valid;

endmodule
