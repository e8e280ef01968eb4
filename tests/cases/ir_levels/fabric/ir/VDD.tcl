set ::so::sources [list [list "M9" [list "9200" "9200" "10800" "10800"]]]
