# Global and detailed routing on Metal2 to Metal5; the ECO stage times the result
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 5_hold {slow fast}
time_placed_design $sdc_func
set_propagated_clock [all_clocks]
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top -clock Metal3-$signal_layer_top

# Global routing
# Metal2 is kept emptiest, because pin access to the cells crowds it.
set_global_routing_layer_adjustment Metal2 $route_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $route_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-$signal_layer_top $route_adjustment(upper)
global_route -guide_file $build_dir/6_route.guide -congestion_report_file $build_dir/6_route.congestion.rpt \
    -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
write_stage 6_groute

if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} { exit }

# Fill, plain cells only: decap cells break the Metal1 spacing rule.
filler_placement $fill_masters
global_connect

# Detailed routing
detailed_route -output_drc $build_dir/6_route.drc.rpt -droute_end_iter $route_iterations
check_antennas
write_stage 6_route

