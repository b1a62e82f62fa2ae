# store feed and mouth buffers
# Repair stops on a net whose load is a dont-touch buffer (RSZ-3006 at global route, RSZ-3009 in hold repair after
# the tree, run P22), so the buffers lose that mark once they are placed. Every repair_timing of the stage skips
# buffer removal instead, which keeps them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(store_feed|store_mouth)_} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
if {[info commands repair_timing_all_moves] eq ""} {
  rename repair_timing repair_timing_all_moves
  proc repair_timing {args} {
    repair_timing_all_moves -skip_buffer_removal {*}$args
  }
}
