# Clock tree from the clk pad, with a double-width trunk, then timing repair
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 4_place {slow fast}
time_placed_design $sdc_func
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top -clock Metal3-$signal_layer_top

# Tree
# Clusters of eight stay within the cells' fanout limit; the skew bound keeps
# a reserve under the 0.6 ns target for routing.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# Trunk: every net from the pad down the tree's buffers and inverters, up to
# the first net that feeds two of them or a clock gate. A side load such as
# the SPI clock mux does not end it.
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set net [[[inst_by_name u_pad_clk] findITerm p2c] getNet]
set trunk {}
while {$net ne "NULL"} {
    lappend trunk [$net getName]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set stages [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} continue
        $iterm getInst
    }]
    if {[llength $stages] != 1 || ![regexp {^sg13g2_(buf|inv)_} [[[lindex $stages 0] getMaster] getName]]} break
    set stage [lindex $stages 0]
    set output [expr {[string match sg13g2_inv_* [[$stage getMaster] getName]] ? "Y" : "X"}]
    set net [[$stage findITerm $output] getNet]
}
puts "cts: trunk of [llength $trunk] nets at twice width and spacing: $trunk"

# Repair after the tree
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
repair_design_free_modes 0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew -digits 3
report_clock_latency -clock clk -digits 3 > $build_dir/5_cts.latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 > $build_dir/5_cts.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/5_cts.hold.rpt

write_stage 5_cts
