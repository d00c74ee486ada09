# Power of a placed stage at the slow corner, from placement wires and the
# workload's activity as sign-off's power check annotated it, to judge clock
# gating before routing
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {POWER_STAGE POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "estimate-power: $name is not set" }
}
if {![file exists $::env(POWER_ACTIVITY)]} { error "estimate-power: no activity file $::env(POWER_ACTIVITY)" }

read_stage $::env(POWER_STAGE) slow
set ::clock_tree_built 1
time_placed_design $sdc_func
set_propagated_clock [all_clocks]
# Activity in transitions a second and the share of time high, by pin, with
# the hierarchy joined by dots; applied here in transitions a nanosecond
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
        dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
}
close $file
if {![dict size $activity]} { error "estimate-power: no activity in $::env(POWER_ACTIVITY)" }
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
}

# Pins that the activity did not reach keep the default activity, so count them
set pins 0
set missing 0
set missing_by [dict create]
foreach inst [get_cells -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr missing
            dict incr missing_by [regsub {_[0-9]+$} [get_property $inst ref_name] {}]
        }
    }
}
set report [open $::env(POWER_OUT) w]
puts $report "estimate-power: stage $::env(POWER_STAGE), placement wires, activity from $::env(POWER_ACTIVITY)"
puts $report "estimate-power: $missing of $pins pins without annotated activity"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $missing_by] {
    puts $report "estimate-power:   $count on $master"
}
close $report
report_power -digits 3 >> $::env(POWER_OUT)
puts "estimate-power: $missing of $pins pins without annotated activity"
