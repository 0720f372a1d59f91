module irf_sync (
  input  wire clk,
  input  wire d,
  output reg  q
);

  reg stage;

  always @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
