set ::so::sources [list [list "M6" [list "0" "856" "10000" "1144"]]]
