# Engine and tile netlists, timed flat at one corner and mode

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common/platform.tcl

# The standalone timer takes its threads on its command line
if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
}

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set engine_netlist $::env(ENGINE_NETLIST)
set engine_parasitics $::env(ENGINE_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_parasitics $::env(TILE_SPEF)
foreach path [list $engine_netlist $engine_parasitics $tile_netlist $tile_parasitics] {
    if {![file exists $path]} {
        error "flat: no $path"
    }
}

# Read the corner's cells and the SRAM, whose view is typical only
# In scan shift the clock gates' test enable is held at 1, and with the
# kit's libraries the timer then passes no clock edge through a gate. Sign-off
# copies the sequential libraries without that condition, so a shift session
# reads its copies where FLAT_LIBERTY_DIR names them.
set copies 0
foreach lib [liberty_files $corner] {
    if {$mode eq "shift" && [info exists ::env(FLAT_LIBERTY_DIR)] && $::env(FLAT_LIBERTY_DIR) ne ""
            && [file exists $::env(FLAT_LIBERTY_DIR)$lib]} {
        set lib $::env(FLAT_LIBERTY_DIR)$lib
        incr copies
    }
    read_liberty $lib
}
if {$mode eq "shift" && [info exists ::env(FLAT_LIBERTY_DIR)] && $::env(FLAT_LIBERTY_DIR) ne "" && !$copies} {
    error "flat: no sign-off copy of a cell library in $::env(FLAT_LIBERTY_DIR)"
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# Link the engine over the tile's own netlist
read_verilog $tile_netlist
read_verilog $engine_netlist
link_design sae_engine

# Hold scan_en by case analysis as sign-off does, whatever the flow exports
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sae_engine.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Annotate both levels, every tile from the tile's own extraction
read_spef $engine_parasitics
set tiles [get_cells -filter "ref_name == sae_tile" *]
if {[llength $tiles] != 16} {
    error "flat: [llength $tiles] sae_tile instances, expected 16"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_parasitics
}
report_parasitic_annotation
puts "flat: $corner $mode, engine and 16 tiles annotated"
