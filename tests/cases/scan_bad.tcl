# a database with one chained flop with its scan enable tied low, for checks/scan_shift
read_db $::env(SCAN_GOOD_DB)
set block [ord::get_db_block]

# a flop in the middle of a chain: its scan input comes from another flop
set victim ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN"} {
      set victim $inst
    }
  }
  if {$victim ne ""} break
}
if {$victim eq ""} {
  utl::error FLW 991 "scan_bad: no stitched flop found"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L] connect $low
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $low
utl::info FLW 992 "scan_bad: [$victim getName] takes D in shift"
write_db $::env(SCAN_BAD_DB)
