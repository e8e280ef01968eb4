# Tool commands of the final-layout checks

# Flat timing, one mode and corner a session, four sessions side by side
FLAT_TIMING_CMD = $(PNR_CMD) -exit -no_init -threads 4

# Messages that flat timing may give: the layout tool's note that the design
# was linked without LEF, which timing does not need. Any other warning or
# error fails the check.
FLAT_TIMING_MESSAGES := LPN-0068
