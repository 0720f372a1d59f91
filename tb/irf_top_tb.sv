`timescale 1ns/1ps

module irf_top_tb;

  import irf_model_pkg::*;

  localparam int CHAINS = 4 * THREADS + 3;
  localparam real CFG_PERIOD = 10.0;

  real period_ns;
  real cfg_phase_ns;
  string test;
  int seed;
  int bench_errors;
  int now;

  logic core_clk;
  logic core_rst_n;
  logic iss_valid;
  logic [2:0] iss_thread;
  logic [4:0] iss_idx_a;
  logic [4:0] iss_idx_b;
  logic [4:0] iss_idx_c;
  logic [1:0] iss_win;
  logic wb0_valid;
  logic [2:0] wb0_thread;
  logic [4:0] wb0_idx;
  logic [63:0] wb0_data;
  logic wb1_valid;
  logic [2:0] wb1_thread;
  logic [4:0] wb1_idx;
  logic [63:0] wb1_data;
  wire opd_valid;
  wire [2:0] opd_thread;
  wire [63:0] opd_a;
  wire [63:0] opd_b;
  wire [63:0] opd_c;
  wire trap_valid;
  wire [2:0] trap_thread;
  wire [1:0] trap_kind;
  wire trap_other;
  wire [2:0] trap_window;
  logic cfg_clk;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  irf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .iss_valid(iss_valid),
    .iss_thread(iss_thread),
    .iss_idx_a(iss_idx_a),
    .iss_idx_b(iss_idx_b),
    .iss_idx_c(iss_idx_c),
    .iss_win(iss_win),
    .wb0_valid(wb0_valid),
    .wb0_thread(wb0_thread),
    .wb0_idx(wb0_idx),
    .wb0_data(wb0_data),
    .wb1_valid(wb1_valid),
    .wb1_thread(wb1_thread),
    .wb1_idx(wb1_idx),
    .wb1_data(wb1_data),
    .opd_valid(opd_valid),
    .opd_thread(opd_thread),
    .opd_a(opd_a),
    .opd_b(opd_b),
    .opd_c(opd_c),
    .trap_valid(trap_valid),
    .trap_thread(trap_thread),
    .trap_kind(trap_kind),
    .trap_other(trap_other),
    .trap_window(trap_window),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  irf_model model;

  function automatic void fail(string message);
    bench_errors++;
    $display("ERROR cycle %0d: %s", now, message);
  endfunction

  // clocks
  bit core_clock_stop;
  int core_edges_skipped;

  // a stopped core clock stays low and keeps its phase, and each rising edge it skips is counted
  initial begin
    bit phase;
    core_clk = 0;
    phase = 0;
    core_clock_stop = 0;
    core_edges_skipped = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      phase = ~phase;
      if (phase && core_clock_stop) core_edges_skipped++;
      else core_clk = phase;
    end
  end

  initial begin
    cfg_clk = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    cfg_phase_ns = period_ns * (2.5 + 0.3 + 0.6 * (seed % 2) + 0.01 * (seed % 5));
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 0;
      #(CFG_PERIOD / 2.0);
    end
  end

  int cycle;
  initial cycle = -1;
  always @(posedge core_clk) cycle <= cycle + 1;

  // cycle of the core clock whose rising edge opens the interval holding time
  function automatic int core_cycle_at(real time_ns);
    return $rtoi((time_ns - period_ns / 2.0) / period_ns) - core_edges_skipped;
  endfunction

  // core-side stimulus
  issue_t next_issue;
  writeback_t next_writeback [2];

  int issuer_command [THREADS];
  int port_guard [THREADS];
  int last_trap_cycle [THREADS];
  bit [1:0] last_trap_kind [THREADS];
  int opd_window_start;
  int opd_window_end;
  int opd_window_count;
  int latency_max;
  int core_rise_plan [$];
  int core_fall_plan [$];

  function automatic void clear_stimulus();
    next_issue.valid = 0;
    next_issue.thread = 0;
    next_issue.index[0] = 0;
    next_issue.index[1] = 0;
    next_issue.index[2] = 0;
    next_issue.win = 0;
    for (int p = 0; p < 2; p++) begin
      next_writeback[p].valid = 0;
      next_writeback[p].thread = 0;
      next_writeback[p].index = 0;
      next_writeback[p].data = 0;
    end
  endfunction

  function automatic bit core_reset_pin(int k);
    for (int n = 0; n < core_fall_plan.size(); n++) begin
      if (k >= core_fall_plan[n] && k < core_rise_plan[n]) return 0;
    end
    return 1;
  endfunction

  function automatic bit bench_stalled(int t, int k);
    if (t >= THREADS) return 0;
    return model.stalled(t, k) || (k <= issuer_command[t] + STALL_CYCLES);
  endfunction

  function automatic bit writeback_allowed(int t, int k);
    if (t >= THREADS) return 1;
    if (k >= issuer_command[t] && k <= issuer_command[t] + 3) return 0;
    if (next_issue.valid && next_issue.win != 0 && next_issue.thread == t && !bench_stalled(t, k)) return 0;
    return 1;
  endfunction

  // issuer-side protocol checks on the stimulus itself
  function automatic void protocol_check(int k);
    if (next_issue.valid && next_issue.win != 0 && next_issue.thread < THREADS && !bench_stalled(next_issue.thread, k)) begin
      issuer_command[next_issue.thread] = k;
    end
    for (int p = 0; p < 2; p++) begin
      if (next_writeback[p].valid && next_writeback[p].thread < THREADS && k >= issuer_command[next_writeback[p].thread] && k <= issuer_command[next_writeback[p].thread] + 3) begin
        fail($sformatf("protocol: write-back on port %0d of thread %0d at c+%0d of its window command (c = %0d)", p, next_writeback[p].thread, k - issuer_command[next_writeback[p].thread], issuer_command[next_writeback[p].thread]));
      end
    end
  endfunction

  // one bench cycle, at the falling edge that tick() waits for
  // The work stays out of tick() because the simulator inlines a task at every call, and one
  // copy per call made the bench's C++ take 25 minutes to compile.
  event ticked;
  bit tick_requested = 0;

  always @(negedge core_clk) begin : bench_cycle
    cycle_t observed;
    int k;
    if (tick_requested) begin
      tick_requested = 0;
      k = cycle;
      now = k;

      observed.opd_valid = opd_valid;
      observed.opd_thread = opd_thread;
      observed.opd[0] = opd_a;
      observed.opd[1] = opd_b;
      observed.opd[2] = opd_c;
      observed.trap_valid = trap_valid;
      observed.trap_thread = trap_thread;
      observed.trap_kind = trap_kind;
      observed.trap_other = trap_other;
      observed.trap_window = trap_window;

      for (int n = 0; n < core_rise_plan.size(); n++) begin
        if (k == core_rise_plan[n] + 2) begin
          for (int t = 0; t < THREADS; t++) issuer_command[t] = NEVER;
        end
      end

      protocol_check(k);

      core_rst_n = core_reset_pin(k);
      iss_valid = next_issue.valid;
      iss_thread = next_issue.thread;
      iss_idx_a = next_issue.index[0];
      iss_idx_b = next_issue.index[1];
      iss_idx_c = next_issue.index[2];
      iss_win = next_issue.win;
      wb0_valid = next_writeback[0].valid;
      wb0_thread = next_writeback[0].thread;
      wb0_idx = next_writeback[0].index;
      wb0_data = next_writeback[0].data;
      wb1_valid = next_writeback[1].valid;
      wb1_thread = next_writeback[1].thread;
      wb1_idx = next_writeback[1].index;
      wb1_data = next_writeback[1].data;

      observed.issue = next_issue;
      observed.writeback = next_writeback;
      model.step(k, observed);

      // measured latency: every delivery belongs to the oldest accepted issue
      if (k >= model.check_from && opd_valid && model.operand_mode != 2) begin
        if (model.accepted_queue.size() == 0) begin
          fail("operands delivered with no accepted issue outstanding");
        end else begin
          int issued;
          issued = model.accepted_queue.pop_front();
          if (k - issued > latency_max) latency_max = k - issued;
        end
      end
      while (model.accepted_queue.size() > 0 && model.accepted_queue[0] + 8 < k) begin
        void'(model.accepted_queue.pop_front());
      end
      if (opd_valid && k >= opd_window_start + ISSUE_LATENCY && k < opd_window_end + ISSUE_LATENCY) opd_window_count++;
      if (trap_valid && trap_thread < THREADS && k >= model.check_from) begin
        last_trap_cycle[trap_thread] = k;
        last_trap_kind[trap_thread] = trap_kind;
      end

      clear_stimulus();
      if (model.errors + bench_errors > model.max_errors) finish_run();
      -> ticked;
    end
  end

  task automatic tick();
    tick_requested = 1;
    @(ticked);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic logic [63:0] random_data();
    return {$urandom(), $urandom()};
  endfunction

  function automatic void set_issue(int t, int a, int b, int c, bit [1:0] win);
    next_issue.valid = 1;
    next_issue.thread = t;
    next_issue.index[0] = a;
    next_issue.index[1] = b;
    next_issue.index[2] = c;
    next_issue.win = win;
  endfunction

  function automatic void set_writeback(int p, int t, int index, logic [63:0] data);
    next_writeback[p].valid = 1;
    next_writeback[p].thread = t;
    next_writeback[p].index = index;
    next_writeback[p].data = data;
  endfunction

  function automatic void random_issue(int t, bit [1:0] win);
    set_issue(t, $urandom_range(31), $urandom_range(31), $urandom_range(31), win);
  endfunction

  function automatic bit command_allowed(int t, int k);
    if (!model.state_known[t]) return 0;
    if (model.pending_ambiguity(t)) return 0;
    if (k >= port_guard[t] - 1 && k <= port_guard[t] + 1) return 0;
    if (model.issue_class(k) == 1 && k > 0) return 0;
    if (next_writeback[0].valid && next_writeback[0].thread == t) return 0;
    if (next_writeback[1].valid && next_writeback[1].thread == t) return 0;
    return 1;
  endfunction

  // one cycle of random traffic for the cycle after now
  function automatic void random_cycle(int issue_pct, int command_pct, int writeback_pct, int stalled_pct, bit [THREADS-1:0] threads);
    int k;
    int candidates [$];
    k = now + 1;
    for (int t = 0; t < THREADS; t++) begin
      if (threads[t] && !bench_stalled(t, k) && model.state_known[t]) candidates.push_back(t);
    end
    if ($urandom_range(99) < issue_pct) begin
      if (threads != 0 && $urandom_range(99) < 2) begin
        random_issue($urandom_range(THREADS, 7), $urandom_range(3));
      end else if ($urandom_range(99) < stalled_pct) begin
        int t;
        t = $urandom_range(THREADS - 1);
        if (threads[t]) random_issue(t, (model.stalled(t, k) && model.issue_class(k) == 0 && $urandom_range(1)) ? $urandom_range(3) : 0);
      end else if (candidates.size() > 0) begin
        int t;
        bit [1:0] win;
        t = candidates[$urandom_range(candidates.size() - 1)];
        win = 0;
        if ($urandom_range(99) < command_pct && command_allowed(t, k)) win = $urandom_range(1, 3);
        random_issue(t, win);
      end
    end
    for (int p = 0; p < 2; p++) begin
      if ($urandom_range(99) < writeback_pct) begin
        int t;
        t = ($urandom_range(99) < 3) ? $urandom_range(THREADS, 7) : $urandom_range(THREADS - 1);
        if (t >= THREADS || (threads[t] && writeback_allowed(t, k) && model.state_known[t])) begin
          int index;
          index = ($urandom_range(19) == 0) ? 0 : $urandom_range(1, 31);
          if (p == 1 && next_writeback[0].valid && $urandom_range(7) == 0) begin
            t = next_writeback[0].thread;
            index = next_writeback[0].index;
          end
          set_writeback(p, t, index, random_data());
        end
      end
    end
  endfunction

  task automatic traffic(int cycles, int issue_pct, int command_pct, int writeback_pct, int stalled_pct, bit [THREADS-1:0] threads);
    repeat (cycles) begin
      random_cycle(issue_pct, command_pct, writeback_pct, stalled_pct, threads);
      tick();
    end
  endtask

  // write every register of the current windows
  task automatic fill_registers(bit [THREADS-1:0] threads);
    for (int t = 0; t < THREADS; t++) begin
      if (threads[t]) begin
        for (int r = 1; r < 32; r += 2) begin
          while (!writeback_allowed(t, now + 1)) tick();
          set_writeback(0, t, r, random_data());
          if (r + 1 < 32) set_writeback(1, t, r + 1, random_data());
          tick();
        end
      end
    end
  endtask

  task automatic wait_unstalled(int t);
    while (bench_stalled(t, now + 1) || model.pending_ambiguity(t)) tick();
  endtask

  task automatic read_all(int t, int writeback_pct);
    for (int r = 0; r < 32; r += 3) begin
      wait_unstalled(t);
      set_issue(t, r, (r + 1) % 32, (r + 2) % 32, 0);
      for (int p = 0; p < 2; p++) begin
        if ($urandom_range(99) < writeback_pct) begin
          int u;
          u = $urandom_range(THREADS - 1);
          if (writeback_allowed(u, now + 1)) set_writeback(p, u, $urandom_range(1, 31), random_data());
        end
      end
      tick();
    end
  endtask

  task automatic command(int t, bit [1:0] win);
    wait_unstalled(t);
    while (!writeback_allowed(t, now + 1)) tick();
    random_issue(t, win);
    tick();
  endtask

  // register port requester
  typedef struct {
    int id;
    bit write;
    bit [5:0] address;
    bit [31:0] data;
    real request_delay;
    real data_delay;
    bit tracked;
    bit in_reset;
    real start_after;
  } port_item_t;

  port_item_t port_queue [$];
  int port_status [int];
  bit [31:0] port_rdata [int];
  int port_x [int];
  real port_edge [int];
  real port_ack_time [int];
  int port_acks [int];
  int port_next_id;
  int port_current;
  bit port_outstanding;
  bit port_acked;
  bit port_abort;
  bit ack_sampled;
  real cfg_rise_time;
  int ack_grace_edges;
  real request_delay_default;
  real data_delay_default;

  function automatic int port_request(bit write, bit [5:0] address, bit [31:0] data, bit tracked);
    port_item_t item;
    item.id = port_next_id;
    port_next_id++;
    item.write = write;
    item.address = address;
    item.data = data;
    item.request_delay = request_delay_default;
    item.data_delay = data_delay_default;
    item.tracked = tracked;
    item.in_reset = 0;
    item.start_after = 0;
    port_queue.push_back(item);
    port_status[item.id] = 0;
    port_acks[item.id] = 0;
    return item.id;
  endfunction

  task automatic port_driver();
    forever begin
      port_item_t item;
      real edge_time;
      int waited;
      while (port_queue.size() == 0) @(posedge cfg_clk);
      item = port_queue.pop_front();
      while (ack_sampled || (!cfg_rst_n && !item.in_reset) || (item.tracked && $realtime < port_ready_time())) @(negedge cfg_clk);
      if ($realtime < item.start_after) #(item.start_after - $realtime);
      @(posedge cfg_clk);
      edge_time = $realtime;
      port_edge[item.id] = edge_time;
      port_abort = 0;
      port_current = item.id;
      port_acked = 0;
      port_x[item.id] = core_cycle_at(edge_time + CFG_PERIOD) + 2;
      if (item.tracked) begin
        if (model.in_core_reset(port_x[item.id]) || model.in_core_reset(port_x[item.id] + 1)) fail($sformatf("bench: tracked register port access %0d meets a core reset", item.id));
        model.port_access(item.id, port_x[item.id], item.write, item.address, item.data);
        if (item.write && item.address[5:3] < THREADS && (item.address[2:0] == 3'd1 || item.address[2:0] == 3'd2)) port_guard[item.address[5:3]] = port_x[item.id];
      end
      fork
        begin
          #(item.request_delay);
          cfg_req = 1;
          port_outstanding = 1;
        end
        begin
          #(item.data_delay);
          cfg_write = item.write;
          cfg_addr = item.address;
          cfg_wdata = item.data;
        end
      join
      waited = 0;
      while (1) begin
        @(negedge cfg_clk);
        if (port_abort) break;
        if (cfg_ack) break;
        waited++;
        if (waited > 60) begin
          fail($sformatf("register port: no cfg_ack for request %0d (address %0d) after %0d cfg_clk cycles", item.id, item.address, waited));
          break;
        end
      end
      if (port_abort) begin
        port_status[item.id] = 2;
        port_outstanding = 0;
        continue;
      end
      port_rdata[item.id] = cfg_rdata;
      port_ack_time[item.id] = $realtime;
      @(posedge cfg_clk);
      fork
        begin
          #(item.request_delay);
          cfg_req = 0;
        end
        begin
          #(item.data_delay);
          cfg_write = $urandom_range(1);
          cfg_addr = $urandom();
          cfg_wdata = $urandom();
        end
      join
      waited = 0;
      while (1) begin
        @(negedge cfg_clk);
        if (port_abort || !cfg_ack) break;
        if (cfg_rdata !== port_rdata[item.id]) fail($sformatf("register port: cfg_rdata changed while cfg_ack was high (request %0d)", item.id));
        waited++;
        if (waited > 60) begin
          fail($sformatf("register port: cfg_ack stays high after request %0d fell", item.id));
          break;
        end
      end
      if (item.tracked && !item.write) void'(model.port_result(item.id, port_rdata[item.id]));
      port_outstanding = 0;
      port_status[item.id] = 1;
    end
  endtask

  // the requester is reset with the register port
  bit requester_holds;
  always @(negedge cfg_rst_n) begin
    if (port_outstanding && !requester_holds) begin
      cfg_req = 0;
      port_abort = 1;
    end
  end

  // acknowledge monitor and four-phase order
  int ack_edges_after_fall;
  bit cfg_in_reset_window;
  bit cfg_checking;
  always @(negedge cfg_clk) begin
    bit previous;
    previous = ack_sampled;
    ack_sampled = cfg_ack;
    if (cfg_checking && cfg_in_reset_window && ack_edges_after_fall > ack_grace_edges && cfg_ack) begin
      fail("register port: cfg_ack high in the cfg reset");
    end
    if (!previous && cfg_ack && cfg_checking) begin
      if (cfg_in_reset_window && ack_edges_after_fall <= ack_grace_edges) begin
        $display("note cycle %0d: cfg_ack of the transfer cut by the cfg reset", now);
      end else if (cfg_in_reset_window) begin
        fail("register port: cfg_ack rose during the cfg reset");
      end else if (!port_outstanding || !cfg_req) begin
        fail("register port: cfg_ack rose with no request");
      end else if (port_acked) begin
        fail($sformatf("register port: second cfg_ack for request %0d", port_current));
      end else begin
        port_acked = 1;
        port_acks[port_current]++;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) ack_edges_after_fall++;
  end

  bit request_seen;
  bit [38:0] request_fields;
  bit request_acked;
  always @(posedge cfg_clk) begin
    if (cfg_req && !request_seen) begin
      if (ack_sampled) fail("protocol: cfg_req raised while cfg_ack is high");
      request_seen = 1;
      request_fields = {cfg_write, cfg_addr, cfg_wdata};
      request_acked = 0;
    end else if (cfg_req && request_seen && !request_acked) begin
      if ({cfg_write, cfg_addr, cfg_wdata} != request_fields) fail("protocol: cfg_write, cfg_addr or cfg_wdata changed before cfg_ack");
    end
    if (cfg_req && ack_sampled) request_acked = 1;
    if (!cfg_req && request_seen) begin
      if (!request_acked && !port_abort) fail("protocol: cfg_req dropped before cfg_ack");
      request_seen = 0;
    end
  end

  task automatic port_wait(int id, int traffic_pct, bit [THREADS-1:0] threads);
    while (port_status[id] == 0) begin
      if (traffic_pct > 0) random_cycle(traffic_pct, 0, traffic_pct, 0, threads);
      tick();
    end
  endtask

  task automatic port_write(bit [5:0] address, bit [31:0] data);
    int id;
    id = port_request(1, address, data, 1);
    port_wait(id, 0, 0);
  endtask

  task automatic port_read(bit [5:0] address, output bit [31:0] data);
    int id;
    id = port_request(0, address, 0, 1);
    port_wait(id, 0, 0);
    data = port_rdata[id];
  endtask

  task automatic set_state(int t, int cansave, int canrestore, int otherwin, int cleanwin);
    window_state_t s;
    s.cwp = 0;
    s.cansave = cansave;
    s.canrestore = canrestore;
    s.otherwin = otherwin;
    s.cleanwin = cleanwin;
    port_write({t[2:0], 3'd2}, state_word(s));
  endtask

  // resets
  task automatic core_reset(int a, int length);
    core_fall_plan.push_back(a);
    core_rise_plan.push_back(a + length);
    model.plan_core_reset(a, a + length);
  endtask

  function automatic real next_cfg_edge(real after);
    int m;
    m = $rtoi((after - cfg_phase_ns) / CFG_PERIOD) + 1;
    return cfg_phase_ns + m * CFG_PERIOD;
  endfunction

  // cfg_rst_n moves 3 ns after a cfg_clk edge, away from both clocks
  task automatic cfg_reset_at(real fall, int cfg_cycles);
    int a;
    int b;
    a = core_cycle_at(fall);
    b = core_cycle_at(fall + cfg_cycles * CFG_PERIOD);
    model.plan_cfg_reset(a, b);
    fork
      begin
        #(fall - $realtime);
        cfg_checking = 1;
        ack_edges_after_fall = 0;
        cfg_in_reset_window = 1;
        cfg_rst_n = 0;
        #(cfg_cycles * CFG_PERIOD);
        cfg_rst_n = 1;
        cfg_rise_time = $realtime;
        repeat (4) @(posedge cfg_clk);
        cfg_in_reset_window = 0;
      end
    join_none
  endtask

  function automatic real cfg_fall_after(int cycles_ahead);
    return next_cfg_edge((now + cycles_ahead + 1) * period_ns) + 3.0;
  endfunction

  // reset at the start of a run; returns with the next tick at b+3
  task automatic start_resets(int core_length, int cfg_cycles, int order);
    int b;
    if (order == 0) begin
      cfg_checking = 1;
      cfg_in_reset_window = 1;
      ack_edges_after_fall = 0;
      cfg_rst_n = 0;
      core_reset(-1, core_length);
      model.plan_cfg_reset(-1, core_cycle_at(cfg_cycles * CFG_PERIOD));
      fork
        begin
          #(cfg_cycles * CFG_PERIOD);
          cfg_rst_n = 1;
          cfg_rise_time = $realtime;
          repeat (4) @(posedge cfg_clk);
          cfg_in_reset_window = 0;
        end
      join_none
      b = core_length - 1;
    end else begin
      core_rst_n = 1;
      cfg_rst_n = 1;
      cfg_in_reset_window = 1;
      cfg_reset_at(next_cfg_edge(0.0) + 3.0, cfg_cycles);
      while (cfg_in_reset_window) tick();
      core_reset(now + 4, core_length);
      b = now + 4 + core_length;
    end
    while (now < b + 2) tick();
  endtask

  task automatic start_default();
    start_resets(8, 5, 0);
    while (cfg_in_reset_window) tick();
    idle(4);
  endtask

  function automatic real port_ready_time();
    return cfg_rise_time + 3 * CFG_PERIOD;
  endfunction

  task automatic finish_run();
    int total;
    total = model.errors + bench_errors;
    $display("summary: %0d cycles, %0d operand sets and %0d known values checked, %0d traps checked, %0d window moves, %0d port transfers, %0d ordering cases resolved, %0d errors", now, model.opd_checked, model.values_checked, model.trap_checked, model.moves_seen, port_next_id, model.ambiguities_resolved, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // sustained workload for throughput, latency and power
  task automatic test_workload();
    int cycles;
    int ids [$];
    start_default();
    for (int t = 4; t < THREADS; t++) set_state(t, 6, 0, t - 4, 2);
    fill_registers('1);
    cycles = 3000;
    opd_window_start = now + 1;
    opd_window_end = now + 1 + cycles;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    for (int n = 0; n < cycles; n++) begin
      int k;
      int t;
      int stalled_count;
      int candidates [$];
      bit [1:0] win;
      k = now + 1;
      t = -1;
      stalled_count = 0;
      for (int u = 0; u < THREADS; u++) begin
        if (bench_stalled(u, k)) stalled_count++;
        else candidates.push_back(u);
        if (issuer_command[u] + STALL_CYCLES + 1 == k) t = u;
      end
      if (candidates.size() == 0) fail("workload: every thread stalled");
      win = 0;
      if (t >= 0) begin
        set_issue(t, $urandom_range(8, 31), $urandom_range(8, 31), $urandom_range(8, 31), 0);
      end else begin
        t = candidates[$urandom_range(candidates.size() - 1)];
        if ($urandom_range(99) < 7 && stalled_count < 5 && command_allowed(t, k)) win = $urandom_range(1, 3);
        random_issue(t, win);
      end
      for (int p = 0; p < 2; p++) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          int u;
          u = $urandom_range(THREADS - 1);
          if (writeback_allowed(u, k)) begin
            set_writeback(p, u, ($urandom_range(49) == 0) ? 0 : $urandom_range(1, 31), random_data());
            break;
          end
        end
      end
      if (n % 500 == 100) ids.push_back(port_request(0, $urandom_range(63), 0, 1));
      tick();
    end
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    idle(12);
    $display("FIGURE operands_per_cycle %0.3f", 3.0 * opd_window_count / cycles);
    $display("FIGURE operand_latency_cycles %0d", latency_max);
    $display("FIGURE swap_reissue_cycles %0d", model.reissue_max);
    $display("FIGURE cycles %0d", now);
    if (opd_window_count != cycles) fail($sformatf("workload: %0d operand sets for %0d offered issues", opd_window_count, cycles));
    if (latency_max > ISSUE_LATENCY || latency_max == 0) fail($sformatf("workload: operand latency %0d", latency_max));
    if (model.reissue_max > 13 || model.reissue_max == 0) fail($sformatf("workload: swap reissue %0d", model.reissue_max));
    if (model.traps_seen == 0 || model.moves_seen == 0) fail("workload: no trapping or no moving window command");
  endtask

  // random traffic with port activity
  task automatic test_random();
    start_default();
    fill_registers('1);
    for (int phase = 0; phase < 10; phase++) begin
      int ids [$];
      for (int n = 0; n < 3; n++) begin
        bit [5:0] address;
        bit [31:0] data;
        int kind;
        kind = $urandom_range(9);
        address = $urandom_range(63);
        data = $urandom();
        if (kind < 4) ids.push_back(port_request(0, address, 0, 1));
        else if (kind < 6) ids.push_back(port_request(1, {address[5:3], 3'd1}, {29'd0, 3'($urandom_range(7))}, 1));
        else if (kind < 8) ids.push_back(port_request(1, {address[5:3], 3'd2}, data, 1));
        else ids.push_back(port_request(1, address, data, 1));
      end
      traffic(250, 85, 12, 60, 5, '1);
      while (ids.size() > 0) begin
        if (port_status[ids[0]] != 0) void'(ids.pop_front());
        else begin
          random_cycle(85, 12, 60, 5, '1);
          tick();
        end
      end
      if (phase % 3 == 2) begin
        idle(20);
        for (int t = 0; t < THREADS; t++) read_all(t, 50);
      end
    end
  endtask

  // bypass window, port priority, register 0 and the stall
  task automatic bypass_case(int t, int index, int offset, int mode);
    int i;
    int u;
    i = now + 8;
    u = (t + 1) % THREADS;
    while (now < i + 6) begin
      int k;
      k = now + 1;
      if (k == i - 6) set_writeback(0, t, index, random_data());
      if (k == i) set_issue(t, index, (index + 8) % 32, index, 0);
      if (k == i + offset) begin
        case (mode)
          0: set_writeback(0, t, index, random_data());
          1: set_writeback(1, t, index, random_data());
          2: begin
            set_writeback(0, t, index, random_data());
            set_writeback(1, t, index, random_data());
          end
          3: set_writeback(1, t, index, random_data());
          4: set_writeback(0, u, index, random_data());
          default: set_writeback((offset + 4) % 2, 7, index, random_data());
        endcase
      end
      if (mode == 3 && k == i + offset - 1) set_writeback(0, t, index, random_data());
      if (mode == 3 && k == i + offset + 1 && offset < 3) set_writeback(0, t, index, random_data());
      tick();
    end
  endtask

  task automatic test_pipeline();
    int indexes [5] = '{3, 9, 17, 26, 0};
    start_default();
    fill_registers('1);
    for (int t = 0; t < THREADS; t += 3) begin
      foreach (indexes[n]) begin
        for (int offset = -3; offset <= 5; offset++) begin
          for (int mode = 0; mode < 6; mode++) bypass_case(t, indexes[n], offset, mode);
        end
      end
    end

    // every stalled cycle drops, other threads go on
    for (int t = 0; t < THREADS; t += 2) begin
      int c;
      int u;
      u = (t + 1) % THREADS;
      command(t, 2'd1);
      c = now;
      for (int j = 1; j <= 13; j++) begin
        random_issue(t, (j % 3 == 0) ? 2'($urandom_range(1, 3)) : 2'd0);
        if (j >= 4) set_writeback(0, t, $urandom_range(1, 31), random_data());
        tick();
      end
      command(t, 2'd2);
      c = now;
      for (int j = 1; j <= 12; j++) begin
        random_issue(u, 0);
        tick();
      end
      set_issue(t, 8, 16, 24, 0);
      tick();
      read_all(t, 0);
    end

    // thread numbers beyond THREADS: no operands, trap, stall or state change
    for (int u = THREADS; u < 8; u++) begin
      for (int j = 0; j < 32; j++) begin
        random_issue(u, j % 4);
        set_writeback(j % 2, u, j, random_data());
        if (j % 3 == 0) set_writeback(1 - j % 2, u, 31 - j, random_data());
        tick();
        if (j % 4 == 3) begin
          int t;
          t = j % THREADS;
          if (!bench_stalled(t, now + 1)) random_issue(t, 0);
          tick();
        end
      end
      for (int t = 0; t < THREADS; t++) read_all(t, 0);
      for (int t = 0; t < THREADS; t++) begin
        bit [31:0] data;
        port_read({t[2:0], 3'd2}, data);
      end
      for (int r = 0; r < 8; r++) begin
        bit [31:0] data;
        port_write({u[2:0], r[2:0]}, $urandom());
        port_read({u[2:0], r[2:0]}, data);
      end
    end

    // write-backs on every cycle around issues of all threads
    traffic(600, 100, 8, 100, 10, '1);
  endtask

  // trap scripts: one per thread, with a handler that adjusts the counters
  // fixed arrays: Verilator 5.046 loses pushes and pops on an element of an array of queues
  bit [1:0] script [THREADS][32];
  int script_length [THREADS];
  int script_position [THREADS];
  bit handler [THREADS];

  task automatic handle(int t, bit [1:0] kind);
    window_state_t s;
    s = model.state[t];
    case (kind)
      2'd1: begin
        s.cansave = s.cansave + 1;
        if (s.otherwin == 0) s.canrestore = s.canrestore - 1;
        else s.otherwin = s.otherwin - 1;
      end
      2'd2: begin
        s.canrestore = s.canrestore + 1;
        if (s.otherwin == 0) s.cansave = s.cansave - 1;
        else s.otherwin = s.otherwin - 1;
      end
      default: s.cleanwin = s.cleanwin + 1;
    endcase
    port_write({t[2:0], 3'd2}, state_word(s));
  endtask

  task automatic run_scripts();
    int retries [THREADS];
    for (int t = 0; t < THREADS; t++) retries[t] = 0;
    while (1) begin
      int issued [THREADS];
      bit busy;
      busy = 0;
      for (int t = 0; t < THREADS; t++) begin
        issued[t] = NEVER;
        if (script_position[t] < script_length[t]) begin
          command(t, script[t][script_position[t]]);
          issued[t] = now;
          busy = 1;
        end
      end
      if (!busy) break;
      idle(4);
      for (int n = 0; n < 8 * THREADS; n++) begin
        for (int p = 0; p < 2; p++) begin
          int t;
          t = (2 * n + p) % THREADS;
          if (writeback_allowed(t, now + 1)) set_writeback(p, t, $urandom_range(1, 31), random_data());
        end
        tick();
      end
      for (int t = 0; t < THREADS; t++) read_all(t, 30);
      for (int t = 0; t < THREADS; t++) begin
        bit [31:0] data;
        if (issued[t] != NEVER) port_read({t[2:0], 3'd2}, data);
      end
      for (int t = 0; t < THREADS; t++) begin
        if (issued[t] != NEVER) begin
          bit trapped;
          trapped = (last_trap_cycle[t] == issued[t] + 2);
          if (trapped && handler[t] && retries[t] < 2) begin
            retries[t]++;
            handle(t, last_trap_kind[t]);
          end else begin
            retries[t] = 0;
            script_position[t]++;
          end
        end
      end
    end
  endtask

  function automatic void load_script(int t, string text, bit with_handler);
    handler[t] = with_handler;
    script_length[t] = 0;
    script_position[t] = 0;
    for (int n = 0; n < text.len(); n++) begin
      case (text[n])
        "S": script[t][script_length[t]++] = 2'd1;
        "R": script[t][script_length[t]++] = 2'd2;
        "F": script[t][script_length[t]++] = 2'd3;
        default: begin
        end
      endcase
    end
  endfunction

  task automatic configure(int t, bit [2:0] enable, int cansave, int canrestore, int otherwin, int cleanwin);
    port_write({t[2:0], 3'd1}, {29'd0, enable});
    set_state(t, cansave, canrestore, otherwin, cleanwin);
  endtask

  typedef struct {
    bit [2:0] enable;
    int cansave;
    int canrestore;
    int otherwin;
    int cleanwin;
    string text;
    bit with_handler;
  } scenario_t;

  // scenarios in rounds of one thread each, starting from a rotating thread
  task automatic run_scenarios(scenario_t scenarios [$], int first);
    int count;
    count = 0;
    foreach (scenarios[n]) begin
      int t;
      t = (first + n) % THREADS;
      configure(t, scenarios[n].enable, scenarios[n].cansave, scenarios[n].canrestore, scenarios[n].otherwin, scenarios[n].cleanwin);
      load_script(t, scenarios[n].text, scenarios[n].with_handler);
      count++;
      if (count == THREADS || n == scenarios.size() - 1) begin
        run_scripts();
        count = 0;
      end
    end
  endtask

  task automatic test_traps();
    scenario_t boundaries [$];
    scenario_t conditions [$];
    start_default();
    fill_registers('1);

    // boundaries with the trap enabled and disabled
    boundaries.push_back('{3'b111, 0, 6, 0, 7, "SSRRRRRRRS", 1});
    boundaries.push_back('{3'b110, 0, 6, 0, 7, "SSRRRRRRRR", 1});
    boundaries.push_back('{3'b111, 6, 0, 2, 7, "RRRSSS", 1});
    boundaries.push_back('{3'b101, 6, 0, 0, 7, "RRSSSR", 0});
    boundaries.push_back('{3'b111, 6, 0, 1, 0, "SSSSSSRRRRRR", 1});
    boundaries.push_back('{3'b011, 6, 0, 0, 0, "SSSSSSSSRRRRRRRR", 1});
    boundaries.push_back('{3'b111, 1, 5, 0, 7, "SSSRRR", 0});
    boundaries.push_back('{3'b000, 0, 0, 0, 0, "SRRFSSFR", 0});
    run_scenarios(boundaries, 0);

    // first condition wins
    conditions.push_back('{3'b111, 0, 0, 6, 0, "SRS", 0});
    conditions.push_back('{3'b110, 0, 0, 6, 0, "SSRR", 0});
    conditions.push_back('{3'b011, 1, 3, 2, 3, "SSR", 0});
    conditions.push_back('{3'b111, 2, 3, 1, 3, "SRS", 0});
    conditions.push_back('{3'b101, 3, 0, 3, 7, "RRS", 0});
    conditions.push_back('{3'b111, 3, 0, 3, 7, "RSR", 0});
    conditions.push_back('{3'b111, 6, 0, 2, 7, "FSF", 0});
    conditions.push_back('{3'b010, 6, 0, 0, 0, "FSFRF", 0});
    run_scenarios(conditions, 3);

    // plain moves on every thread, counters read back after each
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (pass == 0) configure(t, 3'b110, 0, 5 - t % 3, 1 + t % 2, 3 + t % 4);
        else configure(t, 3'b101, 4 + t % 3, 0, 2 - t % 3, 6 - t % 4);
        load_script(t, pass ? "RRSR" : "SSRS", 0);
      end
      run_scripts();
    end

    // flush at every CANSAVE, spill enabled then disabled
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < THREADS; t++) begin
        configure(t, pass ? 3'b110 : 3'b111, t, 6 - t, t % 2, 7);
        load_script(t, pass ? "FSSRRF" : "FSRF", 0);
      end
      run_scripts();
    end

    // flush at CANSAVE 7
    configure(THREADS - 1, 3'b111, 7, 0, 0, 7);
    load_script(THREADS - 1, "FSR", 0);
    run_scripts();
  endtask

  // clean-window rule, checked against the decision table as well as the model
  window_state_t table_state [THREADS];
  bit [2:0] table_enable [THREADS];
  int cleanwin_saves;
  int cleanwin_traps;

  function automatic outcome_t table_save(window_state_t s, bit [2:0] enable);
    outcome_t o;
    o.trap = 0;
    o.kind = 0;
    o.other = (s.otherwin != 0);
    o.window = 0;
    o.move = 0;
    o.next = s;
    if (s.cansave == 0 && enable[0]) begin
      o.trap = 1;
      o.kind = 1;
      o.window = s.cwp + 3'd2;
    end else if (s.cansave != 0 && enable[2] && s.canrestore >= s.cleanwin) begin
      o.trap = 1;
      o.kind = 3;
      o.window = s.cwp + 3'd1;
    end else begin
      o.move = 1;
      o.next.cwp = s.cwp + 3'd1;
      if (s.cansave != 0) begin
        o.next.cansave = s.cansave - 3'd1;
        o.next.canrestore = s.canrestore + 3'd1;
      end
    end
    return o;
  endfunction

  task automatic cleanwin_enables(int t, bit [2:0] enable);
    port_write({t[2:0], 3'd1}, {29'd0, enable});
    table_enable[t] = enable;
  endtask

  task automatic cleanwin_counters(int t, int cansave, int canrestore, int otherwin, int cleanwin);
    set_state(t, cansave, canrestore, otherwin, cleanwin);
    table_state[t].cansave = cansave;
    table_state[t].canrestore = canrestore;
    table_state[t].otherwin = otherwin;
    table_state[t].cleanwin = cleanwin;
  endtask

  // one save, with the trap request at c+2 and STATE read back
  task automatic cleanwin_save(int t);
    window_state_t origin;
    outcome_t expected;
    int c;
    bit [31:0] data;
    origin = table_state[t];
    expected = table_save(origin, table_enable[t]);
    command(t, 2'd1);
    c = now;
    while (now < c + 2) tick();
    if (trap_valid !== expected.trap || (expected.trap && (trap_thread !== t[2:0] || trap_kind !== expected.kind || trap_other !== expected.other || trap_window !== expected.window))) begin
      fail($sformatf("cleanwin: save of thread %0d at %0d from CANSAVE %0d CANRESTORE %0d OTHERWIN %0d CLEANWIN %0d CWP %0d, TRAPEN %0d: expected trap %0d kind %0d other %0d window %0d, seen trap_valid %0d thread %0d kind %0d other %0d window %0d",
        t, c, origin.cansave, origin.canrestore, origin.otherwin, origin.cleanwin, origin.cwp, table_enable[t], expected.trap, expected.kind, expected.other, expected.window, trap_valid, trap_thread, trap_kind, trap_other, trap_window));
    end
    cleanwin_saves++;
    if (expected.trap && expected.kind == 2'd3) cleanwin_traps++;
    table_state[t] = expected.next;
    port_read({t[2:0], 3'd2}, data);
    if (data !== state_word(table_state[t])) begin
      fail($sformatf("cleanwin: STATE of thread %0d after the save at %0d: expected %h, read %h", t, c, state_word(table_state[t]), data));
    end
  endtask

  task automatic test_cleanwin();
    int t;
    start_default();
    fill_registers('1);
    for (int u = 0; u < THREADS; u++) begin
      table_state[u] = word_state(32'h0007_0060);
      table_enable[u] = 3'b111;
    end
    cleanwin_saves = 0;
    cleanwin_traps = 0;

    // a save with the trap disabled takes CANRESTORE above CLEANWIN
    cleanwin_enables(0, 3'b011);
    cleanwin_counters(0, 4, 2, 0, 2);
    cleanwin_save(0);
    cleanwin_enables(0, 3'b111);
    cleanwin_save(0);

    // every such state reached by saves with the trap disabled
    t = 1;
    for (int otherwin = 0; otherwin < 6; otherwin++) begin
      for (int cleanwin = 0; cleanwin + otherwin < 6; cleanwin++) begin
        cleanwin_counters(t, 6 - otherwin - cleanwin, cleanwin, otherwin, cleanwin);
        repeat (6 - otherwin - cleanwin) begin
          cleanwin_enables(t, 3'b011);
          cleanwin_save(t);
          cleanwin_enables(t, 3'b111);
          cleanwin_save(t);
        end
        t = (t + 1) % THREADS;
      end
    end

    // every such state written through the register port
    for (int canrestore = 1; canrestore <= 6; canrestore++) begin
      for (int cleanwin = 0; cleanwin < canrestore; cleanwin++) begin
        for (int cansave = 0; cansave + canrestore <= 6; cansave++) begin
          cleanwin_enables(t, 3'b011);
          cleanwin_counters(t, cansave, canrestore, 6 - cansave - canrestore, cleanwin);
          cleanwin_enables(t, 3'b111);
          cleanwin_save(t);
          t = (t + 1) % THREADS;
        end
      end
    end

    // boundary, CANRESTORE at CLEANWIN and one below
    // CANSAVE 1 with CANRESTORE 6 or 7 breaks the invariant, which the unit does not enforce.
    for (int cleanwin = 0; cleanwin < 8; cleanwin++) begin
      for (int canrestore = cleanwin - 1; canrestore <= cleanwin; canrestore++) begin
        int otherwin;
        int cansave;
        if (canrestore < 0) continue;
        otherwin = (canrestore < 4) ? cleanwin % 2 : 0;
        cansave = (canrestore < 6) ? 6 - canrestore - otherwin : 1;
        cleanwin_enables(t, 3'b111);
        cleanwin_counters(t, cansave, canrestore, otherwin, cleanwin);
        cleanwin_save(t);
        if (canrestore < cleanwin && cansave > 1) cleanwin_save(t);
        t = (t + 1) % THREADS;
      end
    end

    $display("cleanwin: %0d saves checked against the decision table, %0d of them clean-window traps", cleanwin_saves, cleanwin_traps);
    if (cleanwin_traps == 0) fail("cleanwin: no clean-window trap expected");
  endtask

  // write-back against fill, every register and offset
  function automatic int swapped_index(bit [1:0] win, int r);
    if (r >= 8) return 16 + r - 8;
    return (win == 2'd1) ? 8 + r : 24 + r;
  endfunction

  task automatic test_wbfill();
    string pattern;
    pattern = "SSSRRR";
    start_default();
    for (int t = 0; t < THREADS; t += 3) begin
      int count [2];
      count[0] = 0;
      count[1] = 0;
      fill_registers(1 << t);
      for (int step = 0; step < 18; step++) begin
        bit [1:0] win;
        int rotation;
        win = (pattern[step % 6] == "S") ? 2'd1 : 2'd2;
        rotation = count[win - 1];
        count[win - 1]++;
        command(t, win);
        for (int j = 1; j <= 12; j++) begin
          for (int r = 0; r < 16; r++) begin
            if (4 + (r + rotation) % 9 == j) begin
              set_writeback(((r < 9) ? 0 : 1) ^ (rotation % 2), t, swapped_index(win, r), random_data());
            end
          end
          tick();
        end
        read_all(t, 0);
      end
    end
  endtask

  // register port
  task automatic port_same_cycle(int t, int scenario, int offset);
    int id;
    int c;
    bit [31:0] data;
    case (scenario)
      0: begin
        configure(t, 3'b111, 0, 6, 0, 7);
        id = port_request(1, {t[2:0], 3'd1}, 32'd6, 1);
      end
      1: begin
        configure(t, 3'b111, 6, 0, 0, 7);
        id = port_request(1, {t[2:0], 3'd2}, state_word('{cleanwin: 7, otherwin: 0, canrestore: 3, cansave: 3, cwp: 0}), 1);
      end
      2: begin
        configure(t, 3'b111, 1, 5, 1, 7);
        id = port_request(1, {t[2:0], 3'd2}, state_word('{cleanwin: 7, otherwin: 1, canrestore: 3, cansave: 0, cwp: 0}), 1);
      end
      default: begin
        configure(t, 3'b111, 5, 1, 0, 7);
        id = port_request(1, {t[2:0], 3'd2}, state_word('{cleanwin: 6, otherwin: 2, canrestore: 0, cansave: 3, cwp: 0}), 1);
      end
    endcase
    while (!port_x.exists(id)) tick();
    c = port_x[id] + offset - 1;
    if (c <= now) fail("bench: same-cycle case planned too late");
    while (now + 1 < c) tick();
    random_issue(t, (scenario == 1) ? 2'd3 : (scenario == 3) ? 2'd2 : 2'd1);
    tick();
    port_wait(id, 0, 0);
    idle(12);
    port_read({t[2:0], 3'd2}, data);
    port_read({t[2:0], 3'd1}, data);
  endtask

  task automatic test_cfgport();
    bit [31:0] data;
    real delays [5][2] = '{'{0.1, 4.5}, '{0.1, 2.0}, '{4.5, 0.1}, '{2.2, 4.4}, '{0.3, 0.6}};
    start_default();

    // reset values of every address
    for (int a = 0; a < 64; a++) port_read(a, data);

    // writes of every register, with skew between request and data
    for (int a = 0; a < 64; a++) begin
      request_delay_default = delays[a % 5][0];
      data_delay_default = delays[a % 5][1];
      if (a[2:0] <= 2 || a[5:3] == 0 || a[5:3] == 7) port_write(a, $urandom());
    end
    for (int a = 0; a < 64; a++) begin
      request_delay_default = delays[(a + 2) % 5][0];
      data_delay_default = delays[(a + 2) % 5][1];
      port_read(a, data);
    end
    request_delay_default = 0.2;
    data_delay_default = 4.5;

    // a port write against a window command of the same thread
    for (int scenario = 0; scenario < 4; scenario++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        port_same_cycle((scenario * 7 + offset + 3) % THREADS, scenario, offset);
      end
    end
    request_delay_default = 0.3;
    data_delay_default = 0.6;

    // commands and reads of the live state during traffic
    fill_registers('1);
    for (int n = 0; n < 6; n++) begin
      int id;
      id = port_request(0, {3'($urandom_range(7)), 3'd2}, 0, 1);
      port_wait(id, 80, '1);
    end
  endtask

  // resets
  task automatic first_access_after(int t);
    int u;
    bit [1:0] win;
    u = (t + 1) % THREADS;
    win = $urandom_range(3);
    set_issue(t, 1, 2, 3, win);
    if (writeback_allowed(u, now + 1)) set_writeback(0, u, 5, random_data());
    if (writeback_allowed((win == 0) ? t : u, now + 1)) set_writeback(1, (win == 0) ? t : u, 6, random_data());
    tick();
    set_issue(u, 5, 5, 0, 0);
    tick();
    set_issue(t, 6, 1, 6, 0);
    tick();
    set_issue(u, 9, 17, 25, 0);
    tick();
  endtask

  task automatic mid_traffic_core_reset(int length, int lead);
    int a;
    a = now + lead;
    core_reset(a, length);
    while (now < a + length + 2) begin
      random_cycle(90, 10, 60, 5, '1);
      tick();
    end
    first_access_after($urandom_range(THREADS - 1));
  endtask

  task automatic test_resets();
    bit [31:0] data;
    int id;
    int order;
    order = (seed % 2 == 0) ? 1 : 0;
    start_resets(4, 4, order);
    first_access_after(0);
    if (order == 0) begin
      // a request raised during the cfg reset is served once after it
      id = port_request(0, 6'd9, 0, 0);
      port_queue[$].in_reset = 1;
      port_wait(id, 0, 0);
      if (port_rdata[id] != 32'd7) fail($sformatf("read raised during cfg reset: TRAPEN expected 7, seen %h", port_rdata[id]));
      if (port_ack_time[id] < cfg_rise_time) fail("read raised during cfg reset acknowledged before the reset ended");
    end
    while (cfg_in_reset_window) tick();
    for (int a = 0; a < 64; a += 9) port_read(a, data);
    fill_registers('1);
    traffic(200, 90, 10, 60, 5, '1);

    // core reset alone, mid-traffic, loading STATE from RESET
    port_write(6'o20, state_word('{cleanwin: 3, otherwin: 1, canrestore: 2, cansave: 3, cwp: 5}));
    port_write(6'o21, 32'd5);
    traffic(50, 90, 10, 60, 5, '1);
    mid_traffic_core_reset(4, 6);
    traffic(100, 90, 10, 60, 5, '1);
    for (int a = 16; a < 19; a++) port_read(a, data);
    fill_registers('1);

    // core reset in the middle of a swap
    for (int lead = 3; lead <= 13; lead += 2) begin
      int t;
      t = lead % THREADS;
      fill_registers(1 << t);
      command(t, (lead % 4 == 1) ? 2'd2 : 2'd1);
      core_reset(now + lead, 4 + (lead % 3));
      while (now < core_rise_plan[$] + 2) begin
        random_cycle(80, 0, 50, 0, ~(1 << t));
        tick();
      end
      first_access_after(t);
      traffic(40, 90, 10, 60, 0, '1);
      fill_registers(1 << t);
      command(t, 2'd1);
      idle(13);
      read_all(t, 0);
      command(t, 2'd2);
      idle(13);
      read_all(t, 0);
    end

    // cfg reset alone, mid-traffic
    port_write(6'o31, 32'd2);
    port_write(6'o30, 32'h12345);
    cfg_reset_at(cfg_fall_after(8), 4);
    id = port_request(0, 6'o31, 0, 0);
    port_queue[$].in_reset = 1;
    port_queue[$].start_after = cfg_fall_after(8) + 5.0;
    while (port_status[id] == 0) begin
      random_cycle(90, 10, 60, 5, '1);
      tick();
    end
    if (port_rdata[id] != 32'd7) fail($sformatf("read raised during cfg reset: TRAPEN expected 7, seen %h", port_rdata[id]));
    if (port_ack_time[id] < cfg_rise_time) fail("read raised during cfg reset acknowledged before the reset ended");
    while (cfg_in_reset_window) tick();
    for (int a = 24; a < 27; a++) port_read(a, data);
    traffic(100, 90, 10, 60, 5, '1);

    // both together at minimum length, mid-traffic
    begin
      real fall;
      fall = cfg_fall_after(8);
      cfg_reset_at(fall, 4);
      core_reset(core_cycle_at(fall), 4);
      while (now < core_rise_plan[$] + 2) begin
        random_cycle(90, 10, 60, 5, '1);
        tick();
      end
      first_access_after(3);
      while (cfg_in_reset_window) begin
        random_cycle(90, 10, 60, 5, '1);
        tick();
      end
    end
    for (int a = 0; a < 64; a += 5) port_read(a, data);
    traffic(200, 90, 10, 60, 5, '1);
  endtask

  // swap cut off by a core reset, then a command in the first accepted cycle
  task automatic cut_swap_case(int t, bit restore);
    int a;
    int b;
    int global_index [2];
    bit [2:0] target;
    bit [2:0] filled;
    window_state_t reset_state;

    set_state(t, 6, 0, 0, 7);
    target = model.state[t].cwp;

    // the command after the reset moves from here into the target window
    reset_state = '{cleanwin: 7, otherwin: 0, canrestore: restore ? 3 : 0, cansave: restore ? 3 : 6, cwp: restore ? target + 3'd1 : target - 3'd1};
    port_write({t[2:0], 3'd0}, state_word(reset_state));

    // backing-store rows of the target window, which the cut swap never touches
    fill_registers(1 << t);
    command(t, 2'd1);
    if (!restore) begin
      fill_registers(1 << t);
      command(t, 2'd1);
    end

    // the save is at the pins in the cycle in which core_rst_n falls, and the reset has its minimum length.
    // a partition that missed its reset would then still be in access 6 of the cut swap when the next
    // command arrives, and that command would get a single access.
    wait_unstalled(t);
    while (!writeback_allowed(t, now + 1)) tick();
    a = now + 1;
    b = a + 4;
    core_reset(a, 4);
    random_cycle(80, 10, 50, 0, ~(1 << t));
    set_issue(t, 16, 24, 8, 2'd1);
    tick();

    while (now < b + 2) begin
      random_cycle(80, 10, 50, 0, ~(1 << t));
      // write-backs in the last lost cycle, into globals, which keep their values
      if (now + 1 == b + 1) begin
        global_index[0] = $urandom_range(1, 7);
        global_index[1] = global_index[0] % 7 + 1;
        set_writeback(0, t, global_index[0], random_data());
        set_writeback(1, t, global_index[1], random_data());
      end
      tick();
    end

    random_cycle(80, 0, 50, 0, ~(1 << t));
    set_issue(t, 17, 25, 9, restore ? 2'd2 : 2'd1);
    tick();

    // every register that the fills and the lost write-backs decide must be known
    wait_unstalled(t);
    filled = restore ? target : target + 3'd1;
    if (model.state[t].cwp != target) fail($sformatf("bench: thread %0d in window %0d after the cut swap, expected %0d", t, model.state[t].cwp, target));
    for (int r = 0; r < 8; r++) begin
      if (!model.local_known[t][target][r] || !model.in_known[t][filled][r]) begin
        fail($sformatf("bench: register %0d of the filled window of thread %0d is not known", r, t));
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (!model.global_known[t][global_index[p]]) fail($sformatf("bench: global %0d of thread %0d is not known", global_index[p], t));
    end
    read_all(t, 0);
  endtask

  task automatic test_cutswap();
    int t;
    start_default();
    fill_registers('1);
    cut_swap_case(0, 0);
    cut_swap_case(0, 1);
    t = 1 + seed % (THREADS - 1);
    cut_swap_case(t, seed % 2);
    traffic(200, 90, 10, 60, 5, '1);
    for (int u = 0; u < THREADS; u++) read_all(u, 0);
  endtask

  // resets across the phases of a register-port transfer
  task automatic handshake_case(int kind, bit write, int step);
    int id;
    int t;
    bit [2:0] register_index;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] data;
    real start;
    real edge_time;
    bit held;
    t = step % THREADS;
    register_index = (kind == 2) ? step % 3 : (step / 2) % 3;
    value = (register_index == 3'd1) ? {29'd0, 3'($urandom())} : $urandom() & 32'h77777;
    port_read({t[2:0], register_index}, old_value);
    start = (now + 6) * period_ns;
    edge_time = next_cfg_edge(start);
    id = port_request(write, {t[2:0], register_index}, write ? value : 0, 0);
    port_queue[$].start_after = start;
    held = 0;
    if (kind != 1) begin
      int a;
      int x;
      a = core_cycle_at(edge_time + 1.25 * step);
      x = core_cycle_at(edge_time + CFG_PERIOD) + 2;
      if (kind == 2) a = x - 3 - (step / 3) % 2;
      core_reset(a, 4);
      held = (x >= a + 3 && x + 1 <= a + 4 + 1);
      if (held) held_cases++;
    end else begin
      cfg_reset_at(edge_time + 10.0 * (step / 2) + 3.0 + 5.0 * (step % 2), 4);
    end
    while (port_status[id] == 0) tick();
    if (port_edge[id] > edge_time + 0.01 || port_edge[id] < edge_time - 0.01) fail($sformatf("bench: request %0d raised at %0.2f ns, planned at %0.2f ns", id, port_edge[id], edge_time));
    idle(20);
    while (cfg_in_reset_window) tick();
    idle(8);

    if (kind != 1) begin
      if (port_status[id] != 1 || port_acks[id] != 1) fail($sformatf("core reset at step %0d: request %0d got %0d acknowledges", step, id, port_acks[id]));
      if (!write && register_index != 3'd2 && port_rdata[id] != old_value) fail($sformatf("core reset at step %0d: read %h, register holds %h", step, port_rdata[id], old_value));
      if (write) model.resync_port(t, register_index, value);
      if (write && register_index == 3'd0) begin
        id = port_request(0, {t[2:0], 3'd2}, 0, 0);
        port_wait(id, 0, 0);
        if (held && port_rdata[id] != old_value) fail($sformatf("core reset at step %0d: RESET write executed during the core reset (STATE %h, old RESET %h)", step, port_rdata[id], old_value));
        if (port_rdata[id] != old_value && port_rdata[id] != value) fail($sformatf("core reset at step %0d: STATE %h is neither old %h nor new %h RESET", step, port_rdata[id], old_value, value));
        model.resync_port(t, 2, port_rdata[id]);
      end
      if (register_index == 3'd2) begin
        bit [31:0] reloaded;
        reloaded = state_word(model.reset_value[t]);
        id = port_request(0, {t[2:0], 3'd2}, 0, 0);
        port_wait(id, 0, 0);
        if (held && write && port_rdata[id] != ((value & 32'h77770) | (reloaded & 32'h7))) fail($sformatf("core reset at step %0d: STATE write lost in the core reset (STATE %h)", step, port_rdata[id]));
        if (port_rdata[id] != reloaded && !(write && port_rdata[id] == ((value & 32'h77770) | (reloaded & 32'h7)))) fail($sformatf("core reset at step %0d: STATE %h is neither RESET %h nor RESET with the written counters", step, port_rdata[id], reloaded));
        model.resync_port(t, 2, port_rdata[id]);
      end
    end else begin
      if (port_acks[id] > 1) fail($sformatf("cfg reset at step %0d: request %0d got %0d acknowledges", step, id, port_acks[id]));
      if (register_index == 3'd2) begin
        id = port_request(0, {t[2:0], 3'd2}, 0, 0);
        port_wait(id, 0, 0);
        if (write && port_rdata[id] != old_value && port_rdata[id] != ((value & 32'h77770) | (old_value & 32'h7))) fail($sformatf("cfg reset at step %0d: STATE %h is neither old %h nor the written value", step, port_rdata[id], old_value));
        model.resync_port(t, 2, port_rdata[id]);
      end
    end
    port_read({t[2:0], register_index}, data);
    if (register_index != 3'd2) port_read({t[2:0], 3'd2}, data);
  endtask

  int held_cases;

  // cfg reset while cfg_ack is high and the requester holds cfg_req through it, with the
  // core clock running (0), stopped in the first part of the reset (1) or through all of it (2)
  task automatic ack_clear_case(int stop_core);
    int id;
    bit done;
    while (port_queue.size() > 0 || port_outstanding || ack_sampled) tick();
    id = port_next_id;
    port_next_id++;
    port_status[id] = 0;
    port_acks[id] = 0;
    port_current = id;
    port_acked = 0;
    port_outstanding = 1;
    requester_holds = 1;
    done = 0;
    fork
      begin
        real fall;
        real restart;
        real rise;
        int waited;
        @(posedge cfg_clk);
        #(0.3);
        cfg_write = 0;
        cfg_addr = 6'o21;
        cfg_wdata = 0;
        cfg_req = 1;
        waited = 0;
        while (!cfg_ack && waited < 20) begin
          @(negedge cfg_clk);
          waited++;
        end
        fall = next_cfg_edge($realtime) + 3.0;
        restart = (stop_core == 2) ? fall + 14 * CFG_PERIOD : fall + 45.0;
        rise = fall + 8 * CFG_PERIOD;
        if (stop_core != 0) core_clock_stop = 1;
        #(fall - $realtime);
        if (!cfg_ack) fail("bench: cfg_ack low when the cfg reset falls");
        cfg_checking = 1;
        ack_edges_after_fall = 0;
        cfg_in_reset_window = 1;
        port_acked = 0;
        cfg_rst_n = 0;
        if (stop_core == 1) begin
          #(restart - $realtime);
          core_clock_stop = 0;
        end
        if (stop_core != 2) model.plan_cfg_reset(core_cycle_at(stop_core ? restart : fall), core_cycle_at(rise));
        #(rise - $realtime);
        cfg_rst_n = 1;
        cfg_rise_time = $realtime;
        repeat (4) @(posedge cfg_clk);
        cfg_in_reset_window = 0;

        // the core side never saw this reset, so only the cfg_clk side is checked
        if (stop_core == 2) begin
          #(restart - $realtime);
          core_clock_stop = 0;
          for (int t = 0; t < THREADS; t++) model.port_known[t] = 0;
          @(posedge cfg_clk);
          #(0.3);
          cfg_req = 0;
          repeat (8) @(posedge cfg_clk);
          port_outstanding = 0;
          port_status[id] = 1;
          requester_holds = 0;
          done = 1;
        end else begin
          // the held request is served once more as a new transfer
          waited = 0;
          while (!cfg_ack && waited < 20) begin
            @(negedge cfg_clk);
            waited++;
          end
          if (!cfg_ack) fail("register port: request held through the cfg reset not served after it");
          else if (cfg_rdata != 32'd7) fail($sformatf("register port: TRAPEN after the cfg reset reads %h, expected 7", cfg_rdata));
          @(posedge cfg_clk);
          #(0.3);
          cfg_req = 0;
          waited = 0;
          while (cfg_ack && waited < 20) begin
            @(negedge cfg_clk);
            waited++;
          end
          if (port_acks[id] != 2) fail($sformatf("register port: request held through the cfg reset got %0d acknowledges, expected one before and one after", port_acks[id]));
          port_outstanding = 0;
          port_status[id] = 1;
          requester_holds = 0;
          done = 1;
        end
      end
    join_none
    while (!done) tick();
  endtask

  task automatic test_handshake();
    held_cases = 0;
    start_default();
    for (int kind = 0; kind < 2; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < ((kind == 0) ? 56 : 18); step += (kind == 0) ? 3 : 1) handshake_case(kind, write, step);
      end
    end
    for (int step = 0; step < 6; step++) handshake_case(2, 1, step);
    // a request raised during a core reset and a cfg reset together
    begin
      int id;
      real fall;
      bit [31:0] data;
      fall = cfg_fall_after(8);
      cfg_reset_at(fall, 4);
      core_reset(core_cycle_at(fall), 12);
      id = port_request(1, 6'o41, 32'd3, 0);
      port_queue[$].in_reset = 1;
      port_queue[$].start_after = fall + 12.0;
      port_wait(id, 0, 0);
      if (port_acks[id] != 1) fail("request raised during both resets: not acknowledged once");
      if (port_ack_time[id] < cfg_rise_time) fail("request raised during both resets acknowledged before the cfg reset ended");
      model.resync_port(4, 1, 3);
      while (cfg_in_reset_window) tick();
      idle(8);
      port_read(6'o41, data);
      if (data != 3) fail($sformatf("request raised during both resets: TRAPEN %h, expected 3", data));
    end
    ack_clear_case(0);
    ack_clear_case(1);
    ack_clear_case(2);
    $display("handshake: %0d transfers whose access falls inside the core reset", held_cases);
  endtask

  initial begin
    bench_errors = 0;
    now = -1;
    port_next_id = 0;
    port_outstanding = 0;
    port_acked = 0;
    port_abort = 0;
    ack_sampled = 0;
    requester_holds = 0;
    ack_grace_edges = 3;
    request_seen = 0;
    request_acked = 0;
    request_fields = 0;
    request_delay_default = 0.3;
    data_delay_default = 0.6;
    opd_window_start = NEVER;
    opd_window_end = NEVER;
    opd_window_count = 0;
    latency_max = 0;
    cfg_in_reset_window = 0;
    cfg_checking = 0;
    ack_edges_after_fall = 0;
    for (int t = 0; t < THREADS; t++) begin
      issuer_command[t] = NEVER;
      port_guard[t] = NEVER;
      last_trap_cycle[t] = NEVER;
      last_trap_kind[t] = 0;
      script_length[t] = 0;
      script_position[t] = 0;
    end
    core_rst_n = 0;
    cfg_rst_n = 0;
    iss_valid = 0;
    iss_thread = 0;
    iss_idx_a = 0;
    iss_idx_b = 0;
    iss_idx_c = 0;
    iss_win = 0;
    wb0_valid = 0;
    wb0_thread = 0;
    wb0_idx = 0;
    wb0_data = 0;
    wb1_valid = 0;
    wb1_thread = 0;
    wb1_idx = 0;
    wb1_data = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    model = new();
    clear_stimulus();

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    fork
      port_driver();
      begin
        #(200000.0);
        fail("watchdog: run did not finish in 200 us");
        finish_run();
      end
    join_none

    case (test)
      "workload": test_workload();
      "random": test_random();
      "pipeline": test_pipeline();
      "traps": test_traps();
      "cleanwin": test_cleanwin();
      "wbfill": test_wbfill();
      "cfgport": test_cfgport();
      "resets": test_resets();
      "cutswap": test_cutswap();
      "handshake": test_handshake();
      default: fail($sformatf("unknown test %s", test));
    endcase
    idle(16);
    finish_run();
  end

endmodule
