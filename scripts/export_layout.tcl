# Netlist and parasitics of a finished layout

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/platform.tcl
set_thread_count 4

set layout_def $::env(LAYOUT_DEF)
set out_dir $::env(EXPORT_DIR)
if {![file exists $layout_def]} {
    error "export: no layout $layout_def"
}

# Read technology, cells and macros
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    if {![file exists $lef]} {
        error "export: no macro abstract $lef"
    }
    read_lef $lef
}
puts "export: reading $layout_def"
read_def $layout_def

# Write the logic without fillers, decaps and taps, or the parasitics
file mkdir $out_dir
set kind $::env(EXPORT_KIND)
if {$kind eq "netlist"} {
    write_verilog -remove_cells {*FILLER* DECAP* TAPCELL*} $out_dir/netlist.v.tmp
    file rename -force $out_dir/netlist.v.tmp $out_dir/netlist.v
    puts "export: netlist $out_dir/netlist.v"
} elseif {$kind eq "parasitics"} {
    # The platform's one set of rules serves every corner on ASAP7
    # Give the cuts the platform's resistances in ohms, which the technology
    # LEF lacks, or the extractor guesses them from their size (27.7 against 17.2
    # ohms on V1 to V3) and the tile's high-fanout input nets come out 9 ps slow.
    foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out_dir/parasitics.spef.tmp
    file rename -force $out_dir/parasitics.spef.tmp $out_dir/parasitics.spef
    puts "export: parasitics $out_dir/parasitics.spef"
} else {
    error "export: unknown kind $kind"
}
