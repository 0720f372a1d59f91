# openroad -exit -no_init checks/vt_report.tcl
# env: VT_DB (database), VT_LEVEL (irf_part or irf_top), VT_REPORT (report file)

set level $::env(VT_LEVEL)
set database $::env(VT_DB)
set report_file $::env(VT_REPORT)
if {![file exists $database]} {
  puts "FAIL vt_report $level: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL vt_report $level: $database holds no block"
  exit 1
}

# the suffix after _ASAP7_75t_ names the flavor
set flavors {R L SL SRAM}
set flavor_names {R RVT L LVT SL SLVT SRAM SRAM}
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts [dict create]
foreach flavor [concat $flavors other] {
  dict set counts $flavor 0
}
set physical [dict create]
set blocks [dict create]
set other_masters [dict create]
set slvt_instances {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]

  if {[$master isBlock]} {
    dict incr blocks $name
    continue
  }

  # taps, fill and decap carry no logic
  if {[lsearch -exact $physical_types $type] >= 0 || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr physical "$name ($type)"
    continue
  }

  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor] && [lsearch -exact $flavors $flavor] >= 0} {
    dict incr counts $flavor
    if {$flavor eq "SL"} {
      lappend slvt_instances "[$inst getName] ($name)"
    }
  } else {
    dict incr counts other
    dict incr other_masters $name
  }
}

set logic 0
dict for {flavor count} $counts {
  incr logic $count
}

# report
set report [open $report_file w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}

line "Vt report of $level"
line "database $database"
line ""
line [format "%-8s %8s %8s" flavor cells share]
foreach flavor $flavors {
  set count [dict get $counts $flavor]
  set share [expr {$logic > 0 ? 100.0 * $count / $logic : 0.0}]
  line [format "%-8s %8d %7.1f%%" [dict get $flavor_names $flavor] $count $share]
}
set count [dict get $counts other]
line [format "%-8s %8d %7.1f%%" other $count [expr {$logic > 0 ? 100.0 * $count / $logic : 0.0}]]
line [format "%-8s %8d" total $logic]
line ""
line "Shares are of the standard-cell instances with a function (tie cells included)."
line "Taps, fill and decap are counted apart and not in the shares:"
if {[dict size $physical] == 0} {
  line "  none"
}
dict for {name count} $physical {
  line [format "  %-40s %8d" $name $count]
}
line "Macros and hardened blocks, counted apart:"
if {[dict size $blocks] == 0} {
  line "  none"
}
dict for {name count} $blocks {
  line [format "  %-40s %8d" $name $count]
}
if {[dict size $other_masters] > 0} {
  line "Cells without an ASAP7 flavor suffix:"
  dict for {name count} $other_masters {
    line [format "  %-40s %8d" $name $count]
  }
}
line ""

# verdict
set failures {}
set slvt [dict get $counts SL]
if {$slvt > 0} {
  lappend failures "$slvt SLVT instances (first: [lindex $slvt_instances 0])"
}
if {$logic == 0} {
  lappend failures "no standard-cell instances"
} else {
  set rvt_share [expr {100.0 * [dict get $counts R] / $logic}]
  if {$rvt_share < 30.0} {
    lappend failures [format "RVT is %.1f%% of instances, below 30%%" $rvt_share]
  }
}

if {[llength $failures] > 0} {
  line "FAIL vt_report $level: [join $failures {, }]"
  close $report
  exit 1
}
line [format "PASS vt_report %s: no SLVT, RVT %.1f%% of %d instances" $level $rvt_share $logic]
close $report
