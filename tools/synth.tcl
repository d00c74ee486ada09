# Synthesis of baltrum_chip at the slow corner
set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

# Libraries: cells first (time unit), pads, then macros
foreach lib $corner_libs(slow) { read_liberty $lib }
foreach master $sram_masters { read_liberty $sram_lib($master,slow) }
foreach lef $all_lefs { read_lef $lef }

# Cells that logic may not use
# Pads only where the RTL places them, or they turn up as buffers. Scan flops
# come later by swap, latches and clock gates only where instantiated.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Design
set_flatten_separator /
# Top-level parameters, such as a trial value of CORR_PHASES on baltrum_core
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) { lappend parameters -G $setting }
}
read_slang -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)

# Units kept whole, for the size report by unit only; the flow's netlist is flat
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

# Registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_sdc $::env(SYNTH_SDC)

file mkdir $out/stages
synthesize -effort medium -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
stat > $out/stat.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/netlist.v
