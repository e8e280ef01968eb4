set ::so::sources [list [list "M6" [list "0" "4856" "10000" "5144"]]]
