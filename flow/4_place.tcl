# Detailed placement with design and timing repair
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 4_stitch
time_placed_design $sdc_func
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top

# Reset sources in the core's corner next to the rst_n pad, where the plan
# puts clock and reset. Global placement pulls them towards their thousands of
# loads, which leaves the pad's own reset a long way to the synchronizer.
set core [[block] getCoreArea]
set pad_box [[inst_by_name $reset_source_pad] getBBox]
set source_x [expr {[$core xMin] + [dbu $reset_source_inset]}]
set source_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set moved 0
foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $reset_source_cells {
        if {[string match $pattern $name]} {
            $inst setLocation $source_x $source_y
            incr moved
        }
    }
}
if {$moved != [llength $reset_source_cells]} { error "place: $moved cells match the [llength $reset_source_cells] reset sources" }

# Legal first, so that repair sees real wires
detailed_placement

# Reset and scan-enable trees, built before any repair can buffer these nets
source $flow_dir/reset_tree.tcl
build_reset_trees
foreach {source tag} $reset_tree_extra_sources {
    reset_tree_build $source $tag
}
foreach {source tag} $reset_tree_padded_sources {
    reset_tree_build $source $tag 1
}
reset_delay_chain $reset_sync_chain_source $reset_sync_chain_pins $reset_sync_chain_master $reset_sync_chain_cells rst_n_sync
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
