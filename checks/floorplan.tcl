# openroad -exit -no_init checks/floorplan.tcl
# env: FLOORPLAN_DB (placed database), FLOORPLAN_LEVEL (irf_part or irf_top), FLOORPLAN_CONFIG (the level's config.mk)

set level $::env(FLOORPLAN_LEVEL)
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "pass $message"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# targets from the specification
if {$level eq "irf_part"} {
    set utilization_max 54.0
    set utilization_min 48.0
    set top_layer M6
    set supply_layer M6
    set chains 4
    set keepout_um 1.0
} else {
    set utilization_max 100.0
    set utilization_min 0.0
    set top_layer M7
    set supply_layer M9
    set chains 3
    set keepout_um 1.0
}

# routing layers in the flow settings
set config [read [open $::env(FLOORPLAN_CONFIG)]]
if {[regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $config -> layer] && $layer eq $top_layer} {
    pass "MAX_ROUTING_LAYER is $layer"
} else {
    fail "MAX_ROUTING_LAYER is not $top_layer in $::env(FLOORPLAN_CONFIG)"
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $top_layer]

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match "CORE_SPACER" $type] || [string match "*FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization <= $utilization_max && $utilization >= $utilization_min} {
    pass [format "utilization %.1f%% (target %.0f%% at most)" $utilization $utilization_max]
} else {
    fail [format "utilization %.1f%% outside %.0f..%.0f%%" $utilization $utilization_min $utilization_max]
}

# macro places and orientation
set die [$block getDieArea]
proc expected_orient {level inst die} {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$level eq "irf_part"} {
        # pins face the window array
        return [expr {$center < $middle ? "MY" : "R0"}]
    }
    set row_center [expr {([$box yMin] + [$box yMax]) / 2}]
    set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
    return [expr {$row_center > $die_middle ? "R0" : "MX"}]
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set wanted [expected_orient $level $inst $die]
    if {$orient eq $wanted} {
        pass "$name orientation $orient"
    } else {
        fail "$name orientation $orient, expected $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$level eq "irf_part"} {
        # the macro placer snaps the pins to tracks, which can leave the top edge up to one track low
        set snap [expr {int(0.1 * $dbu)}]
        if {[$core yMax] - [$box yMax] > $snap && [$die yMax] - [$box yMax] > $snap} {
            fail "$name is not flush with the north edge"
        }
        if {[$box xMin] > [$core xMin] + 2 * $dbu && [$box xMax] < [$core xMax] - 2 * $dbu} {
            fail "$name is not in a corner"
        }
    }
}
if {$level eq "irf_part" && [llength $macros] != 2} {
    fail "[llength $macros] macros, expected 2"
}
if {$level eq "irf_top" && [llength $macros] < 6} {
    fail "[llength $macros] partitions, expected 6 to 8"
}

# channels between partitions
if {$level eq "irf_top"} {
    set widest 0.0
    foreach one $macros {
        set a [$one getBBox]
        foreach two $macros {
            if {$one eq $two} continue
            set b [$two getBBox]
            set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
                set gap [um [expr {[$b xMin] - [$a xMax]}]]
                set nearest 1
                foreach three $macros {
                    set c [$three getBBox]
                    if {[$c xMin] >= [$a xMax] && [$c xMin] < [$b xMin] && min([$a yMax], [$c yMax]) > max([$a yMin], [$c yMin])} {
                        set nearest 0
                    }
                }
                if {$nearest && $gap > $widest} {
                    set widest $gap
                }
            }
        }
    }
    if {$widest <= 12.0} {
        pass [format "widest channel between partitions %.2f um" $widest]
    } else {
        fail [format "channel of %.2f um between partitions, 12 um at most" $widest]
    }
}

# keep-outs around macros
set keepout [expr {int($keepout_um * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match "*ENDCAP*" [$master getType]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $keepout && [$box xMin] < [$m xMax] + $keepout &&
            [$box yMax] > [$m yMin] - $keepout && [$box yMin] < [$m yMax] + $keepout} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] inside the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $keepout_um um of a macro"
} else {
    fail "$intruders cells within the $keepout_um um keep-out of a macro"
}

# pin sides
proc side_of {box die} {
    set distances [list \
        [list west [expr {[$box xMin] - [$die xMin]}]] \
        [list east [expr {[$die xMax] - [$box xMax]}]] \
        [list south [expr {[$box yMin] - [$die yMin]}]] \
        [list north [expr {[$die yMax] - [$box yMax]}]]]
    return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc wanted_side {level name} {
    if {$level eq "irf_part"} {
        return south
    }
    switch -glob -- $name {
        iss_* { return east }
        wb0_* - wb1_* - opd_* { return north }
        trap_* - cfg_* { return west }
        default { return south }
    }
}

set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set kind [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$kind in {POWER GROUND}} {
                if {$layer ne $supply_layer && [lsearch $layer_order $layer] > [lsearch $layer_order $supply_layer]} {
                    fail "supply pin $name on $layer above $supply_layer"
                }
                continue
            }
            incr signal_pins
            if {[lsearch $layer_order $layer] > $top_index} {
                fail "pin $name on $layer above $top_layer"
            }
            set side [side_of $box $die]
            set wanted [wanted_side $level $name]
            if {$name eq "core_clk" && $level eq "irf_top"} {
                set x [um [expr {[$box xMin] - [$die xMin]}]]
                set y [um [expr {[$box yMin] - [$die yMin]}]]
                if {$x > 20.0 || $y > 20.0} {
                    fail [format "core_clk at %.1f, %.1f um, not at the south-west corner" $x $y]
                }
                continue
            }
            if {$side ne $wanted} {
                incr misplaced
                if {$misplaced <= 5} {
                    puts "  pin $name on the $side edge, planned $wanted"
                }
            }
        }
    }
}
if {$signal_pins == 0} {
    fail "no placed signal pins"
} elseif {$misplaced == 0} {
    pass "$signal_pins signal pin shapes on their planned edges"
} else {
    fail "$misplaced pin shapes off their planned edge"
}

# bit-sliced north order at the top
if {$level eq "irf_top"} {
    set previous -1
    set disorder 0
    for {set bit 0} {$bit < 64} {incr bit} {
        set bterm [$block findBTerm "opd_a\[$bit\]"]
        if {$bterm eq "NULL"} {
            fail "no pin opd_a\[$bit\]"
            break
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box xMin] <= $previous} {
            incr disorder
        }
        set previous [$box xMin]
    }
    if {$disorder == 0} {
        pass "opd_a bits run from west to east"
    } else {
        fail "$disorder opd_a bits out of west-to-east order"
    }
}

# scan chains
set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set found 0
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < 64} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master]} {
            incr length
            dict set on_chain [$inst getName] $chain
            if {$last eq ""} {
                set last [$inst getName]
            }
            set net [[$inst findITerm SI] getNet]
        } elseif {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
            break
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    if {$length > 0} {
        incr found
        lappend lengths $length
    }
}
if {$found < $chains} {
    fail "$found stitched scan chains of own flops, expected $chains"
} else {
    # the top's last chain holds the cfg_clk flops alone, so only the core_clk chains are balanced
    set balanced [expr {$level eq "irf_top" ? [lrange $lengths 0 end-1] : $lengths}]
    set shortest [tcl::mathfunc::min {*}$balanced]
    set longest [tcl::mathfunc::max {*}$balanced]
    if {$longest - $shortest > 1 + $longest / 20} {
        fail "scan chains unbalanced: $lengths"
    } else {
        pass "$found scan chains of $lengths flops"
    }
}
set unchained [expr {[llength $flops] - [dict size $on_chain]}]
if {$unchained == 0 && [llength $flops] > 0} {
    pass "[llength $flops] scan flops, all on a chain"
} else {
    fail "$unchained of [llength $flops] scan flops on no chain"
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    fail "$plain flops without scan"
}

if {$failures > 0} {
    puts "FLOORPLAN FAIL $failures"
    exit 1
}
puts "FLOORPLAN PASS"
