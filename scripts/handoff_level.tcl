# Hand-off netlist and parasitics of one level

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/platform.tcl
set_thread_count 4

set level $::env(HANDOFF_LEVEL)
set layout_db $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_OUT)
if {![file exists $layout_db]} {
    error "export: no routed database $layout_db"
}

# Open the routed database
puts "export: $level from $layout_db"
read_db $layout_db
set design [[ord::get_db_block] getName]
if {$design ne $level} {
    error "export: $layout_db holds $design, not $level"
}

# Write the scan-inserted netlist without fillers, decaps and taps
file mkdir $out_dir
write_verilog -remove_cells {*FILLER* DECAP* TAPCELL*} $out_dir/$level.v.tmp
file rename -force $out_dir/$level.v.tmp $out_dir/$level.v
puts "export: $level netlist $out_dir/$level.v"

# Extract once for every corner
# The kit's rules file holds a single model (DensityModel 0), and sign-off
# extracts ASAP7 with that one set at SS, TT and FF, so the three SPEF files
# are the same extraction written under each corner's name.
# Give the cuts the platform's resistances in ohms, which the technology LEF
# lacks, or the extractor guesses them from their size. The flat checks
# extract the same way.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $rcx_rules

# Write each corner's parasitics
foreach corner {ss tt ff} {
    set spef $out_dir/${level}_$corner.spef
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
    puts "export: $level parasitics $spef"
}
