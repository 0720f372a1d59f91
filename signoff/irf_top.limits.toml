kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "wb*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "opd_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "trap_*"
modes = ["func"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_operands_per_cycle"
min = 3.0

[[goal]]
figure = "bench_operand_latency_cycles"
max = 5

[[goal]]
figure = "bench_swap_reissue_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 80620
