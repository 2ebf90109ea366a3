// ----------------------------------------------------------------------------
// control.v : AXI4-Lite slave and register file on ctl_clk
// ----------------------------------------------------------------------------

module control #(
  parameter WAYS = 6
) (
  input         ctl_clk,
  input         ctl_reset,
  input         ctl_ready_reset,
  input         ctl_reset_copy,

  input         cfg_awvalid,
  output        cfg_awready,

  // Every write but one to ECC_COUNT writes the whole register, so two of the
  // strobes and the byte offset within a word are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]  cfg_awaddr,
  input         cfg_wvalid,
  output        cfg_wready,
  input  [31:0] cfg_wdata,
  input  [3:0]  cfg_wstrb,
  output        cfg_bvalid,
  input         cfg_bready,
  output [1:0]  cfg_bresp,
  input         cfg_arvalid,
  output        cfg_arready,
  input  [7:0]  cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output        cfg_rvalid,
  input         cfg_rready,
  output [31:0] cfg_rdata,
  output [1:0]  cfg_rresp,
  output        ctl_phase,

  // commands to the core
  output        cmd_start,
  output [1:0]  cmd_op,
  output [1:0]  cmd_inject,
  output [41:0] cmd_key,
  output [11:0] cmd_ctx,
  output [3:0]  cmd_epoch,
  output [23:0] cmd_psn,
  output        mig_start,
  output [11:0] mig_ctx,
  output [3:0]  mig_epoch,
  output        bist_start,
  output        bist_inject,
  output [5:0]  bist_target,
  output        ecc_clear_corrected,
  output        ecc_clear_uncorrectable,
  output        port_enable_write,
  output [3:0]  port_enable_value,

  // answers and status from the core
  input         cmd_done,
  input         cmd_error,
  input         cmd_found,
  input         cmd_full,
  input  [2:0]  cmd_way,
  input  [1:0]  cmd_ecc,
  input         mig_done,
  input         mig_error,
  input         core_ready,
  input         bist_busy,
  input         bist_done,
  input  [51:0] bist_fail,
  input         migration_pending,
  input         scrub_busy,
  input  [2:0]  scrub_jobs,
  input  [15:0] ecc_corrected,
  input  [15:0] ecc_uncorrectable,
  input  [3:0]  port_enable
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam [7:0]  ADDRESS_ID           = 8'h00;
  localparam [7:0]  ADDRESS_STATUS       = 8'h04;
  localparam [7:0]  ADDRESS_ECC_COUNT    = 8'h08;
  localparam [7:0]  ADDRESS_PORT_ENABLE  = 8'h0C;
  localparam [7:0]  ADDRESS_CMD_KEY_LO   = 8'h10;
  localparam [7:0]  ADDRESS_CMD_KEY_HI   = 8'h14;
  localparam [7:0]  ADDRESS_CMD_CTX      = 8'h18;
  localparam [7:0]  ADDRESS_CMD_PSN      = 8'h1C;
  localparam [7:0]  ADDRESS_CMD_OP       = 8'h20;
  localparam [7:0]  ADDRESS_CMD_RESULT   = 8'h24;
  localparam [7:0]  ADDRESS_MIGRATE      = 8'h30;
  localparam [7:0]  ADDRESS_BIST_CTRL    = 8'h40;
  localparam [7:0]  ADDRESS_BIST_STATUS0 = 8'h44;
  localparam [7:0]  ADDRESS_BIST_STATUS1 = 8'h48;
  localparam [7:0]  ADDRESS_REVISION     = 8'h4C;

  localparam [23:0] IDENTITY             = 24'h465152;
  localparam [7:0]  WAY_COUNT            = WAYS[7:0];
  // REVISION: base release in [15:8]; the metal revision in [7:0] comes from
  // the tie pairs of metal_revision, which a metal-only release rewires.
  localparam [7:0]  BASE_REVISION        = 8'h03;
  localparam [7:0]  METAL_REVISION       = 8'h00;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  reg        phase;

  reg        write_ready;
  reg        write_response_valid;
  reg        write_response_error;
  reg        command_pending;
  reg        migrate_pending;

  reg        read_ready;
  reg        read_response_valid;
  reg        read_response_error;
  reg [31:0] read_data;

  reg [31:0] key_low;
  reg [9:0]  key_high;
  reg [11:0] command_context;
  reg [3:0]  command_epoch;
  reg [23:0] command_psn;
  reg [1:0]  command_operation;
  reg [1:0]  command_inject;
  reg        command_start;

  reg        result_done;
  reg        result_found;
  reg        result_full;
  reg [2:0]  result_way;
  reg [1:0]  result_ecc;

  reg [11:0] migrate_context;
  reg [3:0]  migrate_epoch;
  reg        migrate_start;

  reg        bist_inject_field;
  reg [5:0]  bist_target_field;
  reg        bist_start_request;

  reg        clear_corrected_request;
  reg        clear_uncorrectable_request;

  reg        port_enable_request;
  reg [3:0]  port_enable_data;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  wire [7:0] write_address;
  wire       write_idle;
  wire       write_accept;
  wire       write_key_low;
  wire       write_key_high;
  wire       write_context;
  wire       write_psn;
  wire       write_operation_valid;
  wire       write_command;
  wire       write_migrate;
  wire       write_bist;
  wire       write_ecc_count;
  wire       write_clear_corrected;
  wire       write_clear_uncorrectable;
  wire       write_clear;
  wire       write_port_enable;
  wire       clear_waiting;
  wire       write_immediate;
  wire       write_refused;

  assign write_address         = {cfg_awaddr[7:2], 2'b00};
  assign write_idle            = ~write_ready & ~write_response_valid & ~command_pending & ~migrate_pending &
                                 ~clear_waiting;
  assign write_accept          = write_ready & cfg_awvalid & cfg_wvalid;

  assign write_key_low         = write_accept & (write_address == ADDRESS_CMD_KEY_LO);
  assign write_key_high        = write_accept & (write_address == ADDRESS_CMD_KEY_HI);
  assign write_context         = write_accept & (write_address == ADDRESS_CMD_CTX);
  assign write_psn             = write_accept & (write_address == ADDRESS_CMD_PSN);

  // A command needs a ready core and no BIST draining or running. The control port
  // refuses it otherwise, so that it changes no register.
  assign write_operation_valid = cfg_wdata[0] ^ cfg_wdata[1];
  assign write_command         = write_accept & (write_address == ADDRESS_CMD_OP) & write_operation_valid & core_ready &
                                 ~bist_busy;
  assign write_migrate         = write_accept & (write_address == ADDRESS_MIGRATE) & core_ready;
  assign write_bist            = write_accept & (write_address == ADDRESS_BIST_CTRL) & core_ready & ~bist_busy;

  // A count is cleared only when its lane's strobe and its bit are both set, since
  // a bridge may copy a half-word store into both halves of the data.
  assign write_ecc_count           = write_accept & (write_address == ADDRESS_ECC_COUNT) & core_ready;
  assign write_clear_corrected     = write_ecc_count & cfg_wstrb[0] & cfg_wdata[0];
  assign write_clear_uncorrectable = write_ecc_count & cfg_wstrb[2] & cfg_wdata[16];
  assign write_clear               = write_clear_corrected | write_clear_uncorrectable;
  assign clear_waiting             = clear_corrected_request | clear_uncorrectable_request;

  assign write_port_enable     = write_accept & (write_address == ADDRESS_PORT_ENABLE) & core_ready;

  assign write_immediate       = write_key_low | write_key_high | write_context | write_psn | write_bist |
                                 (write_ecc_count & ~write_clear) | write_port_enable;
  assign write_refused         = write_accept & ~write_immediate & ~write_command & ~write_migrate & ~write_clear;

  // --------------------------------------------------------------------------
  // Withheld responses
  // --------------------------------------------------------------------------

  // A core reset ends the wait at once with SLVERR. A done that comes after it
  // finds nothing pending and is dropped.
  wire command_finish;
  wire command_failed;
  wire command_answered;
  wire migrate_finish;
  wire migrate_failed;
  wire write_response_set;
  wire write_response_fault;

  assign command_finish       = command_pending & (cmd_done | ~core_ready);
  assign command_failed       = cmd_error | ~core_ready;
  assign command_answered     = command_pending & cmd_done & core_ready;
  assign migrate_finish       = migrate_pending & (mig_done | ~core_ready);
  assign migrate_failed       = mig_error | ~core_ready;

  // A clear answers one ctl_clk cycle after the write, once the core has acted on it.
  assign write_response_set   = write_immediate | write_refused | command_finish | migrate_finish | clear_waiting;
  assign write_response_fault = write_refused | (command_finish & command_failed) | (migrate_finish & migrate_failed);

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // address and data handshake
  always @(posedge ctl_clk) begin
    if (ctl_ready_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_idle & cfg_awvalid & cfg_wvalid;
    end
  end

  // pending commands
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      command_pending <= 1'b0;
      migrate_pending <= 1'b0;
    end else begin
      if (write_command) begin
        command_pending <= 1'b1;
      end else if (command_finish) begin
        command_pending <= 1'b0;
      end

      if (write_migrate) begin
        migrate_pending <= 1'b1;
      end else if (migrate_finish) begin
        migrate_pending <= 1'b0;
      end
    end
  end

  // write response
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      write_response_valid <= 1'b0;
      write_response_error <= 1'b0;
    end else if (write_response_set) begin
      write_response_valid <= 1'b1;
      write_response_error <= write_response_fault;
    end else if (cfg_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  // command fields
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      key_low           <= 32'd0;
      key_high          <= 10'd0;
      command_context   <= 12'd0;
      command_epoch     <= 4'd0;
      command_psn       <= 24'd0;
      command_operation <= 2'd0;
      command_inject    <= 2'd0;
    end else begin
      if (write_key_low) begin
        key_low <= cfg_wdata;
      end

      if (write_key_high) begin
        key_high <= cfg_wdata[9:0];
      end

      if (write_context) begin
        command_context <= cfg_wdata[11:0];
        command_epoch   <= cfg_wdata[19:16];
      end

      if (write_psn) begin
        command_psn <= cfg_wdata[23:0];
      end

      if (write_command) begin
        command_operation <= cfg_wdata[1:0];
        command_inject    <= cfg_wdata[5:4];
      end
    end
  end

  // command result
  always @(posedge ctl_clk) begin
    if (ctl_reset || write_command) begin
      result_done  <= 1'b0;
      result_found <= 1'b0;
      result_full  <= 1'b0;
      result_way   <= 3'd0;
      result_ecc   <= 2'd0;
    end else if (command_answered) begin
      result_done  <= 1'b1;
      result_found <= cmd_found;
      result_full  <= cmd_full;
      result_way   <= cmd_way;
      result_ecc   <= cmd_ecc;
    end
  end

  // migration fields
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      migrate_context <= 12'd0;
      migrate_epoch   <= 4'd0;
    end else if (write_migrate) begin
      migrate_context <= cfg_wdata[11:0];
      migrate_epoch   <= cfg_wdata[19:16];
    end
  end

  // BIST fields
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      bist_inject_field <= 1'b0;
      bist_target_field <= 6'd0;
    end else if (write_bist) begin
      bist_inject_field <= cfg_wdata[1];
      bist_target_field <= cfg_wdata[13:8];
    end
  end

  // start pulses
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      command_start      <= 1'b0;
      migrate_start      <= 1'b0;
      bist_start_request <= 1'b0;
    end else begin
      command_start      <= write_command;
      migrate_start      <= write_migrate;
      bist_start_request <= write_bist & cfg_wdata[0];
    end
  end

  // ECC count clears, held for one ctl_clk cycle
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      clear_corrected_request     <= 1'b0;
      clear_uncorrectable_request <= 1'b0;
    end else begin
      clear_corrected_request     <= write_clear_corrected;
      clear_uncorrectable_request <= write_clear_uncorrectable;
    end
  end

  // port enable request, held for one ctl_clk cycle
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      port_enable_request <= 1'b0;
    end else begin
      port_enable_request <= write_port_enable;
    end
  end

  // The data is taken at every edge and used only in the cycle after a write's
  // handshake, so it needs no enable and no reset.
  always @(posedge ctl_clk) begin
    port_enable_data <= cfg_wdata[3:0];
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  wire [7:0] metal_revision_value;

  metal_revision #(
    .VALUE (METAL_REVISION)
  ) u_metal_revision (
    .value (metal_revision_value)
  );

  wire [7:0] read_address;
  wire       read_idle;
  wire       read_accept;
  reg [31:0] read_value;
  reg        read_mapped;

  assign read_address = {cfg_araddr[7:2], 2'b00};
  assign read_idle    = ~read_ready & ~read_response_valid;
  assign read_accept  = read_ready & cfg_arvalid;

  // read select
  always @(*) begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (read_address)
      ADDRESS_ID:           read_value = {IDENTITY, WAY_COUNT};
      ADDRESS_STATUS:       read_value = {25'd0, scrub_jobs, scrub_busy, migration_pending, bist_busy, core_ready};
      ADDRESS_ECC_COUNT:    read_value = {ecc_uncorrectable, ecc_corrected};
      ADDRESS_PORT_ENABLE:  read_value = {28'd0, port_enable};
      ADDRESS_CMD_KEY_LO:   read_value = key_low;
      ADDRESS_CMD_KEY_HI:   read_value = {22'd0, key_high};
      ADDRESS_CMD_CTX:      read_value = {12'd0, command_epoch, 4'd0, command_context};
      ADDRESS_CMD_PSN:      read_value = {8'd0, command_psn};
      ADDRESS_CMD_OP:       read_value = {26'd0, command_inject, 2'd0, command_operation};
      ADDRESS_CMD_RESULT:   read_value = {22'd0, result_ecc, 1'b0, result_way, 1'b0, result_full, result_found, result_done};
      ADDRESS_MIGRATE:      read_value = {12'd0, migrate_epoch, 4'd0, migrate_context};
      ADDRESS_BIST_CTRL:    read_value = {14'd0, bist_done, bist_busy, 2'd0, bist_target_field, 6'd0, bist_inject_field, 1'b0};
      ADDRESS_BIST_STATUS0: read_value = bist_fail[31:0];
      ADDRESS_BIST_STATUS1: read_value = {12'd0, bist_fail[51:32]};
      ADDRESS_REVISION:     read_value = {16'd0, BASE_REVISION, metal_revision_value};
      default:              read_mapped = 1'b0;
    endcase
  end

  // address handshake
  always @(posedge ctl_clk) begin
    if (ctl_ready_reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_idle & cfg_arvalid;
    end
  end

  // read response
  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      read_response_valid <= 1'b0;
      read_response_error <= 1'b0;
      read_data           <= 32'd0;
    end else if (read_accept) begin
      read_response_valid <= 1'b1;
      read_response_error <= ~read_mapped;
      read_data           <= read_value;
    end else if (cfg_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  always @(posedge ctl_clk) begin
    if (ctl_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // The handshakes and the phase come straight from ctl_clk registers, which the
  // reset clears before the control clock stops. The ready registers take the
  // reset one ctl_clk edge ahead of the others, since they load one edge ahead of
  // a handshake, so no handshake comes at an edge at which the others reset.
  //
  // The starts, the clears and the port enable write are also gated with a clk
  // copy of the domain reset, so that a power-up value of their registers never
  // reaches a core released earlier, even while the divider is held at power-up.
  // The copy rises with the domain reset, so a write taken at the last handshake
  // before the readies fall still reaches the core at the first clk edge after it.
  assign cfg_awready = write_ready;
  assign cfg_wready  = write_ready;
  assign cfg_bvalid  = write_response_valid;
  assign cfg_bresp   = {write_response_error, 1'b0};
  assign cfg_arready = read_ready;
  assign cfg_rvalid  = read_response_valid;
  assign cfg_rdata   = read_data;
  assign cfg_rresp   = {read_response_error, 1'b0};
  assign ctl_phase   = phase;

  assign cmd_start   = command_start & ~ctl_reset_copy;
  assign cmd_op      = command_operation;
  assign cmd_inject  = command_inject;
  assign cmd_key     = {key_high, key_low};
  assign cmd_ctx     = command_context;
  assign cmd_epoch   = command_epoch;
  assign cmd_psn     = command_psn;

  assign mig_start   = migrate_start & ~ctl_reset_copy;
  assign mig_ctx     = migrate_context;
  assign mig_epoch   = migrate_epoch;

  assign bist_start  = bist_start_request & ~ctl_reset_copy;
  assign bist_inject = bist_inject_field;
  assign bist_target = bist_target_field;

  assign ecc_clear_corrected     = clear_corrected_request & ~ctl_reset_copy;
  assign ecc_clear_uncorrectable = clear_uncorrectable_request & ~ctl_reset_copy;

  assign port_enable_write       = port_enable_request & ~ctl_reset_copy;
  assign port_enable_value       = port_enable_data;

endmodule
