fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::net "VDD"
set ::so::sources [list [list "M9" [list "35800" "13800" "36200" "14200"]] [list "M9" [list "35800" "17800" "36200" "18200"]] [list "M9" [list "75800" "53800" "76200" "54200"]]]
