# swaps every flop for its scan twin before the supply grid exists (scan_replace fails on IHP once the grid is built)
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 901 "$plain flops have no scan twin after scan_replace"
}
