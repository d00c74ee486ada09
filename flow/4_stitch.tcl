# Six scan chains by location, after the first global placement
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 4_gpl

set scan_flops {}
foreach {plain scan} $scan_masters { lappend scan_flops $scan }

# Clock branch and edge of each flop
# Walks back from the clock pin through buffers, inverters and clock gates to
# a pad or the SPI clock mux; an odd count of inverters is a falling edge.
proc clock_origin {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list undriven $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match *u_spi_clock_mux* $name]} { return [list spi $inverted] }
        if {[string match u_pad_* $name]} { return [list [string range $name 6 end] $inverted] }
        switch -glob $master {
            sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_* -
            sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
            default { return [list $name $inverted] }
        }
    }
    return [list deep $inverted]
}

# The main branch comes first, so every chain starts on a clk flop; the heads
# lie wherever the slices begin, and the hold stage gives their scan-in paths
# delay of their own. Within a branch falling-edge flops lead, so that no chain
# goes from a rising to a falling edge without a lockup latch between them.
set groups [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} continue
    lassign [clock_origin $inst] branch inverted
    dict lappend groups [list $inverted $branch] $inst
}
proc group_rank {key} {
    lassign $key inverted branch
    return [list [expr {$branch ne "clk"}] $branch [expr {!$inverted}]]
}
set keys [lsort -command {apply {{a b} {
    string compare [group_rank $a] [group_rank $b]
}}} [dict keys $groups]]

# Serpentine bands, so each chain runs through one region of the core
set band [dbu $scan_band]
proc band_key {inst band} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} { set x [expr {-$x}] }
    return [list $row $x]
}
set order {}
set order_keys {}
foreach key $keys {
    set members [dict get $groups $key]
    set ranked [lmap inst $members { list {*}[band_key $inst $band] $inst }]
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
        lappend order [lindex $item 2]
        lappend order_keys $key
    }
    puts "stitch: [llength $members] flops on branch [lindex $key 1], [expr {[lindex $key 0] ? "falling" : "rising"}] edge"
}
set total [llength $order]
if {$total < $scan_chains} { error "stitch: only $total scan flops" }

# Equal slices, none ending on a synchronizer's first stage
set chain_ranges {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set tail $last
    while {[string match $synchronizer_pattern [[lindex $order $tail] getName]]} {
        incr tail -1
        if {$tail < $first || [lindex $order_keys $tail] ne [lindex $order_keys $last]} {
            error "stitch: chain $chain cannot end off a synchronizer"
        }
    }
    if {$tail != $last} {
        set swap [lindex $order $tail]
        lset order $tail [lindex $order $last]
        lset order $last $swap
    }
    lappend chain_ranges [list $first $last]
}

# Chain heads and tails
set scan_tails [dict create]
foreach inst [insts_by_master sg13g2_tielo] {
    if {[regexp $scan_tail_pattern [$inst getName] -> index]} { dict set scan_tails $index $inst }
}
if {[dict size $scan_tails] != $scan_chains} { error "stitch: found [dict size $scan_tails] scan tails" }

set tie_master [[ord::get_db] findMaster $tie_high_master]
set latch_master [[ord::get_db] findMaster $lockup_master]
set latches 0

proc q_net {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { error "stitch: [$flop getName] has no Q net" }
    return $net
}

# A lockup latch holds the previous bit through the low phase of its own
# clock, so a skewed branch cannot take the next one early.
proc lockup {flop name} {
    global tie_master latch_master
    lassign [$flop getLocation] x y
    set latch [odb::dbInst_create [block] $latch_master $name]
    set tie [odb::dbInst_create [block] $tie_master ${name}_tie]
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    set high [odb::dbNet_create [block] ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [q_net $flop]
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    set out [odb::dbNet_create [block] ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

set report [open $build_dir/4_stitch.chains w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $chain_ranges $chain] first last
    set head [[inst_by_name [format $scan_in_pad_pattern $chain]] findITerm p2c]
    set feed [$head getNet]
    set previous ""
    set crossings 0
    for {set index $first} {$index <= $last} {incr index} {
        set flop [lindex $order $index]
        set scan_in [$flop findITerm SCD]
        lassign [lindex $order_keys [expr {$index - 1}]] was_falling was_branch
        lassign [lindex $order_keys $index] falling branch
        if {$previous ne "" && ($branch ne $was_branch || (!$was_falling && $falling))} {
            set feed [lockup $previous "scan_lockup_${chain}_$crossings"]
            incr crossings
            incr latches
        }
        $scan_in disconnect
        $scan_in connect $feed
        set feed [q_net $flop]
        set previous $flop
    }

    # The tail tie goes, and its readers take the last flop's Q.
    set tie [dict get $scan_tails $chain]
    set tail_net [[$tie findITerm L_LO] getNet]
    foreach iterm [$tail_net getITerms] {
        if {[$iterm getInst] eq $tie} continue
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tail_net
    puts $report [format "chain %d flops %d lockups %d head %s tail %s" $chain \
        [expr {$last - $first + 1}] $crossings [[lindex $order $first] getName] [$previous getName]]
}
close $report
global_connect
puts "stitch: $total flops in $scan_chains chains, $latches lockup latches"

write_stage 4_stitch
