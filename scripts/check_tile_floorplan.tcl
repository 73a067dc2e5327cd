# Tile floorplan and scan checks

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl
source $flow_dir/$block/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_db $results/$stage.odb
set check_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [[ord::get_db] getDbuPerMicron]
set failures {}

# Check utilization: cells and taps over the core
set area 0.0
foreach inst [$check_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set measured [expr {$area / [[$check_block getCoreArea] area]}]
puts [format "utilization: %.1f%%, target %.1f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
if {abs($measured - $utilization) > 0.005} {
    lappend failures [format "utilization %.1f%% is more than half a point from %.1f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
}

# Check the SLVT share of the logic cells
set logic 0
set slvt 0
foreach inst [$check_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $logic}]
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $logic [expr {100 * $share}]]
if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# Check the outline grid
set die [$check_block getDieArea]
set row_pair [expr {round(2 * $row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
if {[$die dy] % $row_pair || [$die dx] % $site_step} {
    lappend failures "outline [$die dx] x [$die dy] is off the two-row or site grid"
}

# Check pin sides and layers
set pin_count 0
foreach bterm [$check_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] != [$die yMax] || $layer ni $pin_layers} {
                lappend failures "pin [$bterm getName] is on $layer at ([$box xMin], [$box yMin]), not on the north edge on $pin_layers"
            }
        }
    }
    incr pin_count
}
puts "pins: $pin_count signal pins checked"

# Check routing layers: the setting, and every wire and supply shape
set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
if {[$check_block getMaxRoutingLayer] > $top_level} {
    lappend failures "routing may reach layer [$check_block getMaxRoutingLayer], above [lindex [split $signal_layers -] 1]"
}
foreach net [$check_block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend failures "supply shape of [$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend failures "wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# Follow a net through buffers and inverters to the pins of one name that it
# feeds, and to the scan outputs
proc scan_loads {net pin} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Trace each chain from scan_in to scan_out
set flops [lmap inst [$check_block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set seen {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set net [[$check_block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [scan_loads $net SI]
        if {[llength $next] != 1} {
            lappend failures "chain $i: [llength $next] scan loads after $length flops"
            break
        }
        set next [lindex $next 0]
        if {$next eq "scan_out\[$i\]"} {
            set end $next
            break
        }
        if {[string match scan_out* $next] || [dict exists $seen $next]} {
            lappend failures "chain $i runs into $next after $length flops"
            break
        }
        dict set seen $next $i
        incr length
        set net [[$next findITerm QN] getNet]
    }
    puts "chain $i: $length flops, ends at [expr {$end eq "" ? "nothing" : $end}]"
    if {$length > $scan_chain_limit} {
        lappend failures "chain $i has $length flops, over $scan_chain_limit"
    }
}
if {[dict size $seen] != [llength $flops]} {
    lappend failures "chains hold [dict size $seen] of [llength $flops] scan flops"
}

# Check that scan_en reaches every SE through a buffer tree
set enable [[$check_block findBTerm scan_en] getNet]
set reached [llength [lsort -unique [scan_loads $enable SE]]]
set direct [llength [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
puts "scan_en: reaches $reached SE pins, $direct loads on the port's own net"
if {$reached < [llength $flops]} {
    lappend failures "scan_en reaches $reached SE pins of [llength $flops] scan flops"
}
if {$direct > $scan_enable_fanout} {
    lappend failures "scan_en drives $direct loads without a buffer tree"
}

# Report
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "floorplan checks: [llength $failures] failures"
    exit 1
}
puts "floorplan checks: utilization, SLVT share, outline, pins, layers, chains and scan_en pass"
