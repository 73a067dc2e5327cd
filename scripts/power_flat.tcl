# Power of the flat engine and its tiles

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common/platform.tcl
set_thread_count 8

set corner $::env(CORNER)
set out_dir $::env(POWER_DIR)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
foreach path [list $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) $saif] {
    if {![file exists $path] || [file size $path] == 0} {
        error "power: no input $path"
    }
}

foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design sae_engine

# Function mode: scan_en held by case analysis, as sign-off's modes hold it
set ::env(SCAN_EN_FREE) 0
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sae_engine.sdc
set_propagated_clock [all_clocks]

read_spef $::env(ENGINE_SPEF)
set tiles [get_cells -filter "ref_name == sae_tile" *]
if {[llength $tiles] != 16} {
    error "power: [llength $tiles] sae_tile instances, expected 16"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
report_parasitic_annotation

# Workload activity of every cell pin, from the bench's DUT scope
if {[string match *.vcd $saif]} {
    read_vcd -scope $scope $saif
} else {
    read_saif -scope $scope $saif
}
puts "power: read $saif at scope $scope"

set leaves [sta::network_leaf_instances]
puts "power: [llength $leaves] leaf instances"

# Count the pins whose activity came from the file. Constants (tie cells,
# case analysis) are fine; anything the timer had to propagate or guess is
# counted apart, and the make recipe judges the share.
proc pin_origin {pin} {
    return [lindex [get_property $pin activity] 2]
}
set origins [dict create]
set odd_list {}
foreach inst $leaves {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [pin_origin $pin]
        dict incr origins $origin
        if {$origin ni {saif vcd user constant clock} && [llength $odd_list] < 200} {
            lappend odd_list "[get_full_name $pin] $origin"
        }
    }
}
set ann [open $out_dir/annotation.txt w]
dict for {origin count} $origins {
    puts $ann "$origin $count"
    puts "power: pins with activity from $origin: $count"
}
foreach line $odd_list { puts $ann "unannotated $line" }
close $ann
# A gated clock carries the workload's activity, not the clock's: show one
foreach inst $leaves {
    if {[string match ICG* [get_property $inst ref_name]]} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin lib_pin_name] eq "GCLK"} {
                puts "power: gated clock [get_full_name $pin] activity [get_property $pin activity]"
            }
        }
        break
    }
}

set rpt [open $out_dir/report_power.txt w]
close $rpt
report_power -digits 6 > $out_dir/report_power.txt
report_power -digits 6

proc write_instances {file_name insts} {
    set table [open $file_name w]
    puts $table "instance,cell,internal_w,switching_w,leakage_w,total_w"
    foreach inst $insts {
        set name [string map {\\ {}} [get_full_name $inst]]
        set cell [get_property $inst ref_name]
        set values [sta::instance_power $inst [sta::cmd_scene]]
        puts $table "\"$name\",$cell,[join $values ,]"
    }
    close $table
}

write_instances $out_dir/instances.csv.tmp $leaves
file rename -force $out_dir/instances.csv.tmp $out_dir/instances.csv
puts "power: wrote instances.csv"

# Register clock pins: every register with its data, scan, reset and output
# pins at zero activity, the clock pin as the workload drove it
set registers {}
set quiet_pins {}
foreach inst $leaves {
    if {[$inst liberty_cell] eq "NULL"} continue
    if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [get_property $inst ref_name]]} continue
    lappend registers $inst
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lappend quiet_pins $pin
    }
}
puts "power: [llength $registers] registers, [llength $quiet_pins] non-clock pins set to zero"
set_power_activity -pins $quiet_pins -activity 0 -duty 0
write_instances $out_dir/clock_only.csv.tmp $registers
file rename -force $out_dir/clock_only.csv.tmp $out_dir/clock_only.csv
puts "power: wrote clock_only.csv"
puts "power: DONE"
