# a placed partition with its west macro turned and moved off the north edge, for checks/floorplan.tcl
read_db $::env(FLOORPLAN_GOOD_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        set box [$inst getBBox]
        $inst setLocation [$box xMin] [expr {[$box yMin] - 2000}]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(FLOORPLAN_BAD_DB)
