# Tool commands of the flow, for the Makefile and flow/flow.mk

# Synthesis: a Tcl script, the design and settings passed in the environment
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, on OpenROAD's commands: runs one flow script and exits
PNR := laypnr -exit

# Warnings of the router's timer that CI treats as errors
PNR_LOG_CHECK := tools/check_pnr_log.sh

# Equivalence of a flow netlist with the RTL
EQUIV_JOB := tools/eqcheck.sh

# Sequential equivalence of listed mutants with the RTL
MUTANT_PROOFS := tools/mutant_proofs.sh

# Simulator
SIM := poppy
