# after the tree: a clock net over the kit's fanout limit of 8 (the tree builder gives each 64-register store pair
# branch one net with 16 leaf buffers) has its loads split by position between two buffers of its driver's kind
# beside them; reads and writes the clock tree database
set block [ord::get_db_block]
set db [ord::get_db]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $cell]} {
    set cell sg13g2_buf_16
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] + [lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 1] - [lindex [$b getAvgXY] 2]}
  }}} $loads]
  set half [expr {([llength $sorted] + 1) / 2}]
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set buffer [odb::dbInst_create $block [$db findMaster $cell] clock_split_$split]
    set output [odb::dbNet_create $block clock_split_${split}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
utl::info FLW 975 "clock_fanout_split: $split buffers added on clock nets over 8 loads"
