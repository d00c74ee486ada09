`verilator_config
// Context word 0 bits [36:20] are host fields that no lane logic reads
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane.sv" -match "*restore_word0*"
