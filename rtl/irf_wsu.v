module irf_wsu #(
  parameter THREADS = 7
) (
  input  wire               core_clk,
  input  wire               core_reset,
  input  wire               cfg_reset,
  input  wire               scan_en,

  input  wire [THREADS-1:0] command,
  input  wire [2:0]         command_thread,
  input  wire [1:0]         command_kind,

  output reg                trap_valid,
  output reg  [2:0]         trap_thread,
  output reg  [1:0]         trap_kind,
  output reg                trap_other,
  output reg  [2:0]         trap_window,
  output reg  [THREADS-1:0] swp_go,
  output reg  [2:0]         swp_old_cwp,
  output reg  [2:0]         swp_new_cwp,

  input  wire               port_access,
  input  wire               port_write,
  input  wire [2:0]         port_thread,
  input  wire [2:0]         port_register,
  input  wire [14:0]        port_wdata,
  output reg  [14:0]        port_rdata
);

  // field layout: cleanwin, otherwin, canrestore, cansave, cwp
  localparam [14:0] RESET_DEFAULT = {3'd7, 3'd0, 3'd0, 3'd6, 3'd0};
  localparam [2:0] TRAP_ENABLE_DEFAULT = 3'b111;
  localparam [2:0] REGISTER_RESET = 3'd0;
  localparam [2:0] REGISTER_TRAP_ENABLE = 3'd1;
  localparam [2:0] REGISTER_STATE = 3'd2;

  wire [3*THREADS-1:0] trap_enable_all;
  wire [15*THREADS-1:0] state_all;
  wire [15*THREADS-1:0] read_all;

  // state of the commanding thread
  reg [14:0] state;
  reg [2:0] trap_enable;

  integer command_index;

  always @(*) begin
    state = 15'd0;
    trap_enable = 3'd0;
    for (command_index = 0; command_index < THREADS; command_index = command_index + 1) begin
      if (command_thread == command_index[2:0]) begin
        state = state_all[15*command_index +: 15];
        trap_enable = trap_enable_all[3*command_index +: 3];
      end
    end
  end

  wire [2:0] cwp = state[2:0];
  wire [2:0] cansave = state[5:3];
  wire [2:0] canrestore = state[8:6];
  wire [2:0] otherwin = state[11:9];
  wire [2:0] cleanwin = state[14:12];

  wire spill_enable = trap_enable[0];
  wire fill_enable = trap_enable[1];
  wire clean_enable = trap_enable[2];

  // decision
  wire commanded = |command;
  wire save = commanded & (command_kind == 2'd1);
  wire restore = commanded & (command_kind == 2'd2);
  wire flush = commanded & (command_kind == 2'd3);

  wire save_full = cansave == 3'd0;
  wire save_unclean = canrestore >= cleanwin;
  wire restore_empty = canrestore == 3'd0;
  wire flush_pending = cansave != 3'd6;

  wire spill_trap = spill_enable & ((save & save_full) | (flush & flush_pending));
  wire clean_trap = clean_enable & save & ~save_full & save_unclean;
  wire fill_trap = fill_enable & restore & restore_empty;
  wire trap = spill_trap | clean_trap | fill_trap;

  wire save_move = save & ~spill_trap & ~clean_trap;
  wire restore_move = restore & ~fill_trap;
  wire move = save_move | restore_move;
  wire counters_move = (save_move & ~save_full) | (restore_move & ~restore_empty);

  // next window and counters
  wire [2:0] cwp_up = cwp + 3'd1;
  wire [2:0] cwp_down = cwp - 3'd1;
  wire [2:0] spill_window = cwp + cansave + 3'd2;
  wire [2:0] new_cwp = command_kind[1] ? cwp_down : cwp_up;
  wire [2:0] new_cansave = command_kind[1] ? cansave + 3'd1 : cansave - 3'd1;
  wire [2:0] new_canrestore = command_kind[1] ? canrestore - 3'd1 : canrestore + 3'd1;

  wire [2:0] window = ({3{spill_trap}} & spill_window) | ({3{clean_trap}} & cwp_up) | ({3{fill_trap}} & cwp_down);

  // trap request and swap control
  always @(posedge core_clk) begin
    trap_valid <= trap;
    trap_thread <= {3{trap}} & command_thread;
    trap_kind <= {fill_trap | clean_trap, spill_trap | clean_trap};
    trap_other <= trap & (otherwin != 3'd0);
    trap_window <= window;
    swp_go <= command & {THREADS{move}};
    swp_old_cwp <= cwp;
    swp_new_cwp <= new_cwp;
  end

  // registers per thread
  genvar thread;

  generate
    for (thread = 0; thread < THREADS; thread = thread + 1) begin : gen_thread
      localparam [2:0] NUMBER = thread;

      wire port_selected = port_access & (port_thread == NUMBER);
      wire reset_write = port_selected & port_write & (port_register == REGISTER_RESET);
      wire trap_enable_write = port_selected & port_write & (port_register == REGISTER_TRAP_ENABLE);
      wire state_write = port_selected & port_write & (port_register == REGISTER_STATE);
      wire window_update = command[thread] & move;
      wire counters_update = command[thread] & counters_move;

      // reset values
      reg [14:0] reset_value;
      wire reset_clock;

      irf_clock_gate u_reset_gate (
        .clk(core_clk),
        .enable(cfg_reset | reset_write),
        .test_enable(scan_en),
        .gated_clk(reset_clock)
      );

      always @(posedge reset_clock) begin
        reset_value <= cfg_reset ? RESET_DEFAULT : port_wdata;
      end

      // trap enables
      reg [2:0] trap_enable_value;
      wire trap_enable_clock;

      irf_clock_gate u_trap_enable_gate (
        .clk(core_clk),
        .enable(cfg_reset | trap_enable_write),
        .test_enable(scan_en),
        .gated_clk(trap_enable_clock)
      );

      always @(posedge trap_enable_clock) begin
        trap_enable_value <= cfg_reset ? TRAP_ENABLE_DEFAULT : port_wdata[2:0];
      end

      // live state
      reg [2:0] live_cwp;
      reg [2:0] live_cansave;
      reg [2:0] live_canrestore;
      reg [2:0] live_otherwin;
      reg [2:0] live_cleanwin;
      wire state_clock;

      irf_clock_gate u_state_gate (
        .clk(core_clk),
        .enable(core_reset | state_write | window_update),
        .test_enable(scan_en),
        .gated_clk(state_clock)
      );

      // a port write and a command in one cycle: the port sets the counters,
      // the command sets the window
      always @(posedge state_clock) begin
        if (core_reset) begin
          live_cwp <= reset_value[2:0];
          live_cansave <= reset_value[5:3];
          live_canrestore <= reset_value[8:6];
          live_otherwin <= reset_value[11:9];
          live_cleanwin <= reset_value[14:12];
        end else begin
          if (window_update) begin
            live_cwp <= new_cwp;
          end
          if (state_write) begin
            live_cansave <= port_wdata[5:3];
            live_canrestore <= port_wdata[8:6];
            live_otherwin <= port_wdata[11:9];
            live_cleanwin <= port_wdata[14:12];
          end else if (counters_update) begin
            live_cansave <= new_cansave;
            live_canrestore <= new_canrestore;
          end
        end
      end

      wire [14:0] live_state = {live_cleanwin, live_otherwin, live_canrestore, live_cansave, live_cwp};

      assign trap_enable_all[3*thread +: 3] = trap_enable_value;
      assign state_all[15*thread +: 15] = live_state;

      // read data
      assign read_all[15*thread +: 15] = ({15{port_register == REGISTER_RESET}} & reset_value)
                                       | ({15{port_register == REGISTER_TRAP_ENABLE}} & {12'd0, trap_enable_value})
                                       | ({15{port_register == REGISTER_STATE}} & live_state);
    end
  endgenerate

  // read select
  integer read_index;

  always @(*) begin
    port_rdata = 15'd0;
    for (read_index = 0; read_index < THREADS; read_index = read_index + 1) begin
      if (port_thread == read_index[2:0]) begin
        port_rdata = read_all[15*read_index +: 15];
      end
    end
  end

endmodule
