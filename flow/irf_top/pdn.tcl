# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rails on M1 and M2 climb straight to the M7 straps, which leaves M3 to M6 to the
# horizontal buses of the spine and the north strip. M7 crosses the partitions and lands
# on their M6 straps; the M8 and M9 mesh takes the bumps. The M7 geometry is shared with
# the pin placement, which keeps clear of it.
lassign $::env(IRF_M7_STRAP) m7_width m7_spacing m7_pitch m7_offset
lassign $::env(IRF_MESH_STRAP) mesh_width mesh_spacing mesh_pitch mesh_offset
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}

# pdngen's default via arrays break the deck's cut spacing from V6 up, V6 in the stack
# from M2 included (V6.S.1-2-3 on run r11)
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 straps under the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells irf_part -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
