# Flat clock insertion delay and skew at every flop

source [file dirname [file normalize [info script]]]/read_flat.tcl
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)

# Collect the late arrival of the rising edge at every flop of both levels.
# Insertion is the latest of them, with OCV, and skew their spread.
set latest -1e9
set earliest 1e9
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
        error "flat: no clock arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    incr flops
}
if {$flops == 0} {
    error "flat: no flops found"
}

set skew [expr {$latest - $earliest}]
puts [format "clock: %s %d flops, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
    $corner $flops $latest $latest_pin $earliest $earliest_pin $skew]

# Judge the limits where the corner binds them
if {[info exists ::env(CLOCK_JUDGED)] && $::env(CLOCK_JUDGED)} {
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        error [format "clock: %s over the limits of %s ps insertion and %s ps skew" $corner $insertion_limit $skew_limit]
    }
    puts "clock: PASS $corner"
}
