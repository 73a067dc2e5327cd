# Flat setup and hold across both levels

source [file dirname [file normalize [info script]]]/read_flat.tcl
set report_file $::env(REPORT_FILE)

# Refuse a session that leaves registers without a clock
# With the kit's libraries a clock gate whose test enable is held passes no
# edge, and its registers would drop out of the check unseen.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    error "flat: no clock at [llength $unclocked] register clock pins in $mode at $corner, first [lindex $unclocked 0]"
}

# Report the worst paths of each check
file mkdir [file dirname $report_file]
set report [open $report_file.tmp w]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report_file.tmp
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file.tmp
check_setup -verbose >> $report_file.tmp
file rename -force $report_file.tmp $report_file

# Judge the slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} {
    error "flat: negative slack in $mode at $corner, see $report_file"
}
puts "flat: PASS $mode $corner"
