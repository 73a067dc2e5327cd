# Boundary arcs of the engine, timed flat

# Read both levels without port drivers, as the views are written
set ::env(SDC_NO_DRIVERS) 1
source [file dirname [file normalize [info script]]]/read_flat.tcl
set arcs_file $::env(ARCS_FILE)
file delete -force $arcs_file

# Time every port against the clock edge at the clk pin itself, so that a
# slack or an arrival gives the arc directly
set_clock_uncertainty 0 [get_clocks clk]
set clock_port [get_ports clk]
set outputs [all_outputs]
set_input_delay 0 -clock clk [lsearch -all -inline -not -exact [all_inputs] $clock_port]

# Leave out the ports that the mode holds, whose slack the standalone timer
# reports from its first pass as if they were free
set inputs {}
foreach port [all_inputs] {
    if {$port ne $clock_port && [sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} {
        lappend inputs $port
    }
}
set_output_delay 0 -clock clk $outputs

# Record the load that the constraints put on each output
foreach port $outputs {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    dict set output_loads [get_full_name $port] [format %.3f $load]
}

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

# Write setup and hold of the given inputs from their slacks
# Slacks and arrivals need no path search, which stopped the standalone
# timer with a segmentation fault in this flat design.
proc write_inputs {channel slew derated ports} {
    set count 0
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
            if {[known $setup]} {
                puts $channel "$slew,$derated,setup,$name,$edge,[expr {[capture_edge $setup 1] - $setup}],"
                incr count
            }
            if {[known $hold]} {
                puts $channel "$slew,$derated,hold,$name,$edge,[expr {-$hold - [capture_edge [expr {-$hold}]]}],"
                incr count
            }
        }
    }
    return $count
}

# Write clock to output of every output, with its load
proc write_outputs {channel slew derated} {
    global outputs output_loads
    set count 0
    foreach port $outputs {
        set name [get_full_name $port]
        set load [dict get $output_loads $name]
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {[known $late]} {
                puts $channel "$slew,$derated,output_max,$name,$edge,$late,$load"
                incr count
            }
            if {[known $early]} {
                puts $channel "$slew,$derated,output_min,$name,$edge,$early,$load"
                incr count
            }
        }
    }
    return $count
}

# Write the latest and earliest clock arrival over every register of both
# levels and the SRAMs
proc write_latency {channel slew derated} {
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
            error "arcs: no clock arrival at [get_full_name $pin]"
        }
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
    puts $channel "$slew,$derated,clock_max,clk,rise,$latest,"
    puts $channel "$slew,$derated,clock_min,clk,rise,$earliest,"
}

set channel [open $arcs_file.tmp w]
puts $channel "slew,derated,kind,port,edge,value,load"
set slews {0 40}

# Write every arc with the OCV derates, in the mode
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    set constraints [write_inputs $channel $slew 1 $inputs]
    set delays [write_outputs $channel $slew 1]
    write_latency $channel $slew 1
    puts "arcs: $corner $mode slew $slew ps, derated: $constraints input and $delays output arcs"
}

# Time scan_en with its case analysis lifted, as the views are written,
# since either mode holds it and leaves it no arc. Hold it again after.
set scan_en [get_ports scan_en]
set scan_value [sta::pin_case_logic_value [sta::get_port_pin $scan_en]]
if {$scan_value ni {0 1}} {
    error "arcs: scan_en is not held in $mode"
}
unset_case_analysis $scan_en
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    set constraints [write_inputs $channel $slew 1 $scan_en]
    puts "arcs: $corner scan_en free, slew $slew ps, derated: $constraints input arcs"
}
set_case_analysis $scan_value $scan_en

# Write every arc again without the derates
unset_timing_derate
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    set constraints [write_inputs $channel $slew 0 $inputs]
    set delays [write_outputs $channel $slew 0]
    write_latency $channel $slew 0
    puts "arcs: $corner $mode slew $slew ps, plain: $constraints input and $delays output arcs"
}

close $channel
file rename -force $arcs_file.tmp $arcs_file
puts "arcs: wrote $arcs_file"
