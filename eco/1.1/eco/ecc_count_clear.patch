diff -ruN a/rtl/top/control.v b/rtl/top/control.v
--- a/rtl/top/control.v
+++ b/rtl/top/control.v
@@ -11,8 +11,8 @@
   input         cfg_awvalid,
   output        cfg_awready,
 
-  // Every write writes the whole register, so the strobes and the byte offset
-  // within a word are not used.
+  // Every write but one to ECC_COUNT writes the whole register, so two of the
+  // strobes and the byte offset within a word are not used.
   /* verilator lint_off UNUSEDSIGNAL */
   input  [7:0]  cfg_awaddr,
   input         cfg_wvalid,
@@ -46,6 +46,8 @@
   output        bist_start,
   output        bist_inject,
   output [5:0]  bist_target,
+  output        ecc_clear_corrected,
+  output        ecc_clear_uncorrectable,
 
   // answers and status from the core
   input         cmd_done,
@@ -128,6 +130,9 @@
   reg [5:0]  bist_target_field;
   reg        bist_start_request;
 
+  reg        clear_corrected_request;
+  reg        clear_uncorrectable_request;
+
   // --------------------------------------------------------------------------
   // Write decode
   // --------------------------------------------------------------------------
@@ -143,11 +148,17 @@
   wire       write_command;
   wire       write_migrate;
   wire       write_bist;
+  wire       write_ecc_count;
+  wire       write_clear_corrected;
+  wire       write_clear_uncorrectable;
+  wire       write_clear;
+  wire       clear_waiting;
   wire       write_immediate;
   wire       write_refused;
 
   assign write_address         = {cfg_awaddr[7:2], 2'b00};
-  assign write_idle            = ~write_ready & ~write_response_valid & ~command_pending & ~migrate_pending;
+  assign write_idle            = ~write_ready & ~write_response_valid & ~command_pending & ~migrate_pending &
+                                 ~clear_waiting;
   assign write_accept          = write_ready & cfg_awvalid & cfg_wvalid;
 
   assign write_key_low         = write_accept & (write_address == ADDRESS_CMD_KEY_LO);
@@ -161,8 +172,17 @@
   assign write_migrate         = write_accept & (write_address == ADDRESS_MIGRATE) & core_ready;
   assign write_bist            = write_accept & (write_address == ADDRESS_BIST_CTRL) & core_ready & ~bist_busy;
 
-  assign write_immediate       = write_key_low | write_key_high | write_context | write_psn | write_bist;
-  assign write_refused         = write_accept & ~write_immediate & ~write_command & ~write_migrate;
+  // A count is cleared only when its lane's strobe and its bit are both set, since
+  // a bridge may copy a half-word store into both halves of the data.
+  assign write_ecc_count           = write_accept & (write_address == ADDRESS_ECC_COUNT) & core_ready;
+  assign write_clear_corrected     = write_ecc_count & cfg_wstrb[0] & cfg_wdata[0];
+  assign write_clear_uncorrectable = write_ecc_count & cfg_wstrb[2] & cfg_wdata[16];
+  assign write_clear               = write_clear_corrected | write_clear_uncorrectable;
+  assign clear_waiting             = clear_corrected_request | clear_uncorrectable_request;
+
+  assign write_immediate       = write_key_low | write_key_high | write_context | write_psn | write_bist |
+                                 (write_ecc_count & ~write_clear);
+  assign write_refused         = write_accept & ~write_immediate & ~write_command & ~write_migrate & ~write_clear;
 
   // --------------------------------------------------------------------------
   // Withheld responses
@@ -184,7 +204,8 @@
   assign migrate_finish       = migrate_pending & (mig_done | ~core_ready);
   assign migrate_failed       = mig_error | ~core_ready;
 
-  assign write_response_set   = write_immediate | write_refused | command_finish | migrate_finish;
+  // A clear answers one ctl_clk cycle after the write, once the core has acted on it.
+  assign write_response_set   = write_immediate | write_refused | command_finish | migrate_finish | clear_waiting;
   assign write_response_fault = write_refused | (command_finish & command_failed) | (migrate_finish & migrate_failed);
 
   // --------------------------------------------------------------------------
@@ -324,6 +345,17 @@
     end
   end
 
+  // ECC count clears, held for one ctl_clk cycle
+  always @(posedge ctl_clk) begin
+    if (ctl_reset) begin
+      clear_corrected_request     <= 1'b0;
+      clear_uncorrectable_request <= 1'b0;
+    end else begin
+      clear_corrected_request     <= write_clear_corrected;
+      clear_uncorrectable_request <= write_clear_uncorrectable;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read channel
   // --------------------------------------------------------------------------
@@ -403,7 +435,7 @@
   // The handshakes and the phase come straight from ctl_clk registers, which the
   // reset clears before the control clock stops. The starts are also gated with
   // the reset, a clk register, so that a power-up value never reaches a core
-  // released earlier.
+  // released earlier. The clears are gated in the same way.
   assign cfg_awready = write_ready;
   assign cfg_wready  = write_ready;
   assign cfg_bvalid  = write_response_valid;
@@ -430,4 +462,7 @@
   assign bist_inject = bist_inject_field;
   assign bist_target = bist_target_field;
 
+  assign ecc_clear_corrected     = clear_corrected_request & ~ctl_reset;
+  assign ecc_clear_uncorrectable = clear_uncorrectable_request & ~ctl_reset;
+
 endmodule
diff -ruN a/rtl/top/ecc_counter.v b/rtl/top/ecc_counter.v
--- a/rtl/top/ecc_counter.v
+++ b/rtl/top/ecc_counter.v
@@ -5,12 +5,16 @@
 module ecc_counter (
   input         clk,
   input         reset,
+  input         clear,
   input  [3:0]  events,
   output [15:0] count
 );
 
   reg  [2:0]  increment;
   reg  [15:0] total;
+  reg         clear_seen;
+
+  wire        clear_now;
 
   wire [3:0]  low_sum;
   wire        carry;
@@ -25,6 +29,18 @@
     end
   end
 
+  // The clear is a ctl_clk level, so it is seen at two clk edges, and only the
+  // first one clears. The events added at that edge stay in the count.
+  always @(posedge clk) begin
+    if (reset) begin
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= clear;
+    end
+  end
+
+  assign clear_now = clear & ~clear_seen;
+
   // low bits, then one carry into the rest
   assign low_sum   = {1'b0, total[2:0]} + {1'b0, increment};
   assign carry     = low_sum[3];
@@ -33,6 +49,8 @@
   always @(posedge clk) begin
     if (reset) begin
       total <= 16'd0;
+    end else if (clear_now) begin
+      total <= {13'd0, increment};
     end else if (carry & high_full) begin
       total <= 16'hffff;
     end else begin
diff -ruN a/rtl/top/fqr_top.v b/rtl/top/fqr_top.v
--- a/rtl/top/fqr_top.v
+++ b/rtl/top/fqr_top.v
@@ -165,6 +165,8 @@
   wire [2:0]     scrub_jobs;
   wire [15:0]    ecc_corrected;
   wire [15:0]    ecc_uncorrectable;
+  wire           ecc_clear_corrected;
+  wire           ecc_clear_uncorrectable;
 
   control #(
     .WAYS (WAYS)
@@ -218,7 +220,9 @@
     .scrub_busy        (scrub_busy),
     .scrub_jobs        (scrub_jobs),
     .ecc_corrected     (ecc_corrected),
-    .ecc_uncorrectable (ecc_uncorrectable)
+    .ecc_uncorrectable (ecc_uncorrectable),
+    .ecc_clear_corrected     (ecc_clear_corrected),
+    .ecc_clear_uncorrectable (ecc_clear_uncorrectable)
   );
 
   // --------------------------------------------------------------------------
@@ -695,6 +699,7 @@
   ecc_counter u_ecc_corrected (
     .clk    (clk),
     .reset  (reset),
+    .clear  (ecc_clear_corrected),
     .events (corrected),
     .count  (ecc_corrected)
   );
@@ -702,6 +707,7 @@
   ecc_counter u_ecc_uncorrectable (
     .clk    (clk),
     .reset  (reset),
+    .clear  (ecc_clear_uncorrectable),
     .events (uncorrectable),
     .count  (ecc_uncorrectable)
   );
diff -ruN a/tb/fqr_model.sv b/tb/fqr_model.sv
--- a/tb/fqr_model.sv
+++ b/tb/fqr_model.sv
@@ -31,6 +31,10 @@
   localparam int ECC_SINGLE = 1;
   localparam int ECC_DOUBLE = 2;
 
+  localparam int COUNT_AFTER  = 0;
+  localparam int COUNT_BEFORE = 1;
+  localparam int COUNT_EITHER = 2;
+
   typedef bit [41:0] key_t;
 
   typedef struct packed {
@@ -59,6 +63,13 @@
     bit [3:0]  path_epoch;
   } lookup_t;
 
+  typedef struct {
+    int corrected_low;
+    int corrected_high;
+    int uncorrectable_low;
+    int uncorrectable_high;
+  } count_bounds_t;
+
   typedef struct packed {
     bit       found;
     bit       full;
@@ -263,6 +274,8 @@
     int            corrected_high;
     int            uncorrectable_low;
     int            uncorrectable_high;
+    count_bounds_t removed;
+    count_bounds_t removed_before;
     bit            core_ready;
     bit            bist_running;
     bit            bist_done;
@@ -313,6 +326,8 @@
       corrected_high     = 0;
       uncorrectable_low  = 0;
       uncorrectable_high = 0;
+      removed            = '{0, 0, 0, 0};
+      removed_before     = '{0, 0, 0, 0};
       core_ready         = 0;
       bist_running       = 0;
       bist_done          = 0;
@@ -1121,35 +1136,64 @@
       end
     endfunction
 
+    function bit tables_hold_errors();
+      foreach (worlds[index])
+        for (int i = 0; i < worlds[index].size(); i++)
+          if (worlds[index][i].has_errors())
+            return 1;
+      return 0;
+    endfunction
+
+    function int saturated(int count);
+      if (count < 0)
+        return 0;
+      return count > 65535 ? 65535 : count;
+    endfunction
+
+    // A clear removes every event counted up to its edge. The model holds
+    // raw totals, so it keeps the bounds of what the clear took away and
+    // subtracts them when a count is read. A command or a scrub visit in
+    // flight may fall on either side of the clear's edge.
+    function void ecc_clear(bit clear_corrected, bit clear_uncorrectable, int slack);
+      int low_corrected;
+      int high_corrected;
+      int low_uncorrectable;
+      int high_uncorrectable;
+      count_range(low_corrected, high_corrected, low_uncorrectable, high_uncorrectable);
+      if (!tables_hold_errors())
+        slack = 0;
+      removed_before = removed;
+      if (clear_corrected) begin
+        removed.corrected_low  = low_corrected - slack;
+        removed.corrected_high = high_corrected + slack;
+      end
+      if (clear_uncorrectable) begin
+        removed.uncorrectable_low  = low_uncorrectable - slack;
+        removed.uncorrectable_high = high_uncorrectable + slack;
+      end
+    endfunction
+
     // Operations in flight may already be counted, and results seen while
     // the read was answered may not be yet. With no error in any table the
     // count is exact.
-    function bit ecc_count_check(bit [31:0] value, int late, int slack);
+    function bit count_fits(bit [31:0] value, int late, int slack, count_bounds_t gone);
       int  low_corrected;
       int  high_corrected;
       int  low_uncorrectable;
       int  high_uncorrectable;
       int  corrected;
       int  uncorrectable;
-      bit  errors;
       count_range(low_corrected, high_corrected, low_uncorrectable, high_uncorrectable);
-      errors = 0;
-      foreach (worlds[index])
-        for (int i = 0; i < worlds[index].size(); i++)
-          if (worlds[index][i].has_errors())
-            errors = 1;
-      if (!errors) begin
+      if (!tables_hold_errors()) begin
         slack = 0;
         late  = 0;
       end
 
       // Both counts saturate
-      high_corrected     = high_corrected + slack > 65535 ? 65535 : high_corrected + slack;
-      high_uncorrectable = high_uncorrectable + slack > 65535 ? 65535 : high_uncorrectable + slack;
-      low_corrected      = low_corrected - late > 65535 ? 65535 : low_corrected - late;
-      low_uncorrectable  = low_uncorrectable - late > 65535 ? 65535 : low_uncorrectable - late;
-      low_corrected      = low_corrected < 0 ? 0 : low_corrected;
-      low_uncorrectable  = low_uncorrectable < 0 ? 0 : low_uncorrectable;
+      high_corrected     = saturated(high_corrected + slack - gone.corrected_low);
+      high_uncorrectable = saturated(high_uncorrectable + slack - gone.uncorrectable_low);
+      low_corrected      = saturated(low_corrected - late - gone.corrected_high);
+      low_uncorrectable  = saturated(low_uncorrectable - late - gone.uncorrectable_high);
       corrected          = value[15:0];
       uncorrectable      = value[31:16];
       if (corrected < low_corrected || corrected > high_corrected ||
@@ -1162,6 +1206,20 @@
       return 1;
     endfunction
 
+    // Side is the side of the last clear from which the read may take the count
+    function bit ecc_count_check(bit [31:0] value, int late, int slack, int side = COUNT_AFTER);
+      string first;
+      if (side == COUNT_BEFORE)
+        return count_fits(value, late, slack, removed_before);
+      if (count_fits(value, late, slack, removed))
+        return 1;
+      first = message;
+      if (side == COUNT_EITHER && count_fits(value, late, slack, removed_before))
+        return 1;
+      message = first;
+      return 0;
+    endfunction
+
     function bit [51:0] bist_expect(bit inject, bit [5:0] target);
       bit [51:0] fail;
       int        row;
diff -ruN a/tb/fqr_tb.sv b/tb/fqr_tb.sv
--- a/tb/fqr_tb.sv
+++ b/tb/fqr_tb.sv
@@ -229,7 +229,9 @@
     int        shown;
     bit        addr_shown;
     bit        data_shown;
+    longint    offered;
     longint    handshake;
+    logic      phase;
     longint    first_valid;
     longint    finished;
     bit [1:0]  resp;
@@ -239,6 +241,7 @@
     bit        done;
     bit        abandoned;
     bit        reset_hit;
+    bit        clearing;
 
     function new(bit is_write, bit [7:0] address, bit [31:0] value);
       write       = is_write;
@@ -249,7 +252,9 @@
       shown       = 0;
       addr_shown  = 0;
       data_shown  = 0;
+      offered     = -1;
       handshake   = -1;
+      phase       = 1'bx;
       first_valid = -1;
       finished    = -1;
       resp        = '0;
@@ -259,6 +264,7 @@
       done        = 0;
       abandoned   = 0;
       reset_hit   = 0;
+      clearing    = 0;
     endfunction
   endclass
 
@@ -327,6 +333,18 @@
   bit [31:0] before_value;
   longint    migration_answered;
   longint    migration_deadline;
+  longint    clear_handshake;
+  longint    clear_edge;
+  bit        clear_corrected;
+  bit        clear_uncorrectable;
+  int        clear_results;
+  int        plain_write_latency;
+  longint    ctl_reset_edge;
+  logic [2:0] response_ring [64];
+  longint    response_edge [64];
+  key_t      error_keys [PORTS];
+  int        expect_corrected;
+  int        expect_uncorrectable;
 
   int        bist_phase;
   longint    bist_handshake;
@@ -523,6 +541,22 @@
           bist_other_valid = 1;
         end
       end
+      ADDR_ECC_COUNT: begin
+        // STATUS.core_ready may still read 1 just after rst_n falls, and the
+        // reset clears both counts whichever way the write is answered.
+        if (core_state == CORE_RESET && now <= core_low_edge + RESET_REACH)
+          op.expect_code = EITHER;
+        else if (!model.core_ready)
+          op.expect_code = SLVERR;
+        if (op.expect_code != SLVERR && ((op.strb[0] && op.data[0]) || (op.strb[2] && op.data[16]))) begin
+          op.clearing         = 1;
+          op.bounded          = 0;
+          clear_handshake     = now;
+          clear_edge          = now + 2;
+          clear_corrected     = op.strb[0] && op.data[0];
+          clear_uncorrectable = op.strb[2] && op.data[16];
+        end
+      end
       default: op.expect_code = SLVERR;
     endcase
   endfunction
@@ -543,6 +577,18 @@
     if (op.bounded && op.first_valid - op.handshake > RESPONSE_LIMIT)
       fail($sformatf("write response %0d edges after the handshake", op.first_valid - op.handshake));
 
+    // ECC_COUNT responses
+    // A response raised at edge A + 2 is first sampled at the ctl_clk edge A + 4.
+    if (op.clearing && op.resp == OKAY && op.first_valid != op.handshake + 4)
+      fail($sformatf("ECC_COUNT clear answered at edge A+%0d, expected bvalid raised at A+2 and sampled at A+4",
+                     op.first_valid - op.handshake));
+    if (addr == ADDR_ECC_COUNT && !op.clearing && op.resp == OKAY && plain_write_latency >= 0 &&
+        op.first_valid - op.handshake != plain_write_latency)
+      fail($sformatf("ECC_COUNT write that clears nothing answered at edge A+%0d, an immediate write at A+%0d",
+                     op.first_valid - op.handshake, plain_write_latency));
+    if (addr inside {ADDR_CMD_KEY_LO, ADDR_CMD_KEY_HI, ADDR_CMD_CTX, ADDR_CMD_PSN} && !op.reset_hit)
+      plain_write_latency = int'(op.first_valid - op.handshake);
+
     if (addr == ADDR_CMD_OP && op.expect_code == OKAY) begin
       command_answered = op.first_valid;
       if (op.resp == OKAY)
@@ -607,6 +653,7 @@
   function void read_answered(axi_op op);
     bit [7:0]  addr;
     bit        mapped;
+    int        side;
     int        slack;
     int        late;
     addr   = {op.addr[7:2], 2'b00};
@@ -630,7 +677,13 @@
         slack = model.pending_total() + 64 * model.jobs.size();
         if (model.command.active)
           slack++;
-        if (!model.ecc_count_check(op.rdata, late, slack))
+        // A read whose handshake is not after the clear's response may take
+        // the count from before the clear. The model applies the clear after
+        // the checks of edge A + 2.
+        side = COUNT_AFTER;
+        if (clear_handshake >= 0 && now > clear_edge && op.handshake <= clear_handshake + 2)
+          side = op.first_valid > clear_handshake + 2 ? COUNT_EITHER : COUNT_BEFORE;
+        if (!model.ecc_count_check(op.rdata, late, slack, side))
           fail(model.message);
       end
       ADDR_CMD_KEY_LO:
@@ -685,6 +738,25 @@
       fail($sformatf("read of %02h answered %0d", op.addr, op.resp));
   endfunction
 
+  function int results_total();
+    int total;
+    total = 0;
+    for (int p = 0; p < PORTS; p++)
+      total += results_seen[p];
+    return total;
+  endfunction
+
+  // Called at edge A + 2, once the results of that edge are in the model:
+  // their events were counted at edge A or earlier and go with the clear.
+  function void apply_clear();
+    int slack;
+    slack = 64 * model.jobs.size();
+    if (model.command.active)
+      slack++;
+    model.ecc_clear(clear_corrected, clear_uncorrectable, slack);
+    clear_results = results_total();
+  endfunction
+
   // --------------------------------------------------------------------------
   // Control port master and monitor
   // --------------------------------------------------------------------------
@@ -700,6 +772,8 @@
       write_phase = 1;
     end
     if (write_op != null && write_phase == 1) begin
+      if (write_op.offered < 0)
+        write_op.offered = now + 1;
       if (write_op.shown == 0) begin
         write_op.addr_shown = (write_op.skew >= 0);
         write_op.data_shown = (write_op.skew <= 0);
@@ -727,6 +801,8 @@
       read_phase = 1;
     end
     if (read_op != null && read_phase == 1) begin
+      if (read_op.offered < 0)
+        read_op.offered = now + 1;
       cfg_arvalid = 1;
       cfg_araddr  = read_op.addr;
     end else begin
@@ -750,6 +826,7 @@
     if (write_op != null)
       if (write_phase == 1 && cfg_awvalid && cfg_wvalid && cfg_awready === 1'b1) begin
         write_op.handshake = now;
+        write_op.phase     = ctl_phase;
         write_phase        = 2;
         write_accepted(write_op);
       end
@@ -1268,7 +1345,7 @@
 
     // With ctl_keep_write the master holds its write over the next ctl_clk
     // edge and gives up only after the handshake there.
-    if (ctl_request == 1 || (ctl_reset_on_awready && cfg_awready === 1'b1)) begin
+    if (ctl_request == 1 || now == ctl_reset_edge || (ctl_reset_on_awready && cfg_awready === 1'b1)) begin
       ctl_rst_n            = 0;
       ctl_low_edge         = now;
       ctl_abandon_edge     = ctl_keep_write ? now + 2 : now;
@@ -1334,6 +1411,8 @@
     if (core_state == CORE_RESET && now == core_low_edge + 3)
       core_reset_acts();
     check_ports();
+    if (now == clear_edge)
+      apply_clear();
     watch_steady_window();
     check_txp();
     mark_activity();
@@ -1345,6 +1424,10 @@
       migration_answered = now;
     end
 
+    // Write response bus, kept for writes that a control reset took from the master
+    response_ring[now % 64] = {cfg_bvalid, cfg_bresp};
+    response_edge[now % 64] = now;
+
     if (now >= run_limit && !stop_now) begin
       fail("watchdog: the run did not finish");
       stop_now = 1;
@@ -1814,12 +1897,15 @@
     key_t      set_keys[WAYS + 1];
     key_t      key;
     key_t      watched;
+    int        set_index;
+    int        neighbour;
+    bit [31:0] value;
     bit [1:0]  resp;
     axi_op     op;
     axi_op     peek;
     bit [7:0]  unmapped[10] = '{8'h0C, 8'h28, 8'h2C, 8'h34, 8'h38, 8'h3C, 8'h4C, 8'h50, 8'h80, 8'hFC};
-    bit [7:0]  read_only[6] = '{ADDR_ID, ADDR_STATUS, ADDR_ECC_COUNT, ADDR_CMD_RESULT,
-                                ADDR_BIST_STATUS0, ADDR_BIST_STATUS1};
+    bit [7:0]  read_only[5] = '{ADDR_ID, ADDR_STATUS, ADDR_CMD_RESULT, ADDR_BIST_STATUS0,
+                                ADDR_BIST_STATUS1};
 
     start_block();
 
@@ -1854,6 +1940,40 @@
       write_register(read_only[i], $urandom);
     read_all_registers();
 
+    // ECC_COUNT takes writes from release 1.1
+    write_register(ADDR_ECC_COUNT, $urandom);
+    read_all_registers();
+
+    // Full set and its neighbours
+    // A set address bit stuck in one bank puts two sets that differ in it into
+    // one row, so the insert one bit away from the full set finds it full.
+    for (int b = 0; b < 4; b++) begin
+      set_index = 45 + 70 * b;
+      for (int w = 0; w < WAYS; w++) begin
+        set_keys[w] = key_in(b, set_index);
+        insert_key(set_keys[w], 12'(400 + 16 * b + w), 4'd0, 24'(2000 * w));
+      end
+
+      for (int i = 0; i < 8; i++) begin
+        neighbour      = set_index ^ (1 << i);
+        set_keys[WAYS] = key_in(b, neighbour);
+        load_command(set_keys[WAYS], 12'(400 + 16 * b + WAYS + i), 4'd0, 24'h00_8000);
+        ctl_write(ADDR_CMD_OP, {30'd0, OP_INSERT}, resp);
+        ctl_read(ADDR_CMD_RESULT, value);
+        if (value[9:0] != 10'h001)
+          fail($sformatf("bank %0d set %0d insert beside full set %0d: CMD_RESULT %03h, expected way 0 written",
+                         b, neighbour, set_index, value[9:0]));
+
+        for (int w = 0; w <= WAYS; w++)
+          lookup(w % PORTS, set_keys[w], w < WAYS ? 24'(2000 * w + i) : 24'h00_8000);
+        wait_idle();
+        delete_key(set_keys[WAYS]);
+      end
+
+      for (int w = 0; w < WAYS; w++)
+        delete_key(set_keys[w]);
+    end
+
     // Full set of every way
     for (int b = 0; b < 4; b++) begin
       for (int i = 0; i <= WAYS; i++)
@@ -2408,6 +2528,226 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // ECC_COUNT clear
+  // --------------------------------------------------------------------------
+
+  // One set in each bank holds a key stored with one flipped bit and, in the
+  // next way, a key stored with two. A lookup of the first key adds one to
+  // both counts, and the second insert adds one corrected error.
+  task automatic plant_errors(int set, bit [11:0] ctx);
+    key_t twin;
+    for (int p = 0; p < PORTS; p++) begin
+      error_keys[p] = key_in(p, set);
+      twin          = key_in(p, set);
+      insert_key(error_keys[p], ctx, 4'd0, 24'd0, 2'd1);
+      insert_key(twin, ctx, 4'd0, 24'd0, 2'd2);
+    end
+    expect_corrected += PORTS;
+  endtask
+
+  task automatic count_events(int count);
+    for (int i = 0; i < count; i++)
+      lookup(i % PORTS, error_keys[i % PORTS], 24'(i));
+    wait_idle();
+    expect_corrected     += count;
+    expect_uncorrectable += count;
+  endtask
+
+  function bit [31:0] expected_counts();
+    return {16'(model.saturated(expect_uncorrectable)), 16'(model.saturated(expect_corrected))};
+  endfunction
+
+  // A lane clears when its strobe and its bit are both 1
+  function void note_clear(bit [31:0] data, bit [3:0] strb);
+    if (strb[0] && data[0])
+      expect_corrected = 0;
+    if (strb[2] && data[16])
+      expect_uncorrectable = 0;
+  endfunction
+
+  task automatic learn_counts();
+    bit [31:0] value;
+    settle();
+    wait_edges(16);
+    ctl_read(ADDR_ECC_COUNT, value);
+    expect_corrected     = value[15:0];
+    expect_uncorrectable = value[31:16];
+  endtask
+
+  task automatic check_counts(string step);
+    bit [31:0] value;
+    settle();
+    wait_edges(16);
+    ctl_read(ADDR_ECC_COUNT, value);
+    if (value != expected_counts())
+      fail($sformatf("ECC_COUNT %08h %s, expected %08h", value, step, expected_counts()));
+  endtask
+
+  task automatic clear_counts(bit [31:0] data, bit [3:0] strb, string step);
+    axi_op op;
+    op      = queue_write(ADDR_ECC_COUNT, data);
+    op.strb = strb;
+    wait_op(op);
+    note_clear(data, strb);
+    check_counts(step);
+  endtask
+
+  // Edges from the first ctl_clk edge with cfg_arvalid high to the read handshake
+  task automatic measure_read_lag(output int lag);
+    axi_op op;
+    op = queue_read(ADDR_ID);
+    wait_op(op);
+    lag = int'(op.handshake - op.offered);
+  endtask
+
+  // A read queued at edge M, a ctl_clk edge, is offered at M + 2. It is
+  // queued so that its handshake falls at A + 4, the first ctl_clk edge
+  // after the clear's response is raised at A + 2.
+  task automatic offer_clear(bit [31:0] data, bit [3:0] strb, int read_lag,
+                             output axi_op op, output axi_op peek);
+    op      = queue_write(ADDR_ECC_COUNT, data);
+    op.strb = strb;
+    op.skew = 0;
+    while (op.handshake < 0 && !op.done)
+      @(posedge clk);
+    wait_until(op.handshake + 2 - read_lag);
+    peek = queue_read(ADDR_ECC_COUNT);
+    note_clear(data, strb);
+  endtask
+
+  task automatic finish_clear(axi_op op, axi_op peek);
+    wait_op(op);
+    wait_op(peek);
+    if (peek.handshake != op.handshake + 4)
+      fail($sformatf("read meant for the first ctl_clk cycle after the clear response accepted at A+%0d",
+                     peek.handshake - op.handshake));
+  endtask
+
+  // Every port looks up its error key at every edge, so each result adds one
+  // to both counts. Results sampled at edge A + 3 or later were counted at
+  // A + 1 or later and stay; those up to A + 2 go with the clear.
+  task automatic clear_at_full_rate(int round, int read_lag, output logic phase);
+    axi_op     op;
+    axi_op     peek;
+    int        since;
+    bit [15:0] corrected;
+    bit [15:0] uncorrectable;
+    for (int p = 0; p < PORTS; p++) begin
+      stream_pool[p].delete();
+      stream_pool[p].push_back(error_keys[p]);
+      start_stream(p, 0);
+    end
+    wait_edges(40);
+    while ((now - ctl_high_edge) % 4 != 2 * round)
+      @(posedge clk);
+    offer_clear(32'h0001_0001, 4'hf, read_lag, op, peek);
+    phase = op.phase;
+
+    // Results on both sides of the clear's edge
+    wait_until(op.handshake + 5);
+    for (longint e = op.handshake + 1; e <= op.handshake + 4; e++)
+      if (result_ring[e % 64] != e || result_count[e % 64] != PORTS)
+        fail($sformatf("lookups not at full rate at edge %0d, beside a clear at edge %0d", e, op.handshake));
+    finish_clear(op, peek);
+
+    // Read right after the response
+    // Both counts start from zero at the same edge and rise together, so at
+    // any edge they are equal and hold at most the results since A + 3.
+    since = 0;
+    for (longint e = op.handshake + 3; e <= peek.first_valid; e++)
+      if (result_ring[e % 64] == e)
+        since += result_count[e % 64];
+    corrected     = peek.rdata[15:0];
+    uncorrectable = peek.rdata[31:16];
+    if (peek.first_valid - op.handshake > 60)
+      fail("the read after the clear took too long to bound its value");
+    else if (corrected != uncorrectable || corrected > since)
+      fail($sformatf("ECC_COUNT %08h read at edge A+4 after a clear at edge %0d, expected equal counts of at most %0d",
+                     peek.rdata, op.handshake, since));
+
+    // Exact count after the clear
+    wait_edges(40);
+    stop_streams();
+    expect_corrected     = results_total() - clear_results;
+    expect_uncorrectable = results_total() - clear_results;
+    check_counts($sformatf("after a clear at edge %0d under full-rate lookups", op.handshake));
+  endtask
+
+  task automatic clear_cases();
+    axi_op     op;
+    axi_op     peek;
+    int        read_lag;
+    logic      phase;
+    bit [1:0]  phases;
+    bit [3:0]  single_strobe[4] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000};
+
+    learn_counts();
+    plant_errors(230, 12'd140);
+
+    // Each count alone, then both
+    count_events(3);
+    check_counts("before the first clear");
+    clear_counts(32'h0000_0001, 4'hf, "after a clear of [15:0]");
+    count_events(2);
+    clear_counts(32'h0001_0000, 4'hf, "after a clear of [31:16]");
+    count_events(2);
+    clear_counts(32'h0001_0001, 4'hf, "after a clear of both counts");
+    count_events(1);
+    check_counts("after a lookup that followed the clear");
+
+    // Writes that clear nothing
+    count_events(2);
+    clear_counts(32'h0001_0001, 4'b0000, "after a write with no strobe");
+    clear_counts(32'hfffe_fffe, 4'b1111, "after a write with bits 0 and 16 low");
+    clear_counts(32'hffff_ffff, 4'b1010, "after a write with strobes 1 and 3 only");
+    read_all_registers();
+
+    // Data copied into both lanes
+    count_events(2);
+    clear_counts(32'h0001_0001, 4'b1100, "after a write of 0001_0001 with strobes 1100");
+    count_events(2);
+    clear_counts(32'h0001_0001, 4'b0011, "after a write of 0001_0001 with strobes 0011");
+    foreach (single_strobe[i]) begin
+      count_events(2);
+      clear_counts(32'hffff_ffff, single_strobe[i],
+                   $sformatf("after a write of ffff_ffff with strobes %04b", single_strobe[i]));
+    end
+
+    // Read in the first ctl_clk cycle after the response
+    measure_read_lag(read_lag);
+    count_events(3);
+    check_counts("before the clear and the read that follows it");
+    offer_clear(32'h0000_0001, 4'h1, read_lag, op, peek);
+    finish_clear(op, peek);
+    if (peek.rdata != expected_counts())
+      fail($sformatf("ECC_COUNT %08h read at edge A+4 after a clear of [15:0], expected %08h",
+                     peek.rdata, expected_counts()));
+
+    // Full rate, handshake in each phase of ctl_phase
+    phases = 2'b00;
+    for (int round = 0; round < 2; round++) begin
+      clear_at_full_rate(round, read_lag, phase);
+      if (phase === 1'b0 || phase === 1'b1)
+        phases[phase] = 1;
+    end
+    if (phases != 2'b11)
+      fail($sformatf("clears under full-rate lookups covered ctl_phase %02b only", phases));
+  endtask
+
+  task automatic clear_saturated();
+    bit [31:0] value;
+    settle();
+    wait_edges(16);
+    ctl_read(ADDR_ECC_COUNT, value);
+    if (value != 32'hffff_ffff)
+      fail($sformatf("ECC_COUNT %08h, both counts should be saturated before the clear", value));
+    expect_corrected     = 65535;
+    expect_uncorrectable = 65535;
+    clear_counts(32'h0000_0001, 4'b0001, "after a clear of the saturated [15:0]");
+    clear_counts(32'h0001_0000, 4'b0100, "after a clear of the saturated [31:16]");
+  endtask
+
+  // --------------------------------------------------------------------------
   // ECC run
   // --------------------------------------------------------------------------
 
@@ -2516,6 +2856,9 @@
     end
     check_ecc_count();
 
+    // Clear of ECC_COUNT
+    clear_cases();
+
     // Both counts saturate
     for (int p = 0; p < PORTS; p++) begin
       stream_pool[p].delete();
@@ -2530,6 +2873,7 @@
     end
     stop_streams();
     check_ecc_count();
+    clear_saturated();
     finish_run();
   endtask
 
@@ -2689,6 +3033,69 @@
   // Core reset run
   // --------------------------------------------------------------------------
 
+  task automatic core_reset_clear_cases();
+    axi_op     op;
+    axi_op     early;
+    bit [31:0] value;
+    longint    offered;
+    longint    write_lag;
+
+    // Core reset while a clear waits
+    // The write clears [15:0] only, and the reset clears [31:16] as well.
+    learn_counts();
+    plant_errors(240, 12'd66);
+    count_events(3);
+    check_counts("before the core reset");
+    op      = queue_write(ADDR_ECC_COUNT, 32'h0000_0001);
+    op.strb = 4'b0001;
+    op.skew = 0;
+    while (op.handshake < 0)
+      @(posedge clk);
+    core_request = 1;
+    wait_op(op);
+    if (core_low_edge != op.handshake + 1)
+      fail($sformatf("core reset meant for edge A+1 came at A+%0d", core_low_edge - op.handshake));
+    wait_edges(RESET_REACH + 4);
+    expect_corrected     = 0;
+    expect_uncorrectable = 0;
+    ctl_read(ADDR_ECC_COUNT, value);
+    if (value != 0)
+      fail($sformatf("ECC_COUNT %08h after a core reset under a clear of [15:0], expected 0", value));
+    wait_edges(20);
+
+    // Write in the first ctl_clk cycle after release
+    // The write is offered before rst_n rises, and the release is timed so
+    // that edge k falls just before its handshake.
+    write_lag = op.handshake - op.offered;
+    while (!is_ctl_edge(now))
+      @(posedge clk);
+    offered    = now + 2;
+    early      = queue_write(ADDR_ECC_COUNT, 32'h0001_0001);
+    early.skew = 0;
+    wait_until(offered + write_lag - 2);
+    core_request = 2;
+    wait_op(early);
+    if (early.handshake != core_high_edge + 1)
+      fail($sformatf("ECC_COUNT write meant for edge k+1 accepted at k+%0d", early.handshake - core_high_edge));
+    if (early.resp != SLVERR)
+      fail($sformatf("ECC_COUNT write at edge k+%0d, in initialization, answered %0d",
+                     early.handshake - core_high_edge, early.resp));
+    ctl_read(ADDR_ECC_COUNT, value);
+    if (value != 0)
+      fail($sformatf("ECC_COUNT %08h in initialization, expected 0", value));
+    while (core_state != CORE_READY && !stop_now)
+      @(posedge clk);
+
+    // Clear once the core is ready
+    // The refused write must not act late, so the counts hold every event.
+    plant_errors(241, 12'd67);
+    count_events(2);
+    check_counts("after the refused write and new lookups");
+    clear_counts(32'h0001_0001, 4'b1111, "after a clear once the core was ready");
+    count_events(1);
+    check_counts("after a lookup that followed the clear");
+  endtask
+
   task automatic run_core_reset();
     key_t      keys[$];
     key_t      later;
@@ -2779,6 +3186,10 @@
     wait_edges(30);
     stop_streams();
     read_all_registers();
+
+    // ECC_COUNT clear and the core reset
+    wait_scrub_done(now + 4 * JOB_LIMIT);
+    core_reset_clear_cases();
     finish_run();
   endtask
 
@@ -2838,6 +3249,93 @@
     read_all_registers();
   endtask
 
+  function automatic string offset_text(int offset);
+    return $sformatf("%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // The response of a clear accepted at edge A is raised at A + 2 only when
+  // A <= a, and any ctl_clk edge up to a + 4 that samples it sees OKAY.
+  function void check_dropped_response(longint handshake, longint low_edge);
+    logic       valid;
+    logic [1:0] code;
+    for (longint e = handshake + 2; e <= low_edge + 4; e += 2) begin
+      if (response_edge[e % 64] != e) begin
+        fail($sformatf("no record of cfg_bvalid at edge %0d", e));
+        continue;
+      end
+      {valid, code} = response_ring[e % 64];
+      if (e == handshake + 2 && valid !== 1'b0)
+        fail($sformatf("cfg_bvalid %b at edge A+2, before the clear's response is raised", valid));
+      else if (handshake > low_edge && valid !== 1'b0)
+        fail($sformatf("cfg_bvalid %b at edge A+%0d for a clear accepted at a+%0d", valid,
+                       e - handshake, handshake - low_edge));
+      else if (handshake <= low_edge && e == handshake + 4 && valid !== 1'b1)
+        fail($sformatf("cfg_bvalid %b at edge A+4 for a clear accepted at a-%0d", valid,
+                       low_edge - handshake));
+      else if (valid === 1'b1 && code !== OKAY)
+        fail($sformatf("clear under control reset answered %0d at edge A+%0d", code, e - handshake));
+    end
+  endfunction
+
+  // Each clear takes [15:0]. The control reset is first sampled at edge
+  // a = A + offset: 1 and 2 fall in the two halves of the ctl_clk cycle in
+  // which the clear waits, and -1 comes one clk edge before the handshake.
+  // Lookups made while the control domain is in reset must stay counted.
+  task automatic ctl_reset_clear_cases();
+    axi_op     op;
+    axi_op     first_write;
+    axi_op     first_read;
+    int        offsets[3] = '{1, 2, -1};
+    bit [31:0] prior_counts;
+    bit [31:0] cleared_counts;
+
+    learn_counts();
+    plant_errors(245, 12'd79);
+    foreach (offsets[i]) begin
+      count_events(3);
+      check_counts($sformatf("before a clear with the control reset at A%s", offset_text(offsets[i])));
+      if (offsets[i] < 0) begin
+        ctl_reset_on_awready = 1;
+        ctl_keep_write       = 1;
+      end
+      op      = queue_write(ADDR_ECC_COUNT, 32'h0000_0001);
+      op.skew = 0;
+      while (op.handshake < 0 && !op.done)
+        @(posedge clk);
+      if (offsets[i] > 0)
+        ctl_reset_edge = op.handshake + offsets[i];
+      wait_op(op);
+      if (op.handshake < 0 || !op.abandoned) begin
+        fail($sformatf("clear meant to meet the control reset at A%s was not left waiting",
+                       offset_text(offsets[i])));
+        continue;
+      end
+      if (ctl_low_edge != op.handshake + offsets[i])
+        fail($sformatf("control reset meant for edge A%s came at A%s", offset_text(offsets[i]),
+                       offset_text(int'(ctl_low_edge - op.handshake))));
+      wait_until(ctl_low_edge + 6);
+      check_dropped_response(op.handshake, ctl_low_edge);
+      note_clear(32'h0000_0001, 4'b0001);
+      count_events(2);
+
+      // Clear and read at edge k+10
+      // The read shares its handshake edge with the clear and so may return
+      // the count from either side of it.
+      prior_counts = expected_counts();
+      first_write  = new(1, ADDR_ECC_COUNT, 32'h0001_0000);
+      first_read   = new(0, ADDR_ECC_COUNT, 0);
+      ctl_reset_pulse(12, first_write, first_read);
+      note_clear(32'h0001_0000, 4'b0100);
+      cleared_counts = expected_counts();
+      if (first_read.rdata != prior_counts && first_read.rdata != cleared_counts)
+        fail($sformatf("ECC_COUNT %08h read at k+10 beside a clear of [31:16], expected %08h or %08h",
+                       first_read.rdata, prior_counts, cleared_counts));
+      check_counts($sformatf("after the control reset at A%s and a clear at k+10",
+                             offset_text(offsets[i])));
+      ctl_reset_edge = -1;
+    end
+  endtask
+
   task automatic run_ctl_reset();
     key_t      keys[$];
     key_t      hot[PORTS];
@@ -2976,6 +3474,9 @@
     insert_key(pushed, 12'd76, 4'd0, 24'd0);
     lookup_wait(0, pushed, 24'd0);
     lookup_wait(1, keys[0], 24'd0);
+
+    // ECC_COUNT clear and the control reset
+    ctl_reset_clear_cases();
     finish_run();
   endtask
 
@@ -3432,6 +3933,15 @@
     before_value         = 0;
     migration_answered   = -1000;
     migration_deadline   = -1;
+    clear_handshake      = -1;
+    clear_edge           = -1;
+    clear_corrected      = 0;
+    clear_uncorrectable  = 0;
+    clear_results        = 0;
+    plain_write_latency  = -1;
+    ctl_reset_edge       = -1;
+    expect_corrected     = 0;
+    expect_uncorrectable = 0;
     bist_phase           = 0;
     bist_handshake       = -1;
     bist_end_edge        = -1000;
@@ -3459,8 +3969,10 @@
     txp_last_known       = 0;
     txp_check_from       = 3;
     for (int i = 0; i < 64; i++) begin
-      result_ring[i]  = -1;
-      result_count[i] = 0;
+      result_ring[i]   = -1;
+      result_count[i]  = 0;
+      response_ring[i] = 3'b000;
+      response_edge[i] = -1;
     end
     for (int i = 0; i < 3; i++) begin
       txp_valid_history[i] = 0;
