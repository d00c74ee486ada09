# Simulator command lines of the BIST fault runs on the RTL and the final netlist (scripts/bist_netlist.mk)

# Netlist with the layout's delays: specify blocks on and the SDF $(1) annotated
# under the bench's dut. Timing violations do not change any value; each is
# written as a row of $(2).
SDF_SIM = poppy sim --seed 1 -sdf max:bist_faults_tb.dut=$(1) -tchk_report $(2)

# The simulator's word for SDF entries that found no object to annotate
SDF_UNAPPLIED := entries were not applied

# Rows of the violation report $(1) from $(2) ns on. The report is
# tab-separated with a header line, the time in ps first and the instance second.
TIMING_VIOLATIONS_AFTER = awk -F'\t' 'NR > 1 && $$1 >= $(2) * 1000 { print $$1 " ps " $$2 " " $$4 }' $(1)
