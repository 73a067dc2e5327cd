# Input slacks of a block over its model's slew axes

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl
source $flow_dir/$block/setup.tcl
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
set axes_file $::env(MODEL_AXES)
set slacks_file $::env(MODEL_SLACKS)

# Open the routed stage on its extracted wires, as the views are written
set ::clock_tree_built 1
open_stage $view_stage extracted
set_propagated_clock [all_clocks]

# Read each input's slew axis
set axes [dict create]
set handle [open $axes_file]
while {[gets $handle line] >= 0} {
    set fields [split [string trim $line] " "]
    dict set axes [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
set points [llength [lindex [dict values $axes] 0]]
dict for {name axis} $axes {
    if {[llength $axis] != $points} {
        error "sweep: $name has [llength $axis] slew points, not $points"
    }
    if {[get_ports -quiet $name] eq ""} {
        error "sweep: no port $name"
    }
}
puts "sweep: $corner, [dict size $axes] inputs, $points slew points"

# Time every input at each point of its own axis
# Each input's slack depends on its own slew only, so one pass serves all
# inputs at the same point of their axes.
set channel [open $slacks_file.tmp w]
puts $channel "slew,port,max_rise,max_fall,min_rise,min_fall"
for {set point 0} {$point < $points} {incr point} {
    dict for {name axis} $axes {
        set_input_transition [lindex $axis $point] [get_ports $name]
    }
    dict for {name axis} $axes {
        set port [get_ports $name]
        set row [list [lindex $axis $point] $name]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend row [get_property $port $property]
        }
        puts $channel [join $row ,]
    }
    puts "sweep: point $point done"
}
close $channel
file rename -force $slacks_file.tmp $slacks_file
puts "sweep: wrote $slacks_file"
