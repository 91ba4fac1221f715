fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::net "VSS"
set ::so::sources [list [list "M9" [list "35800" "33800" "36200" "34200"]] [list "M9" [list "35800" "37800" "36200" "38200"]] [list "M9" [list "75800" "73800" "76200" "74200"]]]
