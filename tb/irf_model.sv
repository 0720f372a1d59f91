`timescale 1ns/1ps

package irf_model_pkg;

  localparam int THREADS = 7;
  localparam int WINDOWS = 8;
  localparam int NEVER = -1000000;
  localparam int ISSUE_LATENCY = 5;
  localparam int STALL_CYCLES = 12;

  typedef struct packed {
    logic [2:0] cleanwin;
    logic [2:0] otherwin;
    logic [2:0] canrestore;
    logic [2:0] cansave;
    logic [2:0] cwp;
  } window_state_t;

  typedef struct {
    bit trap;
    bit [1:0] kind;
    bit other;
    bit [2:0] window;
    bit move;
    window_state_t next;
  } outcome_t;

  // mode 0 must be idle, 1 required, 2 optional
  typedef struct {
    int mode;
    int issue_cycle;
    bit [2:0] thread;
    bit [1:0] kind;
    bit other;
    bit [2:0] window;
  } trap_expect_t;

  typedef struct {
    int mode;
    int issue_cycle;
    bit [2:0] thread;
    logic [63:0] value [3];
    bit known [3];
    int reissue;
  } operand_expect_t;

  typedef struct {
    int cycle;
    int mode;
    bit [2:0] thread;
    bit [4:0] index [3];
    bit [2:0] cwp;
    int reissue;
  } read_t;

  typedef struct {
    bit valid;
    bit [2:0] thread;
    bit [4:0] index [3];
    bit [1:0] win;
  } issue_t;

  typedef struct {
    bit valid;
    bit [2:0] thread;
    bit [4:0] index;
    logic [63:0] data;
  } writeback_t;

  typedef struct {
    issue_t issue;
    writeback_t writeback [2];
    bit opd_valid;
    bit [2:0] opd_thread;
    logic [63:0] opd [3];
    bit trap_valid;
    bit [2:0] trap_thread;
    bit [1:0] trap_kind;
    bit trap_other;
    bit [2:0] trap_window;
  } cycle_t;

  typedef struct {
    int id;
    int cycle;
    bit write;
    bit [5:0] address;
    bit [31:0] data;
  } access_t;

  typedef struct {
    bit active;
    int cycle;
    outcome_t early;
    outcome_t late;
    int issue_cycle;
  } ambiguity_t;

  function automatic bit [31:0] state_word(window_state_t s);
    bit [31:0] word;
    word = 0;
    word[2:0] = s.cwp;
    word[6:4] = s.cansave;
    word[10:8] = s.canrestore;
    word[14:12] = s.otherwin;
    word[18:16] = s.cleanwin;
    return word;
  endfunction

  function automatic window_state_t word_state(bit [31:0] word);
    window_state_t s;
    s.cwp = word[2:0];
    s.cansave = word[6:4];
    s.canrestore = word[10:8];
    s.otherwin = word[14:12];
    s.cleanwin = word[18:16];
    return s;
  endfunction

  function automatic window_state_t default_reset_value();
    window_state_t s;
    s.cwp = 0;
    s.cansave = 6;
    s.canrestore = 0;
    s.otherwin = 0;
    s.cleanwin = 7;
    return s;
  endfunction

  function automatic outcome_t decide(window_state_t s, bit [2:0] enable, bit [1:0] win);
    outcome_t o;
    o.trap = 0;
    o.kind = 0;
    o.window = 0;
    o.move = 0;
    o.next = s;
    o.other = (s.otherwin != 0);

    case (win)
      2'd1: begin
        if (s.cansave == 0) begin
          if (enable[0]) begin
            o.trap = 1;
            o.kind = 1;
            o.window = s.cwp + s.cansave + 3'd2;
          end else begin
            o.move = 1;
            o.next.cwp = s.cwp + 3'd1;
          end
        end else if (s.canrestore >= s.cleanwin && enable[2]) begin
          o.trap = 1;
          o.kind = 3;
          o.window = s.cwp + 3'd1;
        end else begin
          o.move = 1;
          o.next.cwp = s.cwp + 3'd1;
          o.next.cansave = s.cansave - 3'd1;
          o.next.canrestore = s.canrestore + 3'd1;
        end
      end
      2'd2: begin
        if (s.canrestore == 0) begin
          if (enable[1]) begin
            o.trap = 1;
            o.kind = 2;
            o.window = s.cwp - 3'd1;
          end else begin
            o.move = 1;
            o.next.cwp = s.cwp - 3'd1;
          end
        end else begin
          o.move = 1;
          o.next.cwp = s.cwp - 3'd1;
          o.next.cansave = s.cansave + 3'd1;
          o.next.canrestore = s.canrestore - 3'd1;
        end
      end
      2'd3: begin
        if (s.cansave != 6 && enable[0]) begin
          o.trap = 1;
          o.kind = 1;
          o.window = s.cwp + s.cansave + 3'd2;
        end
      end
      default: begin
      end
    endcase
    return o;
  endfunction

  function automatic bit same_outcome(outcome_t x, outcome_t y);
    if (x.trap != y.trap) return 0;
    if (x.next != y.next) return 0;
    if (x.trap && (x.kind != y.kind || x.other != y.other || x.window != y.window)) return 0;
    return 1;
  endfunction

  class irf_model;

    window_state_t state [THREADS];
    bit state_known [THREADS];
    window_state_t reset_value [THREADS];
    bit [2:0] trap_enable [THREADS];
    bit port_known [THREADS];

    logic [63:0] global_value [THREADS][8];
    bit global_known [THREADS][8];
    logic [63:0] local_value [THREADS][WINDOWS][8];
    bit local_known [THREADS][WINDOWS][8];
    logic [63:0] in_value [THREADS][WINDOWS][8];
    bit in_known [THREADS][WINDOWS][8];
    logic [63:0] stored_local [THREADS][WINDOWS][8];
    bit stored_local_known [THREADS][WINDOWS][8];
    logic [63:0] stored_in [THREADS][WINDOWS][8];
    bit stored_in_known [THREADS][WINDOWS][8];

    int stall_last [THREADS];
    int move_cycle [THREADS];
    int window_cycle [THREADS];
    int swap_cycle [THREADS];
    bit [2:0] swap_from [THREADS];
    bit [2:0] swap_to [THREADS];

    issue_t previous_issue;
    read_t reads [$];
    operand_expect_t operand_expect [int];
    trap_expect_t trap_expect [int];

    int core_fall [$];
    int core_rise [$];
    int cfg_fall [$];
    int cfg_rise [$];
    int check_from;

    access_t accesses [$];
    bit [31:0] read_early [int];
    bit [31:0] read_late [int];
    bit read_known [int];
    int written_cycle [THREADS];
    bit written_state [THREADS];
    window_state_t before_state [THREADS];
    bit [2:0] before_enable [THREADS];
    ambiguity_t ambiguity [THREADS];

    int cycle;
    int errors;
    int max_errors;
    int opd_checked;
    int values_checked;
    int operand_mode;
    int trap_checked;
    int traps_seen;
    int moves_seen;
    int reissue_max;
    int ambiguities_resolved;
    int accepted_queue [$];

    function new();
      for (int t = 0; t < THREADS; t++) begin
        state[t] = default_reset_value();
        state_known[t] = 0;
        reset_value[t] = default_reset_value();
        trap_enable[t] = 3'b111;
        port_known[t] = 0;
        stall_last[t] = NEVER;
        move_cycle[t] = NEVER;
        window_cycle[t] = NEVER;
        swap_cycle[t] = NEVER;
        swap_from[t] = 0;
        swap_to[t] = 0;
        written_cycle[t] = NEVER;
        written_state[t] = 0;
        ambiguity[t].active = 0;
        for (int r = 0; r < 8; r++) begin
          global_value[t][r] = 0;
          global_known[t][r] = 0;
        end
        for (int w = 0; w < WINDOWS; w++) begin
          for (int r = 0; r < 8; r++) begin
            local_value[t][w][r] = 0;
            local_known[t][w][r] = 0;
            in_value[t][w][r] = 0;
            in_known[t][w][r] = 0;
            stored_local[t][w][r] = 0;
            stored_local_known[t][w][r] = 0;
            stored_in[t][w][r] = 0;
            stored_in_known[t][w][r] = 0;
          end
        end
      end
      previous_issue.valid = 0;
      check_from = 1000000000;
      cycle = -1;
      errors = 0;
      max_errors = 20;
      opd_checked = 0;
      values_checked = 0;
      trap_checked = 0;
      traps_seen = 0;
      moves_seen = 0;
      reissue_max = 0;
      ambiguities_resolved = 0;
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // reset plans, in core cycles: pin low in a .. b-1
    function void plan_core_reset(int a, int b);
      core_fall.push_back(a);
      core_rise.push_back(b);
      if (core_fall.size() == 1) check_from = a + 5;
    endfunction

    function void plan_cfg_reset(int a, int b);
      cfg_fall.push_back(a);
      cfg_rise.push_back(b);
    endfunction

    // 0 accepted, 1 may complete, 2 lost with an optional trap, 3 lost
    function int issue_class(int i);
      for (int n = 0; n < core_fall.size(); n++) begin
        if (i == core_fall[n] - 2) return 1;
        if (i >= core_fall[n] - 1 && i <= core_fall[n] + 1) return 2;
        if (i >= core_fall[n] + 2 && i <= core_rise[n] + 1) return 3;
        if (i == core_rise[n] + 2) return 1;
      end
      return 0;
    endfunction

    function bit writeback_certain(int w);
      for (int n = 0; n < core_fall.size(); n++) begin
        if (w >= core_fall[n] - 2 && w <= core_rise[n] + 2) return 0;
      end
      return 1;
    endfunction

    // the partitions are still in reset when a write-back from b+1 reaches them
    function bit writeback_lost(int w);
      for (int n = 0; n < core_fall.size(); n++) begin
        if (w == core_rise[n] + 1) return 1;
      end
      return 0;
    endfunction

    function bit in_core_reset(int k);
      for (int n = 0; n < core_fall.size(); n++) begin
        if (k >= core_fall[n] - 2 && k <= core_rise[n] + 3) return 1;
      end
      return 0;
    endfunction

    function bit stalled(int t, int k);
      return k <= stall_last[t];
    endfunction

    function bit pending_ambiguity(int t);
      return ambiguity[t].active;
    endfunction

    // architectural register access
    function void read_register(int t, int w, int index, output logic [63:0] value, output bit known);
      value = 0;
      known = 1;
      if (index == 0) return;
      if (!state_known[t]) begin
        known = 0;
        return;
      end
      if (index < 8) begin
        value = global_value[t][index];
        known = global_known[t][index];
      end else if (index < 16) begin
        value = in_value[t][(w + 1) % WINDOWS][index - 8];
        known = in_known[t][(w + 1) % WINDOWS][index - 8];
      end else if (index < 24) begin
        value = local_value[t][w][index - 16];
        known = local_known[t][w][index - 16];
      end else begin
        value = in_value[t][w][index - 24];
        known = in_known[t][w][index - 24];
      end
    endfunction

    function void write_register(int t, int index, logic [63:0] value, bit known);
      int w;
      if (index == 0) return;
      if (!state_known[t]) return;
      w = state[t].cwp;
      if (index < 8) begin
        global_value[t][index] = value;
        global_known[t][index] = known;
      end else if (index < 16) begin
        in_value[t][(w + 1) % WINDOWS][index - 8] = value;
        in_known[t][(w + 1) % WINDOWS][index - 8] = known;
      end else if (index < 24) begin
        local_value[t][w][index - 16] = value;
        local_known[t][w][index - 16] = known;
      end else begin
        in_value[t][w][index - 24] = value;
        in_known[t][w][index - 24] = known;
      end
    endfunction

    function void forget_window(int t, int w);
      for (int r = 0; r < 8; r++) begin
        local_known[t][w % WINDOWS][r] = 0;
        in_known[t][w % WINDOWS][r] = 0;
        in_known[t][(w + 1) % WINDOWS][r] = 0;
      end
    endfunction

    // backing store rows, written by the spill of every move
    function void spill(int t, int p, bit save);
      int q;
      q = save ? p : (p + 1) % WINDOWS;
      for (int r = 0; r < 8; r++) begin
        stored_local[t][p][r] = local_value[t][p][r];
        stored_local_known[t][p][r] = local_known[t][p][r];
        stored_in[t][q][r] = in_value[t][q][r];
        stored_in_known[t][q][r] = in_known[t][q][r];
      end
    endfunction

    function void forget_stored(int t, int w);
      for (int r = 0; r < 8; r++) begin
        stored_local_known[t][w % WINDOWS][r] = 0;
        stored_in_known[t][w % WINDOWS][r] = 0;
        stored_in_known[t][(w + 1) % WINDOWS][r] = 0;
      end
    endfunction

    // after a core reset every window but the current one is what its rows hold
    function void reload_stored(int t);
      for (int w = 0; w < WINDOWS; w++) begin
        for (int r = 0; r < 8; r++) begin
          local_value[t][w][r] = stored_local[t][w][r];
          local_known[t][w][r] = stored_local_known[t][w][r];
          in_value[t][w][r] = stored_in[t][w][r];
          in_known[t][w][r] = stored_in_known[t][w][r];
        end
      end
      forget_window(t, state[t].cwp);
    endfunction

    // register port
    function void port_read_value(int k, bit [5:0] address, output bit [31:0] value, output bit known);
      int t;
      t = address[5:3];
      value = 0;
      known = 1;
      if (t >= THREADS) return;
      case (address[2:0])
        3'd0: begin
          value = state_word(reset_value[t]);
          known = port_known[t];
        end
        3'd1: begin
          value = {29'd0, trap_enable[t]};
          known = port_known[t];
        end
        3'd2: begin
          value = state_word(state[t]);
          known = state_known[t] && !ambiguity[t].active;
        end
        default: begin
        end
      endcase
    endfunction

    function void port_access(int id, int x, bit write, bit [5:0] address, bit [31:0] data);
      access_t access;
      access.id = id;
      access.cycle = x;
      access.write = write;
      access.address = address;
      access.data = data;
      accesses.push_back(access);
      read_known[id] = 1;
    endfunction

    function bit port_result(int id, bit [31:0] rdata);
      if (!read_early.exists(id) || !read_late.exists(id)) begin
        error($sformatf("bench: register port result %0d checked before its access cycle", id));
        return 0;
      end
      if (!read_known[id]) return 1;
      if (rdata != read_early[id] && rdata != read_late[id]) begin
        error($sformatf("register port read %0d: expected %h (or %h), seen %h", id, read_early[id], read_late[id], rdata));
        return 0;
      end
      return 1;
    endfunction

    function void port_write(int k, bit [5:0] address, bit [31:0] data);
      int t;
      t = address[5:3];
      if (t >= THREADS) return;
      before_state[t] = state[t];
      before_enable[t] = trap_enable[t];
      case (address[2:0])
        3'd0: begin
          reset_value[t] = word_state(data);
          written_cycle[t] = k;
          written_state[t] = 0;
        end
        3'd1: begin
          trap_enable[t] = data[2:0];
          written_cycle[t] = k;
          written_state[t] = 0;
        end
        3'd2: begin
          window_state_t s;
          s = word_state(data);
          s.cwp = state[t].cwp;
          state[t] = s;
          written_cycle[t] = k;
          written_state[t] = 1;
        end
        default: begin
        end
      endcase
    endfunction

    // untracked transfers (around resets) are read back and the model follows
    function void resync_port(int t, int register_index, bit [31:0] value);
      if (t >= THREADS) return;
      case (register_index)
        0: reset_value[t] = word_state(value);
        1: trap_enable[t] = value[2:0];
        2: begin
          if (state[t].cwp != value[2:0]) forget_window(t, value[2:0]);
          state[t] = word_state(value);
          state_known[t] = 1;
        end
        default: begin
        end
      endcase
    endfunction

    // window-state decision with the uncertain port-write cycle
    function void command(int k, int t, bit [1:0] win, int issue_cycle, int mode);
      outcome_t early;
      outcome_t late;

      early = decide(state[t], trap_enable[t], win);
      if (written_cycle[t] == k - 1) begin
        late = decide(before_state[t], before_enable[t], win);
        if (written_state[t]) begin
          late.next.cansave = state[t].cansave;
          late.next.canrestore = state[t].canrestore;
          late.next.otherwin = state[t].otherwin;
          late.next.cleanwin = state[t].cleanwin;
        end
      end else begin
        late = early;
      end

      if (!same_outcome(early, late)) begin
        if (early.trap == late.trap && (!early.trap || (early.kind == late.kind && early.window == late.window && early.other == late.other))) begin
          error($sformatf("bench: thread %0d command at %0d meets a port write with outcomes that no output tells apart", t, issue_cycle));
        end
        if (early.move || late.move) begin
          swap_cycle[t] = issue_cycle;
          swap_from[t] = state[t].cwp;
          swap_to[t] = early.move ? early.next.cwp : late.next.cwp;
        end
        ambiguity[t].active = 1;
        ambiguity[t].cycle = k + 1;
        ambiguity[t].early = early;
        ambiguity[t].late = late;
        ambiguity[t].issue_cycle = issue_cycle;
        return;
      end

      apply_outcome(k, t, early, issue_cycle, mode);
    endfunction

    function void apply_outcome(int k, int t, outcome_t o, int issue_cycle, int mode);
      trap_expect_t e;
      if (o.trap) begin
        e.mode = (mode == 1) ? 1 : 2;
        e.issue_cycle = issue_cycle;
        e.thread = t;
        e.kind = o.kind;
        e.other = o.other;
        e.window = o.window;
        trap_expect[issue_cycle + 2] = e;
      end
      if (o.move) begin
        spill(t, state[t].cwp, o.next.cwp == state[t].cwp + 3'd1);
        swap_cycle[t] = issue_cycle;
        swap_from[t] = state[t].cwp;
        swap_to[t] = o.next.cwp;
        move_cycle[t] = issue_cycle;
        moves_seen++;
      end
      state[t] = o.next;
    endfunction

    function void resolve(int k, cycle_t observed);
      for (int t = 0; t < THREADS; t++) begin
        if (ambiguity[t].active && ambiguity[t].cycle == k) begin
          outcome_t pick;
          bit seen;
          seen = observed.trap_valid && observed.trap_thread == t;
          if (seen == ambiguity[t].early.trap && (!seen || observed.trap_kind == ambiguity[t].early.kind)) begin
            pick = ambiguity[t].early;
          end else if (seen == ambiguity[t].late.trap && (!seen || observed.trap_kind == ambiguity[t].late.kind)) begin
            pick = ambiguity[t].late;
          end else begin
            pick = ambiguity[t].early;
          end
          ambiguity[t].active = 0;
          ambiguities_resolved++;
          apply_outcome(k - 1, t, pick, ambiguity[t].issue_cycle, 1);
        end
      end
    endfunction

    // core reset effects
    function void core_reset_effects(int k);
      for (int n = 0; n < core_fall.size(); n++) begin
        int a;
        int b;
        a = core_fall[n];
        b = core_rise[n];
        if (k >= a + 3 && k <= b + 1) begin
          for (int t = 0; t < THREADS; t++) begin
            state[t] = reset_value[t];
            state_known[t] = port_known[t];
            stall_last[t] = NEVER;
            ambiguity[t].active = 0;
          end
        end
        // a swap of a command from a-8 on has macro accesses or fills in the reset
        if (k == b + 1) begin
          for (int t = 0; t < THREADS; t++) begin
            if (swap_cycle[t] >= a - 8) begin
              forget_stored(t, swap_from[t]);
              forget_stored(t, swap_to[t]);
            end
            reload_stored(t);
            move_cycle[t] = NEVER;
            swap_cycle[t] = NEVER;
          end
        end
      end
    endfunction

    function void cfg_reset_effects(int k);
      for (int n = 0; n < cfg_fall.size(); n++) begin
        if (k >= cfg_fall[n] + 2 && k <= cfg_rise[n] + 1) begin
          for (int t = 0; t < THREADS; t++) begin
            if (k == cfg_fall[n] + 2) begin
              before_state[t] = state[t];
              before_enable[t] = trap_enable[t];
              written_cycle[t] = k;
              written_state[t] = 0;
            end
            reset_value[t] = default_reset_value();
            trap_enable[t] = 3'b111;
            port_known[t] = 1;
          end
        end
      end
    endfunction

    // one core cycle: outputs and inputs at the pins in cycle k
    function void step(int k, cycle_t observed);
      int issue_cycle;
      int category;
      cycle = k;

      resolve(k, observed);
      check(k, observed);

      for (int n = 0; n < accesses.size(); n++) begin
        if (!accesses[n].write) begin
          bit [31:0] value;
          bit known;
          if (accesses[n].cycle == k || accesses[n].cycle + 1 == k) begin
            port_read_value(k, accesses[n].address, value, known);
            if (accesses[n].cycle == k) read_early[accesses[n].id] = value;
            else read_late[accesses[n].id] = value;
            if (!known) read_known[accesses[n].id] = 0;
          end
        end
      end

      // decision for the issue register
      issue_cycle = k - 1;
      if (previous_issue.valid && previous_issue.thread < THREADS) begin
        int t;
        t = previous_issue.thread;
        category = issue_class(issue_cycle);
        if (category != 3 && !stalled(t, issue_cycle) && state_known[t]) begin
          read_t read;
          if (category != 2) begin
            read.cycle = issue_cycle;
            read.mode = (category == 0) ? 1 : 2;
            read.thread = t;
            read.index = previous_issue.index;
            read.cwp = state[t].cwp;
            read.reissue = 0;
            if (category == 0) begin
              accepted_queue.push_back(issue_cycle);
              if (move_cycle[t] != NEVER && move_cycle[t] > window_cycle[t]) begin
                read.reissue = issue_cycle - move_cycle[t];
                window_cycle[t] = issue_cycle;
              end
            end
            reads.push_back(read);
          end
          if (previous_issue.win != 0) begin
            stall_last[t] = issue_cycle + STALL_CYCLES;
            if (category == 1 && (issue_cycle > core_fall[core_fall.size() - 1])) begin
              error("bench: window command in the uncertain cycle after a core reset");
              state_known[t] = 0;
            end
            command(k, t, previous_issue.win, issue_cycle, (category == 0) ? 1 : 2);
          end
        end else if (category != 3 && !stalled(t, issue_cycle) && !state_known[t] && k >= check_from) begin
          error($sformatf("bench: issue of thread %0d with unknown window state", t));
        end
      end

      // register port writes after the command update
      for (int n = 0; n < accesses.size(); n++) begin
        if (accesses[n].write && accesses[n].cycle == k) port_write(k, accesses[n].address, accesses[n].data);
      end
      while (accesses.size() > 0 && accesses[0].cycle + 1 < k) void'(accesses.pop_front());

      cfg_reset_effects(k);

      // write-backs, wb0 last so that it wins
      for (int p = 1; p >= 0; p--) begin
        writeback_t wb;
        wb = observed.writeback[p];
        if (wb.valid && wb.index != 0 && wb.thread < THREADS && !writeback_lost(k)) begin
          write_register(wb.thread, wb.index, wb.data, writeback_certain(k));
        end
      end

      // operands leave the bypass with everything up to i+3
      while (reads.size() > 0 && reads[0].cycle + 3 <= k) begin
        read_t read;
        operand_expect_t e;
        read = reads.pop_front();
        e.mode = read.mode;
        e.issue_cycle = read.cycle;
        e.thread = read.thread;
        e.reissue = read.reissue;
        for (int n = 0; n < 3; n++) begin
          read_register(read.thread, read.cwp, read.index[n], e.value[n], e.known[n]);
        end
        operand_expect[read.cycle + ISSUE_LATENCY] = e;
      end

      core_reset_effects(k);

      previous_issue = observed.issue;
    endfunction

    function void check(int k, cycle_t observed);
      operand_expect_t o;
      trap_expect_t e;
      bit checking;
      checking = (k >= check_from);

      if (operand_expect.exists(k)) begin
        o = operand_expect[k];
        operand_expect.delete(k);
      end else begin
        o.mode = 0;
      end
      if (trap_expect.exists(k)) begin
        e = trap_expect[k];
        trap_expect.delete(k);
      end else begin
        e.mode = 0;
      end
      operand_mode = o.mode;
      if (!checking) return;

      if (!observed.opd_valid && observed.opd_thread != 0) begin
        error($sformatf("opd_thread %0d while opd_valid is 0", observed.opd_thread));
      end
      if (!observed.trap_valid && (observed.trap_thread != 0 || observed.trap_kind != 0 || observed.trap_other != 0 || observed.trap_window != 0)) begin
        error($sformatf("trap outputs while trap_valid is 0: thread %0d kind %0d other %0d window %0d", observed.trap_thread, observed.trap_kind, observed.trap_other, observed.trap_window));
      end

      if (o.mode == 0 && observed.opd_valid) begin
        error($sformatf("opd_valid high with no accepted issue 5 cycles before (opd_thread %0d)", observed.opd_thread));
      end else if (o.mode == 1 && !observed.opd_valid) begin
        error($sformatf("operands missing for the issue of thread %0d at cycle %0d", o.thread, o.issue_cycle));
      end else if (o.mode != 0 && observed.opd_valid) begin
        bit good;
        good = 1;
        if (observed.opd_thread != o.thread) begin
          error($sformatf("opd_thread: expected %0d, seen %0d (issue at %0d)", o.thread, observed.opd_thread, o.issue_cycle));
          good = 0;
        end
        for (int n = 0; n < 3; n++) begin
          if (o.known[n]) values_checked++;
          if (o.known[n] && observed.opd[n] !== o.value[n]) begin
            error($sformatf("operand %s of thread %0d issued at %0d: expected %h, seen %h", (n == 0) ? "a" : (n == 1) ? "b" : "c", o.thread, o.issue_cycle, o.value[n], observed.opd[n]));
            good = 0;
          end
        end
        opd_checked++;
        if (good && o.reissue > reissue_max) reissue_max = o.reissue;
      end

      if (e.mode == 0 && observed.trap_valid) begin
        error($sformatf("trap_valid high with no trapping command (thread %0d kind %0d window %0d)", observed.trap_thread, observed.trap_kind, observed.trap_window));
      end else if (e.mode == 1 && !observed.trap_valid) begin
        error($sformatf("trap missing: thread %0d kind %0d window %0d for the command at cycle %0d", e.thread, e.kind, e.window, e.issue_cycle));
      end else if (e.mode != 0 && observed.trap_valid) begin
        if (observed.trap_thread != e.thread || observed.trap_kind != e.kind || observed.trap_other != e.other || observed.trap_window != e.window) begin
          error($sformatf("trap of the command at cycle %0d: expected thread %0d kind %0d other %0d window %0d, seen thread %0d kind %0d other %0d window %0d", e.issue_cycle, e.thread, e.kind, e.other, e.window, observed.trap_thread, observed.trap_kind, observed.trap_other, observed.trap_window));
        end
        traps_seen++;
        trap_checked++;
      end
    endfunction

  endclass

endpackage
