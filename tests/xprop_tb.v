`timescale 1ps / 1ps

module xprop_tb;

  localparam THREADS = 7;
  localparam CORE_PERIOD = 1250;
  localparam CFG_PERIOD = 10000;
  localparam RESET_CYCLES = 4;
  localparam TRAFFIC_CYCLES = 400;

  // the pin falls in cycle 0, and the spec's reset timing gives known outputs from cycle 4
  localparam FIRST_CHECKED = 4;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  reg        iss_valid = 1'b0;
  reg [2:0]  iss_thread = 3'd0;
  reg [4:0]  iss_idx_a = 5'd0;
  reg [4:0]  iss_idx_b = 5'd0;
  reg [4:0]  iss_idx_c = 5'd0;
  reg [1:0]  iss_win = 2'd0;
  reg        wb0_valid = 1'b0;
  reg [2:0]  wb0_thread = 3'd0;
  reg [4:0]  wb0_idx = 5'd0;
  reg [63:0] wb0_data = 64'd0;
  reg        wb1_valid = 1'b0;
  reg [2:0]  wb1_thread = 3'd0;
  reg [4:0]  wb1_idx = 5'd0;
  reg [63:0] wb1_data = 64'd0;
  reg        cfg_req = 1'b0;
  reg        cfg_write = 1'b0;
  reg [5:0]  cfg_addr = 6'd0;
  reg [31:0] cfg_wdata = 32'd0;
  reg        scan_en = 1'b0;
  reg [4*THREADS+2:0] scan_in = 0;

  wire        opd_valid;
  wire [2:0]  opd_thread;
  wire [63:0] opd_a;
  wire [63:0] opd_b;
  wire [63:0] opd_c;
  wire        trap_valid;
  wire [2:0]  trap_thread;
  wire [1:0]  trap_kind;
  wire        trap_other;
  wire [2:0]  trap_window;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [4*THREADS+2:0] scan_out;

  irf_top #(.THREADS(THREADS)) dut (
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

  // clocks, cfg_clk offset so that its edges fall between core edges
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3300;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // both pins are low from time 0, in cycle 0 of each clock, for exactly the minimum length
  initial begin
    #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
  end
  initial begin
    #(RESET_CYCLES * CFG_PERIOD) cfg_rst_n = 1'b1;
  end

  // unknown control outputs, sampled in the middle of each cycle; cycle 0 ends at the
  // first rising edge, so the first falling edge lies in cycle 1
  integer core_cycle = 1;
  integer cfg_cycle = 1;
  integer operands = 0;
  integer traps = 0;
  integer acknowledges = 0;
  integer unknown = 0;
  integer samples = 0;
  integer early_unknown = 0;

  always @(negedge core_clk) begin
    if (core_cycle >= FIRST_CHECKED) begin
      samples = samples + 1;
      if (^{opd_valid, opd_thread, trap_valid, trap_thread, trap_kind, trap_other, trap_window} === 1'bx) begin
        if (unknown < 8) begin
          $display("core cycle %0d: opd_valid %b opd_thread %b trap_valid %b trap_thread %b trap_kind %b trap_other %b trap_window %b",
                   core_cycle, opd_valid, opd_thread, trap_valid, trap_thread, trap_kind, trap_other, trap_window);
        end
        unknown = unknown + 1;
      end
      operands = operands + (opd_valid === 1'b1);
      traps = traps + (trap_valid === 1'b1);
    end else if (^{opd_valid, trap_valid} === 1'bx) begin
      early_unknown = early_unknown + 1;
    end
    core_cycle = core_cycle + 1;
  end

  always @(negedge cfg_clk) begin
    if (cfg_cycle >= FIRST_CHECKED) begin
      samples = samples + 1;
      if (^cfg_ack === 1'bx) begin
        if (unknown < 8) begin
          $display("cfg cycle %0d: cfg_ack %b", cfg_cycle, cfg_ack);
        end
        unknown = unknown + 1;
      end
    end
    cfg_cycle = cfg_cycle + 1;
  end

  // issue and write-back traffic after release, with window commands now and then
  integer cycle;
  integer seed = 7;
  initial begin
    wait (core_rst_n && cfg_rst_n);
    repeat (4) @(posedge core_clk);
    for (cycle = 0; cycle < TRAFFIC_CYCLES; cycle = cycle + 1) begin
      #(CORE_PERIOD / 4);
      iss_valid = 1'b1;
      iss_thread = $unsigned($random(seed)) % THREADS;
      iss_idx_a = $random(seed);
      iss_idx_b = $random(seed);
      iss_idx_c = $random(seed);
      iss_win = (cycle % 16 == 5) ? 2'd1 : (cycle % 16 == 13) ? 2'd2 : (cycle % 64 == 29) ? 2'd3 : 2'd0;
      wb0_valid = cycle[0];
      wb0_thread = $unsigned($random(seed)) % THREADS;
      wb0_idx = $random(seed);
      wb0_data = {$random(seed), $random(seed)};
      wb1_valid = cycle[1];
      wb1_thread = $unsigned($random(seed)) % THREADS;
      wb1_idx = $random(seed);
      wb1_data = {$random(seed), $random(seed)};
      @(posedge core_clk);
    end
    #(CORE_PERIOD / 4);
    iss_valid = 1'b0;
    iss_win = 2'd0;
    wb0_valid = 1'b0;
    wb1_valid = 1'b0;
    repeat (20) @(posedge core_clk);
    finish_run;
  end

  // register-port transfers on cfg_clk: a write of TRAPEN, then reads
  integer transfer;
  initial begin
    wait (core_rst_n && cfg_rst_n);
    for (transfer = 0; transfer < 6; transfer = transfer + 1) begin
      @(posedge cfg_clk);
      #(CFG_PERIOD / 4);
      cfg_write = (transfer == 0);
      cfg_addr = {3'd1 + transfer[2:0], transfer == 0 ? 3'd1 : 3'd2};
      cfg_wdata = 32'd3;
      cfg_req = 1'b1;
      wait (cfg_ack === 1'b1);
      acknowledges = acknowledges + 1;
      @(posedge cfg_clk);
      #(CFG_PERIOD / 4);
      cfg_req = 1'b0;
      wait (cfg_ack === 1'b0);
    end
  end

  task finish_run;
    begin
      $display("core cycles 1 to %0d, before the reset has acted: %0d with opd_valid or trap_valid unknown", FIRST_CHECKED - 1, early_unknown);
      if (unknown == 0 && samples > 0) begin
        $display("PASS xprop: no control output unknown in %0d samples after reset (%0d operand, %0d trap cycles, %0d transfers)",
                 samples, operands, traps, acknowledges);
        $finish;
      end
      $display("FAIL xprop: %0d of %0d samples with an unknown control output", unknown, samples);
      $fatal(1);
    end
  endtask

endmodule
