# Checks CI holds the placed design to: constraints, macros and supplies
source [file join [file dirname [file normalize [info script]]] common.tcl]

set stage $::env(CI_STAGE)
set mode $::env(CI_MODE)
read_stage $stage

# Constraints of one mode
# A name that matches nothing, and check_setup's findings, show in the log.
puts "ci: constraints of mode $mode"
read_sdc $project_dir/constraints/$mode.sdc
if {[info exists ::env(CI_EXTRA_SDC)]} { read_sdc $::env(CI_EXTRA_SDC) }
check_setup -verbose

if {$mode eq "func"} {
    set faults 0

    # Macros: placed and fixed, inside the core, on the grid, apart
    set core [[block] getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lsort [lmap inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]]
    if {[llength $macros] != [llength $macro_plan]} {
        puts "ci: [llength $macros] macros, the plan has [llength $macro_plan]"
        incr faults
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "ci: macro $name is [$inst getPlacementStatus]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "ci: macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            puts "ci: macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                puts "ci: macro $name overlaps [$other getName]"
                incr faults
            }
        }
    }

    # Supplies: every supply pin on a supply net, and both grids connected
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "ci: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr faults
            }
        }
    }
    # Before detailed placement the cells are off the rails, so only the grid is judged.
    set grid_options [expr {$stage eq "4_place" ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
            puts "ci: grid of $net: $message"
            incr faults
        }
    }

    if {$faults} { error "ci: $faults faults in macros or supplies" }
    puts "ci: macros placed and supplies connected"

    # Netlist for the equivalence check
    write_verilog -remove_cells [list $bondpad_master $pad_corner_master {*}$pad_filler_masters] \
        $build_dir/$stage.v
}
puts "ci: done"
