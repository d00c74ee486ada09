# Simulator command lines of the project's own four-state runs (scripts/checks.mk)

# RTL from X: the simulator runs four-state by default, and exits 1 on $error.
FOURSTATE_SIM := poppy sim --seed 1

# Netlists with the kit's cell models at zero delay, their specify blocks off
GATE_SIM := poppy sim --seed 1 -nospecify
