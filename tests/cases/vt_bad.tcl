# a database with a few SLVT instances, for checks/vt_report.tcl
read_db $::env(VT_GOOD_DB)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]

# the first three logic cells take their SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem] || [[$inst getMaster] getType] ne "CORE"} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
  if {$swapped == 3} break
}
if {$swapped != 3} {
  utl::error FLW 990 "vt_bad: only $swapped instances swapped"
}
write_db $::env(VT_BAD_DB)
