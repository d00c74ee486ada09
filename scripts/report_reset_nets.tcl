# Trees of the asynchronous reset and set pins, and of scan_en, at one corner and mode, as a table
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

proc fail {message} {
    puts "reset-nets: FAIL, cannot report: $message"
    exit 1
}

foreach name {RESET_CORNER RESET_MODE RESET_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
proc setting {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }
set corner $::env(RESET_CORNER)
set mode $::env(RESET_MODE)
set out $::env(RESET_OUT)
set spef [setting RESET_SPEF]
set sdc [setting RESET_SDC]
if {$sdc eq ""} { set sdc $project_dir/constraints/$mode.sdc }
file mkdir [file dirname $out]
foreach path [list $sdc {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $path]} { fail "no file $path" }
}

# Design, either the routed database or a netlist of cells alone
read_libraries $corner
if {[setting RESET_DB] ne ""} {
    if {![file exists $::env(RESET_DB)]} { fail "no database $::env(RESET_DB)" }
    read_db $::env(RESET_DB)
    set design [file tail $::env(RESET_DB)]
} elseif {[setting RESET_NETLIST] ne "" && [setting RESET_TOP] ne ""} {
    if {![file exists $::env(RESET_NETLIST)]} { fail "no netlist $::env(RESET_NETLIST)" }
    read_verilog $::env(RESET_NETLIST)
    if {[catch {link_design $::env(RESET_TOP)} message]} { fail "link: $message" }
    set design [file tail $::env(RESET_NETLIST)]
} else {
    fail "neither RESET_DB nor RESET_NETLIST with RESET_TOP is set"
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

# Asynchronous pins by Liberty
# A pin is asynchronous when the cell has a set or clear arc from it to an
# output. Its release is the edge of its recovery check, or else the edge
# opposite to the set or clear arc's.
set async_ports [dict create]
set check_ports [dict create]
set buffer_cells [dict create]
foreach library [get_libs *] {
    foreach cell [get_lib_cells -quiet [get_name $library]/*] {
        set name [get_name $cell]
        if {[$cell is_buffer]} { dict set buffer_cells $name buffer }
        if {[$cell is_inverter]} { dict set buffer_cells $name inverter }
        set releases [dict create]
        foreach arcs [$cell timing_arc_sets] {
            set role [$arcs role]
            if {$role in {setup hold}} { dict set check_ports $name [get_name [$arcs to]] 1 }
            if {$role eq "recovery"} {
                dict set releases [get_name [$arcs to]] [[lindex [$arcs timing_arcs] 0] to_edge_name]
            } elseif {$role eq "Reg Set/Clr"} {
                set port [get_name [$arcs from]]
                if {![dict exists $async_ports $name $port]} {
                    set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
                    dict set async_ports $name $port [expr {$edge eq "fall" ? "rise" : "fall"}]
                }
            }
        }
        # The recovery check's edge, where the cell has one, names the release.
        dict for {port edge} $releases {
            if {[dict exists $async_ports $name $port]} { dict set async_ports $name $port $edge }
        }
    }
}

# Origin of a net: through buffers, inverters and delay cells back to the
# first other cell's output or a port. Each entry holds the source, its net,
# the buffer stages, the inversions and the kind of source.
set origins [dict create]
proc net_origin {net} {
    global origins buffer_cells
    set name [get_full_name $net]
    if {[dict exists $origins $name]} { return [dict get $origins $name] }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] + [llength $ports] != 1} {
        set origin [list "" $name 0 0 undriven]
    } elseif {[llength $ports]} {
        set origin [list [get_full_name $ports] $name 0 0 port]
    } else {
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[dict exists $buffer_cells $master] && [llength $inputs] == 1 \
                && [llength [set input_net [get_nets -quiet -of_objects $inputs]]]} {
            lassign [net_origin $input_net] source source_net stages inversions kind
            if {[dict get $buffer_cells $master] eq "inverter"} { incr inversions }
            set origin [list $source $source_net [expr {$stages + 1}] $inversions $kind]
        } elseif {[llength $inputs] == 0} {
            set origin [list [get_full_name $drivers] $name 0 0 tie]
        } else {
            set origin [list [get_full_name $drivers] $name 0 0 cell]
        }
    }
    dict set origins $name $origin
    return $origin
}

proc opposite {edge} { expr {$edge eq "rise" ? "fall" : "rise"} }

proc real_value {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Sinks of the reset trees
set sinks {}
set tied 0
set undriven {}
dict for {master ports} $async_ports {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
    if {![llength $cells]} continue
    dict for {port release} $ports {
        set count 0
        foreach pin [get_pins -quiet -of_objects $cells -filter "lib_pin_name == $port"] {
            incr count
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                lappend undriven [get_full_name $pin]
                continue
            }
            set origin [net_origin $net]
            switch [lindex $origin 4] {
                tie { incr tied; continue }
                undriven { lappend undriven [get_full_name $pin]; continue }
            }
            lappend sinks [list $pin $release $origin]
        }
        row async_pin $master $port $release $count
    }
}
row tied $tied
foreach name $undriven { row undriven $name }

# Figures of each sink: stages, the release's travel from the source pin,
# and the recovery and removal slacks
proc source_arrival {source edge} {
    set object [get_pins -quiet $source]
    if {![llength $object]} { set object [get_ports -quiet $source] }
    if {![llength $object]} { return "" }
    return [get_property $object arrival_max_$edge]
}
set tree_nets [dict create]
foreach sink $sinks {
    lassign $sink pin release origin
    lassign $origin source source_net stages inversions kind
    set source_edge [expr {$inversions % 2 ? [opposite $release] : $release}]
    set arrival [get_property $pin arrival_max_$release]
    set start [source_arrival $source $source_edge]
    set insertion none
    if {[real_value $arrival] && [real_value $start]} { set insertion [format %.4f [expr {$arrival - $start}]] }
    set slacks {}
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        lappend slacks [if {[real_value $slack]} { format %.4f $slack } else { list none }]
    }
    row sink $source [get_full_name $pin] $stages $insertion {*}$slacks
    dict set tree_nets $source $source_net 1
}

# Nets of each tree
# The nets between the source and the sinks are those whose origin is the
# same source pin.
dict for {net origin} $origins {
    set source [lindex $origin 0]
    if {[dict exists $tree_nets $source]} { dict set tree_nets $source $net 1 }
}
dict for {source nets} $tree_nets {
    lassign [dict get $origins [lindex [dict keys $nets] 0]] - source_net - - kind
    set master ""
    if {$kind eq "cell"} { set master [get_property [get_cells -of_objects [get_pins $source]] ref_name] }
    set source_arrivals {}
    foreach edge {rise fall} {
        set value [source_arrival $source $edge]
        lappend source_arrivals [if {[real_value $value]} { format %.4f $value } else { list none }]
    }
    row tree $source $source_net $kind $master [dict size $nets] {*}$source_arrivals
}

# Parasitics of the tree nets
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
    dict for {source nets} $tree_nets {
        foreach net [dict keys $nets] {
            foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
                if {[dict exists $unannotated [get_full_name $driver]]} { row unannotated $source $net }
            }
        }
    }
}

# Routed wire of each tree by layer
proc wire_lengths {net} {
    set lengths [dict create]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} { return $lengths }
    set wire [$db_net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        # A via keeps the path's point and only changes its layer.
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
            set last ""
            continue
        }
        if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {$last ne ""} {
            lassign $last last_x last_y
            dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last [list $x $y]
    }
    return $lengths
}
set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
dict for {source nets} $tree_nets {
    set totals [dict create]
    set routed 0
    foreach net [dict keys $nets] {
        set lengths [wire_lengths [get_nets $net]]
        if {[dict size $lengths]} { incr routed }
        dict for {layer length} $lengths { dict incr totals $layer $length }
    }
    row routed_nets $source $routed [dict size $nets]
    dict for {layer length} $totals { row layer $source $layer [format %.1f [expr {double($length) / $per_micron}]] }
}

# The scan_en tree
# Scan_en is held by case analysis in every mode, so its figures are read in
# shift mode with that case lifted, once every reset figure above is taken.
set scan_port [get_ports -quiet scan_en]
if {[llength $scan_port] && $mode eq "shift"} {
    unset_case_analysis $scan_port
    set loads {}
    set port_net [get_nets -of_objects $scan_port]
    set frontier [list $port_net]
    set nets [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            dict set nets [get_full_name $net] 1
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_lib_cells -quiet -of_objects $cell] eq ""} continue
                set master [get_property $cell ref_name]
                set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
                # The pad that scan_en enters by, and the gate that qualifies it
                # with test_mode (high in shift mode), are passed as well.
                set through [expr {[dict exists $buffer_cells $master] || $net eq $port_net
                                   || [get_full_name $cell] eq "u_scan_enable_gate"}]
                if {$through && [llength $outputs] == 1 && [llength [set out_net [get_nets -quiet -of_objects $outputs]]]} {
                    lappend next $out_net
                } else {
                    lappend loads $load
                }
            }
        }
        set frontier $next
    }
    foreach load $loads {
        set origin [net_origin [get_nets -of_objects $load]]
        lassign $origin source source_net stages inversions kind
        set cell [get_cells -of_objects $load]
        set lib_pin [$load liberty_port]
        set signal [expr {$lib_pin eq "NULL" ? "none" : [$lib_pin scan_signal_type]}]
        set master [get_property $cell ref_name]
        set role [expr {[dict exists $check_ports $master [get_property $load lib_pin_name]] ? "check" : "through"}]
        set figures {}
        foreach edge {rise fall} {
            set arrival [get_property $load arrival_max_$edge]
            set start [source_arrival $source [expr {$inversions % 2 ? [opposite $edge] : $edge}]]
            lappend figures [if {[real_value $arrival] && [real_value $start]} { format %.4f [expr {$arrival - $start}] } else { list none }]
        }
        foreach side {max min} {
            set slack [get_property $load slack_$side]
            lappend figures [if {[real_value $slack]} { format %.4f $slack } else { list none }]
        }
        row scan_load $source [get_full_name $load] $master $signal $role $stages {*}$figures
    }
    set totals [dict create]
    foreach net [dict keys $nets] {
        dict for {layer length} [wire_lengths [get_nets $net]] { dict incr totals $layer $length }
    }
    row scan_nets [dict size $nets]
    dict for {layer length} $totals { row scan_layer $layer [format %.1f [expr {double($length) / $per_micron}]] }
}

row end
close $table
file rename -force $out.new $out
puts "reset-nets: $corner $mode, [llength $sinks] asynchronous pins on [dict size $tree_nets] trees, [file tail $out] written"
