# expect: chain [0-9]+ branches or breaks
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
