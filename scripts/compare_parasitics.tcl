# The flow's timing of a routed layout against the same layout on sign-off's parasitics

proc fail {message} {
    puts "compare-parasitics: FAIL, cannot judge: $message"
    exit 1
}

# The folder holds flow_CORNER_MODE.tsv and signoff_CORNER_MODE.tsv. The
# chains file, if given, names the scan-in heads to list in shift mode.
lassign $argv folder slack_tolerance slew_tolerance chains
if {$folder eq "" || ![file isdirectory $folder]} { fail "no folder of tables '$folder'" }
if {$slack_tolerance eq ""} { set slack_tolerance 0.05 }
if {$slew_tolerance eq ""} { set slew_tolerance 0.05 }
set shown 20

proc load {path} {
    if {![file exists $path]} { fail "no table $path" }
    set table [dict create source ? unannotated {} worst {} max {} min {} slew {} ended 0]
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            source - corner - mode - slew_pins { dict set table [lindex $fields 0] [lindex $fields 1] }
            unannotated { dict lappend table unannotated [lindex $fields 1] }
            worst { dict set table worst [lindex $fields 1] [lindex $fields 2] }
            slack {
                lassign $fields - side role slack endpoint startpoint
                dict set table $side $endpoint [list $slack $role $startpoint]
            }
            slew {
                lassign $fields - pin limit slew ratio
                dict set table slew $pin [list $ratio $slew $limit]
            }
            end { dict set table ended 1 }
            default { fail "unread line in $path: $line" }
        }
    }
    close $file
    if {![dict get $table ended]} { fail "$path ends early" }
    foreach side {max min} {
        if {![dict exists $table worst $side] || ![dict size [dict get $table $side]]} { fail "no $side slacks in $path" }
    }
    if {![dict size [dict get $table slew]]} { fail "no slews in $path" }
    return $table
}

# Keys of a dict of lists, by the first element, lowest or highest first
proc ranked {entries order} {
    lmap pair [lsort -real -index 1 $order [lmap {key value} $entries { list $key [lindex $value 0] }]] { lindex $pair 0 }
}

proc signed {value} { format %+.4f $value }

proc scan_heads {path} {
    set heads {}
    if {$path eq ""} { return $heads }
    if {![file exists $path]} { fail "no chains file $path" }
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {head (\S+)} $line -> head]} { lappend heads [string map {\\ {}} $head]/SCD }
    }
    close $file
    return $heads
}
set heads [scan_heads $chains]

set pairs [lsort [lmap path [glob -nocomplain -directory $folder signoff_*.tsv] {
    string range [file rootname [file tail $path]] 8 end
}]]
if {![llength $pairs]} { fail "no signoff_*.tsv in $folder" }

set misses {}
set summary {}
foreach pair $pairs {
    set signoff [load $folder/signoff_$pair.tsv]
    set flow [load $folder/flow_$pair.tsv]
    puts "== $pair"
    puts "sign-off: [dict get $signoff source]"
    puts "flow:     [dict get $flow source]"

    # Drivers that the flow leaves without parasitics, where sign-off has them
    set bare [lmap name [dict get $flow unannotated] { if {$name in [dict get $signoff unannotated]} continue; set name }]
    puts "drivers without parasitics: [llength [dict get $signoff unannotated]] at sign-off,\
        [llength [dict get $flow unannotated]] in the flow, [llength $bare] of them only in the flow"
    if {[llength $bare]} { lappend misses "$pair: [llength $bare] drivers without parasitics only in the flow, such as [lindex $bare 0]" }

    # Worst figures
    foreach side {max min} word {setup hold} {
        set theirs [dict get $signoff worst $side]
        set ours [dict get $flow worst $side]
        set difference [expr {$ours - $theirs}]
        puts [format "worst %-5s  sign-off %8.4f  flow %8.4f  difference %s ns" $word $theirs $ours [signed $difference]]
        lappend summary [list $pair $word $theirs $ours $difference]
        if {abs($difference) > $slack_tolerance} {
            lappend misses "$pair: worst $word differs by [signed $difference] ns (at most $slack_tolerance)"
        }
    }
    set their_pin [lindex [ranked [dict get $signoff slew] -decreasing] 0]
    set our_pin [lindex [ranked [dict get $flow slew] -decreasing] 0]
    set theirs [lindex [dict get $signoff slew $their_pin] 0]
    set ours [lindex [dict get $flow slew $our_pin] 0]
    set share [expr {$ours / $theirs - 1}]
    puts [format "worst slew   sign-off %8.4f  flow %8.4f  of the limit, difference %+.1f%%  (%s, %s)" \
        $theirs $ours [expr {100 * $share}] $their_pin $our_pin]
    lappend summary [list $pair slew $theirs $ours $share]
    if {abs($share) > $slew_tolerance} {
        lappend misses [format "%s: worst slew differs by %+.1f%% (at most %.1f%%)" $pair [expr {100 * $share}] [expr {100 * $slew_tolerance}]]
    }

    # Worst endpoints of sign-off, with the flow's slack at the same ones
    foreach side {max min} word {setup hold} {
        puts "\n$shown worst $word endpoints at sign-off"
        puts [format "%8s %8s %8s  %-9s %s" sign-off flow diff check endpoint]
        foreach endpoint [lrange [ranked [dict get $signoff $side] -increasing] 0 $shown-1] {
            lassign [dict get $signoff $side $endpoint] theirs role
            if {[dict exists $flow $side $endpoint]} {
                set ours [lindex [dict get $flow $side $endpoint] 0]
                puts [format "%8.4f %8.4f %8s  %-9s %s" $theirs $ours [signed [expr {$ours - $theirs}]] $role $endpoint]
            } else {
                puts [format "%8.4f %8s %8s  %-9s %s" $theirs - - $role $endpoint]
            }
        }
        set differences [lmap {endpoint value} [dict get $signoff $side] {
            if {![dict exists $flow $side $endpoint]} continue
            expr {[lindex [dict get $flow $side $endpoint] 0] - [lindex $value 0]}
        }]
        set differences [lsort -real $differences]
        set count [llength $differences]
        puts [format "over all %d endpoints: flow minus sign-off from %s to %s ns, median %s" $count \
            [signed [lindex $differences 0]] [signed [lindex $differences end]] [signed [lindex $differences [expr {$count / 2}]]]]
    }

    puts "\n$shown worst slews at sign-off, share of the limit"
    puts [format "%8s %8s %8s  %s" sign-off flow diff pin]
    foreach pin [lrange [ranked [dict get $signoff slew] -decreasing] 0 $shown-1] {
        set theirs [lindex [dict get $signoff slew $pin] 0]
        if {[dict exists $flow slew $pin]} {
            set ours [lindex [dict get $flow slew $pin] 0]
            puts [format "%8.4f %8.4f %+7.1f%%  %s" $theirs $ours [expr {100 * ($ours / $theirs - 1)}] $pin]
        } else {
            puts [format "%8.4f %8s %8s  %s" $theirs - - $pin]
        }
    }

    if {[llength $heads] && [string match *_shift $pair]} {
        puts "\nscan-in heads, hold"
        puts [format "%8s %8s %8s  %s" sign-off flow diff endpoint]
        foreach head $heads {
            if {![dict exists $signoff min $head] || ![dict exists $flow min $head]} { fail "no hold slack at $head in $pair" }
            set theirs [lindex [dict get $signoff min $head] 0]
            set ours [lindex [dict get $flow min $head] 0]
            puts [format "%8.4f %8.4f %8s  %s" $theirs $ours [signed [expr {$ours - $theirs}]] $head]
        }
    }
    puts ""
}

puts "== summary (flow minus sign-off; slew as a share of sign-off's)"
foreach row $summary {
    lassign $row pair what theirs ours difference
    if {$what eq "slew"} {
        puts [format "%-12s %-6s %8.4f %8.4f %+7.1f%%" $pair $what $theirs $ours [expr {100 * $difference}]]
    } else {
        puts [format "%-12s %-6s %8.4f %8.4f %s" $pair $what $theirs $ours [signed $difference]]
    }
}
if {[llength $misses]} {
    foreach miss $misses { puts "compare-parasitics: $miss" }
    puts "compare-parasitics: FAIL, [llength $misses] of [llength $summary] figures apart"
    exit 1
}
puts "compare-parasitics: PASS, [llength $pairs] corner and mode pairs within $slack_tolerance ns and [expr {100 * $slew_tolerance}]%"
