source $::env(IRF_FLOW)/irf_top/geometry.tcl

# The die follows from the partition abstract: four columns with their channels and end
# margins across, and the 2:1 outline up, with the spine no lower than its buses need.
set geometry [floorplan_geometry]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
# One row of margin at the south and north edges: a rail on the die edge loses its vias
# to the straps, and sign-off found the south row's VSS pins cut off (r10).
set ::env(CORE_AREA) "0 0.27 $die_width [expr {$die_height - 0.27}]"
utl::info FLW 962 [format "outline: die %.3f x %.3f um (%.3f:1), %d partitions of %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [dict get $geometry partitions] [dict get $geometry width] [dict get $geometry height]]
utl::info FLW 958 [format "outline: north strip %.2f um for %.0f um2 of cells, spine %.2f um (%d buses need %.2f um)" \
  [dict get $geometry north] [dict get $geometry north_area] [dict get $geometry spine] [dict get $geometry buses] [dict get $geometry spine_need]]
