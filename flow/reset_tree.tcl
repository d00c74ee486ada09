# Reset distribution: a planned buffer tree for each net that drives many
# asynchronous reset pins, in place of the buffers that synthesis strung along it
#
# The nets are found from their pins. Every RESET_B and SET_B pin is traced
# back through buffers and inverters to the first other driver, and each
# driver that reaches more than reset_tree_min_pins of them is a source. The
# old buffers between a source and its loads are removed, and the loads are
# grouped by place into clusters of at most reset_tree_fanout, each small
# enough to span no more than reset_tree_span, twice that at the next level
# and so on. Each cluster gets a buffer at
# its centre, and the buffers are clustered again in the same way until one
# root is left near the centre of the loads. A trunk of repeaters on the upper
# layers runs from the source to that root. Tree cells and nets are marked
# dont_touch, so that later repair neither resizes them nor buffers them again.

proc reset_tree_is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

proc reset_tree_is_inverter {master} {
    string match sg13g2_inv_* [$master getName]
}

proc reset_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc reset_tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "reset tree: [$inst getName] has no output"
}

# Drivers of the asynchronous set and reset pins, with the pin count of each
proc reset_tree_sources {} {
    set counts [dict create]
    foreach inst [[block] getInsts] {
        foreach name {RESET_B SET_B} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            while {[set driver [reset_tree_driver $net]] ne ""} {
                if {![reset_tree_is_repeater [[$driver getInst] getMaster]]} break
                set net [[[$driver getInst] findITerm A] getNet]
                if {$net eq "NULL"} break
            }
            if {$driver eq "" || $net eq "NULL"} continue
            set key [[$driver getInst] getName]/[[$driver getMTerm] getName]
            if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            dict incr counts $key
        }
    }
    return $counts
}

# Loads behind a source through its buffers and inverters, with their
# polarity, and the repeaters between
proc reset_tree_walk {net inverted} {
    upvar loads loads repeaters repeaters
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[reset_tree_is_repeater $master] && ![$inst isDoNotTouch]} {
            lappend repeaters $inst
            set next [[reset_tree_output $inst] getNet]
            if {$next eq "NULL"} continue
            reset_tree_walk $next [expr {$inverted ^ [reset_tree_is_inverter $master]}]
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
}

proc reset_tree_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc reset_tree_span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Groups of points by recursive halving across the wider side. A group that
# spans more than upper_span gets the smaller fanout of the upper levels.
proc reset_tree_partition {points fanout span upper_fanout upper_span} {
    set extent [reset_tree_span $points]
    set limit [expr {$extent > $upper_span ? $upper_fanout : $fanout}]
    if {[llength $points] <= 1 || ([llength $points] <= $limit && $extent <= $span)} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [reset_tree_partition [lrange $sorted 0 [expr {$half - 1}]] $fanout $span $upper_fanout $upper_span] \
        [reset_tree_partition [lrange $sorted $half end] $fanout $span $upper_fanout $upper_span]
}

# A net named like its driver cell confuses the SPEF reader, which then
# leaves the net without parasitics
proc reset_tree_net_name {cell_name} {
    regsub {^reset_tree_} $cell_name reset_net_
}

proc reset_tree_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "reset tree: no master $master_name" }
    set inst [odb::dbInst_create [block] $master $name]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# One tree from the source pin SOURCE ("instance/pin"), named after TAG. With
# free_leaves, the nets from the leaf buffers to the pins stay open to repair,
# so that hold repair can pad them where a removal check needs it.
proc reset_tree_build {source tag {free_leaves 0}} {
    global reset_tree_fanout reset_tree_upper_fanout reset_tree_span reset_tree_masters reset_tree_trunk_master reset_tree_trunk_step \
        reset_tree_upper_layers reset_tree_upper_span
    regexp {^(.*)/([^/]+)$} $source -> inst_name pin_name
    set source_iterm [[inst_by_name $inst_name] findITerm $pin_name]
    set source_net [$source_iterm getNet]
    set loads {}
    set repeaters {}
    reset_tree_walk $source_net 0

    # Old repeaters out, every load straight on the source net
    foreach load $loads {
        set iterm [lindex $load 0]
        if {[$iterm getNet] ne $source_net} {
            $iterm disconnect
            $iterm connect $source_net
        }
    }
    set old_nets {}
    foreach inst $repeaters {
        set net [[reset_tree_output $inst] getNet]
        if {$net ne "NULL"} { lappend old_nets $net }
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }

    set dbu [[block] getDbUnitsPerMicron]
    set span [expr {round($reset_tree_span * $dbu)}]
    set upper_span [expr {round($reset_tree_upper_span * $dbu)}]
    set tree_nets {}
    set upper_nets {}
    set cells 0
    set report {}

    # Loads of the inverted polarity hang below an inverter of their own
    set polarities [dict create]
    foreach load $loads { dict lappend polarities [lindex $load 1] [reset_tree_point [lindex $load 0]] }
    set roots {}
    dict for {inverted points} $polarities {
        set level 0
        while {1} {
            incr level
            set master [lindex $reset_tree_masters [expr {min($level, [llength $reset_tree_masters]) - 1}]]
            # The span allowed doubles at each level, so that every level merges
            set level_span [expr {$span * (1 << ($level - 1))}]
            set groups [reset_tree_partition $points $reset_tree_fanout $level_span $reset_tree_upper_fanout $upper_span]
            set last [expr {[llength $groups] == 1}]
            if {$last && $inverted} { set master sg13g2_inv_8 }
            set next {}
            set index 0
            foreach group $groups {
                # A lone buffer above the leaves goes up a level as it is
                if {[llength $group] == 1 && $level > 1 && !$last} {
                    lappend next [lindex $group 0]
                    continue
                }
                set xs [lmap point $group { lindex $point 0 }]
                set ys [lmap point $group { lindex $point 1 }]
                set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
                set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
                set name reset_tree_${tag}_[expr {$inverted ? "n" : "p"}]${level}_$index
                incr index
                set cell [reset_tree_cell $master $name $x $y]
                incr cells
                set net [odb::dbNet_create [block] [reset_tree_net_name $name]]
                [reset_tree_output $cell] connect $net
                foreach point $group {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                if {!$free_leaves || $level > 1} { lappend tree_nets [$net getName] }
                if {[reset_tree_span $group] > $upper_span} { lappend upper_nets [$net getName] }
                set input [$cell findITerm A]
                $input connect $source_net
                lappend next [list $x $y $input]
            }
            lappend report [format "%s level %d: %d %s" [expr {$inverted ? "inverted" : "direct"}] $level \
                $index $master]
            set points $next
            if {$last} break
        }
        lappend roots {*}$points
    }

    # Trunk from the source to the centre of the roots, along x and then y
    set source_box [[$source_iterm getInst] getBBox]
    set x0 [expr {([$source_box xMin] + [$source_box xMax]) / 2}]
    set y0 [expr {([$source_box yMin] + [$source_box yMax]) / 2}]
    set x1 [expr {round([tcl::mathop::+ {*}[lmap point $roots { lindex $point 0 }]] / double([llength $roots]))}]
    set y1 [expr {round([tcl::mathop::+ {*}[lmap point $roots { lindex $point 1 }]] / double([llength $roots]))}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set step [expr {round($reset_tree_trunk_step * $dbu)}]
    set repeats [expr {max(1, int(ceil(double($length) / $step)))}]
    set loads_below [lmap point $roots { lindex $point 2 }]
    for {set index $repeats} {$index >= 1} {incr index -1} {
        # Position along the L, the last repeater next to the source
        set along [expr {double($index - 1) / $repeats * $length}]
        set run_x [expr {abs($x1 - $x0)}]
        if {$along <= $run_x} {
            set x [expr {round($x0 + ($x1 >= $x0 ? 1 : -1) * $along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {round($y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run_x))}]
        }
        set name reset_tree_${tag}_trunk$index
        set cell [reset_tree_cell $reset_tree_trunk_master $name $x $y]
        incr cells
        set net [odb::dbNet_create [block] [reset_tree_net_name $name]]
        [reset_tree_output $cell] connect $net
        foreach iterm $loads_below {
            $iterm disconnect
            $iterm connect $net
        }
        lappend tree_nets [$net getName]
        lappend upper_nets [$net getName]
        set input [$cell findITerm A]
        $input connect $source_net
        set loads_below [list $input]
    }
    lappend report "trunk: $repeats $reset_tree_trunk_master over [format %.0f [expr {double($length) / $dbu}]] um"
    lappend tree_nets [$source_net getName]
    lappend upper_nets [$source_net getName]

    # Kept as built, the long nets on the upper layers
    foreach name $tree_nets {
        set net [[block] findNet $name]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match reset_tree_* [[$iterm getInst] getName]]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    set_net_routing -layers $reset_tree_upper_layers [get_nets $upper_nets]
    puts "reset tree $tag: source $source, [llength $loads] loads, [llength $repeaters] old repeaters removed,\
        $cells new cells, [llength $upper_nets] nets on $reset_tree_upper_layers[expr {$free_leaves ? ", leaf nets open to repair" : ""}]"
    foreach line $report { puts "reset tree $tag: $line" }
}

proc build_reset_trees {} {
    global reset_tree_min_pins
    set index 0
    set built 0
    dict for {source pins} [reset_tree_sources] {
        puts "reset tree: $source drives $pins asynchronous set or reset pins"
        if {$pins < $reset_tree_min_pins} continue
        reset_tree_build $source $index
        incr index
        incr built
    }
    if {$built == 0} { error "reset tree: no source drives $reset_tree_min_pins reset pins" }
}

# A fixed chain of delay cells from a pad pin to some of its reset pins. The
# chain, its nets and the source net are dont_touch, so hold repair adds
# nothing on that branch.
proc reset_delay_chain {source pins master count tag} {
    regexp {^(.*)/([^/]+)$} $source -> inst_name pin_name
    set source_net [[[inst_by_name $inst_name] findITerm $pin_name] getNet]

    # Synthesis buffers out, every load straight on the source net
    set loads {}
    set repeaters {}
    reset_tree_walk $source_net 0
    foreach load $loads {
        lassign $load iterm inverted
        if {$inverted} { error "reset chain $tag: [[$iterm getInst] getName] takes $source inverted" }
        if {[$iterm getNet] ne $source_net} {
            $iterm disconnect
            $iterm connect $source_net
        }
    }
    foreach inst $repeaters {
        set net [[reset_tree_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }

    set loads {}
    set x 0
    set y 0
    foreach pin $pins {
        regexp {^(.*)/([^/]+)$} $pin -> load_name load_pin
        set iterm [[inst_by_name $load_name] findITerm $load_pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $source_net} { error "reset chain $tag: $pin is not on the net of $source" }
        lassign [reset_tree_point $iterm] load_x load_y
        set x [expr {$x + $load_x / [llength $pins]}]
        set y [expr {$y + $load_y / [llength $pins]}]
        lappend loads $iterm
    }
    set net $source_net
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set inst [reset_tree_cell $master reset_chain_${tag}_$index [expr {int($x)}] [expr {int($y)}]]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create [block] reset_chain_net_${tag}_$index]
        [reset_tree_output $inst] connect $net
        lappend chain $inst $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }

    # The source's other loads hang below a buffer of their own, so that hold
    # repair pads their branch and never the net that the chain starts from
    set others {}
    foreach iterm [$source_net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne [lindex $chain 0]} { lappend others $iterm }
    }
    if {[llength $others]} {
        set x 0
        set y 0
        foreach iterm $others {
            lassign [reset_tree_point $iterm] load_x load_y
            set x [expr {$x + $load_x / [llength $others]}]
            set y [expr {$y + $load_y / [llength $others]}]
        }
        set branch [reset_tree_cell sg13g2_buf_4 reset_chain_${tag}_branch [expr {int($x)}] [expr {int($y)}]]
        set branch_net [odb::dbNet_create [block] reset_chain_net_${tag}_branch]
        [reset_tree_output $branch] connect $branch_net
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $branch_net
        }
        [$branch findITerm A] connect $source_net
        $branch setDoNotTouch 1
    }
    $source_net setDoNotTouch 1
    foreach {inst net} $chain {
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
    puts "reset chain $tag: [llength $repeaters] old repeaters removed, $count $master from $source to [llength $loads] pins,\
        [llength $others] other loads behind a buffer"
}
