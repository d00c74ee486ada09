# Hand-off views of the final layout, one corner or one mode per session:
# Liberty and SPEF of a corner (the slow one also writes the LEF abstract and
# the netlist), or the SDC of a mode as the final netlist reads it
source [file join [file dirname [file normalize [info script]]] common.tcl]

set views_dir $build_dir/views
file mkdir $views_dir

# Constraints of a mode
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_stage 7_eco slow
    read_sdc $project_dir/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/baltrum_$mode.sdc
    exit
}

# Timing and parasitics of a corner
set corner $::env(VIEW_CORNER)
read_stage 7_eco $corner
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# The board's driver stays out of the timing model, or every arc carries it.
set_drive 0 [all_inputs]

# The kit's extraction rules are nominal, so every corner's SPEF holds the
# same values; sign-off scales them for its own corners.
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $views_dir/baltrum_$corner.spef
write_timing_model -library_name baltrum_$corner $views_dir/baltrum_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/baltrum.lef
    write_verilog -remove_cells [list $bondpad_master $pad_corner_master {*}$pad_filler_masters {*}$fill_masters] \
        $views_dir/baltrum.v
}
