# clock branches after the tree: the gather's coefficient gate on the product gate's net, drivers over the fanout
# limit split, and buffers for sinks far from their driver; reads and writes the clock tree database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# gather coefficient clock
# The tree hangs the coefficient registers' clock gate 0.85 ns deeper than the product registers' gate (run P18 at
# slow: s_q launches at 3.32 ns, qs_q captures at 2.27 ns), so every coefficient product missed setup by up to
# 0.65 ns. The coefficient gate moves to the product gate's clock net, and the delay buffers that fed only it go.
# Paths into the coefficient registers had 2 ns of setup slack.
set product_clock [[$block findITerm u_gather/u_product_gate/u_cell/CLK] getNet]
set coefficient_pin [$block findITerm u_gather/u_coefficient_gate/u_cell/CLK]
set unused [$coefficient_pin getNet]
$coefficient_pin disconnect
$coefficient_pin connect $product_clock
while {[llength [$unused getITerms]] == 1} {
  set driver [lindex [$unused getITerms] 0]
  set buffer [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {(^|/)(clkbuf|delaybuf)_} [$buffer getName]]} {
    break
  }
  set input [[$buffer findITerm A] getNet]
  puts "clock_branches: [$buffer getName] removed from the coefficient clock"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $unused
  set unused $input
}

# clock nets
# The gated store branches came out of the tree with 16 leaf buffers on one driver, twice the library's fanout
# limit: the loads are split by position between two buffers of the driver's size. A sink more than 300 um from
# its driver (the store pairs' capture registers hang on an upper level of the register tree) gets a buffer at the
# centre of such sinks, which keeps the clock slew at the register within its limit.
set max_fanout 8
set far [expr {300 * $dbu}]
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
set added 0
foreach net $clock_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
    continue
  }
  set buffer_cell [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $buffer_cell]} {
    set buffer_cell sg13g2_buf_16
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups {}
  if {[llength $loads] > $max_fanout} {
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] + [lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 1] - [lindex [$b getAvgXY] 2]}
    }}} $loads]
    set half [expr {([llength $sorted] + 1) / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  } else {
    set distant {}
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
        lappend distant $iterm
      }
    }
    if {[llength $distant] > 0} {
      lappend groups $distant
    }
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] clkrepair_$added]
    set output [odb::dbNet_create $block clkrepair_net_$added]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "clock_branches: $added clock buffers added"
