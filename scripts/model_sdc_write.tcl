# Model constraints of one mode from the engine's own

if {[llength $argv] < 4} {
    puts "export: FAIL usage: tclsh model_sdc_write.tcl MODE SDC OUT REFERENCE..."
    exit 1
}
lassign $argv mode engine_sdc sdc_out
set reference_files [lrange $argv 3 end]
set corners {SS TT FF}

proc fail {text} {
    puts "export: FAIL $text"
    exit 1
}

# Read the reference register of every corner
set reference {}
foreach path $reference_files {
    if {[catch {open $path} channel]} {
        fail "no reference file $path"
    }
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[llength $lines] != 1 || [llength [set fields [split [lindex $lines 0] \t]]] != 5} {
        fail "$path does not hold one line of corner, pin, late, early and mean"
    }
    lassign $fields corner pin late early mean
    if {$corner ni $corners || [dict exists $reference $corner]} {
        fail "$path names corner $corner"
    }
    foreach value [list $late $early $mean] {
        if {![string is double -strict $value]} {
            fail "$path holds $value as an arrival"
        }
    }
    if {$early > $late} {
        fail "$path has its early arrival after its late one"
    }
    dict set reference $corner [list pin $pin late $late early $early mean $mean]
}
foreach corner $corners {
    if {![dict exists $reference $corner]} {
        fail "no reference at $corner"
    }
}

# Run the engine's constraints with each command recorded
# get_ports hands back one token a call, so that every group keeps the
# patterns that the constraints give it.
set sandbox [interp create]
set patterns {}
set recorded {}
proc port_token {text} {
    global patterns
    set token @[dict size $patterns]
    dict set patterns $token $text
    return [list $token]
}
proc record {command args} {
    global recorded
    lappend recorded [list $command {*}$args]
    return
}
proc refuse {args} {
    error "the constraints call '[lindex $args 0]', which the model constraints do not carry"
}
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
        set_load set_input_delay set_output_delay} {
    $sandbox alias $command record $command
}
$sandbox alias get_ports port_token
$sandbox alias unknown refuse
$sandbox eval {
    proc get_clocks {name} { return [list clock:$name] }
    proc get_lib_cells {name} { return [list lib_cell:$name] }
    proc source {path} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }
}
$sandbox eval [list set ::SIGNOFF_MODE $mode]
set ::env(SCAN_EN_FREE) 0
unset -nocomplain ::env(SDC_NO_DRIVERS)
if {[catch {open $engine_sdc} channel]} {
    fail "no constraints $engine_sdc"
}
set text [read $channel]
close $channel
if {[catch {$sandbox eval $text} message]} {
    fail "$engine_sdc in $mode: $message"
}

# Name each port group after the variable that holds it alone
set group_names {}
foreach name [$sandbox eval {info globals}] {
    if {[$sandbox eval [list array exists ::$name]]} continue
    set value [$sandbox eval [list set ::$name]]
    if {[llength $value] == 1 && [dict exists $patterns $value] && ![dict exists $group_names $value]} {
        dict set group_names $value $name
    }
}
interp delete $sandbox

proc ports_of {tokens} {
    global patterns
    set found {}
    foreach token $tokens {
        if {![dict exists $patterns $token]} {
            fail "[list $tokens] is no port group of the constraints"
        }
        lappend found {*}[dict get $patterns $token]
    }
    return "\[get_ports [list $found]\]"
}

proc option {words name} {
    set at [lsearch -exact $words $name]
    if {$at < 0 || $at + 1 >= [llength $words]} {
        fail "[lindex $words 0] without $name"
    }
    lindex $words $at+1
}

# Sort the records into the file's sections
set clock_lines {}
set derate_lines {}
set mode_lines {}
set electrical_lines {}
set budgets {}
set period ""
foreach words $recorded {
    set command [lindex $words 0]
    set objects [lindex $words end]
    switch $command {
        create_clock {
            set period [option $words -period]
            lappend clock_lines "create_clock -name [option $words -name] -period $period [ports_of $objects]"
        }
        set_clock_uncertainty {
            if {![string match clock:* $objects]} {
                fail "set_clock_uncertainty on $objects in $mode"
            }
            lappend clock_lines "[lrange $words 0 end-1] \[get_clocks [string range $objects 6 end]\]"
        }
        set_timing_derate {
            # Leave out the SRAMs' own derates, which act inside the engine
            if {![string match lib_cell:* $objects]} {
                lappend derate_lines "$words"
            }
        }
        set_case_analysis {
            lappend mode_lines "set_case_analysis [lindex $words 1] [ports_of $objects]"
        }
        set_driving_cell {
            lappend electrical_lines "[lrange $words 0 end-1] [ports_of $objects]"
        }
        set_load {
            lappend electrical_lines "set_load [lindex $words 1] [ports_of $objects]"
        }
        set_input_delay - set_output_delay {
            if {"-reference_pin" in $words} {
                fail "$command with a reference pin in $mode"
            }
            set side [expr {"-max" in $words ? "max" : "min"}]
            if {"-max" in $words && "-min" in $words} {
                fail "$command with both -max and -min in $mode"
            }
            set value [lindex $words end-1]
            if {![string is double -strict $value]} {
                fail "$command $value in $mode"
            }
            foreach token $objects {
                dict set budgets $token $command [option $words -clock] $side $value
            }
        }
    }
}
if {$period eq "" || ![llength $derate_lines] || ![llength $mode_lines] || ![dict size $budgets]} {
    fail "$engine_sdc gives no clock, derates, case analysis or budgets in $mode"
}

# Write the file
set name [file tail $sdc_out]
set channel [open $sdc_out.tmp w]
puts $channel "# sae_engine constraints for its Liberty models alone, $mode mode (ps, fF)"
puts $channel ""
puts $channel "# Corner"
puts $channel "# Set sae_engine_corner to SS, TT or FF before you read this file."
puts $channel "# Every port budget counts from the clock's arrival at the engine's reference"
puts $channel "# register, the one nearest the mean arrival of all its registers. The models"
puts $channel "# lack that register, so its arrival at each corner stands here: the late one"
puts $channel "# for setup and the early one for hold, both with the OCV derates, at inputs"
puts $channel "# and outputs alike. Sign-off removes no clock reconvergence pessimism between"
puts $channel "# the reference and the other registers, and neither does this file."
puts $channel "if {!\[info exists ::sae_engine_corner\]} {"
puts $channel "    error \"$name: set sae_engine_corner to SS, TT or FF before reading it\""
puts $channel "}"
puts $channel "# Reference register and its arrivals at each corner"
foreach corner $corners {
    dict with reference $corner {
        puts $channel [format "# %s: %s, mean arrival of the registers %.2f ps" $corner $pin $mean]
    }
}
puts $channel "set sae_engine_reference {"
foreach corner $corners {
    dict with reference $corner {
        puts $channel [format "    %s {late %.2f early %.2f}" $corner $late $early]
    }
}
puts $channel "}"
puts $channel "if {!\[dict exists \$sae_engine_reference \$::sae_engine_corner\]} {"
puts $channel "    error \"$name: sae_engine_corner is \$::sae_engine_corner, not SS, TT or FF\""
puts $channel "}"
puts $channel "set sae_engine_late \[dict get \$sae_engine_reference \$::sae_engine_corner late\]"
puts $channel "set sae_engine_early \[dict get \$sae_engine_reference \$::sae_engine_corner early\]"
puts $channel ""
puts $channel "# Clock"
puts $channel "# The models hold the engine's clock insertion, so the clock is propagated."
foreach line $clock_lines {
    puts $channel $line
}
puts $channel "set_propagated_clock \[get_clocks clk\]"
puts $channel ""
puts $channel "# OCV"
puts $channel "# The models' setup and hold arcs already hold the derates, those of the"
puts $channel "# SRAMs included, so these reach the drivers and the clock-to-output arcs."
foreach line $derate_lines {
    puts $channel $line
}
puts $channel ""
puts $channel "# Mode"
foreach line $mode_lines {
    puts $channel $line
}
puts $channel ""
puts $channel "# Port electrical"
foreach line $electrical_lines {
    puts $channel $line
}
puts $channel ""
puts $channel "# Port budgets"
foreach token [dict keys $patterns] {
    if {![dict exists $budgets $token]} continue
    set commands [dict get $budgets $token]
    set label [expr {[dict exists $group_names $token] ? [dict get $group_names $token] : "ports"}]
    puts $channel "# [string totitle [string map {_ " "} $label]]"
    dict for {command clocks} $commands {
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        dict for {clock sides} $clocks {
            foreach side {max min} {
                if {![dict exists $sides $side]} {
                    fail "$command -$side missing on [ports_of $token] in $mode"
                }
                set arrival [dict get {max sae_engine_late min sae_engine_early} $side]
                puts $channel "$command \[expr {[dict get $sides $side] $sign \$$arrival}\] -clock $clock -$side\
                    [ports_of $token]"
            }
        }
    }
}
close $channel
file rename -force $sdc_out.tmp $sdc_out
puts "export: $mode model constraints $sdc_out, [dict size $budgets] port groups, period $period ps"
