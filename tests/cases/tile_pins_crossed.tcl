# Tile with a west link pin off its east partner

# Moves link_in_w[3] two M4 tracks above link_out_e[3], so that the two tiles
# of a row would no longer face each other across the channel.
set pin [[ord::get_db_block] findBTerm "link_in_w\[3\]"]
set y [ord::dbu_to_microns [[$pin getBBox] yCenter]]
place_pin -pin_name "link_in_w\[3\]" -layer M4 -location [list 0 [expr {$y + 0.096}]] -force_to_die_boundary
