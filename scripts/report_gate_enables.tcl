# Setup and hold of every clock gate's enable pins at one corner and mode, as a table
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

proc fail {message} {
    puts "gate-enables: FAIL, cannot report: $message"
    exit 1
}

foreach name {GATES_CORNER GATES_MODE GATES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
proc setting {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }
set corner $::env(GATES_CORNER)
set mode $::env(GATES_MODE)
set out $::env(GATES_OUT)
set spef [setting GATES_SPEF]
set sdc [setting GATES_SDC]
if {$sdc eq ""} { set sdc $project_dir/constraints/$mode.sdc }
set gate_pattern [expr {[setting GATES_PATTERN] eq "" ? "sg13g2_*lgcp*" : $::env(GATES_PATTERN)}]
file mkdir [file dirname $out]
foreach path [list $sdc {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $path]} { fail "no file $path" }
}

# Design, either the routed database or a netlist of cells alone
read_libraries $corner
if {[setting GATES_DB] ne ""} {
    if {![file exists $::env(GATES_DB)]} { fail "no database $::env(GATES_DB)" }
    read_db $::env(GATES_DB)
    set design [file tail $::env(GATES_DB)]
} elseif {[setting GATES_NETLIST] ne "" && [setting GATES_TOP] ne ""} {
    if {![file exists $::env(GATES_NETLIST)]} { fail "no netlist $::env(GATES_NETLIST)" }
    read_verilog $::env(GATES_NETLIST)
    if {[catch {link_design $::env(GATES_TOP)} message]} { fail "link: $message" }
    set design [file tail $::env(GATES_NETLIST)]
} else {
    fail "neither GATES_DB nor GATES_NETLIST with GATES_TOP is set"
}
set_thread_count $threads

# Timing as sign-off sets it up
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$spef ne ""} { read_spef $spef }

set table [open $out.new w]
proc row {args} {
    global table
    puts $table [join $args \t]
}
row design $design
row parasitics [expr {$spef eq "" ? "none" : $spef}]
row corner $corner
row mode $mode

# Enable pins by Liberty: the pins that the gate's own setup and hold
# checks end at
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ $gate_pattern"]
row gates [llength $gates]
set enable_ports [dict create]
foreach master [lsort -unique [lmap gate $gates { get_property $gate ref_name }]] {
    set ports {}
    foreach arcs [[lindex [get_lib_cells */$master] 0] timing_arc_sets] {
        if {[$arcs role] in {setup hold}} { lappend ports [get_name [$arcs to]] }
    }
    dict set enable_ports $master [lsort -unique $ports]
    row enable_ports $master {*}[dict get $enable_ports $master]
}

# One row for each enable pin: setup and hold slack, or the constant that
# case analysis holds it at
foreach gate $gates {
    set master [get_property $gate ref_name]
    foreach port [dict get $enable_ports $master] {
        set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == $port"]
        if {![llength $pin]} {
            row enable [get_full_name $gate] $master $port unconnected none none -
            continue
        }
        set slacks {}
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            lappend slacks [if {[string is double -strict $slack] && abs($slack) < 1e20} { format %.4f $slack } else { list none }]
        }
        set constant [sta::pin_sim_logic_value $pin]
        if {$constant ni {0 1}} { set constant - }
        row enable [get_full_name $gate] $master $port connected {*}$slacks $constant
    }
}

# Enable nets without parasitics
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\s*\n(.*?)Found \d+ partially} $text -> count names]} {
        fail "cannot read report_parasitic_annotation"
    }
    if {[llength $names] != $count} { fail "report_parasitic_annotation lists [llength $names] of $count drivers" }
    set unannotated [dict create]
    foreach name $names { dict set unannotated $name 1 }
    foreach gate $gates {
        foreach pin [get_pins -quiet -of_objects $gate -filter "direction == input"] {
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                if {[dict exists $unannotated [get_full_name $driver]]} { row unannotated [get_full_name $pin] [get_full_name $driver] }
            }
        }
    }
}

row end
close $table
file rename -force $out.new $out
puts "gate-enables: $corner $mode, [llength $gates] clock gates, [file tail $out] written"
