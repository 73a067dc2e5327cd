# Reference arrival of the port budgets at one corner

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common/platform.tcl
set_thread_count 4

set corner $::env(MODEL_CORNER)
set layout_db $::env(HANDOFF_DB)
set tile_lib $::env(HANDOFF_TILE_VIEWS)/sae_tile_[string tolower $corner].lib
set spef $::env(HANDOFF_SPEF)_[string tolower $corner].spef
set reference_out $::env(MODEL_REFERENCE)
if {$corner ni {SS TT FF}} {
    error "export: corner $corner is none of SS, TT and FF"
}
foreach path [list $layout_db $tile_lib $spef] {
    if {![file exists $path]} {
        error "export: no $path"
    }
}

# Read the corner's cells and macros
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $tile_lib

# Open the routed engine with the hand-off parasitics of the corner
read_db $layout_db
read_spef $spef

# Read the constraints as sign-off applies them
# The reference register depends on the clock tree alone, which scan_en does
# not change, so the functional mode serves both.
set ::env(SCAN_EN_FREE) 0
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sae_engine.sdc

# Take the register nearest the mean clock arrival, as sign-off does
set words [at_mean_arrival clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
    error "export: no reference register at $corner, the clock may be ideal"
}
set reference [lindex $words $at+1]
set mean [mean_clock_arrival clk]

# Read its late and early arrival, with the derates
# Sign-off counts a setup budget from the late arrival and a hold budget from
# the early one, at inputs and outputs alike, and removes no reconvergence
# pessimism between the reference and the other registers.
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
foreach value [list $late $early $mean] {
    if {$value eq "" || abs($value) > 1e6} {
        error "export: no clock arrival at [get_full_name $reference] at $corner"
    }
}

# Write the corner's values
set channel [open $reference_out.tmp w]
puts $channel [format "%s\t%s\t%.2f\t%.2f\t%.2f" $corner [get_full_name $reference] $late $early $mean]
close $channel
file rename -force $reference_out.tmp $reference_out
puts [format "export: %s reference %s, late %.2f ps, early %.2f ps, mean of the registers %.2f ps" \
    $corner [get_full_name $reference] $late $early $mean]
