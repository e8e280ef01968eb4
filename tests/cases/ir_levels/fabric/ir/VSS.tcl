set ::so::sources [list [list "M9" [list "29200" "9200" "30800" "10800"]]]
