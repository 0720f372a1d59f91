source $::env(IRF_FLOW)/common/checks.tcl

# the two backing-store macros stand in the north corners, flush with the north edge of the
# core, with their pin edges facing the window array: the west one mirrored, the east one as
# drawn. place_macro puts their M4 pins on track, which can leave them up to a track low.
set block [ord::get_db_block]
set core [$block getCoreArea]
set track [ord::microns_to_dbu 0.048]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] != 2} {
  utl::error FLW 925 "expected two fakeregfile_64x64 instances, found [llength $memories]"
}
lassign $memories west east

set height [[[lindex $memories 0] getMaster] getHeight]
set width [[[lindex $memories 0] getMaster] getWidth]
set top [expr {[$core yMax] - $height}]
set top [expr {$top - $top % $track}]

place_macro -macro_name [$west getName] -location [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $top]] -orientation MY
place_macro -macro_name [$east getName] -location [list [ord::dbu_to_microns [expr {[$core xMax] - $width}]] [ord::dbu_to_microns $top]] -orientation R0

# flush with the corners and pins facing the middle
foreach inst $memories {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] >= $track || ([$box xMin] != [$core xMin] && [$box xMax] != [$core xMax])} {
    utl::error FLW 926 "macro [$inst getName] is not flush with a north corner"
  }
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    set sum [expr {$sum + $x}]
    incr count
  }
  set pins [expr {$sum / $count}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  if {($pins - $centre) * ($middle - $centre) <= 0} {
    utl::error FLW 927 "macro [$inst getName] turns its pins away from the window array"
  }
  utl::info FLW 928 "macro [$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
}
check_macros_legal
