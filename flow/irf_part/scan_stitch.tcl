source $::env(IRF_FLOW)/common/scan.tcl

# four chains on core_clk, stitched by placement; the partition holds no synchronizer,
# but a first stage named *sync*stage0* or *sync*first* would be kept off the chain end
scan_stitch SDFH* core_clk scan_in scan_out 4 {*sync*stage0* *sync*first*}
scan_verify SDFH* scan_in scan_out 4
estimate_parasitics -placement
