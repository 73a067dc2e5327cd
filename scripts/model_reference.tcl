# Port slacks of the routed engine as sign-off times it

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common/platform.tcl
set_thread_count 4

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set layout_def $::env(REFERENCE_DEF)
set macro_lefs $::env(REFERENCE_MACRO_LEFS)
set tile_lib $::env(REFERENCE_TILE_VIEWS)/sae_tile_[string tolower $corner].lib
set spef $::env(REFERENCE_SIGNOFF)/parasitics/$corner.spef
set facts $::env(REFERENCE_SIGNOFF)/timing/$mode/$corner/sta.tsv
set slacks_out $::env(REFERENCE_SLACKS)
set role [dict get {SS slow TT typical FF fast} $corner]
foreach path [list $layout_def {*}$macro_lefs $tile_lib $spef $facts] {
    if {![file exists $path]} {
        error "reference: no $path"
    }
}

# Read the corner's cells and macros
# Take each library from sign-off's own copies where the run holds one. Its
# copies of the sequential libraries drop the when condition on the clock
# gates' clock arc, and with the kit's, every port line of scan shift came out
# 1.7 ps (FF) to 3.3 ps (SS) off sign-off's.
foreach lib [liberty_files $corner] {
    if {[file exists $::env(REFERENCE_SIGNOFF)/liberty$lib]} {
        set lib $::env(REFERENCE_SIGNOFF)/liberty$lib
    }
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $tile_lib

# Open the routed engine with sign-off's own parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_def
read_spef $spef

# Read the constraints as sign-off does
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set ::env(SCAN_EN_FREE) 0
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sae_engine.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Annotate again after the constraints
# The reference-pin search in the constraints times the design once, and the
# timer then keeps each net's reduced model. Sign-off reads its parasitics
# again at this point, so this session does too.
read_spef $spef
puts "reference: $mode $corner, [file tail $layout_def] with $spef"

# Collect the port lines of sign-off's facts
set listed {}
set channel [open $facts]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side check - - endpoint startpoint
    if {[string first / $endpoint] >= 0 && [string first / $startpoint] >= 0} continue
    lappend listed [list $side $check $endpoint $startpoint]
}
close $channel
if {![llength $listed]} {
    error "reference: no port line in $facts"
}
puts "reference: $mode $corner, [llength $listed] port lines in $facts"

proc pin_or_port {name} {
    set found [get_ports -quiet $name]
    if {![llength $found]} {
        set found [get_pins -quiet $name]
    }
    if {![llength $found]} {
        set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $found] != 1} {
        error "reference: $name names [llength $found] pins"
    }
    return $found
}

# Write the worst setup and hold slack of every data port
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
if {$timed == 0} {
    error "reference: no port reaches a check in $mode at $corner"
}

# Retime each listed pair of sign-off's facts
set done 0
foreach entry $listed {
    lassign $entry side check endpoint startpoint
    set paths [find_timing_paths -from [pin_or_port $startpoint] -to [pin_or_port $endpoint] -path_delay $side]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    if {$slack ne "none"} {
        set slack [format %.3f $slack]
    }
    puts $channel "pair\t$side\t$check\t$endpoint\t$startpoint\t$slack"
    if {[incr done] % 500 == 0} {
        puts "reference: $mode $corner, $done of [llength $listed] pairs retimed"
    }
}
close $channel
file rename -force $slacks_out.tmp $slacks_out
puts "reference: $mode $corner, $timed port slacks and $done pairs in $slacks_out"
