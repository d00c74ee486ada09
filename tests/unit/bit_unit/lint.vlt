`verilator_config
// The bit unit reads the CRC init and UAP fields of context word 0 only
lint_off -rule UNUSEDSIGNAL -file "*rtl/bit_unit.sv" -match "*word0*"
// The contract names the bit unit's abort port
lint_off -rule SYMRSVDWORD -file "*rtl/bit_unit.sv" -match "*abort*"
// Assertions sample the asynchronous reset in their disable clause
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv" -match "*rst_n*"
// Testbench checks compare values of any width as 64 bits
lint_off -rule WIDTHEXPAND -file "*tests/unit/*"
