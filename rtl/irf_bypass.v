module irf_bypass (
  input  wire         core_clk,
  input  wire         core_reset,

  input  wire         stage4_valid,
  input  wire [2:0]   stage4_thread,
  input  wire [4:0]   stage4_idx_a,
  input  wire [4:0]   stage4_idx_b,
  input  wire [4:0]   stage4_idx_c,

  input  wire [63:0]  crossbar_a,
  input  wire [63:0]  crossbar_b,
  input  wire [63:0]  crossbar_c,

  input  wire [7:0]   candidate_valid,
  input  wire [23:0]  candidate_thread,
  input  wire [39:0]  candidate_idx,
  input  wire [511:0] candidate_data,

  output reg          opd_valid,
  output reg  [2:0]   opd_thread,
  output reg  [63:0]  opd_a,
  output reg  [63:0]  opd_b,
  output reg  [63:0]  opd_c
);

  wire [14:0] operand_idx = {stage4_idx_c, stage4_idx_b, stage4_idx_a};
  wire [191:0] crossbar = {crossbar_c, crossbar_b, crossbar_a};

  // thread match, shared by the three operands
  wire [7:0] thread_match;

  genvar entry;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : gen_entry
      assign thread_match[entry] = candidate_valid[entry] & (candidate_thread[3*entry +: 3] == stage4_thread);
    end
  endgenerate

  // one-hot select, newest entry first and wb0 before wb1
  // candidates never hold index 0, so an operand of index 0 keeps the crossbar zero
  reg [23:0] select;
  reg [2:0] select_crossbar;
  reg [191:0] operand;
  reg taken;
  reg match;

  integer select_port;
  integer select_slot;

  always @(*) begin
    for (select_port = 0; select_port < 3; select_port = select_port + 1) begin
      taken = 1'b0;
      for (select_slot = 0; select_slot < 8; select_slot = select_slot + 1) begin
        match = thread_match[select_slot] & (candidate_idx[5*select_slot +: 5] == operand_idx[5*select_port +: 5]);
        select[8*select_port + select_slot] = match & ~taken;
        taken = taken | match;
      end
      select_crossbar[select_port] = ~taken;
    end
  end

  // data select as a plain and-or
  integer data_port;
  integer data_slot;

  always @(*) begin
    for (data_port = 0; data_port < 3; data_port = data_port + 1) begin
      operand[64*data_port +: 64] = {64{select_crossbar[data_port]}} & crossbar[64*data_port +: 64];
      for (data_slot = 0; data_slot < 8; data_slot = data_slot + 1) begin
        operand[64*data_port +: 64] = operand[64*data_port +: 64] | ({64{select[8*data_port + data_slot]}} & candidate_data[64*data_slot +: 64]);
      end
    end
  end

  // operand register
  wire deliver = stage4_valid & ~core_reset;

  always @(posedge core_clk) begin
    opd_valid <= deliver;
    opd_thread <= {3{deliver}} & stage4_thread;
    opd_a <= operand[63:0];
    opd_b <= operand[127:64];
    opd_c <= operand[191:128];
  end

endmodule
