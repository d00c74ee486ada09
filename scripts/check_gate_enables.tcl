# Clock gate enables from the tables of report_gate_enables.tcl, in every mode and corner

proc fail {message} {
    puts "gate-enables: FAIL, cannot judge: $message"
    exit 1
}

# The folder holds CORNER_MODE.tsv for every pair named. The netlist gives
# the gate count to match, and parasitics are "required" or "none".
lassign $argv folder netlist parasitics
set pairs [lrange $argv 3 end]
set gate_pattern {sg13g2_\w*lgcp\w*}
if {$folder eq "" || ![file isdirectory $folder]} { fail "no folder of tables '$folder'" }
if {![file exists $netlist]} { fail "no netlist '$netlist'" }
if {$parasitics ni {required none}} { fail "parasitics must be required or none, not '$parasitics'" }
if {![llength $pairs]} { fail "no corner and mode named" }

# Gate instances in the netlist's text
set file [open $netlist]
set listed 0
while {[gets $file line] >= 0} {
    if {[regexp "^\\s*$gate_pattern\\s+\\S+\\s*\\(" $line]} { incr listed }
}
close $file
if {$listed == 0} { fail "no clock gate in $netlist" }

proc load {path} {
    if {![file exists $path]} { fail "no table $path" }
    set table [dict create parasitics "" gates "" enables {} unannotated {} ended 0]
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            design - corner - mode - parasitics - gates { dict set table [lindex $fields 0] [lindex $fields 1] }
            enable_ports {}
            enable { dict lappend table enables [lrange $fields 1 end] }
            unannotated { dict lappend table unannotated [lindex $fields 1] }
            end { dict set table ended 1 }
            default { fail "unread line in $path: $line" }
        }
    }
    close $file
    if {![dict get $table ended]} { fail "$path ends early" }
    if {![string is integer -strict [dict get $table gates]]} { fail "$path gives no gate count" }
    return $table
}

set failed 0
puts [format "%-14s %5s %9s %9s %6s %6s  %s" pair gates setup hold held free "worst setup / worst hold at"]
foreach pair $pairs {
    set table [load $folder/$pair.tsv]
    set source [dict get $table parasitics]
    if {$parasitics eq "required" && $source eq "none"} { fail "$pair was timed without parasitics" }
    if {$parasitics eq "none" && $source ne "none"} { fail "$pair was timed on $source, though none were expected" }
    set gates [dict get $table gates]
    if {$gates == 0} { fail "$pair finds no clock gate" }
    if {$gates != $listed} {
        puts "gate-enables: $pair finds $gates clock gates, the netlist lists $listed"
        set failed 1
    }
    foreach pin [dict get $table unannotated] {
        puts "gate-enables: $pair, the net to $pin has no parasitics"
        set failed 1
    }

    # Worst setup and hold, and the pins with no check
    set worst [dict create max {} min {}]
    set held 0
    set free {}
    foreach enable [dict get $table enables] {
        lassign $enable gate master port connection setup hold constant
        if {$connection ne "connected"} {
            lappend free "$gate/$port (unconnected)"
            continue
        }
        foreach side {max min} slack [list $setup $hold] {
            if {$slack eq "none"} continue
            if {![string is double -strict $slack]} { fail "unread slack '$slack' in $pair" }
            if {![llength [dict get $worst $side]] || $slack < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $slack $gate/$port]
            }
        }
        # A pin that case analysis holds at a constant has nothing to time.
        if {$setup eq "none" && $hold eq "none"} {
            if {$constant in {0 1}} { incr held } else { lappend free $gate/$port }
        }
    }
    set figures {}
    set places {}
    set misses {}
    foreach side {max min} {
        if {![llength [dict get $worst $side]]} {
            lappend figures none
            lappend places -
            set failed 1
            continue
        }
        lassign [dict get $worst $side] slack place
        lappend figures [format %+.3f $slack]
        lappend places $place
        if {$slack < 0} {
            lappend misses [format "gate-enables: %s, %s %+.3f ns at %s" $pair [dict get {max setup min hold} $side] $slack $place]
            set failed 1
        }
    }
    puts [format "%-14s %5d %9s %9s %6d %6d  %s" $pair $gates {*}$figures $held [llength $free] [join $places " / "]]
    foreach pin [lrange $free 0 4] { puts "    no check at $pin" }
    foreach line $misses { puts "    $line" }
    if {[llength $free]} { set failed 1 }
}
puts "gate-enables: $listed clock gates in [file tail $netlist]"
puts "gate-enables: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
