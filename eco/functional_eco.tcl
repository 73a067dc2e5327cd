# Error-mask ECO on release 1.1's routed engine

set stage_corners {SS FF}
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl
source $flow_dir/$block/setup.tcl
set base_db $::env(ECO_BASE_DB)
set patch_script $::env(ECO_PATCH)
set report_dir $results/reports
file mkdir $report_dir

# Open the base layout on its extracted wires
set ::clock_tree_built 1
read_db $base_db
source $rc_script
set_dont_use $dont_use_cells
extract_wires
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set db [ord::get_db]
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
report_stage eco_base

# Block the reserved M7 tracks while the router works
set m7 [[$db getTech] findLayer M7]
set half_width [expr {round($m7_width * $dbu / 2.0)}]
set die_top [[$db_block getDieArea] yMax]
set die_right [[$db_block getDieArea] xMax]
set eco_obstructions {}
for {set track $m7_reserved_phase} {1} {incr track 3} {
    set x [expr {round(($m7_offset + $track * $m7_pitch) * $dbu)}]
    if {$x + $half_width > $die_right} {
        break
    }
    lappend eco_obstructions [odb::dbObstruction_create $db_block $m7 \
        [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top]
}

# Note the fill, then lift it so that the new cells find free sites
set fill_masters {}
foreach name $fill_cells {
    dict set fill_masters $name 1
}
set old_fill {}
foreach inst [$db_block getInsts] {
    if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
        lappend old_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental

# Lock every standing cell
set locked {}
foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Nets whose pins change, to be routed again
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc find_net {name} {
    set net [$::db_block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the layout"
    }
    return $net
}

# Patch commands
set new_insts {}
set new_registers {}
set rewired {}
proc eco_net {name} {
    if {[$::db_block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    odb::dbNet_create $::db_block $name
}

proc eco_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$::db_block findInst $name] ne "NULL"} {
        error "eco: instance $name exists"
    }
    set inst [odb::dbInst_create $::db_block $master $name]
    lappend ::new_insts $inst
    return $inst
}

proc eco_connect {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

proc eco_cell {name master_name connections} {
    set inst [eco_inst $name $master_name]
    foreach {pin net_name} $connections {
        eco_connect $inst $pin $net_name
    }
}

proc eco_register {name master_name data output} {
    set inst [eco_inst $name $master_name]
    eco_connect $inst D $data
    eco_connect $inst QN $output
    lappend ::new_registers $inst
}

proc eco_rewire {name pin net_name} {
    set inst [$::db_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    lappend ::rewired $old
    eco_connect $inst $pin $net_name
}

# Note the standing cells and nets
set standing {}
foreach inst [$db_block getInsts] {
    dict set standing [$inst getName] 1
}
set standing_nets {}
foreach net [$db_block getNets] {
    lappend standing_nets $net
}

source $patch_script
puts "eco: [llength $new_insts] cells and [llength $new_registers] registers from the patch"

# Sweep the logic that only the replaced inputs used
set removed {}
set sweep $rewired
while {[llength $sweep]} {
    set net [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
    if {[catch {$net getName}]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
            touch $input
            lappend sweep $input
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed with the replaced inputs"

# Seed each new cell at the mean of the placed cells it connects to
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set seeded {}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ([lsearch -exact $new_insts $peer] >= 0 && ![dict exists $seeded [$peer getName]])} {
                    continue
                }
                lassign [cell_centre $peer] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set seeded [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $seeded [$inst getName]]} {
        error "eco: no placed neighbour for [$inst getName]"
    }
}
detailed_placement
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]"
}

# Clock each new register from the nearest leaf of the spine's register tree
set leaves {}
foreach net [$db_block getNets] {
    if {[string match clknet_leaf_*_clk_spine_head [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net {*}[cell_centre [$iterm getInst]]]
            }
        }
    }
}
proc nearest_leaf {inst} {
    lassign [cell_centre $inst] x y
    set best ""
    foreach leaf $::leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
foreach inst $new_registers {
    set leaf [nearest_leaf $inst]
    set sinks [expr {[llength [$leaf getITerms]] - 1}]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    puts "eco: clock of [$inst getName] from [$leaf getName], $sinks sinks before"
}

# Stitch the new registers into the chain of the nearest spine register
# whose output feeds exactly one scan input, after that register
proc scan_successor {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        }
    }
    return $next
}
set anchor ""
lassign [cell_centre [lindex $new_registers 0]] centre_x centre_y
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] || [lsearch -exact $new_registers $inst] >= 0} {
        continue
    }
    if {[string match $reset_sync_pattern [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk_spine_head [$clock getName]]} {
        continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [llength [scan_successor $output]] != 1} {
        continue
    }
    lassign [cell_centre $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$anchor eq "" || $distance < $anchor_distance} {
        set anchor $inst
        set anchor_distance $distance
    }
}
set anchor_net [[$anchor findITerm QN] getNet]
set successor [lindex [scan_successor $anchor_net] 0]
set scan_enable [[$anchor findITerm SE] getNet]
$successor disconnect
touch $anchor_net
set order [lsort -command {apply {{a b} {
    expr {[lindex [cell_centre $a] 0] - [lindex [cell_centre $b] 0]}
}}} $new_registers]
# The chain leaves the standing register through a buffer of its own, so
# that hold repair may work on the new stretch alone
set scan_buffer [eco_inst eco_mask_scan_buffer $port_buffer]
set scan_net [odb::dbNet_create $db_block eco_mask_scan_net]
[$scan_buffer findITerm A] connect $anchor_net
[$scan_buffer findITerm Y] connect $scan_net
lassign [cell_centre $anchor] x y
$scan_buffer setLocation $x $y
$scan_buffer setPlacementStatus PLACED
set previous $scan_net
foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
}
$successor connect $previous
touch $scan_enable
puts "eco: [llength $order] registers stitched after [$anchor getName], before [[$successor getInst] getName]"

# Size and buffer the new logic on estimated wires, then legalize what moved
# Every standing cell and net is held as it is, so that repair works on the
# new logic alone.
global_connect
set held_cells {}
foreach name [dict keys $standing] {
    set inst [$db_block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net $standing_nets {
    if {![catch {$net getName}]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin 15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set new_insts {}
foreach inst [$db_block getInsts] {
    if {![dict exists $standing [$inst getName]]} {
        lappend new_insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                touch $net
            }
        }
    }
}
foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 0
}
report_checks -through [[lindex $new_registers 0] findITerm D] -path_delay max
report_worst_slack -max

# Route the changed nets again
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {![catch {$net getName}] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental

# Put back the fill that no new cell covers, and fill the rest
set new_boxes {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed {}
foreach entry $old_fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $new_boxes {
        lassign $box left bottom right top
        if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
            set covered 1
            break
        }
    }
    if {$covered} {
        lappend fill_removed [list $name $master_name]
        continue
    }
    set inst [odb::dbInst_create $db_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
foreach inst $locked {
    if {![catch {$inst getName}]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max

# Open the reserved M7 tracks again
foreach obstruction $eco_obstructions {
    odb::dbObstruction_destroy $obstruction
}

save_stage eco

# Record what changed
set file [open $report_dir/eco_changes.txt w]
puts $file "added [llength $new_insts]"
foreach inst $new_insts {
    puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
puts $file "removed [llength $removed]"
foreach entry $removed {
    puts $file "  [join $entry]"
}
puts $file "fill_removed [llength $fill_removed]"
foreach entry $fill_removed {
    puts $file "  [join $entry]"
}
set fill_added 0
foreach inst [$db_block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        incr fill_added
    }
}
puts $file "fill_added $fill_added"
puts $file "nets_touched [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $file "  $name"
}
close $file

# Report on extracted wires
extract_wires
report_stage eco
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_limits.rpt
report_clock_corners $report_dir/eco_latency.rpt
foreach inst $new_registers {
    report_checks -through [$inst findITerm D] -path_delay max >> $report_dir/eco_new_paths.rpt
    report_checks -through [$inst findITerm D] -path_delay min >> $report_dir/eco_new_paths.rpt
}
source $flow_dir/common/report_cells.tcl
