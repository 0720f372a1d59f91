source $::env(IRF_FLOW)/irf_top/geometry.tcl
source $::env(IRF_FLOW)/common/pins.tcl

set geometry [floorplan_geometry]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set bands [strap_bands $die_width]
set block [ord::get_db_block]

# Places names one after another along an edge from position start (um along the edge),
# each pin_pitch further and off the blocked bands, and returns the next position.
proc place_edge_run {names edge start pin_pitch blocked} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set track 0.048
  set offset 0.012
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set depth 0.192
  set position [expr {$offset + $track * ceil(($start - $offset) / $track - 1e-9)}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 963 "pins: no port $name"
    }
    while {![pin_slot_free $position $blocked]} {
      set position [expr {$position + $track}]
    }
    switch $edge {
      north { set location [list $position [expr {$die_height - $depth / 2}]] }
      south { set location [list $position [expr {$depth / 2}]] }
      east { set location [list [expr {$die_width - $depth / 2}] $position] }
      west { set location [list [expr {$depth / 2}] $position] }
    }
    set size [expr {$edge in {north south} ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pin_pitch}]
  }
  return $position
}

# north: bit i of the operands and write-backs side by side, bit 0 at the west, and the
# control pins between bit 31 and bit 32 in the order agreed with the execute unit
set slice_buses {opd_a opd_b opd_c wb0_data wb1_data}
set control {}
foreach pattern {opd_valid opd_thread* wb0_valid wb0_thread* wb0_idx* wb1_valid wb1_thread* wb1_idx*} {
  lappend control {*}[ports_matching [list $pattern]]
}
set groups {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend groups [ports_interleaved $slice_buses $bit]
}
lappend groups $control
for {set bit 32} {$bit < 64} {incr bit} {
  lappend groups [ports_interleaved $slice_buses $bit]
}
set margin [dict get $geometry end]
set group_pitch [expr {($die_width - 2 * $margin) / [llength $groups]}]
set index 0
foreach group $groups {
  place_edge_run $group north [expr {$margin + $index * $group_pitch}] 0.096 $bands
  incr index
}

# east: issue, centred on the spine
set spine_low [dict get $geometry spine_low]
set spine_high [dict get $geometry north_row]
set issue {}
foreach pattern {iss_valid iss_thread* iss_idx_a* iss_idx_b* iss_idx_c* iss_win*} {
  lappend issue {*}[ports_matching [list $pattern]]
}
set pitch 0.288
set start [expr {($spine_low + $spine_high - [llength $issue] * $pitch) / 2}]
place_edge_run $issue east $start $pitch {}

# west: trap requests above the register port, centred on the south-western slot that
# holds the window-state unit and the port
set trap {}
foreach pattern {trap_valid trap_thread* trap_kind* trap_other trap_window*} {
  lappend trap {*}[ports_matching [list $pattern]]
}
set port [concat {cfg_clk cfg_rst_n cfg_req cfg_write} [ports_matching {cfg_addr*}] [ports_matching {cfg_wdata*}] cfg_ack [ports_matching {cfg_rdata*}]]
set west [concat $port $trap]
set slot_low [dict get $geometry south_row]
set start [expr {($slot_low + $spine_low - [llength $west] * $pitch) / 2}]
place_edge_run $west west $start $pitch {}

# South: core_clk at the corner, the top's cfg_clk chain and first core_clk chain under
# the south-western slot, each column's partition chains under it, the resets and scan
# enable at the die centre and the top's second core_clk chain at the east end.
set chains [llength [ports_matching {scan_in*}]]
set top_chain [expr {$chains - 3}]
proc chain_ports {chain} {
  return [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_edge_run {core_clk} south 1.0 0.096 $bands
place_edge_run [concat [chain_ports [expr {$top_chain + 2}]] [chain_ports $top_chain]] south 3.0 0.192 $bands
set columns [dict create]
foreach inst [partition_instances] {
  regexp {\[(\d+)} [$inst getName] -> thread
  dict lappend columns [thread_column $geometry $thread] $thread
}
dict for {column threads} $columns {
  set names {}
  foreach thread $threads {
    for {set chain [expr {4 * $thread}]} {$chain < 4 * $thread + 4} {incr chain} {
      lappend names {*}[chain_ports $chain]
    }
  }
  set centre [expr {[column_x $geometry $column] + [dict get $geometry width] / 2}]
  place_edge_run $names south [expr {$centre - [llength $names] * 0.192 / 2}] 0.192 $bands
}
place_edge_run {core_rst_n scan_en} south [expr {[column_x $geometry 2] - [dict get $geometry gap] / 2}] 0.192 $bands
place_edge_run [chain_ports [expr {$top_chain + 1}]] south [expr {$die_width - 3.0}] 0.192 $bands

check_all_pins_placed
