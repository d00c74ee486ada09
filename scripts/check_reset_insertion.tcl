# Reset trees from the tables of report_reset_nets.tcl: insertion at the slow corner in functional mode, recovery and removal everywhere

proc fail {message} {
    puts "reset-insertion: FAIL, cannot judge: $message"
    exit 1
}

# The folder holds CORNER_MODE.tsv for every pair named. Parasitics are
# "required" on the layout and "none" on the small cases.
lassign $argv folder limit parasitics
set pairs [lrange $argv 3 end]
if {$folder eq "" || ![file isdirectory $folder]} { fail "no folder of tables '$folder'" }
if {![string is double -strict $limit]} { fail "no insertion limit" }
if {$parasitics ni {required none}} { fail "parasitics must be required or none, not '$parasitics'" }
if {"slow_func" ni $pairs} { fail "slow_func is not among the pairs" }

# The cap holds for the distribution's trees, the sources with at least this
# many pins, and for the sources named in RESET_CAP_SOURCES whatever their
# size. Any other net is reported with its insertion and judged on recovery
# and removal only.
set cap_pins [expr {[info exists ::env(RESET_CAP_PINS)] ? $::env(RESET_CAP_PINS) : 1}]
if {![string is integer -strict $cap_pins] || $cap_pins < 1} { fail "RESET_CAP_PINS must be a whole number from 1" }
set cap_sources [expr {[info exists ::env(RESET_CAP_SOURCES)] ? $::env(RESET_CAP_SOURCES) : {}}]

proc number {value} { expr {[string is double -strict $value] ? $value : ""} }

proc load {path} {
    if {![file exists $path]} { fail "no table $path" }
    set table [dict create parasitics "" async {} tied 0 undriven {} trees {} sinks {} unannotated {} \
                   routed {} layers {} scan {} scan_layers {} ended 0]
    set sinks [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            design - corner - mode - scan_nets { dict set table [lindex $fields 0] [lindex $fields 1] }
            parasitics { dict set table parasitics [lindex $fields 1] }
            async_pin { dict lappend table async [lrange $fields 1 end] }
            tied { dict set table tied [lindex $fields 1] }
            undriven { dict lappend table undriven [lindex $fields 1] }
            tree {
                lassign $fields - source net kind master nets
                dict set table trees $source [list $net $kind $master $nets]
            }
            sink {
                lassign $fields - source pin stages insertion recovery removal
                if {![string is integer -strict $stages]} { fail "unread line in $path: $line" }
                dict lappend sinks $source [list $pin $stages [number $insertion] [number $recovery] [number $removal]]
            }
            unannotated { dict lappend table unannotated [lrange $fields 1 end] }
            routed_nets { dict set table routed [lindex $fields 1] [lrange $fields 2 end] }
            layer { dict set table layers [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
            scan_load { dict lappend table scan [lrange $fields 1 end] }
            scan_layer { dict set table scan_layers [lindex $fields 1] [lindex $fields 2] }
            end { dict set table ended 1 }
            default { fail "unread line in $path: $line" }
        }
    }
    close $file
    dict set table sinks $sinks
    if {![dict get $table ended]} { fail "$path ends early" }
    if {[dict get $table parasitics] eq ""} { fail "$path names no parasitics" }
    return $table
}

# Largest, smallest and spread of a list
proc range {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted end] [lindex $sorted 0] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set tables [dict create]
foreach pair $pairs { dict set tables $pair [load $folder/$pair.tsv] }
set failed 0
set base [dict get $tables slow_func]
foreach source $cap_sources {
    if {![dict exists $base sinks $source]} { fail "no reset pin has $source as its source at slow func" }
}

# Inputs
foreach pair $pairs {
    set table [dict get $tables $pair]
    set source [dict get $table parasitics]
    if {$parasitics eq "required" && $source eq "none"} { fail "$pair was timed without parasitics" }
    if {$parasitics eq "none" && $source ne "none"} { fail "$pair was timed on $source, though none were expected" }
    foreach entry [dict get $table unannotated] {
        puts "reset-insertion: $pair, net [lindex $entry 1] of the tree from [lindex $entry 0] has no parasitics"
        set failed 1
    }
    foreach pin [dict get $table undriven] {
        puts "reset-insertion: $pair, $pin is driven by nothing"
        set failed 1
    }
    if {![dict size [dict get $table sinks]]} { fail "$pair finds no asynchronous reset or set pin" }
}
set async_count 0
foreach entry [dict get $base async] { incr async_count [lindex $entry 3] }
puts "reset-insertion: [dict get $base design], parasitics [file tail [dict get $base parasitics]], limit $limit ns at slow func\
    on every source of $cap_pins pins or more[expr {[llength $cap_sources] ? " and on [join $cap_sources {, }]" : ""}]"
puts "reset-insertion: $async_count asynchronous pins ([join [lmap entry [dict get $base async] { format "%s/%s %d" {*}[lrange $entry 0 1] [lindex $entry 3] }] {, }]), [dict get $base tied] tied off"

# Insertion and stages at the slow corner in functional mode
puts ""
puts [format "%-50s %-10s %-14s %6s %5s %5s %6s %8s %8s %8s  %s" source net cell sinks "st.max" "st.min" spread \
          "ins.max" "ins.min" spread verdict]
dict for {source sinks} [dict get $base sinks] {
    lassign [dict get $base trees $source] net kind master
    set stages [lmap sink $sinks { lindex $sink 1 }]
    set insertions {}
    set missing {}
    foreach sink $sinks {
        set insertion [lindex $sink 2]
        if {$insertion eq ""} { lappend missing [lindex $sink 0] } else { lappend insertions $insertion }
    }
    lassign [range $stages] most least stage_spread
    set capped [expr {[llength $sinks] >= $cap_pins || $source in $cap_sources}]
    set verdict ok
    if {[llength $missing]} {
        set verdict "[llength $missing] sinks with no arrival"
        set failed 1
        set worst_pin ""
    }
    if {[llength $insertions]} {
        lassign [range $insertions] latest earliest spread
        set worst_pin [lindex [lindex [lsort -real -decreasing -index 2 [lmap sink $sinks {
            expr {[lindex $sink 2] eq "" ? [list {*}[lrange $sink 0 1] -1] : $sink}
        }]] 0] 0]
        if {$latest > $limit && $capped} {
            set verdict [expr {$verdict eq "ok" ? "OVER" : "$verdict, OVER"}]
            set failed 1
        } elseif {$latest > $limit} {
            set verdict [expr {$verdict eq "ok" ? "over, not capped" : "$verdict, over, not capped"}]
        } elseif {!$capped} {
            set verdict [expr {$verdict eq "ok" ? "ok, not capped" : "$verdict, not capped"}]
        }
        set times [lmap value [list $latest $earliest $spread] { format %.3f $value }]
    } else {
        set times {none none none}
    }
    puts [format "%-50s %-10s %-14s %6d %5d %5d %6d %8s %8s %8s  %s" $source $net $master [llength $sinks] \
              $most $least $stage_spread {*}$times $verdict]
    if {$verdict ni {ok "ok, not capped"}} {
        if {$worst_pin ne ""} { puts "    latest at $worst_pin" }
        foreach pin [lrange $missing 0 4] { puts "    no arrival at $pin" }
    }
}

# Recovery and removal in every mode and corner
set misses {}
puts ""
puts [format "%-50s %-14s %10s %10s  %s" source pair recovery removal unchecked]
dict for {source -} [dict get $base sinks] {
    foreach pair $pairs {
        set sinks [expr {[dict exists $tables $pair sinks $source] ? [dict get $tables $pair sinks $source] : {}}]
        if {![llength $sinks]} {
            puts "reset-insertion: $pair has no tree from $source"
            set failed 1
            continue
        }
        set worst {}
        set unchecked {}
        foreach index {3 4} side {recovery removal} {
            set values [lmap sink $sinks { lindex $sink $index }]
            set timed [lsearch -all -inline -not -exact $values ""]
            set count [expr {[llength $values] - [llength $timed]}]
            lappend worst [if {[llength $timed]} { format %+.3f [lindex [lsort -real $timed] 0] } else { list none }]
            if {$count} { lappend unchecked "$side $count" }
            if {[llength $timed] && [lindex [lsort -real $timed] 0] < 0} {
                set late [lindex [lsort -real -index $index [lsearch -all -inline -not -index $index -exact $sinks ""]] 0]
                lappend misses [format "reset-insertion: %s, %s %+.3f ns at %s" $pair $side [lindex $late $index] [lindex $late 0]]
                set failed 1
            }
        }
        # A reset pin with neither check is not timed at all.
        set untimed [lmap sink $sinks { expr {[lindex $sink 3] eq "" && [lindex $sink 4] eq "" ? [lindex $sink 0] : [continue]} }]
        if {[llength $untimed]} {
            lappend unchecked "no check at all at [llength $untimed], for example [lindex $untimed 0]"
            set failed 1
        }
        puts [format "%-50s %-14s %10s %10s  %s" $source $pair {*}$worst [join $unchecked {, }]]
    }
}
foreach line $misses { puts $line }

# Routing layers
puts ""
set layer_names [lsort -unique [concat {*}[lmap {source layers} [dict get $base layers] { dict keys $layers }]]]
puts [format "%-50s %11s %s" source "routed nets" [join [lmap layer $layer_names { format %9s $layer }] " "]]
dict for {source -} [dict get $base sinks] {
    set routed [expr {[dict exists $base routed $source] ? [join [dict get $base routed $source] " of "] : "none"}]
    set lengths [lmap layer $layer_names {
        format %9s [expr {[dict exists $base layers $source $layer] ? [format %.0f [dict get $base layers $source $layer]] : 0}]
    }]
    puts [format "%-50s %11s %s um" $source $routed [join $lengths " "]]
}

# The scan_en tree, from shift mode with its case analysis lifted
foreach corner {slow fast typ} {
    set pair ${corner}_shift
    if {![dict exists $tables $pair] || ![llength [dict get $tables $pair scan]]} continue
    set loads [dict get $tables $pair scan]
    set kinds [dict create]
    foreach load $loads {
        lassign $load source pin master signal role
        dict incr kinds "[regsub {_\d+$} $master {}] [lindex [split $pin /] end] ($signal, $role)"
    }
    set checked [lsearch -all -inline -index 4 -exact $loads check]
    set sources [lsort -unique [lmap load $loads { lindex $load 0 }]]
    lassign [range [lmap load $loads { lindex $load 5 }]] most least stage_spread
    puts ""
    puts "reset-insertion: scan_en at $corner in shift mode, from [join $sources {, }], [llength $loads] loads:\
          [join [lmap {kind count} $kinds { list "$count $kind" }] {, }]"
    puts [format "    stages %d to %d (spread %d)" $most $least $stage_spread]
    foreach index {6 7} edge {rise fall} {
        set values [lsearch -all -inline -not -exact [lmap load $loads { lindex $load $index }] none]
        if {![llength $values]} { puts "    no $edge arrival"; continue }
        lassign [range $values] latest earliest spread
        puts [format "    %s: insertion %.3f to %.3f ns (spread %.3f)" $edge $latest $earliest $spread]
    }
    foreach index {8 9} side {setup hold} {
        set values [lsearch -all -inline -not -exact [lmap load $checked { lindex $load $index }] none]
        set worst [if {[llength $values]} { format %+.3f [lindex [lsort -real $values] 0] } else { list none }]
        puts "    worst $side $worst ns over [llength $values] checked pins, not a sign-off figure since shift holds scan_en"
    }
    if {$corner eq "slow" && [dict size [dict get $tables $pair scan_layers]]} {
        puts "    wire: [join [lmap {layer length} [dict get $tables $pair scan_layers] { format "%s %.0f um" $layer $length }] {, }]"
    }
}

puts ""
puts "reset-insertion: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
