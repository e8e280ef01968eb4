# Clock wire estimates

# Price clock wires as M5, where the trunks run. The platform's figure has
# nearly three times M5's resistance and makes the tree needlessly deep.
set_wire_rc -clock -layer M5
