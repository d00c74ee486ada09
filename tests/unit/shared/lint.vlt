`verilator_config
// Bits 31:30 and 23:22 of a schedule write are reserved.
lint_off -rule UNUSEDSIGNAL -file "*/slot_scheduler.sv" -match "*'hwdata'*"
