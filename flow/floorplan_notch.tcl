# closes the north-east notch: no rows, placement or routing in it; reads and writes the floorplan database
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [floorplan::block]
lassign [floorplan::notch] notch_x0 notch_y0 notch_x1 notch_y1
set notch_dbu [lmap value [list $notch_x0 $notch_y0 $notch_x1 $notch_y1] {floorplan::to_dbu $value}]
lassign $notch_dbu nx0 ny0 nx1 ny1

# rows: cut every row that reaches into the notch back to its west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ny0 || [$box xMax] <= $nx0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($nx0 - [$box xMin]) / $site_width}]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  }
}

# placement
create_blockage -region [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]

# routing and supply shapes on every metal layer
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $nx0 $ny0 $nx1 $ny1
  }
}
