# Hand-off constraints of one mode

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common/platform.tcl
set_thread_count 4

set mode $::env(HANDOFF_MODE)
set layout_db $::env(HANDOFF_DB)
set tile_views $::env(HANDOFF_TILE_VIEWS)
set spef_prefix $::env(HANDOFF_SPEF)
set sdc_out $::env(HANDOFF_SDC)
set corners {SS TT FF}
foreach corner $corners {
    foreach path [list $tile_views/sae_tile_[string tolower $corner].lib ${spef_prefix}_[string tolower $corner].spef] {
        if {![file exists $path]} {
            error "export: no $path"
        }
    }
}

# Read every corner's cells and macros
define_corners {*}$corners
foreach corner $corners {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $tile_views/sae_tile_[string tolower $corner].lib
}

# Open the routed engine with its hand-off parasitics
puts "export: $mode constraints on $layout_db"
read_db $layout_db
foreach corner $corners {
    read_spef -corner $corner ${spef_prefix}_[string tolower $corner].spef
}

# Read the constraints as sign-off applies them
# The make environment leaves scan_en free for the flow, so hold it here by
# case analysis. With the tree marked as built, each port budget takes as its
# reference the register whose clock arrival lies nearest the mean at every
# corner.
set ::env(SCAN_EN_FREE) 0
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sae_engine.sdc

# Write the mode's constraints
# The driving cells come out bound to the slow library. Drop that binding, so
# that a session at TT or FF finds the buffer in its own library.
write_sdc $sdc_out.tmp
set handle [open $sdc_out.tmp]
set text [read $handle]
close $handle
set unbound [regsub -all -- {set_driving_cell -library \S+ } $text {set_driving_cell }]
set handle [open $sdc_out.tmp w]
puts -nonewline $handle $unbound
close $handle
file rename -force $sdc_out.tmp $sdc_out
puts "export: $mode constraints $sdc_out"
