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
set inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# Record the load that the constraints put on each output
foreach port $outputs {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    dict set output_loads [get_full_name $port] [format %.3f $load]
}

# Write setup and hold of the given inputs. The capture edge is taken from
# the path, so that a multicycle path keeps its single-cycle arc.
proc write_inputs {channel slew derated ports} {
    set count 0
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set setup [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1]
            set hold [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1]
            if {$setup ne ""} {
                set edge_time [sta::time_sta_ui [$setup target_clk_time]]
                puts $channel "$slew,$derated,setup,$name,$edge,[expr {$edge_time - [get_property $setup slack]}],"
                incr count
            }
            if {$hold ne ""} {
                set edge_time [sta::time_sta_ui [$hold target_clk_time]]
                puts $channel "$slew,$derated,hold,$name,$edge,[expr {-[get_property $hold slack] - $edge_time}],"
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
        foreach edge {rise fall} {
            set late [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1]
            set early [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1]
            if {$late ne ""} {
                puts $channel "$slew,$derated,output_max,$name,$edge,[get_property $late arrival],$load"
                incr count
            }
            if {$early ne ""} {
                puts $channel "$slew,$derated,output_min,$name,$edge,[get_property $early arrival],$load"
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
