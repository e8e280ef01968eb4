# Fabric tool commands

FABRIC_SYNTH = gatesyn $(FABRIC_ROOT)/tools/fabric_synth.tcl
FABRIC_PNR_EXE = /usr/local/bin/laypnr
FABRIC_PNR = $(FABRIC_PNR_EXE) -exit
FABRIC_FLOW_VARS = OPENROAD_EXE=$(FABRIC_PNR_EXE) PNR_SEED=7
