module irf_writeback #(
  parameter THREADS = 7
) (
  input  wire               core_clk,
  input  wire               scan_en,

  input  wire               wb0_valid,
  input  wire [2:0]         wb0_thread,
  input  wire [4:0]         wb0_idx,
  input  wire [63:0]        wb0_data,
  input  wire               wb1_valid,
  input  wire [2:0]         wb1_thread,
  input  wire [4:0]         wb1_idx,
  input  wire [63:0]        wb1_data,

  output wire [THREADS-1:0] part_wb0_valid,
  output wire [4:0]         part_wb0_idx,
  output wire [63:0]        part_wb0_data,
  output wire [THREADS-1:0] part_wb1_valid,
  output wire [4:0]         part_wb1_idx,
  output wire [63:0]        part_wb1_data,

  output wire [7:0]         candidate_valid,
  output wire [23:0]        candidate_thread,
  output wire [39:0]        candidate_idx,
  output wire [511:0]       candidate_data
);

  // a write-back to index 0 must never reach the bypass
  wire [1:0] incoming_valid;
  wire [143:0] incoming_fields;

  assign incoming_valid[0] = wb0_valid & (|wb0_idx);
  assign incoming_valid[1] = wb1_valid & (|wb1_idx);
  assign incoming_fields[71:0] = {wb0_thread, wb0_idx, wb0_data};
  assign incoming_fields[143:72] = {wb1_thread, wb1_idx, wb1_data};

  // capture register and history, entry 2*age+port, newest first
  // no reset is needed here, because every candidate of an issue that
  // completes was captured after the reset had ended
  wire [7:0] entry_valid;
  wire [431:0] entry_fields;

  genvar entry;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : gen_entry
      wire load;
      wire [71:0] source;

      if (entry < 2) begin : gen_capture
        assign load = incoming_valid[entry];
        assign source = incoming_fields[72*entry +: 72];
      end else begin : gen_history
        assign load = entry_valid[entry-2];
        assign source = entry_fields[72*(entry-2) +: 72];
      end

      reg valid;

      always @(posedge core_clk) begin
        valid <= load;
      end

      reg [71:0] fields;
      wire fields_clock;

      irf_clock_gate u_fields_gate (
        .clk(core_clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(fields_clock)
      );

      always @(posedge fields_clock) begin
        fields <= source;
      end

      assign entry_valid[entry] = valid;

      if (entry < 6) begin : gen_shift
        assign entry_fields[72*entry +: 72] = fields;
      end

      assign candidate_thread[3*entry +: 3] = fields[71:69];
      assign candidate_idx[5*entry +: 5] = fields[68:64];
      assign candidate_data[64*entry +: 64] = fields[63:0];
    end
  endgenerate

  assign candidate_valid = entry_valid;

  // partition write ports
  genvar thread;

  generate
    for (thread = 0; thread < THREADS; thread = thread + 1) begin : gen_thread
      localparam [2:0] NUMBER = thread;

      assign part_wb0_valid[thread] = entry_valid[0] & (candidate_thread[2:0] == NUMBER);
      assign part_wb1_valid[thread] = entry_valid[1] & (candidate_thread[5:3] == NUMBER);
    end
  endgenerate

  assign part_wb0_idx = candidate_idx[4:0];
  assign part_wb0_data = candidate_data[63:0];
  assign part_wb1_idx = candidate_idx[9:5];
  assign part_wb1_data = candidate_data[127:64];

endmodule
