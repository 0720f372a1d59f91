module irf_crossbar #(
  parameter THREADS = 7
) (
  input  wire                    core_clk,

  input  wire [64*THREADS-1:0]   part_data_a,
  input  wire [64*THREADS-1:0]   part_data_b,
  input  wire [64*THREADS-1:0]   part_data_c,

  output reg  [63:0]             crossbar_a,
  output reg  [63:0]             crossbar_b,
  output reg  [63:0]             crossbar_c
);

  // partitions that did not read drive zero
  reg [63:0] merged_a;
  reg [63:0] merged_b;
  reg [63:0] merged_c;

  integer part;

  always @(*) begin
    merged_a = 64'd0;
    merged_b = 64'd0;
    merged_c = 64'd0;
    for (part = 0; part < THREADS; part = part + 1) begin
      merged_a = merged_a | part_data_a[64*part +: 64];
      merged_b = merged_b | part_data_b[64*part +: 64];
      merged_c = merged_c | part_data_c[64*part +: 64];
    end
  end

  // crossbar register
  always @(posedge core_clk) begin
    crossbar_a <= merged_a;
    crossbar_b <= merged_b;
    crossbar_c <= merged_c;
  end

endmodule
