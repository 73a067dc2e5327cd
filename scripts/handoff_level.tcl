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
