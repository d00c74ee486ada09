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

# Wire and via values
# The platform's RC script sets Via1 to Via4 at 2 ohm and the top vias at a
# tenth of the LEF as well, and extraction takes its via resistance from these
# layers, so the technology LEF's own RESISTANCE of each cut goes back on top.
proc set_rc {} {
    global rc_file tech_lef
    source $rc_file
    dict for {layer ohms} [lef_cut_resistances $tech_lef] {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

proc lef_cut_resistances {lef} {
    set found [dict create]
    set layer ""
    set cut 0
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $file
    if {![dict exists $found Via1]} { error "no via resistance in $lef" }
    return $found
}

# Timing set-up at the slow corner, wires from placement
proc time_placed_design {sdc} {
    read_sdc $sdc
    set_rc
    estimate_parasitics -placement
}

# Parasitics of the routed design, taken as sign-off takes them: one
# extraction with the kit's nominal rules in OpenROAD (flow/extract_rcx.tcl),
# whose capacitance each corner then scales by its SPEF capacitance unit. The
# files stay in folder.
proc extract_routed_design {corners folder} {
    global rc_capacitance_scale flow_dir
    set_rc
    file mkdir $folder
    write_def $folder/routed.def
    set ::env(EXTRACT_DEF) $folder/routed.def
    set ::env(EXTRACT_SPEF) $folder/routed_extracted.spef
    if {[catch {exec openroad -no_init -no_splash -exit $flow_dir/extract_rcx.tcl > $folder/extract.log 2>@1}]} {
        error "extraction failed, see $folder/extract.log"
    }

    # A net to a port is the pad's special wiring to its bond pad. OpenRCX
    # leaves these nets out, as at sign-off, so the board's load in the
    # constraints is all that they carry.
    set nominal $folder/routed_extracted.spef
    set file [open $nominal]
    set nets 0
    while {[gets $file line] >= 0} { if {[string match {\*D_NET *} $line]} { incr nets } }
    close $file
    if {$nets == 0} { error "no nets in $nominal" }

    foreach corner $corners {
        set scaled $folder/routed_$corner.spef
        scale_spef_capacitance $nominal $scaled $rc_capacitance_scale($corner)
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$option $scaled
        file delete $scaled
    }
}

proc scale_spef_capacitance {from to scale} {
    set in [open $from]
    set out [open $to w]
    set unit 0
    while {!$unit && [gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value name]} {
            set line "*C_UNIT [expr {$value * $scale}] $name"
            set unit 1
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$unit} { error "no *C_UNIT line in $from" }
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
