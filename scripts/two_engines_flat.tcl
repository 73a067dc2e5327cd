# Two abutted engines timed flat against their models

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/platform.tcl

# The standalone timer takes its threads on its command line
if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
}

set corner $::env(CORNER)
set engine_netlist $::env(ENGINE_NETLIST)
set engine_parasitics $::env(ENGINE_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_parasitics $::env(TILE_SPEF)
set netlist $::env(TWO_ENGINES_NETLIST)
set out_dir $::env(TWO_ENGINES_DIR)
set modes {func shift}
set model_file [expr {[info exists ::env(MODEL_CSV)] ? $::env(MODEL_CSV) : "$out_dir/model_$corner.csv"}]
set tolerance $::env(TOLERANCE_PS)
set inputs [list $engine_netlist $engine_parasitics $tile_netlist $tile_parasitics $netlist $model_file]
foreach mode $modes {
    lappend inputs $out_dir/two_engines_${corner}_$mode.sdc
}
foreach path $inputs {
    if {![file exists $path]} {
        error "flat two engines: no $path"
    }
}

# Read the corner's cells and the SRAM, whose view is typical only
# The session times scan shift too, in which the clock gates' test enable is
# held at 1. With the kit's libraries the timer then passes no clock edge
# through a gate, so the session reads sign-off's copies of the libraries,
# which drop that condition and time the functional mode alike.
set copies 0
foreach lib [liberty_files $corner] {
    if {[info exists ::env(FLAT_LIBERTY_DIR)] && $::env(FLAT_LIBERTY_DIR) ne ""
            && [file exists $::env(FLAT_LIBERTY_DIR)$lib]} {
        set lib $::env(FLAT_LIBERTY_DIR)$lib
        incr copies
    }
    read_liberty $lib
}
if {!$copies} {
    error "flat two engines: no sign-off copy of a cell library in FLAT_LIBERTY_DIR"
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# Link two engines over the tile's own netlist
read_verilog $tile_netlist
read_verilog $engine_netlist
read_verilog $netlist
link_design two_engines

# Join the two engines' chain ports with a negligible resistance, because
# the abutment has no wire. Without this top net the east engine's loads
# fall outside the driver's network and see no wire delay, which hid up to
# 10 ps on the chain nets.
set east_pins {}
foreach pin [get_pins engine_east/act_in_*] {
    dict set east_pins [string range [get_full_name $pin] [string length engine_east/act_in_] end] $pin
}
set spef_file $out_dir/abutment_$corner.spef
set channel [open $spef_file.tmp w]
puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"two_engines\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
dict for {bit pin} $east_pins {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        error "flat two engines: act_in_$bit of the east engine is on no net"
    }
    puts $channel "*D_NET [get_full_name $net] 0\n*CONN\n*I engine_west:act_out_$bit O\n*I engine_east:act_in_$bit I"
    puts $channel "*RES\n1 engine_west:act_out_$bit engine_east:act_in_$bit 0.001\n*END\n"
}

# Tie the clock port to both engines' clk pins the same way. Without it the
# engines' root wires hang on an ideal port as bare capacitance, so the root
# buffers see no wire delay and a step edge, 17 to 20 ps early at SS.
puts $channel "*D_NET clk 0\n*CONN\n*P clk I\n*I engine_west:clk I\n*I engine_east:clk I"
puts $channel "*RES\n1 clk engine_west:clk 0.001\n2 clk engine_east:clk 0.001\n*END\n"
close $channel
file rename -force $spef_file.tmp $spef_file

# Annotate the abutment, both engines and every tile of each
read_spef $spef_file
foreach engine {engine_west engine_east} {
    read_spef -path $engine $engine_parasitics
    set tiles [get_cells -filter "ref_name == sae_tile" $engine/*]
    if {[llength $tiles] != 16} {
        error "flat two engines: [llength $tiles] sae_tile instances in $engine, expected 16"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_parasitics
    }
}
report_parasitic_annotation
puts "flat two engines: $corner, the abutment, both engines and 32 tiles annotated"

# Find the east engine's cell inputs on each chain net
set boundary {}
foreach net [get_nets engine_east/act_in_*] {
    set bit [string range [get_full_name $net] [string length engine_east/act_in_] end]
    if {![dict exists $east_pins $bit]} {
        continue
    }
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            dict lappend boundary $bit $pin
        }
    }
}
if {[lsort [dict keys $boundary]] ne [lsort [dict keys $east_pins]]} {
    error "flat two engines: cell inputs found for [dict size $boundary] of [dict size $east_pins] chain inputs"
}

# Take the worst edge of each chain bit where it enters the east engine's
# cells, with its arrival and required time, which comes from the slack
proc chain_timing {check} {
    global boundary corner
    set found {}
    dict for {bit pins} $boundary {
        foreach pin $pins {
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
        }
        if {![dict exists $found $bit]} {
            error "flat two engines: no $check path enters the east engine on act_in_$bit at $corner"
        }
    }
    return $found
}

# Read the model's figures of the corner
set model {}
set channel [open $model_file]
if {[gets $channel] ne "corner,mode,check,bit,slack,arrival,required"} {
    error "flat two engines: $model_file has no model header"
}
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]
        || ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 6]]} {
        error "flat two engines: cannot read '$line' in $model_file"
    }
    lassign $fields row_corner mode check bit slack arrival required
    dict set model $mode $check $bit [list $slack $arrival $required]
}
close $channel
puts "flat two engines: model figures from $model_file"

proc statistics {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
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

# Time the chain flat in each mode with the constraints of the model run,
# and set each bit beside its model figures
set channel [open $out_dir/flat_$corner.csv.tmp w]
puts $channel [join {corner mode check bit model_slack flat_slack slack_difference model_arrival flat_arrival
    model_required flat_required} ,]
set optimistic {}
foreach mode $modes {
    read_sdc $out_dir/two_engines_${corner}_$mode.sdc

    # Check that the clock reaches each engine's root buffers over its port wire
    foreach engine {engine_west engine_east} {
        foreach pin [get_pins -of_objects [get_nets $engine/clk]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
                continue
            }
            set wire [get_property $pin arrival_max_rise]
            if {$wire < 0.5} {
                error [format "flat two engines: the clock reaches %s %.2f ps after the port, so the clock\
                    port's wires are not annotated" [get_full_name $pin] $wire]
            }
            puts [format "flat two engines: %s %s, clock port wire %.2f ps to %s" $corner $mode $wire \
                [get_full_name $pin]]
        }
    }
    foreach check {max min} name {setup hold} {
        if {![dict exists $model $mode $name]} {
            error "flat two engines: $model_file has no $name rows in $mode"
        }
        set modelled [dict get $model $mode $name]
        set found [chain_timing $check]
        if {[lsort [dict keys $modelled]] ne [lsort [dict keys $found]]} {
            error "flat two engines: the model and the flat netlist time different chain bits in $mode"
        }
        set differences {}
        set arrival_differences {}
        set required_differences {}
        dict for {bit values} $found {
            lassign $values flat_slack flat_arrival flat_required
            lassign [dict get $modelled $bit] model_slack model_arrival model_required
            lappend differences [expr {$model_slack - $flat_slack}]
            lappend arrival_differences [expr {$model_arrival - $flat_arrival}]
            lappend required_differences [expr {$model_required - $flat_required}]
            puts $channel [join [list $corner $mode $name $bit $model_slack [format %.2f $flat_slack] \
                [format %.2f [lindex $differences end]] $model_arrival [format %.2f $flat_arrival] \
                $model_required [format %.2f $flat_required]] ,]
        }

        # Judge the worst bit of each, which sets the tolerated skew
        set model_bit [worst_bit $modelled]
        set flat_bit [worst_bit $found]
        set model_worst [lindex [dict get $modelled $model_bit] 0]
        set flat_worst [lindex [dict get $found $flat_bit] 0]
        puts [format "flat two engines: %s %-5s %-5s worst slack model %+.1f ps (act_in_%s), flat %+.1f ps (act_in_%s)" \
            $corner $mode $name $model_worst $model_bit $flat_worst $flat_bit]
        puts [format "flat two engines: %s %-5s %-5s model less flat per bit: slack %+.1f to %+.1f ps (mean %+.1f),\
            arrival %+.1f to %+.1f ps, required %+.1f to %+.1f ps" $corner $mode $name \
            {*}[lmap index {0 2 1} { lindex [statistics $differences] $index }] \
            {*}[lmap index {0 2} { lindex [statistics $arrival_differences] $index }] \
            {*}[lmap index {0 2} { lindex [statistics $required_differences] $index }]]
        if {$model_worst - $flat_worst > $tolerance} {
            lappend optimistic [format "%s in %s by %.1f ps" $name $mode [expr {$model_worst - $flat_worst}]]
        }
    }
}
close $channel
file rename -force $out_dir/flat_$corner.csv.tmp $out_dir/flat_$corner.csv
puts "flat two engines: wrote $out_dir/flat_$corner.csv"

if {[llength $optimistic]} {
    error "flat two engines: at $corner the models are optimistic beyond $tolerance ps: [join $optimistic {, }]"
}
puts "flat two engines: PASS $corner, no worst slack of the models above flat timing by more than $tolerance ps"
