# Hold in scan shift, whose scan-in and chain paths functional repair leaves out
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 5_cts {slow fast}
time_placed_design $project_dir/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top -clock Metal3-$signal_layer_top

repair_timing -hold -hold_margin $scan_hold_margin

# Scan-in paths
# Each chain head takes its rf0_d pad with no clock on the way, against a
# clock that arrives after the whole tree, so these six paths get delay cells
# of their own up to a wider margin rather than raising it everywhere.
set chains [open $build_dir/4_stitch.chains]
set heads {}
while {[gets $chains line] >= 0} {
    if {[regexp {head (\S+)} $line -> head]} { lappend heads [string map {\\ {}} $head]/SCD }
}
close $chains
if {[llength $heads] != $scan_chains} { error "hold: [llength $heads] chain heads in 4_stitch.chains" }
foreach head $heads {
    set pin [get_pins $head]
    set delays 0
    set slack [get_property $pin slack_min]
    while {$slack < $scan_in_hold_margin && $delays < $scan_in_delays} {
        set cell [insert_buffer -buffer_cell $scan_in_delay_master -load_pins $pin \
            -buffer_name scan_in_delay -net_name scan_in_delay]
        set_dont_touch $cell
        incr delays
        estimate_parasitics -placement
        set slack [get_property $pin slack_min]
    }
    puts [format "hold: %s, %d delay cells, hold slack %.3f ns" $head $delays $slack]
}

repair_design_free_modes 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -min -digits 3
report_tns -min -digits 3

write_stage 5_hold
