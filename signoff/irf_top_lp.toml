include = ["signoff/irf_top.limits.toml", "signoff/irf_top.bumps.toml"]
name = "irf_top-lp"
design = "eco/top_lp.json"
patience = 4

[files]
synth = "build/irf_top/results/asap7/irf_top/busy/1_2_yosys.v"
odb = "build/irf_top/results/asap7/irf_top/lp/6_final.odb"
gds = "build/irf_top/results/asap7/irf_top/lp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irf_top.sdc"]

[[macro]]
name = "irf_part"
lef = "build/irf_part_lp/abstract/irf_part.lef"
gds = "build/irf_part_lp/results/asap7/irf_part/lp_eco/6_final.gds"
lib = { slow = "build/irf_part_lp/abstract/irf_part_slow.lib", fast = "build/irf_part_lp/abstract/irf_part_fast.lib", typical = "build/irf_part_lp/abstract/irf_part_typical.lib" }
report = "build/signoff/irf_part-lp/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each into its own two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
reason = "register-port request, registered on cfg_clk, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.acknowledge"]
reason = "register-port acknowledge flag, from core_clk into cfg_clk"

[[crossing]]
scheme = "other"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "pins held by the requester from a full cfg_clk cycle before the registered request until the acknowledge; the SDC bounds them with set_max_delay, so they count as asynchronous and no synchroniser out of that domain can qualify them; the cfgport bench run skews them inside the 4.5 ns budget"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_hold"]
reason = "held by the core from before the acknowledge flag rises until the next request, BUSY in bit 15 included; the cfg_clk read register is gated by the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[7]", "cfg_rdata[11]", "cfg_rdata[15]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "reserved bits of the register-port read data, which read 0; bit 3 carries BUSY from this revision on"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "only the 15 field bits of the 32-bit register-port data are implemented; the rest are reserved"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after global placement; the ECO's two new flops are stitched into the chains of their clocks"

# The top of revision 1.3 is revision 1.2's database (make check-lp-top compares the files),
# so its frozen start is that of revision 1.2's ECO: revision 1.1's top.
[frozen]
start = "build/irf_top/results/asap7/irf_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_port/_085__4", "u_cfg_port/read_hold[15]$_DFF_P_", "u_cfg_port/read_data[15]$_DFF_P_"]
reason = "Revision 1.3 changes only the partition, whose abstract is that of revision 1.2, so its top is revision 1.2's: the BUSY ECO on revision 1.1's top. The tie cell u_cfg_port/_085__4 drove cfg_rdata[3], which BUSY now drives, and is removed. The two new registers are new sinks of the read-hold and read-data clock gates' leaf nets."

[[goal]]
figure = "power_mw"
max = 110.3
