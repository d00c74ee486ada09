# Repair on extracted wires of the routed design, then an incremental route
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 6_route {slow fast}
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_rc
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top -clock Metal3-$signal_layer_top
set_global_routing_layer_adjustment Metal2 $route_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $route_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-$signal_layer_top $route_adjustment(upper)

proc time_routed_design {} {
    global build_dir
    extract_routed_design {slow fast} $build_dir/7_eco_parasitics
}

proc report_stage {tag} {
    puts "eco: $tag"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

time_routed_design
report_stage "routed"

# Cells as routed, to find what the repair changes
set routed [dict create]
foreach inst [[block] getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair
# Fillers leave room for new cells; they are laid again after the route.
remove_fillers
global_route -start_incremental
repair_design_free_modes 0 -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -hold -hold_margin $eco_hold_margin

# Only new and resized cells move: the rest stay LOCKED through legalization.
set kept {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets on a new, resized or moved cell are routed again.
set touched {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/7_eco.congestion.rpt

detailed_route -output_drc $build_dir/7_eco.drc.rpt -droute_end_iter $route_iterations
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $build_dir/7_eco.drc.rpt -droute_end_iter $route_iterations
    check_antennas
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_stage 7_eco

# Final views for sign-off and the project's own checks
time_routed_design
file copy -force $build_dir/7_eco_parasitics/routed_extracted.spef $build_dir/7_eco.spef
write_verilog -remove_cells [list $bondpad_master $pad_corner_master {*}$pad_filler_masters {*}$fill_masters] \
    $build_dir/7_eco.v
report_stage "after the ECO"
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 > $build_dir/7_eco.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/7_eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/7_eco.drv.rpt
report_clock_latency -clock clk -digits 3 > $build_dir/7_eco.latency.rpt
