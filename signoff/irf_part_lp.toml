include = "signoff/irf_part.limits.toml"
name = "irf_part-lp"
design = "eco/part_lp.json"

[files]
synth = "build/irf_part_lp/results/asap7/irf_part/lp/1_2_yosys.v"
odb = "build/irf_part_lp/results/asap7/irf_part/lp_eco/6_final.odb"
gds = "build/irf_part_lp/results/asap7/irf_part/lp_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irf_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irf_part.sdc"]

# the partition's port budgets: the top keeps 750 ps of the cycle for its wire to an
# input and 850 ps for the OR tree after an output
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "rd_data_*"
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after global placement"

[frozen]
start = "build/irf_part/results/asap7/irf_part/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Revision 1.3 keeps the released partition's abstract, so that revision 1.2's top stands: its ports, pin shapes, pin order and outline."

[[goal]]
figure = "power_mw"
max = 14.38
