# Shared steps of the flow stages
source [file join [file dirname [file normalize [info script]]] config.tcl]

set build_dir $::env(FLOW_BUILD)
set sdc_func $project_dir/constraints/func.sdc

proc read_lefs {} {
    global all_lefs
    foreach lef $all_lefs { read_lef $lef }
}

proc read_libraries {corner {tag {}}} {
    global corner_libs sram_masters sram_lib
    set option [expr {$tag eq "" ? {} : [list -corner $tag]}]
    foreach lib $corner_libs($corner) { read_liberty {*}$option $lib }
    foreach master $sram_masters { read_liberty {*}$option $sram_lib($master,$corner) }
}

# One corner, or several named ones for setup and hold together
proc read_stage {name {corners slow}} {
    global build_dir
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners { read_libraries $corner $corner }
    } else {
        read_libraries $corners
    }
    read_db $build_dir/$name.odb
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Timing set-up at the slow corner, wires from placement
proc time_placed_design {sdc} {
    global rc_file
    read_sdc $sdc
    source $rc_file
    estimate_parasitics -placement
}

# Slew, load and fanout repair with the mode pins free. Under case analysis
# their nets carry no timing, so repair would leave them, and sizing may shrink
# their drivers, though sign-off judges slew on them too.
proc repair_design_free_modes {value args} {
    set mode_pins [get_ports {test_mode scan_en}]
    unset_case_analysis $mode_pins
    repair_design {*}$args
    set_case_analysis $value $mode_pins
}

proc block {} { ord::get_db_block }

proc inst_by_name {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "no instance $name" }
    return $inst
}

proc insts_by_master {master_pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc um {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[block] getDbUnitsPerMicron])} }
