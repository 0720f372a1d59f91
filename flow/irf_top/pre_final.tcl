# The platform gives M8 and M9 no resistance, which stops any drop analysis on the top's
# mesh (PSM-0021). The extraction rules give them per length at the minimum width of
# 0.040 um (0.00844656 and 0.00889465 ohm a nm), so a square is 0.338 and 0.356 ohm.
set tech [ord::get_db_tech]
foreach {name resistance} {M8 0.338 M9 0.356} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} {
    $layer setResistance $resistance
    utl::info FLW 990 "$name sheet resistance set to $resistance ohm a square"
  }
}
