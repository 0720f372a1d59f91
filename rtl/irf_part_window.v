module irf_part_window (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         bank_sel,
  input  wire         read_valid,
  input  wire [4:0]   read_index_a,
  input  wire [4:0]   read_index_b,
  input  wire [4:0]   read_index_c,
  output reg  [63:0]  read_data_a,
  output reg  [63:0]  read_data_b,
  output reg  [63:0]  read_data_c,
  input  wire         wb0_valid,
  input  wire [4:0]   wb0_index,
  input  wire [63:0]  wb0_data,
  input  wire         wb1_valid,
  input  wire [4:0]   wb1_index,
  input  wire [63:0]  wb1_data,
  input  wire [7:0]   fill_locals,
  input  wire [7:0]   fill_bank_a,
  input  wire [7:0]   fill_bank_b,
  input  wire [63:0]  fill_data_locals,
  input  wire [63:0]  fill_data_ins,
  output wire [7:0]   write_locals,
  output wire [7:0]   write_bank_a,
  output wire [7:0]   write_bank_b,
  output wire [511:0] locals,
  output wire [511:0] bank_a,
  output wire [511:0] bank_b
);

  // physical numbering: 1..7 globals, 8..15 bank a, 16..23 locals, 24..31 bank b
  // outs and ins swap banks when bank_sel is set, which flips bit 4 of indexes 8..15 and 24..31
  wire [4:0] wb0_register = {wb0_index[4] ^ (bank_sel & wb0_index[3]), wb0_index[3:0]};
  wire [4:0] wb1_register = {wb1_index[4] ^ (bank_sel & wb1_index[3]), wb1_index[3:0]};
  wire [4:0] read_register_a = {read_index_a[4] ^ (bank_sel & read_index_a[3]), read_index_a[3:0]};
  wire [4:0] read_register_b = {read_index_b[4] ^ (bank_sel & read_index_b[3]), read_index_b[3:0]};
  wire [4:0] read_register_c = {read_index_c[4] ^ (bank_sel & read_index_c[3]), read_index_c[3:0]};

  // register array
  wire [2047:0] contents;

  assign contents[63:0] = 64'd0;

  genvar r;
  generate
    for (r = 1; r < 32; r = r + 1) begin : register
      wire wb0_hit = wb0_valid & (wb0_register == r);
      wire wb1_hit = wb1_valid & (wb1_register == r);
      wire write_hit = wb0_hit | wb1_hit;
      wire enable;
      wire [63:0] next;
      wire gated_clk;
      reg [63:0] value;

      if (r < 8) begin : global_slot
        assign enable = write_hit;
        assign next = wb0_hit ? wb0_data : wb1_data;
      end else if (r < 16) begin : bank_a_slot
        assign enable = write_hit | fill_bank_a[r - 8];
        assign next = wb0_hit ? wb0_data : (wb1_hit ? wb1_data : fill_data_ins);
        assign write_bank_a[r - 8] = write_hit;
        assign bank_a[64 * (r - 8) +: 64] = value;
      end else if (r < 24) begin : local_slot
        assign enable = write_hit | fill_locals[r - 16];
        assign next = wb0_hit ? wb0_data : (wb1_hit ? wb1_data : fill_data_locals);
        assign write_locals[r - 16] = write_hit;
        assign locals[64 * (r - 16) +: 64] = value;
      end else begin : bank_b_slot
        assign enable = write_hit | fill_bank_b[r - 24];
        assign next = wb0_hit ? wb0_data : (wb1_hit ? wb1_data : fill_data_ins);
        assign write_bank_b[r - 24] = write_hit;
        assign bank_b[64 * (r - 24) +: 64] = value;
      end

      irf_clock_gate gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= next;
      end

      assign contents[64 * r +: 64] = value;
    end
  endgenerate

  // output registers
  always @(posedge clk) begin
    read_data_a <= read_valid ? contents[64 * read_register_a +: 64] : 64'd0;
    read_data_b <= read_valid ? contents[64 * read_register_b +: 64] : 64'd0;
    read_data_c <= read_valid ? contents[64 * read_register_c +: 64] : 64'd0;
  end

endmodule
