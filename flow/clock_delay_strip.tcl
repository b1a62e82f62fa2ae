# after the tree: the tree builder's own delay buffers (delaybuf_*) come out wherever their loads fit on the net
# above within the fanout limit of 8, since its latency estimate missed by up to 0.55 ns (this stage's first tree:
# seven stacked delay buffers ahead of a descriptor ring gate, that branch 0.53 ns after the accumulator's);
# flow/clock_tree_balance.tcl then balances by timing; reads and writes the clock tree database
set block [ord::get_db_block]
set removed 0
set kept 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [lindex [split [$inst getName] /] end]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set moved [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength [$input getITerms]] - 2 + [llength $moved] > 8} {
      continue
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [lindex [split [$inst getName] /] end]]} {
    incr kept
  }
}
utl::info FLW 976 "clock_delay_strip: $removed delay buffers removed, $kept kept"
