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
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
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

# Branches ahead of the tree
# Arrivals at the register and SRAM clock pins of clk, by group, at the slow corner
proc clk_arrivals {} {
    set groups [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_*lgcp* $master]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set name [get_full_name $pin]
        if {[string match RM_IHPSG13_* $master]} {
            dict lappend groups $name $arrival
        } elseif {[string match *u_spi_target/* $name]} {
            dict lappend groups spi $arrival
        } else {
            dict lappend groups registers $arrival
        }
    }
    set means [dict create]
    dict for {group arrivals} $groups {
        dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

# Delay cells ahead of a load pin until its group comes within the tolerance
# of the registers' mean arrival
proc level_branch {group load_pin master} {
    global branch_tolerance branch_delays
    set means [clk_arrivals]
    if {![dict exists $means $group]} { error "cts: no clk arrival for $group" }
    set delays 0
    while {[dict get $means registers] - [dict get $means $group] > $branch_tolerance && $delays < $branch_delays} {
        set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $load_pin] \
            -buffer_name clock_level -net_name clock_level]
        set_dont_touch $cell
        incr delays
        estimate_parasitics -placement
        set means [clk_arrivals]
    }
    puts [format "cts: %s at %.3f ns against %.3f ns, %d delay cells" $group [dict get $means $group] \
        [dict get $means registers] $delays]
}

# The tree clocks the SRAMs early by the insertion delay of their own clock
# pins, but the skew target counts from the pins, so each gets buffers of its own.
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set pin [get_full_name $macro]/A_CLK
    level_branch $pin $pin $sram_clock_delay_master
}

# In test mode the SPI registers take clk through the clock mux, which hangs on
# the tree near its root. Delay cells ahead of the mux's clk input bring them
# level if they come early; functional mode clocks them from spi_sck alone.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
level_branch spi u_core/u_clock_reset/u_spi_clock_mux/u_cell/A1 $spi_branch_delay_master
set_case_analysis 0 [get_ports test_mode]

# Constraints again, now that the tree is built, so that port budgets and
# generated clocks take its latency
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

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
