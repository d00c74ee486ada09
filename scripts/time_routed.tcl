# Slacks and slews of a routed database at one corner and mode, as a table
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

proc fail {message} {
    puts "time-routed: FAIL, cannot judge: $message"
    exit 1
}

foreach name {ROUTED_DB ROUTED_CORNER ROUTED_MODE ROUTED_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(ROUTED_CORNER)
set mode $::env(ROUTED_MODE)
set spef [expr {[info exists ::env(ROUTED_SPEF)] ? $::env(ROUTED_SPEF) : ""}]
set out $::env(ROUTED_OUT)
set work [file rootname $out]
file mkdir [file dirname $out]
if {![file exists $::env(ROUTED_DB)]} { fail "no database $::env(ROUTED_DB)" }
if {$spef ne "" && ![file exists $spef]} { fail "no SPEF $spef" }

# Design and constraints, set up as sign-off times a mode at one corner
read_libraries $corner
read_db $::env(ROUTED_DB)
set_thread_count $threads
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Parasitics
if {$spef eq ""} {
    extract_routed_design $corner $work
    set source "flow extraction, [file tail $::env(ROUTED_DB)]"
} else {
    read_spef $spef
    set source $spef
}

set table [open $out.new w]
proc row {args} {
    global table
    puts $table [join $args \t]
}
row source $source
row corner $corner
row mode $mode

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\s*\n(.*?)Found \d+ partially} $text -> count names]} {
    fail "cannot read report_parasitic_annotation"
}
if {[llength $names] != $count} { fail "report_parasitic_annotation lists [llength $names] of $count drivers" }
foreach name $names { row unannotated $name }

# Worst slack of every endpoint, late and early
foreach side {max min} {
    row worst $side [format %.4f [worst_slack -$side]]
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        row slack $side [$end check_role] [format %.4f [get_property $end slack]] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]
    }
}

# Slew against its limit at every pin inside the pad ring. Ports and the
# pads' board side carry the board's driver and load, which sign-off leaves
# out of its slew check as well.
set board [dict create]
foreach port [[block] getBTerms] {
    dict set board [$port getName] 1
    if {[set net [$port getNet]] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        dict set board [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
    }
}
set report $work.slew.rpt
report_check_types -max_slew -max_count 100000000 -digits 4 -no_line_splits > $report
set file [open $report]
set pins 0
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew]} continue
    incr pins
    if {[dict exists $board $pin] || $limit <= 0} continue
    row slew $pin $limit $slew [format %.4f [expr {$slew / $limit}]]
}
close $file
file delete $report
if {$pins == 0} { fail "no pins in report_check_types" }
row slew_pins $pins
row end
close $table
file rename -force $out.new $out
puts "time-routed: $corner $mode, [file tail $out] written"
