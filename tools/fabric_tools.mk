# Fabric tool commands

FABRIC_SYNTH = gatesyn $(FABRIC_ROOT)/tools/fabric_synth.tcl
FABRIC_PNR_EXE = /usr/local/bin/laypnr
FABRIC_PNR = $(FABRIC_PNR_EXE) -exit
FABRIC_FLOW_VARS = OPENROAD_EXE=$(FABRIC_PNR_EXE) PNR_SEED=7

# Versions, which count as inputs of the stages they run
FABRIC_SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
FABRIC_PNR_VERSION := $(shell $(FABRIC_PNR_EXE) -version 2>/dev/null | tail -n 1)
