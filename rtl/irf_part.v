module irf_part (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        rd_valid,
  input  wire [4:0]  rd_idx_a,
  input  wire [4:0]  rd_idx_b,
  input  wire [4:0]  rd_idx_c,
  output wire [63:0] rd_data_a,
  output wire [63:0] rd_data_b,
  output wire [63:0] rd_data_c,
  input  wire        wb0_valid,
  input  wire [4:0]  wb0_idx,
  input  wire [63:0] wb0_data,
  input  wire        wb1_valid,
  input  wire [4:0]  wb1_idx,
  input  wire [63:0] wb1_data,
  input  wire        swp_req,
  input  wire        swp_dir,
  input  wire        swp_go,
  input  wire [2:0]  swp_old_cwp,
  input  wire [2:0]  swp_new_cwp,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // chains are stitched in the flow
  assign scan_out = 4'd0;

  // reset register
  reg rst_q;

  always @(posedge core_clk) begin
    rst_q <= ~rst_n;
  end

  // read register
  reg rd_valid_q;
  reg [4:0] rd_idx_a_q;
  reg [4:0] rd_idx_b_q;
  reg [4:0] rd_idx_c_q;
  reg swp_req_q;
  reg swp_dir_q;

  always @(posedge core_clk) begin
    if (rst_q) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
    end
  end

  always @(posedge core_clk) begin
    rd_idx_a_q <= rd_idx_a;
    rd_idx_b_q <= rd_idx_b;
    rd_idx_c_q <= rd_idx_c;
    swp_req_q <= swp_req;
    swp_dir_q <= swp_dir;
  end

  // write register
  reg wb0_valid_q;
  reg [4:0] wb0_idx_q;
  reg [63:0] wb0_data_q;
  reg wb1_valid_q;
  reg [4:0] wb1_idx_q;
  reg [63:0] wb1_data_q;

  always @(posedge core_clk) begin
    if (rst_q) begin
      wb0_valid_q <= 1'b0;
      wb1_valid_q <= 1'b0;
    end else begin
      wb0_valid_q <= wb0_valid;
      wb1_valid_q <= wb1_valid;
    end
  end

  always @(posedge core_clk) begin
    wb0_idx_q <= wb0_idx;
    wb0_data_q <= wb0_data;
    wb1_idx_q <= wb1_idx;
    wb1_data_q <= wb1_data;
  end

  // window
  wire bank_sel;
  wire [7:0] fill_locals;
  wire [7:0] fill_bank_a;
  wire [7:0] fill_bank_b;
  wire [63:0] locals_read_data;
  wire [63:0] ins_read_data;
  wire [7:0] write_locals;
  wire [7:0] write_bank_a;
  wire [7:0] write_bank_b;
  wire [511:0] locals;
  wire [511:0] bank_a;
  wire [511:0] bank_b;

  irf_part_window window (
    .clk(core_clk),
    .scan_en(scan_en),
    .bank_sel(bank_sel),
    .read_valid(rd_valid_q),
    .read_index_a(rd_idx_a_q),
    .read_index_b(rd_idx_b_q),
    .read_index_c(rd_idx_c_q),
    .read_data_a(rd_data_a),
    .read_data_b(rd_data_b),
    .read_data_c(rd_data_c),
    .wb0_valid(wb0_valid_q),
    .wb0_index(wb0_idx_q),
    .wb0_data(wb0_data_q),
    .wb1_valid(wb1_valid_q),
    .wb1_index(wb1_idx_q),
    .wb1_data(wb1_data_q),
    .fill_locals(fill_locals),
    .fill_bank_a(fill_bank_a),
    .fill_bank_b(fill_bank_b),
    .fill_data_locals(locals_read_data),
    .fill_data_ins(ins_read_data),
    .write_locals(write_locals),
    .write_bank_a(write_bank_a),
    .write_bank_b(write_bank_b),
    .locals(locals),
    .bank_a(bank_a),
    .bank_b(bank_b)
  );

  // swap sequencer
  wire sram_enable;
  wire [5:0] locals_read_address;
  wire [5:0] locals_write_address;
  wire [63:0] locals_write_data;
  wire [5:0] ins_read_address;
  wire [5:0] ins_write_address;
  wire [63:0] ins_write_data;

  irf_part_swap swap (
    .clk(core_clk),
    .rst_q(rst_q),
    .swp_req_q(swp_req_q),
    .swp_dir_q(swp_dir_q),
    .swp_go(swp_go),
    .swp_old_cwp(swp_old_cwp),
    .swp_new_cwp(swp_new_cwp),
    .locals(locals),
    .bank_a(bank_a),
    .bank_b(bank_b),
    .write_locals(write_locals),
    .write_bank_a(write_bank_a),
    .write_bank_b(write_bank_b),
    .bank_sel(bank_sel),
    .fill_locals(fill_locals),
    .fill_bank_a(fill_bank_a),
    .fill_bank_b(fill_bank_b),
    .sram_enable(sram_enable),
    .locals_read_address(locals_read_address),
    .locals_write_address(locals_write_address),
    .locals_write_data(locals_write_data),
    .ins_read_address(ins_read_address),
    .ins_write_address(ins_write_address),
    .ins_write_data(ins_write_data)
  );

  // backing store
  irf_sram_64x64 locals_store (
    .clk(core_clk),
    .read_enable(sram_enable),
    .read_address(locals_read_address),
    .read_data(locals_read_data),
    .write_enable(sram_enable),
    .write_address(locals_write_address),
    .write_data(locals_write_data)
  );

  irf_sram_64x64 ins_store (
    .clk(core_clk),
    .read_enable(sram_enable),
    .read_address(ins_read_address),
    .read_data(ins_read_data),
    .write_enable(sram_enable),
    .write_address(ins_write_address),
    .write_data(ins_write_data)
  );

endmodule
