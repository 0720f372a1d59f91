module irf_top #(
  parameter THREADS = 7
) (
  input  wire                   core_clk,
  input  wire                   core_rst_n,

  input  wire                   iss_valid,
  input  wire [2:0]             iss_thread,
  input  wire [4:0]             iss_idx_a,
  input  wire [4:0]             iss_idx_b,
  input  wire [4:0]             iss_idx_c,
  input  wire [1:0]             iss_win,

  input  wire                   wb0_valid,
  input  wire [2:0]             wb0_thread,
  input  wire [4:0]             wb0_idx,
  input  wire [63:0]            wb0_data,
  input  wire                   wb1_valid,
  input  wire [2:0]             wb1_thread,
  input  wire [4:0]             wb1_idx,
  input  wire [63:0]            wb1_data,

  output wire                   opd_valid,
  output wire [2:0]             opd_thread,
  output wire [63:0]            opd_a,
  output wire [63:0]            opd_b,
  output wire [63:0]            opd_c,

  output wire                   trap_valid,
  output wire [2:0]             trap_thread,
  output wire [1:0]             trap_kind,
  output wire                   trap_other,
  output wire [2:0]             trap_window,

  input  wire                   cfg_clk,
  input  wire                   cfg_rst_n,
  input  wire                   cfg_req,
  input  wire                   cfg_write,
  input  wire [5:0]             cfg_addr,
  input  wire [31:0]            cfg_wdata,
  output wire                   cfg_ack,
  output wire [31:0]            cfg_rdata,

  input  wire                   scan_en,
  input  wire [4*THREADS+2:0]   scan_in,
  output wire [4*THREADS+2:0]   scan_out
);

  // reset synchronizers
  wire core_rst_n_sync;
  wire cfg_rst_n_core;
  wire cfg_rst_n_cfg;

  irf_sync u_core_reset_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_n_sync)
  );

  irf_sync u_cfg_reset_core_sync (
    .clk(core_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_core)
  );

  irf_sync u_cfg_reset_cfg_sync (
    .clk(cfg_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_cfg)
  );

  wire core_reset = ~core_rst_n_sync;
  wire cfg_reset_core = ~cfg_rst_n_core;
  wire cfg_reset_cfg = ~cfg_rst_n_cfg;

  // issue
  wire [THREADS-1:0] rd_valid;
  wire [4:0] rd_idx_a;
  wire [4:0] rd_idx_b;
  wire [4:0] rd_idx_c;
  wire [THREADS-1:0] swp_req;
  wire swp_dir;
  wire [2:0] command_thread;
  wire [1:0] command_kind;
  wire stage4_valid;
  wire [2:0] stage4_thread;
  wire [4:0] stage4_idx_a;
  wire [4:0] stage4_idx_b;
  wire [4:0] stage4_idx_c;

  irf_issue #(
    .THREADS(THREADS)
  ) u_issue (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .iss_valid(iss_valid),
    .iss_thread(iss_thread),
    .iss_idx_a(iss_idx_a),
    .iss_idx_b(iss_idx_b),
    .iss_idx_c(iss_idx_c),
    .iss_win(iss_win),
    .rd_valid(rd_valid),
    .rd_idx_a(rd_idx_a),
    .rd_idx_b(rd_idx_b),
    .rd_idx_c(rd_idx_c),
    .swp_req(swp_req),
    .swp_dir(swp_dir),
    .command_thread(command_thread),
    .command_kind(command_kind),
    .stage4_valid(stage4_valid),
    .stage4_thread(stage4_thread),
    .stage4_idx_a(stage4_idx_a),
    .stage4_idx_b(stage4_idx_b),
    .stage4_idx_c(stage4_idx_c)
  );

  // register port
  wire port_access;
  wire port_write;
  wire [2:0] port_thread;
  wire [2:0] port_register;
  wire [14:0] port_wdata;
  wire [14:0] port_rdata;

  irf_cfg_port u_cfg_port (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .cfg_reset_core(cfg_reset_core),
    .cfg_clk(cfg_clk),
    .cfg_reset_cfg(cfg_reset_cfg),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .port_access(port_access),
    .port_write(port_write),
    .port_thread(port_thread),
    .port_register(port_register),
    .port_wdata(port_wdata),
    .port_rdata(port_rdata)
  );

  // window state
  wire [THREADS-1:0] swp_go;
  wire [2:0] swp_old_cwp;
  wire [2:0] swp_new_cwp;

  irf_wsu #(
    .THREADS(THREADS)
  ) u_wsu (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .cfg_reset(cfg_reset_core),
    .scan_en(scan_en),
    .command(swp_req),
    .command_thread(command_thread),
    .command_kind(command_kind),
    .trap_valid(trap_valid),
    .trap_thread(trap_thread),
    .trap_kind(trap_kind),
    .trap_other(trap_other),
    .trap_window(trap_window),
    .swp_go(swp_go),
    .swp_old_cwp(swp_old_cwp),
    .swp_new_cwp(swp_new_cwp),
    .port_access(port_access),
    .port_write(port_write),
    .port_thread(port_thread),
    .port_register(port_register),
    .port_wdata(port_wdata),
    .port_rdata(port_rdata)
  );

  // write-back
  wire [THREADS-1:0] part_wb0_valid;
  wire [4:0] part_wb0_idx;
  wire [63:0] part_wb0_data;
  wire [THREADS-1:0] part_wb1_valid;
  wire [4:0] part_wb1_idx;
  wire [63:0] part_wb1_data;
  wire [7:0] candidate_valid;
  wire [23:0] candidate_thread;
  wire [39:0] candidate_idx;
  wire [511:0] candidate_data;

  irf_writeback #(
    .THREADS(THREADS)
  ) u_writeback (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .wb0_valid(wb0_valid),
    .wb0_thread(wb0_thread),
    .wb0_idx(wb0_idx),
    .wb0_data(wb0_data),
    .wb1_valid(wb1_valid),
    .wb1_thread(wb1_thread),
    .wb1_idx(wb1_idx),
    .wb1_data(wb1_data),
    .part_wb0_valid(part_wb0_valid),
    .part_wb0_idx(part_wb0_idx),
    .part_wb0_data(part_wb0_data),
    .part_wb1_valid(part_wb1_valid),
    .part_wb1_idx(part_wb1_idx),
    .part_wb1_data(part_wb1_data),
    .candidate_valid(candidate_valid),
    .candidate_thread(candidate_thread),
    .candidate_idx(candidate_idx),
    .candidate_data(candidate_data)
  );

  // partitions
  wire [64*THREADS-1:0] part_data_a;
  wire [64*THREADS-1:0] part_data_b;
  wire [64*THREADS-1:0] part_data_c;

  genvar part;

  generate
    for (part = 0; part < THREADS; part = part + 1) begin : gen_part
      irf_part u_part (
        .core_clk(core_clk),
        .rst_n(core_rst_n_sync),
        .rd_valid(rd_valid[part]),
        .rd_idx_a(rd_idx_a),
        .rd_idx_b(rd_idx_b),
        .rd_idx_c(rd_idx_c),
        .rd_data_a(part_data_a[64*part +: 64]),
        .rd_data_b(part_data_b[64*part +: 64]),
        .rd_data_c(part_data_c[64*part +: 64]),
        .wb0_valid(part_wb0_valid[part]),
        .wb0_idx(part_wb0_idx),
        .wb0_data(part_wb0_data),
        .wb1_valid(part_wb1_valid[part]),
        .wb1_idx(part_wb1_idx),
        .wb1_data(part_wb1_data),
        .swp_req(swp_req[part]),
        .swp_dir(swp_dir),
        .swp_go(swp_go[part]),
        .swp_old_cwp(swp_old_cwp),
        .swp_new_cwp(swp_new_cwp),
        .scan_en(scan_en),
        .scan_in(scan_in[4*part +: 4]),
        .scan_out(scan_out[4*part +: 4])
      );
    end
  endgenerate

  // top chains are stitched in the flow
  assign scan_out[4*THREADS +: 3] = 3'd0;

  // crossbar
  wire [63:0] crossbar_a;
  wire [63:0] crossbar_b;
  wire [63:0] crossbar_c;

  irf_crossbar #(
    .THREADS(THREADS)
  ) u_crossbar (
    .core_clk(core_clk),
    .part_data_a(part_data_a),
    .part_data_b(part_data_b),
    .part_data_c(part_data_c),
    .crossbar_a(crossbar_a),
    .crossbar_b(crossbar_b),
    .crossbar_c(crossbar_c)
  );

  // bypass and operands
  irf_bypass u_bypass (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .stage4_valid(stage4_valid),
    .stage4_thread(stage4_thread),
    .stage4_idx_a(stage4_idx_a),
    .stage4_idx_b(stage4_idx_b),
    .stage4_idx_c(stage4_idx_c),
    .crossbar_a(crossbar_a),
    .crossbar_b(crossbar_b),
    .crossbar_c(crossbar_c),
    .candidate_valid(candidate_valid),
    .candidate_thread(candidate_thread),
    .candidate_idx(candidate_idx),
    .candidate_data(candidate_data),
    .opd_valid(opd_valid),
    .opd_thread(opd_thread),
    .opd_a(opd_a),
    .opd_b(opd_b),
    .opd_c(opd_c)
  );

endmodule
