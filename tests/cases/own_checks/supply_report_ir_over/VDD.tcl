set ::so::volts "1.08"
set ::so::sources [list [list "TopMetal2" [list "45000" "85000" "55000" "95000"]]]
