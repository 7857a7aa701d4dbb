# Simulator of the gate-level checks

GATE_SIMULATOR := $(CURDIR)/tools/gate_sim.sh

# Timing sessions of the clock report, in the router
clock_session = $(ROUTER) -no_init -threads $(THREADS) -exit

# Power sessions, in OpenROAD, because the router lacks the per-pin activity command that the
# sign-off's activity file calls
OPENROAD ?= openroad
power_session = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
