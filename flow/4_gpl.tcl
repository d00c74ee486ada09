# First global placement, timing-driven, with the SRAMs and pads fixed
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 3_pdn
time_placed_design $sdc_func
set_thread_count $threads
set_routing_layers -signal Metal2-$signal_layer_top

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_stage 4_gpl
