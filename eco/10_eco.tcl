# Release 1.4: the functional ECO on the 1.3 routed database
#
# Reads 7_eco.odb of 1.3 and the edit list of eco/cones.py. The fan-in cones of
# the changed endpoints come in as copies with a prefix of their own, the
# endpoints' pins move onto them, and gates that then drive nothing are swept.
# The new registers are scan flops: clock from a leaf of the access gate's tree,
# reset and scan enable from the nearest leaves of their trees, stitched at the
# end of the nearest chain. Then placement near their connections, repair of
# the new cells and nets alone, an incremental route, antenna repair and fill.
#
# Environment: FLOW_BUILD (this stage's folder), ECO_START (the 1.3 database),
# ECO_EDITS (the edit list, with the scan-out readers), ECO_CHAINS (1.3's chain report),
# ECO_PREFIX (of every copied cell and net), THREADS.
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set prefix $::env(ECO_PREFIX)
set start_db $::env(ECO_START)
set clock_gate_fanout 8
set leaf_share 3
set tree_fanout $reset_tree_fanout
set antenna_rounds 5

define_corners slow fast
foreach corner {slow fast} { read_libraries $corner $corner }
read_db $start_db
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_rc
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top -clock Metal3-$signal_layer_top
set_global_routing_layer_adjustment Metal2 $route_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $route_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-$signal_layer_top $route_adjustment(upper)

proc eco_error {message} { error "eco: $message" }
proc plain {name} { string map {\\ {}} $name }
proc escaped {name} { regsub -all {([/\[\]])} $name {\\\1} }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc is_filler {inst} {
    global fill_masters
    expr {[[$inst getMaster] getName] in $fill_masters}
}
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend found $iterm } }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc save_step {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "eco: saved $name"
}

proc time_routed_design {} {
    global build_dir
    extract_routed_design {slow fast} $build_dir/10_eco_parasitics
}
proc report_stage {tag} {
    puts "eco: $tag"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Worst setup and hold at each corner, and the sums, for the summary
proc corner_figures {tag} {
    foreach corner {slow fast} {
        foreach {key delay} {wns max hold min} {
            puts "eco: figure $tag ${key}_$corner"
            report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 3
        }
    }
    puts "eco: figure $tag tns"
    report_tns -max -digits 3
    puts "eco: figure $tag tns_hold"
    report_tns -min -digits 3
    puts "eco: figure $tag end"
}

# The start
set start_insts [dict create]
set start_dont_touch {}
set start_nets {}
set fillers_before 0
foreach inst [[block] getInsts] {
    if {[is_filler $inst]} { incr fillers_before; continue }
    dict set start_insts [plain [$inst getName]] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst isDoNotTouch]} { lappend start_dont_touch $inst }
}
foreach net [[block] getNets] {
    lappend start_nets $net
    if {[$net isDoNotTouch]} { lappend start_dont_touch $net }
}
set by_name [dict create]
foreach inst [[block] getInsts] { dict set by_name [plain [$inst getName]] $inst }
puts "eco: start [dict size $start_insts] cells, $fillers_before fillers, [llength $start_nets] nets"

time_routed_design
report_stage "start"
corner_figures start

global_route -start_incremental

# Edits
proc db_inst {name} {
    global by_name
    if {![dict exists $by_name $name]} { eco_error "no instance $name in the database" }
    dict get $by_name $name
}
proc eco_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
    return $net
}
proc db_net {inst_name pin} {
    set iterm [[db_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { eco_error "no pin $pin on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { eco_error "$inst_name/$pin is on no net" }
    return $net
}
# A dont_touch net of the start (a tree or the reset chain) takes the pin all the same
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} {
        $net setDoNotTouch 0
        lappend ::held_connections "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}
set held_connections {}
proc edit_net {words} {
    lassign $words kind a b
    switch $kind {
        new { return [eco_net $a] }
        db { return [db_net $a $b] }
        default { eco_error "unread net reference $words" }
    }
}

set new_insts {}
set new_flops {}
set copied 0
set moved_pins 0
set old_nets {}
set flop_clock [dict create]
set flop_reset [dict create]
set tail_readers {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    set words [split $line \t]
    switch [lindex $words 0] {
        flop - cell {
            lassign $words kind name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { eco_error "no master $master_name" }
            set db_name [expr {$kind eq "flop" ? [escaped $name] : $name}]
            if {[[block] findInst $db_name] ne "NULL"} { eco_error "$name is in the database already" }
            set inst [odb::dbInst_create [block] $master $db_name]
            dict set by_name $name $inst
            lappend new_insts $inst
            if {$kind eq "flop"} { lappend new_flops $inst } else { incr copied }
        }
        clock {
            lassign $words kind name gate pin
            dict set flop_clock $name [list $gate $pin]
        }
        reset {
            lassign $words kind name reference
            dict set flop_reset $name $reference
        }
        conn {
            set iterm [[db_inst [lindex $words 1]] findITerm [lindex $words 2]]
            if {$iterm eq "NULL"} { eco_error "no pin [lindex $words 2] on [lindex $words 1]" }
            connect_pin $iterm [edit_net [lrange $words 3 end]]
        }
        move {
            set iterm [[db_inst [lindex $words 1]] findITerm [lindex $words 2]]
            if {$iterm eq "NULL"} { eco_error "no pin [lindex $words 2] on [lindex $words 1]" }
            set old [$iterm getNet]
            if {$old ne "NULL"} { lappend old_nets [$old getName] }
            $iterm disconnect
            connect_pin $iterm [edit_net [lrange $words 3 end]]
            incr moved_pins
        }
        tail { lappend tail_readers [lrange $words 1 end] }
        default { eco_error "unread edit: $line" }
    }
}
close $edits
puts "eco: $copied cone cells copied, [llength $new_flops] new flops, $moved_pins endpoint pins moved"
puts "eco: [llength $held_connections] pins on dont_touch nets: [lrange $held_connections 0 19]"

# Sweep: gates that drive nothing go, until none is left. Clock-tree cells,
# pads, macros, clock gates, registers, and the trees' dont_touch cells stay.
proc sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} { return 0 }
    if {[regexp {^(sg13g2_IOPad|RM_IHPSG13|sg13g2_s?lgcp|sg13g2_s?dfr|sg13g2_dll|sg13g2_dfs|sg13g2_sdf)} $master]} { return 0 }
    if {[regexp {^(clkbuf|clkload|clock_|reset_tree_|reset_chain_|scan_lockup_)} [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}
set swept {}
set touched_by_sweep [dict create]
set kept_dead {}
proc sweep_from {pending} {
    global swept touched_by_sweep kept_dead
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            set net [[block] findNet $name]
            if {$net eq "NULL"} continue
            if {[llength [loads_of $net]] || [llength [$net getBTerms]] || [$net isSpecial]} continue
            set driver [driver_of $net]
            if {$driver eq ""} {
                if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
                continue
            }
            set inst [$driver getInst]
            # Every output of the gate must be dead
            set live 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set out [$iterm getNet]
                if {$out ne "NULL" && ([llength [loads_of $out]] || [llength [$out getBTerms]])} { set live 1 }
            }
            if {$live} continue
            if {![sweepable $inst]} {
                if {[lsearch -exact $kept_dead [$inst getName]] < 0} { lappend kept_dead [$inst getName] }
                continue
            }
            set outs {}
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other isSpecial]} continue
                if {[$iterm isOutputSignal]} { lappend outs $other } else { lappend next [$other getName]; dict set touched_by_sweep [$other getName] 1 }
            }
            lappend swept [list [plain [$inst getName]] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
            foreach out $outs { if {[llength [$out getITerms]] == 0} { odb::dbNet_destroy $out } }
        }
        set pending $next
    }
}
sweep_from $old_nets
puts "eco: [llength $swept] gates swept, [llength $kept_dead] dead cells kept: [lrange $kept_dead 0 9]"

# Leaves of a tree below a net: nets whose loads are no repeaters
proc clock_leaves {net} {
    set leaves {}
    set repeaters 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} { lappend leaves {*}[clock_leaves $out]; incr repeaters }
        }
    }
    if {$repeaters == 0} { return [list $net] }
    return $leaves
}

# Places: the new flops next to the leaves they take, the rest near their connections
proc place_at {inst xy} {
    set master [$inst getMaster]
    set core [[block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [lindex $xy 0] - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [lindex $xy 1] - [$master getHeight] / 2))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Assignment of pins to leaf nets by distance, a few pins a leaf, within the fanout limit
proc assign_leaves {pins leaves share limit what} {
    set capacity [dict create]
    set places [dict create]
    foreach net $leaves {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set room [expr {min($share, $limit - [llength [loads_of $net]])}]
        if {$room <= 0} continue
        dict set capacity $net $room
        dict set places $net [centre [$driver getInst]]
    }
    set pairs {}
    foreach {pin xy} $pins {
        foreach net [dict keys $capacity] { lappend pairs [list [distance $xy [dict get $places $net]] $pin $net] }
    }
    set chosen [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair length pin net
        if {[dict exists $chosen $pin] || [dict get $capacity $net] <= 0} continue
        dict set chosen $pin $net
        dict incr capacity $net -1
    }
    return $chosen
}

# Clock: every new flop's CLK under the gate that the synthesis names
set gate_names [lsort -unique [lmap value [dict values $flop_clock] { lindex $value 0 }]]
if {[llength $gate_names] != 1} { eco_error "the new flops take [llength $gate_names] clock gates" }
set gate [db_inst [lindex $gate_names 0]]
set gate_net [[$gate findITerm GCLK] getNet]
set clock_leaf_nets [clock_leaves $gate_net]
if {[lsearch -exact $clock_leaf_nets $gate_net] >= 0} { eco_error "the gate output has no tree below it" }
set anchor {0 0}
foreach net $clock_leaf_nets {
    lassign [centre [[driver_of $net] getInst]] x y
    set anchor [list [expr {[lindex $anchor 0] + $x / [llength $clock_leaf_nets]}] [expr {[lindex $anchor 1] + $y / [llength $clock_leaf_nets]}]]
}
set pins {}
foreach flop $new_flops { lappend pins [plain [$flop getName]] $anchor }
set clock_choice [assign_leaves $pins $clock_leaf_nets $leaf_share $clock_gate_fanout "clock"]
# Leaves within the fanout limit hold fewer pins than there are new flops: the
# rest take new leaf buffers, each a copy of the nearest leaf's on that leaf's
# own input net, a few pins each
set short {}
foreach flop $new_flops {
    if {![dict exists $clock_choice [plain [$flop getName]]]} { lappend short $flop }
}
set new_leaves {}
for {set first 0} {$first < [llength $short]} {incr first $leaf_share} {
    set group [lrange $short $first [expr {$first + $leaf_share - 1}]]
    set best ""
    foreach net $clock_leaf_nets {
        set driver [[driver_of $net] getInst]
        set input [[$driver findITerm A] getNet]
        if {[llength [loads_of $input]] >= $clock_gate_fanout} continue
        set length [distance [centre $driver] $anchor]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $driver $input] }
    }
    if {$best eq ""} { eco_error "clock: no leaf input net with room for another leaf buffer" }
    lassign $best length model input
    set index [llength $new_leaves]
    set leaf [odb::dbInst_create [block] [$model getMaster] ${prefix}clkbuf_leaf_$index]
    place_at $leaf [centre $model]
    lappend new_insts $leaf
    connect_pin [$leaf findITerm A] $input
    set output [expr {[string match sg13g2_inv_* [[$model getMaster] getName]] ? "Y" : "X"}]
    set net [odb::dbNet_create [block] ${prefix}clknet_leaf_$index]
    $net setSigType CLOCK
    [$leaf findITerm $output] connect $net
    lappend new_leaves $leaf
    lappend clock_leaf_nets $net
    foreach flop $group { dict set clock_choice [plain [$flop getName]] $net }
    puts "eco: new leaf [$leaf getName] ([[$model getMaster] getName]) beside [$model getName] on [$input getName] for [llength $group] flops"
}
set spread 0
foreach flop $new_flops {
    set net [dict get $clock_choice [plain [$flop getName]]]
    connect_pin [$flop findITerm CLK] $net
    lassign [centre [[driver_of $net] getInst]] x y
    place_at $flop [list [expr {$x + ($spread % 3 - 1) * 3000}] [expr {$y + 4000}]]
    incr spread
}
puts "eco: [llength $new_flops] clock pins on [llength [lsort -unique [dict values $clock_choice]]] of [llength $clock_leaf_nets] leaves below [$gate getName]"

# Reset and scan enable: the nearest leaf (level 1) net of the tree, tree by
# the reset of a register that shares the synthesized reset net
proc tree_leaves {tag} {
    set found {}
    foreach net [[block] getNets] {
        if {[string match "reset_net_${tag}_p1_*" [$net getName]]} { lappend found $net }
    }
    if {![llength $found]} { eco_error "no leaf nets of tree $tag" }
    return $found
}
set reset_tags [lsort -unique [lmap reference [dict values $flop_reset] {
    set name [[db_net $reference RESET_B] getName]
    if {![regexp {^reset_net_(.+)_p1_\d+$} $name -> tag]} { eco_error "$reference/RESET_B is on $name, no leaf of a reset tree" }
    set tag
}]]
if {[llength $reset_tags] != 1} { eco_error "the new flops' resets lie on trees $reset_tags" }
set reset_tag [lindex $reset_tags 0]
set pins {}
foreach flop $new_flops { lappend pins [plain [$flop getName]] [centre $flop] }
set reset_choice [assign_leaves $pins [tree_leaves $reset_tag] $leaf_share $tree_fanout "reset"]
set enable_choice [assign_leaves $pins [tree_leaves scan_en] $leaf_share $tree_fanout "scan enable"]
foreach flop $new_flops {
    connect_pin [$flop findITerm RESET_B] [dict get $reset_choice [plain [$flop getName]]]
    connect_pin [$flop findITerm SCE] [dict get $enable_choice [plain [$flop getName]]]
}
puts "eco: reset pins on [llength [lsort -unique [dict values $reset_choice]]] leaves of reset tree $reset_tag,\
    scan enable on [llength [lsort -unique [dict values $enable_choice]]] leaves of tree scan_en"

# Scan: the new flops at the end of the chain whose tail lies nearest, before
# the scan-out readers that the tail tie had in the synthesized netlist
proc clock_origin {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [list undriven $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match *u_spi_clock_mux* $name]} { return [list spi $inverted] }
        if {[string match u_pad_* $name]} { return [list [string range $name 6 end] $inverted] }
        switch -glob $master {
            sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_* -
            sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
            default { return [list $name $inverted] }
        }
    }
    return [list deep $inverted]
}
set chains {}
set file [open $::env(ECO_CHAINS)]
while {[gets $file line] >= 0} {
    if {![regexp {^chain (\d+) flops (\d+) lockups (\d+) head (\S+) tail (\S+)\s*$} $line -> index count lockups head tail]} {
        eco_error "unread chain line: $line"
    }
    lappend chains [list $index $count $lockups $head $tail]
}
close $file
set centroid {0 0}
foreach flop $new_flops {
    lassign [centre $flop] x y
    set centroid [list [expr {[lindex $centroid 0] + $x / [llength $new_flops]}] [expr {[lindex $centroid 1] + $y / [llength $new_flops]}]]
}
set best ""
foreach chain $chains {
    set tail [db_inst [plain [lindex $chain 4]]]
    set length [distance [centre $tail] $centroid]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $chain] }
}
lassign [lindex $best 1] chain_index chain_count chain_lockups chain_head chain_tail
set tail_flop [db_inst [plain $chain_tail]]
# Scan-out readers: the loads of the tail tie of this chain in the new netlist
set readers {}
foreach item $tail_readers {
    lassign $item index inst pin
    if {$index == $chain_index} { lappend readers [list $inst $pin] }
}
if {![llength $readers]} { eco_error "the tail tie of chain $chain_index has no readers" }
set reader_iterms {}
foreach reader $readers {
    lassign $reader inst pin
    set iterm [[db_inst $inst] findITerm $pin]
    lappend reader_iterms $iterm
    lappend old_nets [[$iterm getNet] getName]
}
# Order: from the tail, each time the nearest new flop left
set order {}
set left $new_flops
set here [centre $tail_flop]
while {[llength $left]} {
    set best ""
    foreach flop $left {
        set length [distance $here [centre $flop]]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $flop] }
    }
    set flop [lindex $best 1]
    lappend order $flop
    set left [lsearch -all -inline -not -exact $left $flop]
    set here [centre $flop]
}
# A lockup latch where 4_stitch would put one
set tie_master [[ord::get_db] findMaster $tie_high_master]
set latch_master [[ord::get_db] findMaster $lockup_master]
set lockups 0
proc q_net {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { eco_error "[$flop getName] has no Q net" }
    return $net
}
proc lockup {flop name} {
    global tie_master latch_master new_insts
    set latch [odb::dbInst_create [block] $latch_master $name]
    set tie [odb::dbInst_create [block] $tie_master ${name}_tie]
    foreach cell [list $latch $tie] { place_at $cell [centre $flop]; lappend new_insts $cell }
    set high [odb::dbNet_create [block] ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [q_net $flop]
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    set out [odb::dbNet_create [block] ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}
set previous $tail_flop
lassign [clock_origin $tail_flop] was_branch was_falling
set feed [q_net $tail_flop]
foreach flop $order {
    lassign [clock_origin $flop] branch falling
    if {$branch ne $was_branch || (!$was_falling && $falling)} {
        set feed [lockup $previous "scan_lockup_${prefix}${chain_index}_$lockups"]
        incr lockups
    }
    [$flop findITerm SCD] connect $feed
    set feed [q_net $flop]
    set previous $flop
    lassign [list $branch $falling] was_branch was_falling
}
foreach iterm $reader_iterms {
    $iterm disconnect
    $iterm connect $feed
}
sweep_from [lmap iterm $reader_iterms { lindex $old_nets [expr {[llength $old_nets] - [llength $reader_iterms] + [lsearch -exact $reader_iterms $iterm]}] }]
puts "eco: [llength $swept] gates swept after stitching"
set sweep_file [open $build_dir/10_eco.swept w]
foreach item $swept { puts $sweep_file [join $item \t] }
close $sweep_file

set report [open $build_dir/10_eco.chains w]
foreach chain $chains {
    lassign $chain index count chain_lockups head tail
    if {$index == $chain_index} {
        set count [expr {$count + [llength $order]}]
        set chain_lockups [expr {$chain_lockups + $lockups}]
        set tail [[lindex $order end] getName]
    }
    puts $report [format "chain %d flops %d lockups %d head %s tail %s" $index $count $chain_lockups $head $tail]
}
close $report
puts "eco: [llength $order] new flops stitched at the end of chain $chain_index after [plain $chain_tail]\
    ([format %.0f [um [lindex $best 0]]] um from their centre), $lockups lockup latches, [llength $reader_iterms] scan-out readers"

# Places of the copied cells: each at the mean of where its inputs come from
# and its outputs go, from the database's cells and the new flops
set movable {}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} { lappend movable $inst }
}
set known [dict create]
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} { dict set known $inst [centre $inst] }
}
for {set round 0} {$round < 30} {incr round} {
    set update [dict create]
    foreach inst $movable {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set others [expr {[$iterm isOutputSignal] ? [loads_of $net] : [list [driver_of $net]]}]
            foreach other $others {
                if {$other eq ""} continue
                set cell [$other getInst]
                if {[dict exists $known $cell]} {
                    lassign [dict get $known $cell] x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    incr n
                }
            }
        }
        if {$n} { dict set update $inst [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]] }
    }
    dict for {inst xy} $update { dict set known $inst $xy }
}
set unplaced 0
foreach inst $movable {
    if {![dict exists $known $inst]} { incr unplaced; continue }
    place_at $inst [dict get $known $inst]
}
if {$unplaced} { eco_error "$unplaced new cells have no placed neighbour" }
save_step 10_eco_1_edit

# Repair of the new cells and nets alone: everything of the start is dont_touch.
# Start nets that gained pins of new cells stay open to repair, so that it
# may buffer the new loads off them; the rest are held.
set new_set [dict create]
foreach inst $new_insts { dict set new_set $inst 1 }
set boundary [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isOutputSignal]} { dict set boundary [$net getName] 1 }
    }
}
set start_net_names [dict create]
foreach net $start_nets { if {![catch {$net getName} name]} { dict set start_net_names $name 1 } }
proc hold_start {} {
    global start_insts boundary new_flops new_leaves start_net_names
    set held 0
    foreach inst [[block] getInsts] {
        if {[dict exists $start_insts [plain [$inst getName]]] || [is_filler $inst]} { $inst setDoNotTouch 1 }
    }
    foreach net [[block] getNets] {
        set name [$net getName]
        if {![dict exists $start_net_names $name] || [dict exists $boundary $name]} continue
        $net setDoNotTouch 1
        incr held
    }
    # The new flops keep their masters, the scan twins of the synthesis, and the new leaf stays as built
    foreach flop $new_flops { $flop setDoNotTouch 1 }
    foreach leaf $new_leaves {
        $leaf setDoNotTouch 1
        [[$leaf findITerm [expr {[string match sg13g2_inv_* [[$leaf getMaster] getName]] ? "Y" : "X"}]] getNet] setDoNotTouch 1
    }
    puts "eco: $held start nets held, [dict size $boundary] nets with new loads open to repair unless the start held them"
}
proc release_start {} {
    global start_dont_touch
    foreach inst [[block] getInsts] { $inst setDoNotTouch 0 }
    foreach net [[block] getNets] { $net setDoNotTouch 0 }
    foreach object $start_dont_touch { $object setDoNotTouch 1 }
}
proc repair_new {setup_margin} {
    global eco_slew_margin eco_hold_margin scan_hold_margin project_dir sdc_func
    hold_start
    repair_design_free_modes 0 -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin
    # Scan shift: the new chain links, as 5_hold repairs them
    read_sdc $project_dir/constraints/shift.sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $scan_hold_margin
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    release_start
}

# Parasitics: with ECO_PARASITICS=placement every net is estimated from
# placement; otherwise the start's extraction stays on the unchanged nets and
# the changed and new nets are estimated
if {$::env(ECO_PARASITICS) eq "placement"} { estimate_parasitics -placement }
report_stage "edited, before repair"
repair_new $::env(ECO_SETUP_MARGIN)

# Cells that are not the start's, fillers aside
proc added_cells {} {
    global start_insts
    set added {}
    foreach inst [[block] getInsts] {
        if {[is_filler $inst]} continue
        if {![dict exists $start_insts [plain [$inst getName]]]} { lappend added $inst }
    }
    return $added
}
# Fillers go only where new cells land: those within a few sites and a row of each
set removed_fillers 0
proc make_room {cells} {
    global removed_fillers site_width row_height
    set site [dbu $site_width]
    set row [dbu $row_height]
    set areas {}
    foreach inst $cells {
        set box [$inst getBBox]
        set pad [expr {2 * [[$inst getMaster] getWidth] + 10 * $site}]
        lappend areas [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $row}] [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $row}]]
    }
    set count 0
    foreach inst [[block] getInsts] {
        if {![is_filler $inst]} continue
        set box [$inst getBBox]
        foreach area $areas {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                odb::dbInst_destroy $inst
                incr count
                break
            }
        }
    }
    incr removed_fillers $count
    puts "eco: [llength $cells] cells to place, $count fillers removed where they go"
}
# Only the given cells move: the rest stay LOCKED through legalization
proc legalize {cells} {
    set movable [dict create]
    foreach inst $cells { dict set movable $inst 1 }
    set kept {}
    foreach inst [[block] getInsts] {
        if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
    detailed_placement
    foreach inst $kept { $inst setPlacementStatus PLACED }
}
set added [added_cells]
make_room $added
legalize $added
check_placement -verbose
if {$::env(ECO_PARASITICS) eq "placement"} { estimate_parasitics -placement }
report_stage "placed and repaired"


# Clock, reset and scan enable of the new flops, before routing
set clock_pins {}
foreach flop $new_flops {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq $gate_net} { eco_error "[$flop getName]/CLK is on the clock gate's output" }
    if {[llength [loads_of $net]] > $clock_gate_fanout} { eco_error "[$net getName] drives [llength [loads_of $net]] pins" }
    foreach pin {RESET_B SCE} {
        set name [[[$flop findITerm $pin] getNet] getName]
        if {![string match reset_net_*_p1_* $name]} { eco_error "[$flop getName]/$pin is on $name, no leaf of its tree" }
        if {[llength [loads_of [[$flop findITerm $pin] getNet]]] > $tree_fanout} { eco_error "$name drives too many pins" }
    }
    lappend clock_pins [get_pins [$flop getName]/CLK]
}
set old_pins {}
foreach net $clock_leaf_nets {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[lsearch -exact $new_flops $inst] < 0 && [[$iterm getMTerm] getName] eq "CLK"} { lappend old_pins [get_pins [$inst getName]/CLK] }
    }
}
proc arrivals {pins} { lmap pin $pins { get_property $pin arrival_max_rise } }
set new_arrivals [arrivals $clock_pins]
set old_arrivals [arrivals $old_pins]
set all_arrivals [concat $new_arrivals $old_arrivals]
set clock_figures [format "insertion of the new flops' clock pins %.3f to %.3f ns, the gate's other registers %.3f to %.3f ns, skew under the gate %.3f ns" \
    [tcl::mathfunc::min {*}$new_arrivals] [tcl::mathfunc::max {*}$new_arrivals] \
    [tcl::mathfunc::min {*}$old_arrivals] [tcl::mathfunc::max {*}$old_arrivals] \
    [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
puts "eco: $clock_figures"
set reset_arrivals [lmap flop $new_flops { get_property [get_pins [$flop getName]/RESET_B] arrival_max_rise }]
set old_resets {}
foreach net [concat [dict values $reset_choice]] {
    foreach iterm [loads_of $net] {
        if {[lsearch -exact $new_flops [$iterm getInst]] < 0 && [[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend old_resets [get_property [get_pins [[$iterm getInst] getName]/RESET_B] arrival_max_rise]
        }
    }
}
set reset_figures [format "reset arrival at the new flops %.3f to %.3f ns, at the other pins of their leaves %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$reset_arrivals] [tcl::mathfunc::max {*}$reset_arrivals] \
    [tcl::mathfunc::min {*}$old_resets] [tcl::mathfunc::max {*}$old_resets]]
puts "eco: $reset_figures"
save_step 10_eco_2_place

# Nets on a new, resized or moved cell are routed again, and those that lost a pin
set touched [dict create]
foreach inst [[block] getInsts] {
    if {[is_filler $inst]} continue
    set name [plain [$inst getName]]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $start_insts $name] && [dict get $start_insts $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach name $old_nets {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $name $net }
}
dict for {name flag} $touched_by_sweep {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $name $net }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/10_eco.congestion.rpt
save_step 10_eco_3_groute

detailed_route -output_drc $build_dir/10_eco.drc.rpt -droute_end_iter $route_iterations
save_step 10_eco_4_droute
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
    incr round
    repair_antennas
    detailed_route -output_drc $build_dir/10_eco.drc.rpt -droute_end_iter $route_iterations
}
set antenna_left [check_antennas]
puts "eco: $round antenna rounds, $antenna_left nets left with antenna violations"
save_step 10_eco_5_antenna

# Second repair on the routed and extracted design, as 7_eco repairs 1.3:
# placement estimates miss what long new wires on the boundary nets cost
time_routed_design
report_stage "routed, before the second repair"
set snapshot [dict create]
foreach inst [[block] getInsts] {
    if {![is_filler $inst]} { dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] }
}
global_route -start_incremental
repair_new $::env(ECO_ROUTED_SETUP_MARGIN)
set changed {}
foreach inst [[block] getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} { lappend changed $inst }
}
make_room $changed
legalize $changed
set again [dict create]
foreach inst [[block] getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set again [$net getName] $net
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $again] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: second repair changed [llength $changed] cells, [dict size $again] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/10_eco.congestion2.rpt
detailed_route -output_drc $build_dir/10_eco.drc.rpt -droute_end_iter $route_iterations
while {[check_antennas] && $round < $antenna_rounds} {
    incr round
    repair_antennas
    detailed_route -output_drc $build_dir/10_eco.drc.rpt -droute_end_iter $route_iterations
}
set antenna_left [check_antennas]
puts "eco: $round antenna rounds in all, $antenna_left nets left with antenna violations"
save_step 10_eco_6_repair2

# Start cells: none moved, resized or lost but the swept ones
set moved 0
set resized 0
set lost 0
set now_insts [dict create]
foreach inst [[block] getInsts] { dict set now_insts [plain [$inst getName]] $inst }
dict for {name was} $start_insts {
    if {![dict exists $now_insts $name]} { incr lost; continue }
    set inst [dict get $now_insts $name]
    if {[[$inst getMaster] getName] ne [lindex $was 0]} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $was 1 end]} { incr moved }
}
puts "eco: start cells moved $moved, resized $resized, removed $lost (swept [llength $swept])"
if {$moved || $resized || $lost != [llength $swept]} { eco_error "start cells changed beyond the sweep" }

filler_placement $fill_masters
global_connect
check_placement -verbose
write_stage 10_eco

# Final views for sign-off and the project's own checks
time_routed_design
file copy -force $build_dir/10_eco_parasitics/routed_extracted.spef $build_dir/10_eco.spef
write_verilog -remove_cells [list $bondpad_master $pad_corner_master {*}$pad_filler_masters {*}$fill_masters] \
    $build_dir/10_eco.v
report_stage "after the ECO"
report_checks -path_delay max -group_path_count 5 -digits 3 > $build_dir/10_eco.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/10_eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/10_eco.drv.rpt
report_clock_latency -clock clk -digits 3 > $build_dir/10_eco.latency.rpt

# Figures for the summary
set counts [dict create]
set fillers_after 0
foreach inst [[block] getInsts] {
    if {[is_filler $inst]} { incr fillers_after; continue }
    set name [plain [$inst getName]]
    if {[dict exists $start_insts $name]} continue
    if {[string match ${prefix}cell_* $name]} { dict incr counts copied
    } elseif {[string match ${prefix}clkbuf_leaf_* $name]} { dict incr counts leaf
    } elseif {[lsearch -exact $new_flops $inst] >= 0} { dict incr counts flops
    } elseif {[string match scan_lockup_* $name]} { dict incr counts lockup
    } elseif {[string match ANTENNA* $name] || [string match *antenna* [string tolower [[$inst getMaster] getName]]]} { dict incr counts diodes
    } else { dict incr counts repair }
}
set figures [open $build_dir/10_eco.figures w]
foreach key {copied flops leaf lockup diodes repair} {
    puts $figures "$key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]"
}
puts $figures "swept [llength $swept]"
puts $figures "moved $moved"
puts $figures "resized $resized"
puts $figures "rerouted [dict size $touched]"
puts $figures "fillers_before $fillers_before"
puts $figures "fillers_removed $removed_fillers"
puts $figures "fillers_after $fillers_after"
puts $figures "fillers_added [expr {$fillers_after - ($fillers_before - $removed_fillers)}]"
puts $figures "antenna_rounds $round"
puts $figures "antenna_left $antenna_left"
puts $figures "chain $chain_index"
puts $figures "clock $clock_figures"
puts $figures "reset $reset_figures"
close $figures
corner_figures after
