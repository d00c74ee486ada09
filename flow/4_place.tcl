# Detailed placement with design and timing repair
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 4_stitch
time_placed_design $sdc_func
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top

# Legal first, so that repair sees real wires
detailed_placement
estimate_parasitics -placement

repair_design_free_modes 0
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $build_dir/4_place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_place.drv.rpt

# Failing paths: start, end, slack and logic depth
set failing [open $build_dir/4_place.failing.txt w]
puts $failing "slack_ns\tlevels\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_property $path startpoint]
    set levels 0
    if {![catch {get_property $start is_register_clock} clocked] && $clocked} { set levels -1 }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr levels }
    }
    puts $failing [format "%.3f\t%d\t%s\t%s" [get_property $path slack] $levels \
        [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}
close $failing

write_stage 4_place
