# Bump map from the floorplan database

read_db $::env(FABRIC_DB)
source $::env(FABRIC_DIR)/bumps.tcl
