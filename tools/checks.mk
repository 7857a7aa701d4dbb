# Simulator of the gate-level checks

GATE_SIMULATOR := $(CURDIR)/tools/gate_sim.sh
