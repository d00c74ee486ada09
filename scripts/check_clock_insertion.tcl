# Clock insertion from the clk pad and skew over every register and SRAM clock pin, in sta

proc fail {message} {
    puts "clock-insertion: FAIL, cannot judge: $message"
    exit 1
}

foreach name {CLOCK_LIBS CLOCK_NETLIST CLOCK_TOP CLOCK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 3.5}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]
set macro_pattern [expr {[info exists ::env(CLOCK_MACROS)] ? $::env(CLOCK_MACROS) : "RM_IHPSG13_*"}]

# Design at the slow corner
foreach lib $::env(CLOCK_LIBS) {
    if {![file exists $lib]} { fail "no Liberty file $lib" }
    read_liberty $lib
}
if {![file exists $::env(CLOCK_NETLIST)]} { fail "no netlist $::env(CLOCK_NETLIST)" }
read_verilog $::env(CLOCK_NETLIST)
if {[catch {link_design $::env(CLOCK_TOP)} message]} { fail "link: $message" }
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} { fail "no SPEF $::env(CLOCK_SPEF)" }
    read_spef $::env(CLOCK_SPEF)
    set wires "wires from $::env(CLOCK_SPEF)"
} else {
    set wires "no wire parasitics, so the figures leave out every wire"
}
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} { fail "no clock $clock_name in $::env(CLOCK_SDC)" }
set_propagated_clock $clock
set period [get_property $clock period]

# Sinks
# Clock gates pass the clock on and are not sinks. Registers that the SPI
# clock mux also feeds run on spi_sck in operation, so they are left out.
set other_sinks {}
foreach other [split [expr {[info exists ::env(CLOCK_OTHER)] ? $::env(CLOCK_OTHER) : ""}]] {
    if {$other eq ""} continue
    if {[llength [get_clocks -quiet $other]] == 0} { fail "no clock $other in $::env(CLOCK_SDC)" }
    foreach pin [all_registers -clock $other -clock_pins] { dict set other_sinks [get_full_name $pin] 1 }
}
set sinks {}
set macro_sinks 0
set left_out 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[dict exists $other_sinks [get_full_name $pin]]} {
        incr left_out
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $master]} continue
    if {[string match $macro_pattern $master]} { incr macro_sinks }
    lappend sinks $pin
}
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ $macro_pattern"]
if {[llength $sinks] == 0} { fail "no register clock pin on $clock_name" }
if {$macro_sinks != [llength $macros]} {
    fail "$macro_sinks of [llength $macros] macros have a clock pin on $clock_name"
}

# Insertion counts from the clock pad's outside pin, so the board's driver
# into the pad, which the SDC models, is taken off every arrival.
set origin 0.0
if {[info exists ::env(CLOCK_PAD_PIN)] && $::env(CLOCK_PAD_PIN) ne ""} {
    set pad_pin [get_pins -quiet $::env(CLOCK_PAD_PIN)]
    if {[llength $pad_pin] == 0} { fail "no pad pin $::env(CLOCK_PAD_PIN)" }
    set origin [get_property $pad_pin arrival_max_rise]
    if {![string is double -strict $origin]} { fail "no clock arrival at $::env(CLOCK_PAD_PIN)" }
}

# Arrival of the clock's rising source edge at each sink. A sink behind an
# odd number of inverters sees that edge as its falling one.
set arrivals {}
set inverted 0
foreach pin $sinks {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    if {$fall < $rise} {
        incr inverted
        lappend arrivals [list [expr {$fall - $origin}] [get_full_name $pin]]
    } else {
        lappend arrivals [list [expr {$rise - $origin}] [get_full_name $pin]]
    }
}
set arrivals [lsort -real -index 0 $arrivals]

# Sinks behind clock gates
# Each sink is traced back through buffers, inverters and delay cells to the
# nearest clock gate, so every gate's branch shows with its own spread.
proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} { return "" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $driver]
    }
    return ""
}
set behind [dict create]
foreach entry $arrivals {
    lassign $entry arrival name
    set cell [driver_cell [get_pins $name]]
    while {$cell ne ""} {
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp* $master]} {
            dict lappend behind [get_full_name $cell] $arrival
            break
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
        set cell [driver_cell [get_pins [get_full_name $cell]/A]]
    }
}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
set gated_sinks 0
foreach gate $gates {
    set name [get_full_name $gate]
    if {![dict exists $behind $name]} {
        if {[llength [get_nets -quiet -of_objects [get_pins $name/GCLK]]] == 0} continue
        set downstream 0
        foreach other $gates {
            if {[driver_cell [get_pins [get_full_name $other]/CLK]] eq $gate} { set downstream 1 }
        }
        if {!$downstream} { fail "clock gate $name feeds no sink with a clock arrival" }
        continue
    }
    set times [lsort -real [dict get $behind $name]]
    incr gated_sinks [llength $times]
    puts [format "clock-insertion: gate %s, %d sinks, %.3f to %.3f ns" $name [llength $times] \
        [lindex $times 0] [lindex $times end]]
}
puts "clock-insertion: [llength $gates] clock gates, $gated_sinks of [llength $sinks] sinks behind one"
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

puts "clock-insertion: $clock_name, period $period, [llength $sinks] sinks ($macro_sinks macro clock pins, $inverted inverted, $left_out left out as clocked by [expr {[info exists ::env(CLOCK_OTHER)] ? $::env(CLOCK_OTHER) : "no other clock"}]), from [format %.3f $origin] ns at the pad, $wires"
puts [format "clock-insertion: earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "clock-insertion: latest   %.3f ns at %s" $latest $latest_pin]
set failed 0
if {$latest > $max_insertion} {
    set failed 1
    puts [format "clock-insertion: insertion %.3f ns over %.3f ns" $latest $max_insertion]
}
if {$skew > $max_skew} {
    set failed 1
    puts [format "clock-insertion: skew %.3f ns over %.3f ns" $skew $max_skew]
}
puts [format "clock-insertion: %s, insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
    [expr {$failed ? "FAIL" : "PASS"}] $latest $max_insertion $skew $max_skew]
exit $failed
