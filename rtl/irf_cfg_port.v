module irf_cfg_port (
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        cfg_reset_core,
  input  wire        cfg_clk,
  input  wire        cfg_reset_cfg,
  input  wire        scan_en,

  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [5:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,

  output wire        port_access,
  output wire        port_write,
  output wire [2:0]  port_thread,
  output wire [2:0]  port_register,
  output wire [14:0] port_wdata,
  input  wire [14:0] port_rdata
);

  // request flop on cfg_clk
  // the request is delayed by one cfg_clk cycle so that address, write flag
  // and data have settled before the core side takes them from the pins
  reg request;

  always @(posedge cfg_clk) begin
    request <= cfg_req & ~cfg_reset_cfg;
  end

  // request synchronizer
  wire request_sync;

  irf_sync_clear u_request_sync (
    .clk(core_clk),
    .clear(cfg_reset_core),
    .d(request),
    .q(request_sync)
  );

  // access and acknowledge flag
  reg acknowledge;

  assign port_access = request_sync & ~acknowledge & ~core_reset & ~cfg_reset_core;

  always @(posedge core_clk) begin
    if (cfg_reset_core) begin
      acknowledge <= 1'b0;
    end else if (port_access) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // address and data, held stable by the requester
  assign port_write = cfg_write;
  assign port_thread = cfg_addr[5:3];
  assign port_register = cfg_addr[2:0];
  assign port_wdata = {cfg_wdata[18:16], cfg_wdata[14:12], cfg_wdata[10:8], cfg_wdata[6:4], cfg_wdata[2:0]};

  // read-data hold register
  reg [14:0] read_hold;
  wire hold_clock;

  irf_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(port_access & ~cfg_write),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
  );

  always @(posedge hold_clock) begin
    read_hold <= port_rdata;
  end

  // acknowledge synchronizer
  irf_sync_clear u_acknowledge_sync (
    .clk(cfg_clk),
    .clear(cfg_reset_cfg),
    .d(acknowledge),
    .q(cfg_ack)
  );

  // read data on cfg_clk
  // the register follows the hold register while cfg_ack is low and freezes
  // at the edge on which cfg_ack rises, by which time the hold register has
  // been stable for at least one cfg_clk cycle
  reg [14:0] read_data;
  wire read_clock;

  irf_clock_gate u_read_gate (
    .clk(cfg_clk),
    .enable(~cfg_ack),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge read_clock) begin
    read_data <= read_hold;
  end

  assign cfg_rdata = {13'd0, read_data[14:12], 1'b0, read_data[11:9], 1'b0, read_data[8:6], 1'b0, read_data[5:3], 1'b0, read_data[2:0]};

endmodule
