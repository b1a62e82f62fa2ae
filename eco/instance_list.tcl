# lists every instance of a database but the filler cells, one a line: name, master, x and y (dbu), orientation,
# placement status; reads LIST_ODB, writes LIST_OUT
read_db $::env(LIST_ODB)

set out [open $::env(LIST_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  incr count
}
close $out
puts "instance_list: $count instances of $::env(LIST_ODB)"
