# Port slacks of one engine from its Liberty model alone

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common/platform.tcl
set_thread_count 4

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set model $::env(MODEL_LIB)
set wrapper $::env(MODEL_WRAPPER)
set sdc $::env(MODEL_SDC)
set slacks_out $::env(MODEL_SLACKS)
set driver_lib $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
foreach path [list $model $wrapper $sdc $driver_lib] {
    if {![file exists $path]} {
        error "liberty: no $path"
    }
}

# Read the model and the kit's buffers, whose BUFx4 drives the ports
read_liberty $driver_lib
read_liberty $model
read_verilog $wrapper
link_design sae_engine_top
if {[llength [get_cells -filter "ref_name == sae_engine" *]] != 1} {
    error "liberty: sae_engine_top does not hold one sae_engine"
}

# Read the model constraints at this corner
set ::sae_engine_corner $corner
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "liberty: $mode $corner, [file tail $model] with [file tail $sdc]"

# Write the worst setup and hold slack of every data port
# A port that no check reaches is written as such, so that the comparison
# can tell it from a slack.
set channel [open $slacks_out.tmp w]
puts $channel "clock\tclk\t[get_property [get_clocks clk] period]"
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || abs($slack) >= 1e20} {
            puts $channel "$name\t$side\tunconstrained"
        } else {
            puts $channel [format "%s\t%s\t%.3f" $name $side $slack]
            incr timed
        }
    }
}
close $channel
if {$timed == 0} {
    error "liberty: no port of the model reaches a check in $mode at $corner"
}
file rename -force $slacks_out.tmp $slacks_out
puts "liberty: $mode $corner, $timed port slacks in $slacks_out"
