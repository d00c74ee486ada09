# Hold in scan shift, whose scan-in and chain paths functional repair leaves out
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 5_cts {slow fast}
time_placed_design $project_dir/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top -clock Metal3-$signal_layer_top

repair_timing -hold -hold_margin $scan_hold_margin
repair_design_free_modes 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -min -digits 3
report_tns -min -digits 3

write_stage 5_hold
