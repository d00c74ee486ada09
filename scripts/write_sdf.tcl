# SDF of the final netlist at one corner, with the wires of sign-off's extraction, in sta

proc fail {message} {
    puts "write-sdf: FAIL: $message"
    exit 1
}

foreach name {SDF_LIBS SDF_NETLIST SDF_TOP SDF_SPEF SDF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# Design and parasitics
foreach lib $::env(SDF_LIBS) {
    if {![file exists $lib]} { fail "no Liberty file $lib" }
    read_liberty $lib
}
if {![file exists $::env(SDF_NETLIST)]} { fail "no netlist $::env(SDF_NETLIST)" }
read_verilog $::env(SDF_NETLIST)
if {[catch {link_design $::env(SDF_TOP)} message]} { fail "link: $message" }
if {![file exists $::env(SDF_SPEF)]} { fail "no SPEF $::env(SDF_SPEF)" }
if {[catch {read_spef $::env(SDF_SPEF)} message]} { fail "SPEF: $message" }

# Nets that the extraction left without a wire (the pad-to-port bond nets
# among them) keep their pin load alone; the log lists them
report_parasitic_annotation -report_unannotated

# Three changes to the SRAM entries bring them to the kit's simulation model.
# The Liberty times reads from A_CLK alone, but BIST reads leave through
# A_BIST_CLK, so each read arc is copied to that pin. The model conditions a
# check on the clock edge only, so the condition on the data edge goes. The
# model checks the mask pins on writes, where the Liberty has every access.
# Without these, BIST reads would take the model's 1 ns and those checks
# would keep its 1 ns placeholder limits.
set raw $::env(SDF_OUT).sta
write_sdf -digits 4 -no_timestamp $raw
set in [open $raw]
set out [open $::env(SDF_OUT) w]
set copied 0
set checks 0
while {[gets $in line] >= 0} {
    if {[regexp {^(\s*\((?:SETUP|HOLD) )\(COND \S+ (\((?:pos|neg)edge (A_\w+)(?:\[\d+\])?\))\)(.*)$} $line -> head event pin tail]} {
        if {$pin in {A_BM A_BIST_BM}} {
            set tail [string map {A_BIST_RW_ACCESS A_BIST_W_ACCESS A_RW_ACCESS A_W_ACCESS} $tail]
        }
        set line "$head$event$tail"
        incr checks
    }
    puts $out $line
    if {[regexp {^(\s*\(IOPATH )A_CLK( A_DOUT.*)$} $line -> head tail]} {
        puts $out "${head}A_BIST_CLK$tail"
        incr copied
    }
}
close $in
close $out
file delete $raw
if {$copied == 0 || $checks == 0} { fail "no SRAM read arc or check in the SDF" }
puts "write-sdf: wrote $::env(SDF_OUT), $copied SRAM read arcs copied to A_BIST_CLK, $checks SRAM checks rewritten"
