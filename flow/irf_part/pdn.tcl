# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the supply pins are the M6 straps, where the top's
# M7 lands. The M5 geometry is shared with the pin placement, which keeps clear of it.
lassign $::env(IRF_M5_STRAP) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(IRF_M6_STRAP) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' rails are on M4 under the M5 straps that cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
