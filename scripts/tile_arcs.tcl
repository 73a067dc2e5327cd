# Boundary arcs of the tile from its netlist and parasitics

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/platform.tcl
set_thread_count 4

set corner $::env(CORNER)
set netlist $::env(TILE_NETLIST)
set parasitics $::env(TILE_SPEF)
set arcs_file $::env(ARCS_FILE)
foreach path [list $netlist $parasitics] {
    if {![file exists $path]} {
        error "arcs: no $path"
    }
}

# Read the corner and the finished tile
# The timer links the netlist against the cells' abstracts too.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_verilog $netlist
link_design sae_tile

# Constrain the tile as its views were written: ideal port drivers and
# scan_en free, which gives the view its scan_en arcs
set ::env(SIGNOFF_MODE) func
set ::env(SDC_NO_DRIVERS) 1
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/constraints/sae_tile.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# Time every port against the clock edge itself, so that a slack gives the
# arc directly
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set clock_port [get_ports clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# Find the clock edge that a check uses from its slack. A multicycle path
# (scan_en) moves it, while the view keeps the single-cycle arc. A setup
# check captures one period or more after the launch, and a hold check's
# clock latency less the hold time stays well inside half a period here.
proc capture_edge {slack {least 0}} {
    global period
    expr {$period * max($least, round($slack / $period))}
}

proc known {value} {
    expr {$value ne "" && abs($value) < 1e20}
}

# Write one pass of arcs at one port slew, from the ports' slacks and
# arrivals
proc write_arcs {channel slew derated} {
    global inputs outputs period corner
    set_input_transition $slew [all_inputs]
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
            if {[known $setup]} {
                puts $channel "$slew,$derated,setup,$name,$edge,[expr {[capture_edge $setup 1] - $setup}]"
            }
            if {[known $hold]} {
                puts $channel "$slew,$derated,hold,$name,$edge,[expr {-$hold - [capture_edge [expr {-$hold}]]}]"
            }
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {[known $late]} {
                puts $channel "$slew,$derated,output_max,$name,$edge,$late"
            }
            if {[known $early]} {
                puts $channel "$slew,$derated,output_min,$name,$edge,$early"
            }
        }
    }
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    }
    puts $channel "$slew,$derated,clock_max,clk,rise,$latest"
    puts $channel "$slew,$derated,clock_min,clk,rise,$earliest"
    puts "arcs: $corner slew $slew ps, derates $derated: [llength $inputs] inputs, [llength $outputs] outputs"
}

# Write the arcs with and without the OCV derates at two slews
set channel [open $arcs_file.tmp w]
puts $channel "slew,derated,kind,port,edge,value"
foreach slew {0 40} {
    write_arcs $channel $slew 1
}
unset_timing_derate
foreach slew {0 40} {
    write_arcs $channel $slew 0
}
close $channel
file rename -force $arcs_file.tmp $arcs_file
puts "arcs: wrote $arcs_file"
