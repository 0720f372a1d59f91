# openroad -exit -no_init checks/scan_shift.tcl
# env: SCAN_DB (database), SCAN_DIR (output folder), SCAN_MODELS (block masters with a model of their own)

set database $::env(SCAN_DB)
set directory $::env(SCAN_DIR)
set modeled [split $::env(SCAN_MODELS)]
if {![file exists $database]} {
  puts "FAIL scan_shift: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL scan_shift $message"
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB[0-9]|INV)} [$master getName]]
}

proc is_inverter {master} {
  return [string match INV* [$master getName]]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# netlist
file mkdir $directory
write_verilog $directory/netlist.v

# the scan path of a net: its sinks through buffers and inverters, stopping at a scan
# input, a hardened block or a port; returns a list of {kind object inversions}
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match {scan_in*} [[$iterm getMTerm] getName]]} {
          lappend found [list block $iterm $inversions]
        }
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_buffer $master]} {
        set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [is_inverter $master]}]]
        }
      }
    }
  }
  return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return unknown
}

# chains from each scan input port
set table [open $directory/chains.txt w]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend inputs $index
  }
}
set inputs [lsort -integer $inputs]
set shifted 0
set skipped 0
foreach chain $inputs {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    fail "chain $chain: scan_in\[$chain\] is not connected"
    continue
  }
  set length 0
  set inversions 0
  set clocks {}
  set visited [dict create]
  set outcome ""
  while {$outcome eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lassign $sink kind object
        lappend names [$object getName]
      }
      set outcome "error: [llength $sinks] scan sinks after $length flops ($names)"
      break
    }
    lassign [lindex $sinks 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set outcome [$object getName]
    } elseif {$kind eq "block"} {
      set outcome "block [[$object getInst] getName]"
    } else {
      if {[dict exists $visited [$object getName]]} {
        set outcome "error: loop at [$object getName]"
        break
      }
      dict set visited [$object getName] 1
      incr length
      incr inversions
      dict set clocks [clock_port [[$object findITerm CLK] getNet]] 1
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        set outcome "error: [$object getName] QN is open"
      }
    }
  }

  if {[string match "block *" $outcome] && $length == 0} {
    puts "scan_shift chain $chain: enters hardened [string range $outcome 6 end], out of reach at this level"
    incr skipped
  } elseif {$outcome ne "scan_out\[$chain\]"} {
    fail "chain $chain: ends at $outcome"
  } elseif {[dict size $clocks] != 1} {
    fail "chain $chain: flops on clocks [dict keys $clocks]"
  } elseif {$length == 0} {
    fail "chain $chain: no flops"
  } else {
    set clock [lindex [dict keys $clocks] 0]
    puts "scan_shift chain $chain: $length flops on $clock, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
    puts $table "$chain $length [expr {$inversions % 2}] $clock"
    incr shifted
  }
}
close $table

# testbench settings
set scan_width [llength $inputs]
set settings [open $directory/scan.vh w]
puts $settings "`define SCAN_DUT $design"
puts $settings "`define SCAN_WIDTH $scan_width"
if {[$block findBTerm cfg_clk] ne "NULL"} {
  puts $settings "`define SCAN_CFG_CLK"
}
close $settings

# models of clock gates, hardened blocks and cells without logic
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set stubs [open $directory/stubs.v w]
dict for {name master} $masters {
  set ports {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      lappend ports $mterm
    }
  }
  if {[string match ICG* $name]} {
    puts $stubs "module $name (GCLK, ENA, SE, CLK);"
    puts $stubs "  output GCLK;"
    puts $stubs "  input ENA, SE, CLK;"
    puts $stubs "  scan_shift_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
    puts $stubs "endmodule"
  } elseif {[$master isBlock] && [lsearch -exact $modeled $name] < 0} {
    set buses [dict create]
    foreach mterm $ports {
      set bit 0
      if {![regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> port bit]} {
        set port [$mterm getName]
      }
      set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
      if {[dict exists $buses $port]} {
        set bit [expr {max($bit, [lindex [dict get $buses $port] 1])}]
      }
      dict set buses $port [list $direction $bit [regexp {\[} [$mterm getName]]]
    }
    puts $stubs "module $name ([join [dict keys $buses] {, }]);"
    dict for {port entry} $buses {
      lassign $entry direction msb is_bus
      puts $stubs "  $direction [expr {$is_bus ? "\[$msb:0\] " : ""}]$port;"
    }
    puts $stubs "endmodule"
  } elseif {[llength $ports] == 0} {
    puts $stubs "module $name ();"
    puts $stubs "endmodule"
  }
}
close $stubs

puts "scan_shift $design: $shifted chains traced, $skipped inside hardened blocks"
if {$shifted == 0} {
  fail "$design: no chain to shift"
}
if {$failures > 0} {
  exit 1
}
