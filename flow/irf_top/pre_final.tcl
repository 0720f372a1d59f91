# The platform gives M8 and M9 no sheet resistance, which stops any drop analysis on the
# top's mesh (PSM-0021). They get the extraction rules' values, in ohm a square.
set tech [ord::get_db_tech]
foreach {name resistance} {M8 8.4e-3 M9 8.9e-3} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} {
    $layer setResistance $resistance
    utl::info FLW 990 "$name sheet resistance set to $resistance ohm"
  }
}
