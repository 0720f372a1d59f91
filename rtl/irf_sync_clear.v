module irf_sync_clear (
  input  wire clk,
  input  wire clear,
  input  wire d,
  output reg  q
);

  reg stage;

  always @(posedge clk) begin
    if (clear) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
