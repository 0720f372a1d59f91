source $::env(IRF_FLOW)/common/pins.tcl

# every port is on the south edge on M5. Read and write-back data are bit-sliced (bit i of
# rd_data_a/b/c, wb0_data and wb1_data side by side, bit 0 at the west end), since bit i of
# every window register meets only those five pins. The control groups sit between bits 31
# and 32, with core_clk in the middle of the edge.
set layer M5
set step [expr {4 * 0.048}]
set gap [expr {4 * $step}]
set die_box [[ord::get_db_block] getDieArea]
set die [list 0 0 [ord::dbu_to_microns [$die_box xMax]] [ord::dbu_to_microns [$die_box yMax]]]
set middle [expr {0.012 + 0.048 * round(([lindex $die 2] / 2 - 0.012) / 0.048)}]

# M5 straps of the grid, kept clear by a track on each side
lassign $::env(IRF_M5_STRAP) strap_width strap_spacing strap_pitch strap_offset
set blocked {}
for {set x $strap_offset} {$x < [lindex $die 2]} {set x [expr {$x + $strap_pitch}]} {
  lappend blocked [list [expr {$x - 0.072}] [expr {$x + 2 * $strap_width + $strap_spacing + 0.072}]]
}

# clock
place_south_run core_clk $middle $step $layer $blocked

# west of the clock, towards the west end
set data_buses {rd_data_a rd_data_b rd_data_c wb0_data wb1_data}
set x [expr {$middle - $step}]
set x [place_south_run rst_n $x -$step $layer $blocked]
set x [place_south_run [ports_matching {swp_*}] [expr {$x - $gap}] -$step $layer $blocked]
set x [place_south_run [concat rd_valid [ports_matching {rd_idx_*}]] [expr {$x - $gap}] -$step $layer $blocked]
set west_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_bits $bit
}
set x [place_south_run [lreverse [ports_interleaved $data_buses $west_bits]] [expr {$x - $gap}] -$step $layer $blocked]
if {$x < 0} {
  utl::error FLW 903 "pins run past the west edge"
}

# east of the clock
set x [expr {$middle + $step}]
set x [place_south_run [concat scan_en [ports_matching {scan_in*}] [ports_matching {scan_out*}]] $x $step $layer $blocked]
set x [place_south_run [concat wb0_valid [ports_matching {wb0_idx*}] wb1_valid [ports_matching {wb1_idx*}]] [expr {$x + $gap}] $step $layer $blocked]
set east_bits {}
for {set bit 32} {$bit < 64} {incr bit} {
  lappend east_bits $bit
}
set x [place_south_run [ports_interleaved $data_buses $east_bits] [expr {$x + $gap}] $step $layer $blocked]

if {$x > [lindex $die 2]} {
  utl::error FLW 903 "pins run past the east edge"
}
check_all_pins_placed
