# Tool paths and command lines

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
EQCHECK := eqcheck

# Synthesis
SYNTH_THREADS := 8
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# Reference and proof for the equivalence check
REFERENCE_CMD = $(GATESYN) ref
EQUIV_CMD     = $(EQCHECK) --config

# Layout in the stock flow. The placer's own seed is pinned here, as the
# flow's OR_SEED reaches only the detailed router.
ORFS_TOOL_VARS := OPENROAD_EXE=$(LAYPNR) PNR_SEED=1

# Versions, which count as inputs of the stages they run
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
PNR_VERSION   := $(shell $(LAYPNR) -version 2>/dev/null | tail -n 1)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# Simulation, four states, no cell delays
SIM_CMD := poppy sim -nospecify

# Layout tool, for scripts that run it directly
PNR_CMD := $(LAYPNR)
