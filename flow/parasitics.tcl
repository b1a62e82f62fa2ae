# layer parasitics of the flow's estimates, one set for each corner
# The layer values are the platform's, fitted to the kit's extraction rules. Sign-off extracts with those rules
# and takes 1.12 times their capacitance at the slow corner and 0.88 times at the fast one, and its cut
# resistances are the technology LEF's (20 ohm a cut on Via1 to Via4), ten times the platform's estimate.
# The estimates follow it, so that placement, tree and global-route repair see the timing that sign-off reads.
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
foreach corner $::env(CORNERS) {
  set scale [dict get $capacitance_scale $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  foreach {via ohms} $via_ohms {
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
  }
}

# The extractor reads the cut resistances from the database, where the platform's settings leave 2 ohm a cut.
foreach {via ohms} [concat Cont 22.0 $via_ohms] {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
