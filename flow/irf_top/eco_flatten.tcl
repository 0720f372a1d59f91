# the patched netlist, flattened with the flow's hierarchy separator, for the cone search
yosys -import
foreach library $::env(IRF_ECO_LIBS) {
  read_liberty -lib $library
}
read_verilog $::env(IRF_ECO_SYNTH)
hierarchy -top irf_top
setattr -mod -unset keep_hierarchy *
flatten -separator / -noscopeinfo
write_json $::env(IRF_ECO_FLAT)
