# Block views on sign-off's extraction

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl
source $flow_dir/$block/setup.tcl
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
set parasitics $::env(MODEL_SPEF)
set stock_dir $results/views/stock
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set_thread_count 4

# Open the final DEF where one is given, which is the layout that the
# extraction read, else the stage database
if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
    set layout $::env(LAYOUT_DEF)
    set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
} else {
    set layout $results/$view_stage.odb
    set macro_lefs {}
}
foreach path [list $layout $parasitics {*}$macro_lefs] {
    if {![file exists $path]} {
        error "views: no $path"
    }
}
if {[file extension $layout] eq ".def"} {
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}

# Annotate the extracted wires, then read the constraints
source $rc_script
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Write the stock model of the corner, and the abstract with the slow corner
file mkdir $stock_dir
set view_name ${block}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $block $stock_dir/$view_name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$block.lef

    # Replace the bloated M7 obstruction by the layout's own M7 shapes, since
    # one box over the block would cover the tracks reserved for the chip's buses
    if {[info exists m7_reserved_phase]} {
        set abstract_def $layout
        if {[file extension $layout] ne ".def"} {
            set abstract_def $results/views/abstract_source.def
            write_def $abstract_def
        }
        exec $python [file dirname [file normalize [info script]]]/abstract_m7.py \
            --abstract $results/views/$block.lef --def $abstract_def \
            {*}[concat {*}[lmap lef [list $tech_lef {*}$macro_lefs] {list --lef $lef}]] >@ stdout 2>@ stderr
    }
}
puts "views: $view_name written from [file tail $layout] on $parasitics"

# Write the slew axes of the input checks, which sign-off's timer fills in
set axes_file $stock_dir/axes_[string tolower $corner].txt
exec $python [file dirname [file normalize [info script]]]/model_slew.py axes \
    --lib $stock_dir/$view_name.lib --out $axes_file >@ stdout 2>@ stderr
