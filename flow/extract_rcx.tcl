# Routed parasitics in OpenROAD, with the kit's rules and the LEF's via resistance
#
# The router's own extraction puts 0.2 to 0.4 fF more on each short net than
# OpenRCX does, which cost up to 0.13 ns on a path of 36 stages against
# sign-off. The flow therefore extracts a routed layout here, with the engine
# and rules that sign-off uses, and the router reads the result back.
source [file join [file dirname [file normalize [info script]]] common.tcl]

foreach name {EXTRACT_DEF EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract: $name is not set" }
}

read_lefs
read_def $::env(EXTRACT_DEF)
dict for {layer ohms} [lef_cut_resistances $tech_lef] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

write_spef $::env(EXTRACT_SPEF)
