# Metal5 over the memory interiors opens again for the detailed router, which follows the global routes and
# would otherwise take the obstructions for real ones; reads and writes the database in memory
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set opened 0
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  if {[$rect getTechLayer] ne $metal5} {
    continue
  }
  foreach box $memories {
    if {[$rect xMin] >= [$box xMin] && [$rect xMax] <= [$box xMax] && [$rect yMin] >= [$box yMin] && [$rect yMax] <= [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr opened
      break
    }
  }
}
puts "open_memory_interiors: $opened Metal5 obstructions removed"
