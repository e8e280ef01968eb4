# Grade top: spares, then the scan stitch

# Add the spare cells first, so that the stitch and the scan enable tree
# take in the spare flops
source [file dirname $::env(FABRIC_DIR)]/spares/fabric_spares.tcl
source [file dirname $::env(FABRIC_DIR)]/scan/fabric_stitch.tcl
