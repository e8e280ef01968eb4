# Clock wire estimates

# Price clock wires as M5, on which the trunks are routed, in place of the
# platform's figure of nearly three times M5's resistance
set_wire_rc -clock -layer M5
