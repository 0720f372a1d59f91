module irf_issue #(
  parameter THREADS = 7
) (
  input  wire               core_clk,
  input  wire               core_reset,

  input  wire               iss_valid,
  input  wire [2:0]         iss_thread,
  input  wire [4:0]         iss_idx_a,
  input  wire [4:0]         iss_idx_b,
  input  wire [4:0]         iss_idx_c,
  input  wire [1:0]         iss_win,

  output wire [THREADS-1:0] rd_valid,
  output wire [4:0]         rd_idx_a,
  output wire [4:0]         rd_idx_b,
  output wire [4:0]         rd_idx_c,
  output wire [THREADS-1:0] swp_req,
  output wire               swp_dir,
  output wire [2:0]         command_thread,
  output wire [1:0]         command_kind,

  output reg                stage4_valid,
  output reg  [2:0]         stage4_thread,
  output reg  [4:0]         stage4_idx_a,
  output reg  [4:0]         stage4_idx_b,
  output reg  [4:0]         stage4_idx_c
);

  localparam [3:0] STALL_CYCLES = 4'd12;

  // issue register
  reg issue_valid;
  reg [2:0] issue_thread;
  reg [4:0] issue_idx_a;
  reg [4:0] issue_idx_b;
  reg [4:0] issue_idx_c;
  reg [1:0] issue_win;

  // the valid is cleared by the reset of the capture cycle too, so that an
  // issue is only taken once the partitions have left their own reset
  always @(posedge core_clk) begin
    issue_valid <= iss_valid & ~core_reset;
  end

  always @(posedge core_clk) begin
    issue_thread <= iss_thread;
    issue_idx_a <= iss_idx_a;
    issue_idx_b <= iss_idx_b;
    issue_idx_c <= iss_idx_c;
    issue_win <= iss_win;
  end

  // acceptance and stall per thread
  wire window_command = |issue_win;

  genvar thread;

  generate
    for (thread = 0; thread < THREADS; thread = thread + 1) begin : gen_thread
      localparam [2:0] NUMBER = thread;

      reg [3:0] stall_count;

      wire stalled = |stall_count;

      assign rd_valid[thread] = issue_valid & ~core_reset & ~stalled & (issue_thread == NUMBER);

      assign swp_req[thread] = rd_valid[thread] & window_command;

      always @(posedge core_clk) begin
        if (core_reset) begin
          stall_count <= 4'd0;
        end else if (swp_req[thread]) begin
          stall_count <= STALL_CYCLES;
        end else if (stalled) begin
          stall_count <= stall_count - 4'd1;
        end
      end
    end
  endgenerate

  // broadcast
  assign rd_idx_a = issue_idx_a;
  assign rd_idx_b = issue_idx_b;
  assign rd_idx_c = issue_idx_c;

  // a flush never moves the window, so its direction is free
  assign swp_dir = issue_win[1];

  assign command_thread = issue_thread;
  assign command_kind = issue_win;

  // operand pipeline
  wire accepted = |rd_valid;

  reg stage2_valid;
  reg [2:0] stage2_thread;
  reg [4:0] stage2_idx_a;
  reg [4:0] stage2_idx_b;
  reg [4:0] stage2_idx_c;
  reg stage3_valid;
  reg [2:0] stage3_thread;
  reg [4:0] stage3_idx_a;
  reg [4:0] stage3_idx_b;
  reg [4:0] stage3_idx_c;

  // issues in flight are dropped at the operand register only, because a
  // core reset of legal length outlasts stages 2 to 4
  always @(posedge core_clk) begin
    stage2_valid <= accepted;
    stage3_valid <= stage2_valid;
    stage4_valid <= stage3_valid;
  end

  always @(posedge core_clk) begin
    stage2_thread <= issue_thread;
    stage2_idx_a <= issue_idx_a;
    stage2_idx_b <= issue_idx_b;
    stage2_idx_c <= issue_idx_c;
    stage3_thread <= stage2_thread;
    stage3_idx_a <= stage2_idx_a;
    stage3_idx_b <= stage2_idx_b;
    stage3_idx_c <= stage2_idx_c;
    stage4_thread <= stage3_thread;
    stage4_idx_a <= stage3_idx_a;
    stage4_idx_b <= stage3_idx_b;
    stage4_idx_c <= stage3_idx_c;
  end

endmodule
