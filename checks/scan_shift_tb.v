`include "scan.vh"

module scan_shift_tb;

  reg clock = 1'b0;
  reg [`SCAN_WIDTH-1:0] scan_in = 0;
  wire [`SCAN_WIDTH-1:0] scan_out;

  `SCAN_DUT dut (
    .core_clk(clock),
`ifdef SCAN_CFG_CLK
    .cfg_clk(clock),
`endif
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table: index, length, inversion, clock
  integer chains;
  integer chain_index [0:`SCAN_WIDTH-1];
  integer chain_length [0:`SCAN_WIDTH-1];
  integer chain_inverts [0:`SCAN_WIDTH-1];
  integer checked [0:`SCAN_WIDTH-1];
  integer errors [0:`SCAN_WIDTH-1];
  reg [8*32-1:0] chain_clock [0:`SCAN_WIDTH-1];

  function pattern_bit;
    input integer chain;
    input integer position;
    reg [31:0] mixed;
    begin
      mixed = position * 32'h9e3779b1 + chain * 32'h85ebca6b;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2c1b3c6d;
      pattern_bit = mixed[17];
    end
  endfunction

  integer file;
  integer status;
  integer index;
  integer longest;
  integer pattern_length;
  integer edges;
  integer position;
  integer failures;
  reg [8*256-1:0] table_path;
  reg expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("FAIL scan_shift: no +chains= table");
      $fatal(1);
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("FAIL scan_shift: cannot read %0s", table_path);
      $fatal(1);
    end
    chains = 0;
    longest = 0;
    status = 4;
    while (status == 4 && chains < `SCAN_WIDTH) begin
      status = $fscanf(file, "%d %d %d %s\n", chain_index[chains], chain_length[chains], chain_inverts[chains], chain_clock[chains]);
      if (status == 4) begin
        if (chain_length[chains] > longest) longest = chain_length[chains];
        checked[chains] = 0;
        errors[chains] = 0;
        chains = chains + 1;
      end
    end
    $fclose(file);
    if (chains == 0) begin
      $display("FAIL scan_shift: empty chain table");
      $fatal(1);
    end

    // fill every chain once with the pattern and flush it out
    pattern_length = longest + 16;
    for (edges = 0; edges < longest + pattern_length; edges = edges + 1) begin
      for (index = 0; index < chains; index = index + 1) begin
        position = edges - chain_length[index];
        if (position >= 0 && position < pattern_length) begin
          expected = pattern_bit(chain_index[index], position) ^ chain_inverts[index][0];
          checked[index] = checked[index] + 1;
          if (scan_out[chain_index[index]] !== expected) begin
            if (errors[index] < 4) begin
              $display("chain %0d: bit %0d out as %b, expected %b", chain_index[index], position, scan_out[chain_index[index]], expected);
            end
            errors[index] = errors[index] + 1;
          end
        end
        scan_in[chain_index[index]] = pattern_bit(chain_index[index], edges);
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end

    failures = 0;
    for (index = 0; index < chains; index = index + 1) begin
      $display("chain %0d: %0d flops on %0s, %0s, %0d bits checked, %0d wrong", chain_index[index], chain_length[index],
               chain_clock[index], chain_inverts[index] ? "inverting" : "not inverting", checked[index], errors[index]);
      if (errors[index] != 0 || checked[index] != pattern_length) failures = failures + 1;
    end
    if (failures == 0) begin
      $display("PASS scan_shift simulation: %0d chains deliver the pattern after their length", chains);
      $finish;
    end
    $display("FAIL scan_shift simulation: %0d of %0d chains wrong", failures, chains);
    $fatal(1);
  end

endmodule
