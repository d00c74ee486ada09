# Hand-off views of the final layout, one corner or one mode per session
source [file join [file dirname [file normalize [info script]]] common.tcl]

set views_dir $build_dir/views
file mkdir $views_dir
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "7_eco"}]

# Constraints of a mode, as the final netlist reads them
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_stage $stage slow
    read_sdc $project_dir/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/baltrum_$mode.sdc
    exit
}

set corner $::env(VIEW_CORNER)
read_stage $stage $corner

# Functional constraints without the board's driver, or every arc of the
# timing model carries its delay
set lines {}
foreach line [split [read [set file [open $sdc_func]]] \n] {
    if {![string match set_driving_cell* $line]} { lappend lines $line }
}
close $file
set model_sdc $build_dir/9_views_model.sdc
set file [open $model_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Parasitics of the corner
# These are sign-off's own extraction of this layout, which the timing was
# signed off with. The kit's rules are nominal and sign-off scales them for its
# slow and fast corners, so the views carry its files, not an extraction of ours.
set spef $::env(VIEW_SPEF)
read_spef $spef
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing model
set model $views_dir/baltrum_$corner.lib
write_timing_model -library_name baltrum_$corner $model
file copy -force $spef $views_dir/baltrum_$corner.spef

# The model gives IOVDD the core supply's voltage. The pads' own library
# holds the I/O supply of the corner, so that value is written instead.
set file [open [lindex $corner_libs($corner) 1]]
regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $file] -> io_volts
close $file
set file [open $model]
set text [read $file]
close $file
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_volts)" text]} {
    error "no IOVDD voltage in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner ne "slow"} { exit }

# Abstract and netlist
# Signal ports lie on the bond pads in Metal5, the supplies on TopMetal2.
# Each signal pin gets the bond pad's TopMetal2 square too, where the bond
# wire lands, so that every pin of the abstract is on the bonding layer.
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    foreach bpin [$bterm getBPins] {
        set pad_box {}
        foreach box [$bpin getBoxes] {
            if {[$box getDX] == [dbu $bondpad_size] && [$box getDY] == [dbu $bondpad_size]} { set pad_box $box }
        }
        if {$pad_box eq ""} { error "no bond pad square on port [$bterm getName]" }
        odb::dbBox_create $bpin $bond_layer [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]
    }
}
write_abstract_lef -bloat_occupied_layers $views_dir/baltrum.lef
write_verilog -remove_cells [list $bondpad_master $pad_corner_master {*}$pad_filler_masters {*}$fill_masters] \
    $views_dir/baltrum.v
