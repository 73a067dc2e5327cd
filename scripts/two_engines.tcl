# Two abutted engines timed from their Liberty models

# The standalone timer takes its threads on its command line
if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
}

set corner $::env(CORNER)
set model $::env(ENGINE_VIEWS)/sae_engine_[string tolower $corner].lib
set netlist $::env(TWO_ENGINES_NETLIST)
set signoff_sdc $::env(ENGINE_SDC)
set out_dir $::env(TWO_ENGINES_DIR)
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
set modes {func shift}
foreach path [list $model $netlist $signoff_sdc {*}$extra_sdc] {
    if {![file exists $path]} {
        error "two engines: no $path"
    }
}
file mkdir $out_dir

# Read the corner's model and link both engines
read_liberty $model
read_verilog $netlist
link_design two_engines

# Pair each west chain output with its east input on one net
proc chain_pins {instance prefix} {
    set found {}
    foreach pin [get_pins $instance/${prefix}*] {
        dict set found [string range [get_full_name $pin] [string length $instance/$prefix] end] $pin
    }
    return $found
}
set west_outputs [chain_pins engine_west act_out_]
set east_inputs [chain_pins engine_east act_in_]
if {![dict size $west_outputs] || [lsort [dict keys $west_outputs]] ne [lsort [dict keys $east_inputs]]} {
    error "two engines: [dict size $west_outputs] west chain outputs against [dict size $east_inputs] east inputs"
}
dict for {bit pin} $west_outputs {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [get_full_name $net] ne [get_full_name [get_nets -of_objects [dict get $east_inputs $bit]]]} {
        error "two engines: act_out_$bit of the west engine does not reach act_in_$bit of the east engine"
    }
}

# Find the port's own net by name, which the standalone timer does not give
# from the port
set clock_net [get_full_name [get_nets [get_full_name [get_ports clk]]]]
foreach engine {engine_west engine_east} {
    if {[get_full_name [get_nets -of_objects [get_pins $engine/clk]]] ne $clock_net} {
        error "two engines: $engine/clk is not on the port clk"
    }
}
puts "two engines: $corner, [dict size $west_outputs] chain pins joined, both clk pins on the port clk"

# Run the sign-off constraints of a mode with every command but the clock,
# uncertainty and derates stubbed out, and keep what those set
proc option_value {words option} {
    set index [lsearch -exact $words $option]
    if {$index < 0 || $index + 1 >= [llength $words]} {
        error "two engines: $option without a value in the sign-off constraints"
    }
    lindex $words $index+1
}

proc record_constraint {command args} {
    global recorded
    switch $command {
        create_clock {
            dict set recorded period [option_value $args -period]
        }
        set_clock_uncertainty {
            foreach check {setup hold} {
                if {"-$check" in $args} {
                    dict set recorded $check [option_value $args -$check]
                }
            }
        }
        set_timing_derate {
            # Derates that name cells act inside the engine and are left out
            set flags [lsearch -all -inline -glob $args -*]
            set values [lsearch -all -inline -not -glob $args -*]
            if {[llength $values] != 1} {
                return
            }
            foreach edge {early late} {
                foreach kind {cell_delay net_delay} {
                    if {"-$edge" in $flags && "-$kind" in $flags} {
                        dict set recorded "$edge $kind" [lindex $values 0]
                    }
                }
            }
        }
    }
}

proc signoff_values {sdc mode} {
    global recorded
    set recorded {}
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set sandbox [interp create]
    $sandbox eval {
        proc source {args} {}
        proc unknown {args} {}
    }
    $sandbox eval [list set ::SIGNOFF_MODE $mode]
    foreach command {create_clock set_clock_uncertainty set_timing_derate} {
        $sandbox alias $command record_constraint $command
    }
    $sandbox eval $text
    interp delete $sandbox
    foreach key {period setup hold {early cell_delay} {late cell_delay} {early net_delay} {late net_delay}} {
        if {![dict exists $recorded $key]} {
            error "two engines: no $key in $sdc for $mode"
        }
    }
    return $recorded
}

# Write each mode's constraints of the two engines. The models' setup and
# hold arcs already hold the OCV derates and their delay arcs do not, as the
# tile's Liberty check finds for views written this way and the flat timing
# of two engines confirms. The derates therefore go on cell and net delays
# (the launch arcs) and never on the checks.
set scan_en_value {func 0 shift 1}
foreach mode $modes {
    set values [signoff_values $signoff_sdc $mode]
    set channel [open $out_dir/two_engines_${corner}_$mode.sdc w]
    puts $channel "create_clock -name clk -period [dict get $values period] \[get_ports clk\]"
    puts $channel "set_propagated_clock \[get_clocks clk\]"
    puts $channel "set_clock_uncertainty -setup [dict get $values setup] \[get_clocks clk\]"
    puts $channel "set_clock_uncertainty -hold [dict get $values hold] \[get_clocks clk\]"
    foreach key {{early cell_delay} {late cell_delay} {early net_delay} {late net_delay}} {
        lassign $key edge kind
        puts $channel "set_timing_derate -$edge [dict get $values $key] -$kind"
    }
    puts $channel "set_case_analysis [dict get $scan_en_value $mode] \[get_ports scan_en\]"
    close $channel
    puts "two engines: $mode period [dict get $values period] ps, uncertainty [dict get $values setup] ps setup\
        and [dict get $values hold] ps hold, derates [dict get $values {early cell_delay}] early and\
        [dict get $values {late cell_delay}] late"
}

# Take the worst edge of each chain input, with its arrival and required time
# The standalone timer gives no required time of a pin, so it comes from the
# slack.
proc chain_timing {check} {
    global east_inputs corner
    set found {}
    dict for {bit pin} $east_inputs {
        foreach edge {rise fall} {
            set slack [get_property $pin slack_${check}_$edge]
            if {abs($slack) >= 1e20} {
                continue
            }
            if {![dict exists $found $bit] || $slack < [lindex [dict get $found $bit] 0]} {
                set arrival [get_property $pin arrival_${check}_$edge]
                set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
                dict set found $bit [list $slack $arrival $required]
            }
        }
        if {![dict exists $found $bit]} {
            error "two engines: no $check path reaches act_in_$bit at $corner"
        }
    }
    return $found
}

proc worst_bit {found} {
    set worst ""
    dict for {bit values} $found {
        if {$worst eq "" || [lindex $values 0] < [lindex [dict get $found $worst] 0]} {
            set worst $bit
        }
    }
    return $worst
}

proc worst_slack {check} {
    set found [chain_timing $check]
    lindex [dict get $found [worst_bit $found]] 0
}

# Time every chain bit in both modes, then move the east engine's clock to
# each end of the tolerated skew and see the slack reach zero there
set channel [open $out_dir/model_$corner.csv.tmp w]
puts $channel "corner,mode,check,bit,slack,arrival,required"
set negative {}
set east_clock [get_pins engine_east/clk]
foreach mode $modes {
    read_sdc $out_dir/two_engines_${corner}_$mode.sdc
    if {$extra_sdc ne ""} {
        read_sdc $extra_sdc
    }
    foreach check {max min} name {setup hold} {
        set found [chain_timing $check]
        dict for {bit values} $found {
            puts $channel [join [list $corner $mode $name $bit {*}[lmap value $values { format %.2f $value }]] ,]
        }
        set worst [worst_bit $found]
        set slack($mode,$name) [lindex [dict get $found $worst] 0]
        set worst_input($mode,$name) $worst
        if {$slack($mode,$name) < 0} {
            lappend negative [format "%s in %s (%.1f ps, act_in_%s)" $name $mode $slack($mode,$name) $worst]
        }
    }

    set_clock_latency $slack($mode,hold) $east_clock
    set hold_end [worst_slack min]
    set_clock_latency [expr {-$slack($mode,setup)}] $east_clock
    set setup_end [worst_slack max]
    unset_clock_latency $east_clock
    if {abs($hold_end) > 0.5 || abs($setup_end) > 0.5} {
        error [format "two engines: at the skew bounds %s at %s keeps %.1f ps of setup and %.1f ps of hold slack" \
            $mode $corner $setup_end $hold_end]
    }
    puts [format "two engines: %s %-5s setup %+8.1f ps (act_in_%s), hold %+7.1f ps (act_in_%s)" $corner $mode \
        $slack($mode,setup) $worst_input($mode,setup) $slack($mode,hold) $worst_input($mode,hold)]
}
close $channel
file rename -force $out_dir/model_$corner.csv.tmp $out_dir/model_$corner.csv
puts "two engines: wrote $out_dir/model_$corner.csv"

# Report the neighbour skew that both modes tolerate
set earlier [tcl::mathfunc::min {*}[lmap mode $modes { set slack($mode,setup) }]]
set later [tcl::mathfunc::min {*}[lmap mode $modes { set slack($mode,hold) }]]
puts [format "two engines: %s skew tolerated: the east engine's clock may arrive up to %.1f ps earlier\
    (setup) and %.1f ps later (hold) than the west engine's" $corner $earlier $later]

if {[llength $negative]} {
    error "two engines: negative slack at zero skew at $corner: [join $negative {, }]"
}
puts "two engines: PASS $corner"
