diff --git a/rtl/irf_cfg_port.v b/rtl/irf_cfg_port.v
index a6aedb3..9458e0c 100644
--- a/rtl/irf_cfg_port.v
+++ b/rtl/irf_cfg_port.v
@@ -18,7 +18,7 @@ module irf_cfg_port (
   output wire [2:0]  port_thread,
   output wire [2:0]  port_register,
   output wire [14:0] port_wdata,
-  input  wire [14:0] port_rdata
+  input  wire [15:0] port_rdata
 );
 
   // request flop on cfg_clk
@@ -62,7 +62,7 @@ module irf_cfg_port (
   assign port_wdata = {cfg_wdata[18:16], cfg_wdata[14:12], cfg_wdata[10:8], cfg_wdata[6:4], cfg_wdata[2:0]};
 
   // read-data hold register
-  reg [14:0] read_hold;
+  reg [15:0] read_hold;
   wire hold_clock;
 
   irf_clock_gate u_hold_gate (
@@ -88,7 +88,7 @@ module irf_cfg_port (
   // the register follows the hold register while cfg_ack is low and freezes
   // at the edge on which cfg_ack rises, by which time the hold register has
   // been stable for at least one cfg_clk cycle
-  reg [14:0] read_data;
+  reg [15:0] read_data;
   wire read_clock;
 
   irf_clock_gate u_read_gate (
@@ -102,6 +102,6 @@ module irf_cfg_port (
     read_data <= read_hold;
   end
 
-  assign cfg_rdata = {13'd0, read_data[14:12], 1'b0, read_data[11:9], 1'b0, read_data[8:6], 1'b0, read_data[5:3], 1'b0, read_data[2:0]};
+  assign cfg_rdata = {13'd0, read_data[14:12], 1'b0, read_data[11:9], 1'b0, read_data[8:6], 1'b0, read_data[5:3], read_data[15], read_data[2:0]};
 
 endmodule
diff --git a/rtl/irf_issue.v b/rtl/irf_issue.v
index 68efabe..36f2688 100644
--- a/rtl/irf_issue.v
+++ b/rtl/irf_issue.v
@@ -19,6 +19,7 @@ module irf_issue #(
   output wire               swp_dir,
   output wire [2:0]         command_thread,
   output wire [1:0]         command_kind,
+  output wire [THREADS-1:0] busy,
 
   output reg                stage4_valid,
   output reg  [2:0]         stage4_thread,
@@ -64,6 +65,8 @@ module irf_issue #(
 
       wire stalled = |stall_count;
 
+      assign busy[thread] = stalled;
+
       assign rd_valid[thread] = issue_valid & ~core_reset & ~stalled & (issue_thread == NUMBER);
 
       assign swp_req[thread] = rd_valid[thread] & window_command;
diff --git a/rtl/irf_top.v b/rtl/irf_top.v
index bc66c2b..c42b08e 100644
--- a/rtl/irf_top.v
+++ b/rtl/irf_top.v
@@ -82,6 +82,7 @@ module irf_top #(
   wire swp_dir;
   wire [2:0] command_thread;
   wire [1:0] command_kind;
+  wire [THREADS-1:0] busy;
   wire stage4_valid;
   wire [2:0] stage4_thread;
   wire [4:0] stage4_idx_a;
@@ -107,6 +108,7 @@ module irf_top #(
     .swp_dir(swp_dir),
     .command_thread(command_thread),
     .command_kind(command_kind),
+    .busy(busy),
     .stage4_valid(stage4_valid),
     .stage4_thread(stage4_thread),
     .stage4_idx_a(stage4_idx_a),
@@ -120,7 +122,7 @@ module irf_top #(
   wire [2:0] port_thread;
   wire [2:0] port_register;
   wire [14:0] port_wdata;
-  wire [14:0] port_rdata;
+  wire [15:0] port_rdata;
 
   irf_cfg_port u_cfg_port (
     .core_clk(core_clk),
@@ -158,6 +160,7 @@ module irf_top #(
     .command(swp_req),
     .command_thread(command_thread),
     .command_kind(command_kind),
+    .busy(busy),
     .trap_valid(trap_valid),
     .trap_thread(trap_thread),
     .trap_kind(trap_kind),
diff --git a/rtl/irf_wsu.v b/rtl/irf_wsu.v
index 96acec5..0505bae 100644
--- a/rtl/irf_wsu.v
+++ b/rtl/irf_wsu.v
@@ -9,6 +9,7 @@ module irf_wsu #(
   input  wire [THREADS-1:0] command,
   input  wire [2:0]         command_thread,
   input  wire [1:0]         command_kind,
+  input  wire [THREADS-1:0] busy,
 
   output reg                trap_valid,
   output reg  [2:0]         trap_thread,
@@ -24,7 +25,7 @@ module irf_wsu #(
   input  wire [2:0]         port_thread,
   input  wire [2:0]         port_register,
   input  wire [14:0]        port_wdata,
-  output reg  [14:0]        port_rdata
+  output reg  [15:0]        port_rdata
 );
 
   // field layout: cleanwin, otherwin, canrestore, cansave, cwp
@@ -36,7 +37,7 @@ module irf_wsu #(
 
   wire [3*THREADS-1:0] trap_enable_all;
   wire [15*THREADS-1:0] state_all;
-  wire [15*THREADS-1:0] read_all;
+  wire [16*THREADS-1:0] read_all;
 
   // state of the commanding thread
   reg [14:0] state;
@@ -198,9 +199,10 @@ module irf_wsu #(
       assign state_all[15*thread +: 15] = live_state;
 
       // read data
-      assign read_all[15*thread +: 15] = ({15{port_register == REGISTER_RESET}} & reset_value)
-                                       | ({15{port_register == REGISTER_TRAP_ENABLE}} & {12'd0, trap_enable_value})
-                                       | ({15{port_register == REGISTER_STATE}} & live_state);
+      // busy reads with STATE from bit 15 of the port data
+      assign read_all[16*thread +: 16] = ({16{port_register == REGISTER_RESET}} & {1'b0, reset_value})
+                                       | ({16{port_register == REGISTER_TRAP_ENABLE}} & {13'd0, trap_enable_value})
+                                       | ({16{port_register == REGISTER_STATE}} & {busy[thread], live_state});
     end
   endgenerate
 
@@ -208,10 +210,10 @@ module irf_wsu #(
   integer read_index;
 
   always @(*) begin
-    port_rdata = 15'd0;
+    port_rdata = 16'd0;
     for (read_index = 0; read_index < THREADS; read_index = read_index + 1) begin
       if (port_thread == read_index[2:0]) begin
-        port_rdata = read_all[15*read_index +: 15];
+        port_rdata = read_all[16*read_index +: 16];
       end
     end
   end
diff --git a/tb/irf_model.sv b/tb/irf_model.sv
index 5171238..2ac6a29 100644
--- a/tb/irf_model.sv
+++ b/tb/irf_model.sv
@@ -7,6 +7,7 @@ package irf_model_pkg;
   localparam int NEVER = -1000000;
   localparam int ISSUE_LATENCY = 5;
   localparam int STALL_CYCLES = 12;
+  localparam int STATE_LOG_CYCLES = 256;
 
   typedef struct packed {
     logic [2:0] cleanwin;
@@ -237,6 +238,10 @@ package irf_model_pkg;
     bit [31:0] read_late [int];
     bit read_known [int];
     int written_cycle [THREADS];
+    // STATE as a read sees it at the start of each recent cycle, BUSY included
+    bit [31:0] state_log [THREADS][STATE_LOG_CYCLES];
+    bit state_log_known [THREADS][STATE_LOG_CYCLES];
+    int state_log_cycle [STATE_LOG_CYCLES];
     bit written_state [THREADS];
     window_state_t before_state [THREADS];
     bit [2:0] before_enable [THREADS];
@@ -288,6 +293,7 @@ package irf_model_pkg;
           end
         end
       end
+      for (int n = 0; n < STATE_LOG_CYCLES; n++) state_log_cycle[n] = NEVER;
       previous_issue.valid = 0;
       check_from = 1000000000;
       cycle = -1;
@@ -356,6 +362,13 @@ package irf_model_pkg;
       return k <= stall_last[t];
     endfunction
 
+    // BUSY at the start of access cycle k: the stall counter, loaded at the end of c+1, is
+    // nonzero in c+2 to c+13. Valid in step(k) before the decision of the issue at k-1.
+    function bit busy(int t, int k);
+      if (t >= THREADS) return 0;
+      return stalled(t, k - 1);
+    endfunction
+
     function bit pending_ambiguity(int t);
       return ambiguity[t].active;
     endfunction
@@ -463,6 +476,7 @@ package irf_model_pkg;
         end
         3'd2: begin
           value = state_word(state[t]);
+          value[3] = busy(t, k);
           known = state_known[t] && !ambiguity[t].active;
         end
         default: begin
@@ -470,6 +484,25 @@ package irf_model_pkg;
       endcase
     endfunction
 
+    // a read with access cycle k, for k up to the current cycle and no more than
+    // STATE_LOG_CYCLES back; RESET and TRAPEN as they stand now
+    function void port_word_at(int k, bit [5:0] address, output bit [31:0] value, output bit known);
+      int t;
+      t = address[5:3];
+      if (address[2:0] != 3'd2 || t >= THREADS) begin
+        port_read_value(k, address, value, known);
+        return;
+      end
+      value = 0;
+      known = 0;
+      if (k > cycle || state_log_cycle[k % STATE_LOG_CYCLES] != k) begin
+        error($sformatf("bench: no record of STATE of thread %0d in cycle %0d", t, k));
+        return;
+      end
+      value = state_log[t][k % STATE_LOG_CYCLES];
+      known = state_log_known[t][k % STATE_LOG_CYCLES];
+    endfunction
+
     function void port_access(int id, int x, bit write, bit [5:0] address, bit [31:0] data);
       access_t access;
       access.id = id;
@@ -677,6 +710,15 @@ package irf_model_pkg;
       resolve(k, observed);
       check(k, observed);
 
+      state_log_cycle[k % STATE_LOG_CYCLES] = k;
+      for (int t = 0; t < THREADS; t++) begin
+        bit [31:0] value;
+        bit known;
+        port_read_value(k, {t[2:0], 3'd2}, value, known);
+        state_log[t][k % STATE_LOG_CYCLES] = value;
+        state_log_known[t][k % STATE_LOG_CYCLES] = known;
+      end
+
       for (int n = 0; n < accesses.size(); n++) begin
         if (!accesses[n].write) begin
           bit [31:0] value;
@@ -722,8 +764,10 @@ package irf_model_pkg;
             end
             command(k, t, previous_issue.win, issue_cycle, (category == 0) ? 1 : 2);
           end
-        end else if (category != 3 && !stalled(t, issue_cycle) && !state_known[t] && k >= check_from) begin
-          error($sformatf("bench: issue of thread %0d with unknown window state", t));
+        end else if (category != 3 && !stalled(t, issue_cycle)) begin
+          // the stall, and BUSY with it, does not depend on the window state
+          if (previous_issue.win != 0) stall_last[t] = issue_cycle + STALL_CYCLES;
+          if (k >= check_from) error($sformatf("bench: issue of thread %0d with unknown window state", t));
         end
       end
 
diff --git a/tb/irf_top_tb.sv b/tb/irf_top_tb.sv
index 892a3ef..cc3970c 100644
--- a/tb/irf_top_tb.sv
+++ b/tb/irf_top_tb.sv
@@ -1728,6 +1728,221 @@ module irf_top_tb;
     $display("handshake: %0d transfers whose access falls inside the core reset", held_cases);
   endtask
 
+  // BUSY in STATE, revision 1.2: a read of STATE placed in each access cycle around the
+  // stall of a command at c. The read is raised at a planned cfg_clk edge E, so that its
+  // access cycle is x = (cycle of E + 10 ns) + 2, and the command is then put at c = x - offset.
+  typedef struct {
+    string name;
+    int thread;          // the commanding thread; at or beyond THREADS its commands are dropped
+    bit [1:0] win;
+    int offset;          // access cycle of the read minus c
+    bit [5:0] address;   // register read
+    int second;          // cycle of a second command of the thread, relative to c, or NEVER
+    bit [1:0] second_win;
+    bit crowd;           // a flush of every other thread, each counting in the access cycle
+    bit dropped;         // issues of the thread in c+4 and c+12, dropped in its stall
+    int reset_at;        // cycle in which core_rst_n falls, relative to c, or NEVER
+    int reset_length;
+    int cfg_cut;         // cfg_rst_n falls 3 ns after the cfg_clk edge E + cfg_cut x 10 ns, or -1
+  } busy_case_t;
+
+  int busy_reads;
+  int busy_ones;
+  int busy_cut;
+
+  function automatic busy_case_t busy_plain(string name, int t, bit [1:0] win, int offset);
+    busy_case_t b;
+    b.name = name;
+    b.thread = t;
+    b.win = win;
+    b.offset = offset;
+    b.address = {t[2:0], 3'd2};
+    b.second = NEVER;
+    b.second_win = 0;
+    b.crowd = 0;
+    b.dropped = 0;
+    b.reset_at = NEVER;
+    b.reset_length = 0;
+    b.cfg_cut = -1;
+    return b;
+  endfunction
+
+  function automatic string busy_cycle_name(int j);
+    if (j < 0) return $sformatf("c-%0d", -j);
+    if (j == 0) return "c";
+    return $sformatf("c+%0d", j);
+  endfunction
+
+  task automatic busy_case(busy_case_t b);
+    int id;
+    int x;
+    int c;
+    int a;
+    int first;
+    int last;
+    int crowd;
+    real start;
+    real edge_time;
+    string where;
+
+    // the port is idle and no command of any thread still counts
+    while (port_queue.size() > 0 || port_outstanding || ack_sampled || cfg_in_reset_window) tick();
+    for (int t = 0; t < THREADS; t++) begin
+      while (bench_stalled(t, now + 1) || model.pending_ambiguity(t)) tick();
+    end
+
+    // the requester takes the read at the first cfg_clk edge, and raises it at the next one after start
+    start = next_cfg_edge($realtime) + 1.0 + (3 + ((b.offset > 0) ? b.offset : 0)) * period_ns;
+    edge_time = next_cfg_edge(start);
+    x = core_cycle_at(edge_time + CFG_PERIOD) + 2;
+    c = x - b.offset;
+    a = (b.reset_at == NEVER) ? NEVER : c + b.reset_at;
+    where = $sformatf("busy: %s of thread %0d at c = %0d, read of thread %0d register %0d with access cycle %s = %0d",
+      b.name, b.thread, c, b.address[5:3], b.address[2:0], busy_cycle_name(b.offset), x);
+    if (a != NEVER) where = {where, $sformatf(", core reset from %s to %s", busy_cycle_name(b.reset_at), busy_cycle_name(b.reset_at + b.reset_length))};
+    if (a != NEVER && core_cycle_at(edge_time) > a && core_cycle_at(edge_time) < a + b.reset_length) where = {where, ", requested during it"};
+    if (b.cfg_cut >= 0) where = {where, $sformatf(", cfg reset %0d cfg_clk cycles into the transfer", b.cfg_cut)};
+    if (c - ((b.offset < 2) ? 9 - b.offset : 0) < now + 1 || (a != NEVER && a < now + 2)) fail({"bench: ", where, ": planned too late"});
+    if (a != NEVER && x == a + 2) fail({"bench: ", where, ": access cycle in the uncertain a+2"});
+
+    id = port_request(0, b.address, 0, 0);
+    port_queue[$].start_after = start;
+    if (a != NEVER) core_reset(a, b.reset_length);
+    if (b.cfg_cut >= 0) cfg_reset_at(edge_time + CFG_PERIOD * b.cfg_cut + 3.0, 4);
+
+    crowd = 0;
+    while (port_status[id] == 0 || now < c + 16) begin
+      int j;
+      j = now + 1 - c;
+      if (j == 0 && b.win != 0) begin
+        if (b.thread < THREADS && (bench_stalled(b.thread, c) || !model.state_known[b.thread] || model.pending_ambiguity(b.thread))) fail({"bench: ", where, ": command not allowed at c"});
+        random_issue(b.thread, b.win);
+      end else if (b.second != NEVER && j == b.second) begin
+        random_issue(b.thread, b.second_win);
+      end else if (b.crowd && j >= b.offset - 8 && j < b.offset - 8 + THREADS && j - b.offset + 8 != b.thread) begin
+        random_issue(j - b.offset + 8, 2'd3);
+        crowd++;
+      end else if (b.dropped && (j == 4 || j == 12)) begin
+        random_issue(b.thread, (j == 4) ? 2'd2 : 2'd1);
+      end
+      tick();
+    end
+
+    if (b.crowd && crowd != THREADS - ((b.thread < THREADS) ? 1 : 0)) fail($sformatf("bench: %s: %0d other threads counting, not all", where, crowd));
+    if (port_edge[id] > edge_time + 0.01 || port_edge[id] < edge_time - 0.01) fail($sformatf("bench: %s: read raised at %0.2f ns, planned at %0.2f ns", where, port_edge[id], edge_time));
+
+    // held by the core reset, or in its first uncertain cycle: served in b+2 or b+3
+    first = x;
+    last = x;
+    if (a != NEVER && x >= a + 3 && x <= a + b.reset_length + 2) begin
+      first = a + b.reset_length + 2;
+      last = first + 1;
+    end
+
+    if (port_status[id] == 2) begin
+      if (b.cfg_cut < 0) fail({where, ": not acknowledged"});
+      busy_cut++;
+    end else begin
+      bit [31:0] expected;
+      bit [31:0] alternative;
+      bit known;
+      bit known_alternative;
+      model.port_word_at(first, b.address, expected, known);
+      model.port_word_at(last, b.address, alternative, known_alternative);
+      if (!known || !known_alternative) begin
+        fail({"bench: ", where, ": the model does not know the register"});
+      end else if (port_rdata[id] !== expected && port_rdata[id] !== alternative) begin
+        if (first == last) fail($sformatf("%s: expected %h (BUSY %0d), read %h (BUSY %0d)", where, expected, expected[3], port_rdata[id], port_rdata[id][3]));
+        else fail($sformatf("%s: served in %s or %s, expected %h or %h (BUSY %0d or %0d), read %h (BUSY %0d)", where, busy_cycle_name(first - c), busy_cycle_name(last - c), expected, alternative, expected[3], alternative[3], port_rdata[id], port_rdata[id][3]));
+      end
+      busy_reads++;
+      if (expected[3]) busy_ones++;
+    end
+  endtask
+
+  task automatic test_busy();
+    busy_case_t cases [$];
+    busy_case_t b;
+    string names [5] = '{"save", "flush with a spill trap", "restore", "flush", "restore with a fill trap"};
+    bit [1:0] wins [5] = '{2'd1, 2'd3, 2'd2, 2'd3, 2'd2};
+    int pairs [7] = '{12, 13, 14, 15, 16, 26, 27};
+    int unused [5] = '{1, 9, 10, 13, 14};
+    bit [5:0] addresses [5] = '{6'o50, 6'o51, 6'o53, 6'o52, 6'o42};
+    int resets [11][3] = '{'{5, 4, 4}, '{1, 0, 4}, '{2, 1, 4}, '{12, 1, 10}, '{13, 2, 11}, '{9, 3, 4}, '{10, 3, 4}, '{11, 2, 4}, '{1, -7, 4}, '{2, -7, 4}, '{3, -7, 4}};
+    bit [31:0] data;
+    start_default();
+    fill_registers('1);
+    busy_reads = 0;
+    busy_ones = 0;
+    busy_cut = 0;
+
+    // BUSY ignores writes, and bit 3 of RESET and TRAPEN reads 0: every bit written with 1
+    // and read back, in each register of each thread, then the reset values again
+    for (int t = 0; t < THREADS; t++) begin
+      for (int r = 2; r >= 0; r--) begin
+        port_write({t[2:0], 3'(r)}, 32'hffff_ffff);
+        port_read({t[2:0], 3'(r)}, data);
+        if (data[3]) fail($sformatf("busy: register %0d of thread %0d reads %h after a write of all ones, with no command", r, t, data));
+      end
+      for (int r = 0; r < 3; r++) port_write({t[2:0], 3'(r)}, (r == 1) ? 32'd7 : 32'h0007_0060);
+    end
+
+    // every access cycle from c-1 to c+15, for each kind of command; the sequence of five
+    // commands returns the thread to its start, and other threads count while BUSY reads 0
+    for (int offset = -1; offset <= 15; offset++) begin
+      for (int n = 0; n < 5; n++) begin
+        b = busy_plain(names[n], (offset + 1) % THREADS, wins[n], offset);
+        b.crowd = (offset <= 1 || offset >= 14);
+        b.dropped = n % 2;
+        cases.push_back(b);
+      end
+    end
+
+    // BUSY is in STATE only, and of the thread read
+    foreach (addresses[r]) begin
+      b = busy_plain("flush", 5, 2'd3, 5);
+      b.address = addresses[r];
+      cases.push_back(b);
+    end
+
+    // a thread number at or beyond THREADS, with every thread counting
+    for (int n = 0; n < 5; n++) begin
+      b = busy_plain("save", 7, 2'd1, unused[n]);
+      b.crowd = 1;
+      cases.push_back(b);
+    end
+
+    // back-to-back commands of one thread at c and c+13
+    for (int n = 0; n < 14; n++) begin
+      b = busy_plain((n < 7) ? "save then restore at c+13" : "restore with a fill trap then flush at c+13", n % THREADS, (n < 7) ? 2'd1 : 2'd2, pairs[n % 7]);
+      b.second = 13;
+      b.second_win = (n < 7) ? 2'd2 : 2'd3;
+      b.dropped = 1;
+      cases.push_back(b);
+    end
+
+    // core resets: offset, fall and length
+    foreach (resets[n]) begin
+      b = busy_plain((n % 2) ? "flush" : "save", (n + 2) % THREADS, (n % 2) ? 2'd3 : 2'd1, resets[n][0]);
+      b.reset_at = resets[n][1];
+      b.reset_length = resets[n][2];
+      cases.push_back(b);
+    end
+
+    // cfg reset in the middle of a read transfer, then the next read
+    for (int n = 0; n < 3; n++) begin
+      b = busy_plain("save", n, 2'd1, 6);
+      b.cfg_cut = n;
+      cases.push_back(b);
+      b = busy_plain((n == 1) ? "save" : "restore", n, (n == 1) ? 2'd1 : 2'd2, (n == 0) ? 14 : (n == 1) ? 2 : 13);
+      cases.push_back(b);
+    end
+
+    foreach (cases[n]) busy_case(cases[n]);
+    $display("busy: %0d reads checked, %0d of them with BUSY 1, %0d cut by a cfg reset", busy_reads, busy_ones, busy_cut);
+    if (busy_ones == 0 || busy_cut != 3) fail($sformatf("busy: %0d reads with BUSY 1 and %0d of 3 reads cut by a cfg reset", busy_ones, busy_cut));
+  endtask
+
   initial begin
     bench_errors = 0;
     now = -1;
@@ -1809,6 +2024,11 @@ module irf_top_tb;
       "resets": test_resets();
       "cutswap": test_cutswap();
       "handshake": test_handshake();
+      "busy": test_busy();
+      "cfgport_busy": begin
+        test_cfgport();
+        test_busy();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     idle(16);
