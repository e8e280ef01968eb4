# Deliberately bad constraint: names a register the tile does not have
set_false_path -hold -to [get_pins {no_such_register_q*/D}]
