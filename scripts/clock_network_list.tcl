# clock network list: reads the routed database ($::env(ODB)), writes one tab-separated row per clock cell,
# register and SRAM clock pin to $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out [join {record name master role root level depth gate sinks registers srams driver} "\t"]

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# kind of one load pin: register, gate, sram, cell, dummy or none
proc ::load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[string match *ANTENNA* [$master getType]]} {
    return none
  }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    if {[$master isBlock]} { return sram }
    if {[string match sg13g2_slgcp_* $name]} { return gate }
    return register
  }
  # the test mux passes A0 (clk_csr) in the functional mode only
  if {[string match sg13g2_mux2_* $name]} {
    return [expr {[[$iterm getMTerm] getName] eq "A0" ? "cell" : "none"}]
  }
  if {![regexp {^sg13g2_(buf|inv|dlygate)} $name]} { return none }
  # tree builder's dummy loads have no output net
  return [expr {[output_net [$iterm getInst]] eq "" ? "dummy" : "cell"}]
}

proc ::role {inst counts} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict with counts {}
  if {[string match sg13g2_slgcp_* $master]} { return gate }
  if {[string match sg13g2_mux2_* $master]} { return mux }
  if {$cell + $gate + $dummy + $register + $sram == 0} { return dummy }
  if {$sram > 0} { return tap }
  if {[string match *clock_balance_* $name]} { return pad }
  if {$cell + $gate == 0} { return leaf }
  return trunk
}

# walk from each port, one net a step
set pending {}
foreach port {clk_core clk_csr} {
  lappend pending [list [[$block findBTerm $port] getNet] $port 0 0 - $port]
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net root level depth gate driver
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [load_kind $iterm]
    switch $kind {
      register {
        puts $out [join [list register [$inst getName] [[$inst getMaster] getName] register $root [expr {$level + 1}] [expr {$depth + 1}] $gate 0 0 0 $driver] "\t"]
      }
      sram {
        puts $out [join [list sram [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] sram $root [expr {$level + 1}] [expr {$depth + 1}] $gate 0 0 0 $driver] "\t"]
      }
      gate - cell - dummy {
        lappend next $inst
      }
    }
  }
  foreach inst $next {
    set load_net [output_net $inst]
    set load_counts [dict create cell 0 gate 0 dummy 0 register 0 sram 0]
    if {$load_net ne ""} {
      foreach iterm [$load_net getITerms] {
        set kind [load_kind $iterm]
        if {![$iterm isOutputSignal] && $kind ne "none"} {
          dict incr load_counts $kind
        }
      }
    }
    set role [role $inst $load_counts]
    # level counts every cell from the port, depth skips pads
    set load_depth [expr {$role eq "pad" ? $depth : $depth + 1}]
    set sinks [tcl::mathop::+ {*}[dict values $load_counts]]
    puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] $role $root [expr {$level + 1}] $load_depth $gate \
      $sinks [dict get $load_counts register] [dict get $load_counts sram] $driver] "\t"]
    if {$load_net ne ""} {
      set load_gate [expr {$role eq "gate" ? [$inst getName] : $gate}]
      lappend pending [list $load_net $root [expr {$level + 1}] $load_depth $load_gate [$inst getName]]
    }
  }
}
close $out
