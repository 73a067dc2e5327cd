# Input checks of a block model on sign-off's timer

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl
source $flow_dir/$block/setup.tcl
set_thread_count 4

set layout $::env(LAYOUT_DEF)
set parasitics $::env(MODEL_SPEF)
set axes_file $::env(MODEL_AXES)
set checks_file $::env(MODEL_CHECKS)
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
foreach path [list $layout $parasitics $axes_file {*}$macro_lefs] {
    if {![file exists $path]} {
        error "timing: no $path"
    }
}

# Open the layout that the extraction read
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $layout
source $rc_script
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Time the checks against the clock port's own edge
# The constraints count the port budgets from a register's clock arrival,
# which moves with the clock port's slew as the capture does. A model's check
# is taken from the clock pin, so the inputs get plain delays of zero and the
# clock no uncertainty, and a check is then its capture edge less the setup
# slack, or the hold slack negated less the edge.
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
set_input_delay 0 -clock clk -max $data_inputs
set_input_delay 0 -clock clk -min $data_inputs
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]

# Annotate again after the constraints
# The reference-pin search in the constraints times the design once, and the
# timer keeps each net's reduced model from then on.
read_spef $parasitics
report_parasitic_annotation

# Read the clock axis and each input's data axis
set clock_axis {}
set axes [dict create]
set handle [open $axes_file]
while {[gets $handle line] >= 0} {
    set fields [split [string trim $line] " "]
    if {[lindex $fields 0] eq "@clock"} {
        set clock_axis [lrange $fields 2 end]
        set clock_name [lindex $fields 1]
    } else {
        dict set axes [lindex $fields 0] [lrange $fields 1 end]
    }
}
close $handle
if {![llength $clock_axis] || ![dict size $axes]} {
    error "timing: $axes_file holds no clock axis or no input axis"
}
set points [llength [lindex [dict values $axes] 0]]
dict for {name axis} $axes {
    if {[llength $axis] != $points} {
        error "timing: $name has [llength $axis] slew points, not $points"
    }
    if {[get_ports -quiet $name] eq ""} {
        error "timing: no port $name"
    }
}

# Time every input at one clock slew and one point of its own axis
proc time_point {clock_slew point} {
    global axes clock_name
    set_input_transition $clock_slew [get_ports $clock_name]
    dict for {name axis} $axes {
        set_input_transition [lindex $axis $point] [get_ports $name]
    }
    set values [dict create]
    dict for {name axis} $axes {
        set port [get_ports $name]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            dict set values $name $property [expr {$slack eq "" || abs($slack) >= 1e20 ? "INF" : $slack}]
        }
    }
    return $values
}

# Time the data axes at the first clock slew, and the clock axis at the
# first data point
# The clock slew acts on the capture side only and the data slew on the data
# side only, so a check is the sum of both sweeps less their common point.
# On release 1.3's engine the sum matched a sweep over all 64 points within
# 0.001 ps.
set data_sweep {}
for {set point 0} {$point < $points} {incr point} {
    lappend data_sweep [time_point [lindex $clock_axis 0] $point]
}
set clock_sweep [list [lindex $data_sweep 0]]
foreach clock_slew [lrange $clock_axis 1 end] {
    lappend clock_sweep [time_point $clock_slew 0]
}
puts "timing: [llength $data_sweep] data points and [llength $clock_sweep] clock slews timed"

# Write every point of every table
set channel [open $checks_file.tmp w]
puts $channel "period,clock_slew,slew,port,max_rise,max_fall,min_rise,min_fall"
set period [get_property [get_clocks clk] period]
set common [lindex $data_sweep 0]
foreach clock_slew $clock_axis clock_values $clock_sweep {
    for {set point 0} {$point < $points} {incr point} {
        set data_values [lindex $data_sweep $point]
        dict for {name axis} $axes {
            set row [list $period $clock_slew [lindex $axis $point] $name]
            foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                set terms [list [dict get $data_values $name $key] [dict get $clock_values $name $key] \
                    [dict get $common $name $key]]
                if {"INF" in $terms} {
                    lappend row INF
                } else {
                    lassign $terms data clock base
                    lappend row [format %.4f [expr {$data + $clock - $base}]]
                }
            }
            puts $channel [join $row ,]
        }
    }
}
close $channel
file rename -force $checks_file.tmp $checks_file
puts "timing: [dict size $axes] inputs at [llength $clock_axis] clock slews and $points data slews, $checks_file"
