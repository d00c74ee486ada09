# Slow-corner paths that the design review asks to see: the worst setup path
# out of each SRAM's read data, and the recovery and removal checks of an
# asynchronous input such as spi_cs_n, in sta

proc fail {message} {
    puts "review-paths: FAIL, cannot report: $message"
    exit 1
}

foreach name {SRAM_LIBS SRAM_NETLIST SRAM_TOP SRAM_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set macro_pattern [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "RM_IHPSG13_*"}]

# Design at the slow corner, with 5% on-chip variation on cells and wires
foreach lib $::env(SRAM_LIBS) {
    if {![file exists $lib]} { fail "no Liberty file $lib" }
    read_liberty $lib
}
if {![file exists $::env(SRAM_NETLIST)]} { fail "no netlist $::env(SRAM_NETLIST)" }
read_verilog $::env(SRAM_NETLIST)
if {[catch {link_design $::env(SRAM_TOP)} message]} { fail "link: $message" }
read_sdc $::env(SRAM_SDC)
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
    if {![file exists $::env(SRAM_SPEF)]} { fail "no SPEF $::env(SRAM_SPEF)" }
    read_spef $::env(SRAM_SPEF)
    set wires "wires from $::env(SRAM_SPEF)"
} else {
    set wires "no wire parasitics"
}
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set macros [get_cells -quiet -hierarchical -filter "ref_name =~ $macro_pattern"]
if {[llength $macros] == 0} { fail "no instance of $macro_pattern" }

# One line for each memory: its clock-to-output and the worst path from it
puts [format "%-26s %-34s %8s %8s %8s  %s" instance master clk_ns dout_ns slack_ns endpoint]
set failed 0
foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
    set master [get_property [get_cells $macro] ref_name]
    set paths [find_timing_paths -from [get_pins $macro/A_CLK] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} { fail "no timed path from $macro/A_CLK" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { fail "no slack for the path from $macro" }
    # Sta starts a memory's read path at its data pin, so the clock's arrival
    # comes from the clock pin, read once the path's own figures are taken.
    set start [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set dout_arrival [get_property [lindex [get_property $path points] 0] arrival]
    if {![string match "$macro/A_DOUT*" $start]} { fail "the worst path from $macro starts at $start, not at A_DOUT" }
    set clock_arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    if {![string is double -strict $clock_arrival] || ![string is double -strict $dout_arrival]} {
        fail "no arrival at $macro/A_CLK or $start"
    }
    puts [format "%-26s %-34s %8.3f %8.3f %+8.3f  %s" $macro $master $clock_arrival \
              [expr {$dout_arrival - $clock_arrival}] $slack $endpoint]
    if {$slack < 0} { set failed 1 }
}
puts "review-paths: [expr {$failed ? {a read path misses setup} : {every read path meets setup}}], [llength $macros] memories, $wires"

# Recovery and removal of the registers that an asynchronous input resets
set reset_failed 0
if {[info exists ::env(SRAM_ASYNC_INPUT)] && $::env(SRAM_ASYNC_INPUT) ne ""} {
    set port [get_ports -quiet $::env(SRAM_ASYNC_INPUT)]
    if {[llength $port] == 0} { fail "no port $::env(SRAM_ASYNC_INPUT)" }
    set checked 0
    foreach {kind delay} {recovery max removal min} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
        set worst ""
        set count 0
        # Only the kit's asynchronous pins take recovery and removal checks.
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {![regexp {/(RESET_B|SET_B)$} $endpoint]} continue
            incr count
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $endpoint [get_full_name [get_property $path endpoint_clock]]]
            }
        }
        if {$count == 0} { fail "no $kind check from $::env(SRAM_ASYNC_INPUT)" }
        lassign $worst slack endpoint clock
        puts [format "review-paths: %s from %s, %d endpoints, worst %+.3f ns at %s (%s)" $kind \
                  $::env(SRAM_ASYNC_INPUT) $count $slack $endpoint $clock]
        if {$slack < 0} { set reset_failed 1 }
        incr checked $count
    }
}
set failed [expr {$failed || $reset_failed}]
puts "review-paths: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
