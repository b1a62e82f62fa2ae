# SRAM pin drivers: every memory input whose driver lies far from the pin gets a buffer on the row beside the pin,
# and every memory output with a far load gets one beside its pin that drives the net. Run P18 read 1.55 ns slew on
# bank 5's A_MEN and 1.35 ns on bank 4's A_DIN (drivers east of the channel mouth or in ingest), and 102 fF on read
# data. Reads and writes the detailed placement's input, after the store capture registers are in their channels.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [floorplan::block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_2]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set input_reach [floorplan::to_dbu 60.0]
# A read lands in a register beside the pins with no logic before it, since the read path binds: only read data
# whose load lies farther than a capture register's place in the channel gets a buffer.
set output_reach [floorplan::to_dbu 150.0]
# rows start beyond the keep-out on a memory's pin edge: 10 um in the store channels, 40 um elsewhere
set store_keep_out 10.0
set other_keep_out 40.0

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Hooks are sourced inside a procedure, so the database objects are passed in. The buffers stay free for repair:
# hold repair stops on a net whose only load is a dont-touch cell (RSZ-3009 in run P21's tree stage).
proc add_buffer {block buffer_master vdd vss name input output x y} {
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect $vdd
  [$buffer findITerm VSS] connect $vss
}

set inputs 0
set outputs 0
foreach memory [$block getInsts] {
  set master [$memory getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$memory getBBox]
  set keep_out [expr {[$master getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" ? $store_keep_out : $other_keep_out}]
  set offset [floorplan::to_dbu [expr {$keep_out + 2.0}]]
  if {[$memory getOrient] in {R0 MY}} {
    set row_y [expr {[$box yMin] - $offset - [$buffer_master getHeight]}]
  } else {
    set row_y [expr {[$box yMax] + $offset}]
  }

  # inputs, grouped by net
  set far_inputs [dict create]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[distance $driver $iterm] > $input_reach} {
      dict lappend far_inputs [$net getName] $iterm
    }
  }
  dict for {name iterms} $far_inputs {
    set net [$block findNet $name]
    set pin_net [odb::dbNet_create $block sram_input_${inputs}_net]
    set sum 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum [expr {$sum + $x}]
      $iterm disconnect
      $iterm connect $pin_net
    }
    add_buffer $block $buffer_master $vdd $vss sram_input_$inputs $net $pin_net [expr {$sum / [llength $iterms]}] $row_y
    incr inputs
  }

  # outputs
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set loads [lmap other [$net getITerms] {expr {$other ne $iterm ? $other : [continue]}}]
    set far 0
    foreach load $loads {
      if {[distance $iterm $load] > $output_reach} {
        set far 1
      }
    }
    if {!$far || [llength [$net getBTerms]]} {
      continue
    }
    set load_net [odb::dbNet_create $block sram_output_${outputs}_net]
    foreach load $loads {
      $load disconnect
      $load connect $load_net
    }
    lassign [$iterm getAvgXY] found x y
    add_buffer $block $buffer_master $vdd $vss sram_output_$outputs $net $load_net $x $row_y
    incr outputs
  }
}
utl::info FLW 980 "sram pins: $inputs input and $outputs output buffers beside memory pins"
if {$inputs == 0} {
  utl::error FLW 981 "no memory input found with a far driver: the memory pins were not found"
}
