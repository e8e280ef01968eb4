# Globally placed grade top: the release's steps, then a buffer at each
# tile's test_mode pin
source $::env(FABRIC_DIR)/global_placed.tcl
source $::env(FABRIC_DIR)/test_mode_buffers.tcl
