module irf_part_swap (
  input  wire         clk,
  input  wire         rst_q,
  input  wire         swp_req_q,
  input  wire         swp_dir_q,
  input  wire         swp_go,
  input  wire [2:0]   swp_old_cwp,
  input  wire [2:0]   swp_new_cwp,
  input  wire [511:0] locals,
  input  wire [511:0] bank_a,
  input  wire [511:0] bank_b,
  input  wire [7:0]   write_locals,
  input  wire [7:0]   write_bank_a,
  input  wire [7:0]   write_bank_b,
  output reg          bank_sel,
  output wire [7:0]   fill_locals,
  output wire [7:0]   fill_bank_a,
  output wire [7:0]   fill_bank_b,
  output wire         sram_enable,
  output wire [5:0]   locals_read_address,
  output wire [5:0]   locals_write_address,
  output wire [63:0]  locals_write_data,
  output wire [5:0]   ins_read_address,
  output wire [5:0]   ins_write_address,
  output wire [63:0]  ins_write_data
);

  // outgoing bank: the ins on a save, the outs on a restore (1 = bank b)
  wire outgoing_bank = bank_sel ~^ swp_dir_q;
  wire [511:0] outgoing = outgoing_bank ? bank_b : bank_a;

  // snapshot shift registers
  // the top slot reloads every cycle because its copy is moved down at the first shift and never used again
  reg [511:0] snapshot_locals;
  reg [511:0] snapshot_bank;

  always @(posedge clk) begin
    snapshot_locals[511:448] <= locals[511:448];
    snapshot_bank[511:448] <= outgoing[511:448];
    if (swp_req_q) begin
      snapshot_locals[447:0] <= locals[447:0];
      snapshot_bank[447:0] <= outgoing[447:0];
    end else begin
      snapshot_locals[447:0] <= snapshot_locals[511:64];
      snapshot_bank[447:0] <= snapshot_bank[511:64];
    end
  end

  // bank select
  always @(posedge clk) begin
    if (rst_q) begin
      bank_sel <= 1'b0;
    end else begin
      bank_sel <= bank_sel ^ swp_go;
    end
  end

  // sequencer
  reg active;
  reg [2:0] step;

  always @(posedge clk) begin
    if (rst_q) begin
      active <= 1'b0;
    end else begin
      active <= swp_go | (active & ~(&step));
    end
  end

  always @(posedge clk) begin
    if (active) begin
      step <= step + 3'd1;
    end else begin
      step <= 3'd0;
    end
  end

  // window numbers of the backing store rows
  reg [2:0] locals_write_window;
  reg [2:0] locals_read_window;
  reg [2:0] ins_write_window;
  reg [2:0] ins_read_window;
  reg swap_bank;

  always @(posedge clk) begin
    if (swp_go) begin
      locals_write_window <= swp_old_cwp;
      locals_read_window <= swp_new_cwp;
      ins_write_window <= swp_old_cwp + {2'd0, swp_dir_q};
      ins_read_window <= swp_new_cwp + {2'd0, ~swp_dir_q};
      swap_bank <= outgoing_bank;
    end
  end

  // sram pins
  assign sram_enable = active;
  assign locals_read_address = {locals_read_window, step};
  assign locals_write_address = {locals_write_window, step};
  assign locals_write_data = snapshot_locals[63:0];
  assign ins_read_address = {ins_read_window, step};
  assign ins_write_address = {ins_write_window, step};
  assign ins_write_data = snapshot_bank[63:0];

  // fill, one cycle after each read
  reg [7:0] fill_step;

  always @(posedge clk) begin
    if (rst_q) begin
      fill_step <= 8'd0;
    end else begin
      fill_step <= {8{active}} & (8'd1 << step);
    end
  end

  // fill mask, set by every write-back into a swapped register
  reg [15:0] mask;
  wire [7:0] write_bank = swap_bank ? write_bank_b : write_bank_a;

  always @(posedge clk) begin
    if (rst_q | swp_go) begin
      mask <= 16'd0;
    end else begin
      mask <= mask | {write_bank, write_locals};
    end
  end

  assign fill_locals = fill_step & ~mask[7:0];
  assign fill_bank_a = fill_step & ~mask[15:8] & {8{~swap_bank}};
  assign fill_bank_b = fill_step & ~mask[15:8] & {8{swap_bank}};

endmodule
