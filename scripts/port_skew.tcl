# Port window of the ECO stage's skewed registers

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common/platform.tcl
set_thread_count 4

set corner $::env(SKEW_CORNER)
set layout_def $::env(SKEW_DEF)
set spef $::env(SKEW_SPEF)
set macro_lefs $::env(SKEW_MACRO_LEFS)
set tile_lib $::env(SKEW_TILE_VIEWS)/sae_tile_[string tolower $corner].lib
set register_list $::env(SKEW_REGISTERS)
set port_window $::env(PORT_WINDOW)
set outside_out $::env(SKEW_OUTSIDE)
set role [dict get {SS slow TT typical FF fast} $corner]
foreach path [list $layout_def {*}$macro_lefs $tile_lib $spef $register_list] {
    if {![file exists $path]} {
        error "skew: no $path"
    }
}

# Read the registers to judge
set registers {}
set channel [open $register_list]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne ""} {
        lappend registers $line
    }
}
close $channel
if {![llength $registers]} {
    error "skew: no register in $register_list"
}

# Read the corner's cells and macros
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $tile_lib

# Open the layout with its extraction
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_def
read_spef $spef

# Read the constraints as sign-off does
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
}
set ::env(SCAN_EN_FREE) 0
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sae_engine.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Annotate again after the constraints
# The reference-pin search in the constraints times the design once, and the
# timer then keeps each net's reduced model, as in the sign-off sessions.
read_spef $spef

# Take the mean over every register of the clock, as sign-off does
set mean [mean_clock_arrival clk]
puts [format "skew: %s, %s, mean clock arrival %.1f ps, window %g ps" \
    $corner [file tail $layout_def] $mean $port_window]

# Judge each register at the middle of its early and late arrival
# Sign-off takes a register's arrival there, so the derates cancel out.
set outside {}
foreach register $registers {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq ""} {
        error "skew: no clock pin on $register"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
        if {$value eq "" || abs($value) > 1e6} {
            error "skew: no clock arrival at $register at $corner"
        }
    }
    set arrival [expr {($late + $early) / 2.0}]
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > $port_window} {
        lappend outside $register
        set verdict outside
    } else {
        set verdict inside
    }
    puts [format "skew: %s %s arrives at %.1f ps, %+.1f ps from the mean, %s" \
        $corner $register $arrival $offset $verdict]
}

# Write the registers outside, and fail on any
set channel [open $outside_out.tmp w]
foreach register $outside {
    puts $channel $register
}
close $channel
file rename -force $outside_out.tmp $outside_out
if {[llength $outside]} {
    puts "skew: FAIL $corner, [llength $outside] of [llength $registers] registers outside the window"
    exit 1
}
puts "skew: PASS $corner, [llength $registers] registers inside the window"
